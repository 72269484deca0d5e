rtl/arc_answer_format.sv
rtl/arc_bank.sv
rtl/arc_bank_fifo.sv
rtl/arc_bank_issue.sv
rtl/arc_clock_gate.sv
rtl/arc_fence_table.sv
rtl/arc_inflight_table.sv
rtl/arc_pkg.sv
rtl/arc_result_ram.sv
rtl/arc_ring_node.sv
rtl/arc_scrub.sv
rtl/arc_sync.sv
rtl/arc_tag_ram.sv
rtl/arc_valid_store.sv
rtl/arc_watermark_ram.sv
rtl/arc_way_select.sv
