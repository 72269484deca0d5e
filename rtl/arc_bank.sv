// ARC bank partition

module arc_bank
  import arc_pkg::*;
#(
  parameter int INFLIGHT_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         request_valid,
  input  logic [44:0]  request_data,
  output logic         request_credit,

  input  logic         insert_valid,
  input  logic [100:0] insert_data,
  output logic         insert_credit,

  input  logic         ack_valid,
  input  logic [30:0]  ack_data,

  output logic         answer_valid,
  output logic         answer_replay,
  output logic [100:0] answer_data,
  input  logic         answer_credit,

  input  logic         ring_in_valid,
  input  logic [39:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [39:0]  ring_out_data,

  input  logic         scan_enable,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int ENTRY_WIDTH = $clog2(INFLIGHT_DEPTH);

  // Core reset and input registers
  logic         core_rst_n;
  logic         request_in_valid;
  logic [44:0]  request_in_data;
  logic         insert_in_valid;
  logic [100:0] insert_in_data;
  logic         ack_in_valid;
  logic [6:0]   ack_in_source;
  logic [23:0]  ack_in_psn;
  logic         answer_credit_in;

  // FIFO heads
  logic         request_head_valid;
  logic [44:0]  request_head_data;
  logic         request_pop;
  logic         insert_head_valid;
  logic [100:0] insert_head_data;
  logic         insert_pop;

  // Scrub
  logic [10:0]  scrub_interval;
  logic         scrub_due;
  logic [7:0]   scrub_set;

  // Issue register
  logic         issue_load;
  logic [6:0]   next_source;
  logic [23:0]  next_psn;
  logic         issue_lookup;
  logic         issue_close;
  logic         issue_insert;
  logic         issue_scrub;
  logic [6:0]   issue_source;
  logic [23:0]  issue_psn;
  logic [69:0]  issue_payload;
  logic [6:0]   issue_valid_source;
  logic         issue_valid_parity;
  logic [6:0]   issue_fence_source;
  logic [127:0] issue_fence_select;
  logic         issue_reads_set;
  logic [7:0]   issue_set;

  // Snapshot for way selection
  logic [3:0]   snapshot_valid;
  logic         snapshot_watermark_valid;
  logic         snapshot_fence_valid;
  logic [23:0]  snapshot_fence_psn;
  logic         snapshot_match;
  logic         snapshot_source_match;
  logic [3:0]   snapshot_held_ways;

  // In-flight table
  logic                   insert_hit;
  logic [3:0]             insert_ways;
  logic                   entry_available;
  logic [ENTRY_WIDTH-1:0] free_entry_index;

  // Memories
  logic [33:0]  tag_data [4];
  logic [63:0]  result_data [4];
  logic [63:0]  watermark_word;

  // Commit of the operation ahead
  logic         commit_valid;
  logic [6:0]   commit_source;
  logic         commit_parity;
  logic [23:0]  commit_psn;
  logic         commit_reserve;
  logic [1:0]   commit_way;
  logic [ENTRY_WIDTH-1:0] commit_entry;
  logic [3:0]   commit_clear;
  logic         commit_close;
  logic         commit_fence_set;
  logic         commit_fence_clear;

  // Answer stage
  logic         answer_pending;
  logic         answer_pending_replay;
  logic [1:0]   answer_pending_kind;
  logic [6:0]   answer_pending_source;
  logic [23:0]  answer_pending_psn;
  logic [11:0]  answer_pending_context;
  logic [5:0]   answer_pending_status;
  logic [63:0]  answer_pending_result;

  // Counter pulses
  logic         hit_pulse;
  logic         miss_pulse;
  logic         allocation_fail_pulse;
  logic         dropped_insert_pulse;
  logic         overdue_pulse;

  // Register the core reset
  // The core leaves reset one edge after the port, which is still ahead of the first transfer the top can launch.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Register the inputs, ignored during reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_in_valid <= 1'b0;
      insert_in_valid <= 1'b0;
      ack_in_valid <= 1'b0;
      answer_credit_in <= 1'b0;
    end else begin
      request_in_valid <= request_valid;
      insert_in_valid <= insert_valid;
      ack_in_valid <= ack_valid;
      answer_credit_in <= answer_credit;
    end
  end

  // Capture input data every cycle
  // A port goes straight to a flip-flop, with no clock gate enable in between.
  always_ff @(posedge clk) begin
    request_in_data <= request_data;
    insert_in_data <= insert_data;
    ack_in_source <= ack_data[6:0];
    ack_in_psn <= ack_data[30:7];
  end

  // Queue requests and inserts
  arc_bank_fifo #(
    .WIDTH (45),
    .DEPTH (REQUEST_CREDITS)
  ) u_request_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_enable),
    .push        (request_in_valid),
    .push_data   (request_in_data),
    .head_valid  (request_head_valid),
    .head_data   (request_head_data),
    .pop         (request_pop)
  );

  arc_bank_fifo #(
    .WIDTH (101),
    .DEPTH (INSERT_CREDITS)
  ) u_insert_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_enable),
    .push        (insert_in_valid),
    .push_data   (insert_in_data),
    .head_valid  (insert_head_valid),
    .head_data   (insert_head_data),
    .pop         (insert_pop)
  );

  // Time the scrub
  arc_scrub u_scrub (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .interval (scrub_interval),
    .due      (scrub_due),
    .set      (scrub_set)
  );

  // Issue one operation a cycle
  arc_bank_issue u_issue (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_enable),
    .request_head_valid   (request_head_valid),
    .request_head_data    (request_head_data),
    .request_pop          (request_pop),
    .request_credit       (request_credit),
    .insert_head_valid    (insert_head_valid),
    .insert_head_data     (insert_head_data),
    .insert_pop           (insert_pop),
    .insert_credit        (insert_credit),
    .scrub_due            (scrub_due),
    .scrub_set            (scrub_set),
    .answer_credit_return (answer_credit_in),
    .issue_load           (issue_load),
    .next_source          (next_source),
    .next_psn             (next_psn),
    .issue_lookup         (issue_lookup),
    .issue_close          (issue_close),
    .issue_insert         (issue_insert),
    .issue_scrub          (issue_scrub),
    .issue_source         (issue_source),
    .issue_psn            (issue_psn),
    .issue_payload        (issue_payload),
    .issue_valid_source   (issue_valid_source),
    .issue_valid_parity   (issue_valid_parity),
    .issue_fence_source   (issue_fence_source),
    .issue_fence_select   (issue_fence_select)
  );

  assign issue_reads_set = issue_lookup || issue_scrub;
  assign issue_set = {issue_source, issue_psn[0]};

  // Search the in-flight table
  arc_inflight_table #(
    .DEPTH (INFLIGHT_DEPTH)
  ) u_inflight (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_enable),
    .next_source           (next_source),
    .next_psn              (next_psn),
    .search_capture        (issue_load),
    .search_source         (issue_source),
    .search_psn            (issue_psn),
    .snapshot_capture      (issue_lookup || issue_close),
    .snapshot_match        (snapshot_match),
    .snapshot_source_match (snapshot_source_match),
    .snapshot_held_ways    (snapshot_held_ways),
    .insert_search         (issue_insert),
    .insert_hit            (insert_hit),
    .insert_ways           (insert_ways),
    .dropped_insert_pulse  (dropped_insert_pulse),
    .entry_available       (entry_available),
    .free_entry_index      (free_entry_index),
    .commit_valid          (commit_valid),
    .commit_reserve        (commit_reserve),
    .commit_entry          (commit_entry),
    .commit_source         (commit_source),
    .commit_psn            (commit_psn),
    .commit_way            (commit_way),
    .overdue_pulse         (overdue_pulse)
  );

  // Read and write valid bits
  arc_valid_store u_valid (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_enable              (scan_enable),
    .read_source              (issue_valid_source),
    .read_parity              (issue_valid_parity),
    .snapshot_capture         (issue_reads_set),
    .snapshot_valid           (snapshot_valid),
    .snapshot_watermark_valid (snapshot_watermark_valid),
    .insert_request           (issue_insert),
    .insert_hit               (insert_hit),
    .insert_source            (issue_source),
    .insert_parity            (issue_psn[0]),
    .insert_ways              (insert_ways),
    .ack_write                (ack_in_valid),
    .ack_source               (ack_in_source),
    .commit_valid             (commit_valid),
    .commit_source            (commit_source),
    .commit_parity            (commit_parity),
    .commit_clear             (commit_clear),
    .commit_close             (commit_close)
  );

  // Read and write fences
  arc_fence_table u_fence (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_enable),
    .read_source          (issue_fence_source),
    .read_select          (issue_fence_select),
    .snapshot_capture     (issue_reads_set),
    .snapshot_fence_valid (snapshot_fence_valid),
    .snapshot_fence_psn   (snapshot_fence_psn),
    .commit_valid         (commit_valid),
    .commit_source        (commit_source),
    .commit_psn           (commit_psn),
    .commit_fence_set     (commit_fence_set),
    .commit_fence_clear   (commit_fence_clear)
  );

  // Read the set, write the way of an insert
  for (genvar way = 0; way < 4; way++) begin : g_way
    arc_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (issue_reads_set || insert_ways[way]),
      .write      (insert_ways[way]),
      .address    (issue_set),
      .write_data ({5'd0, issue_payload[5:0], issue_psn[23:1]}),
      .read_data  (tag_data[way])
    );

    arc_result_ram u_result_ram (
      .clk        (clk),
      .enable     (issue_lookup || insert_ways[way]),
      .write      (insert_ways[way]),
      .address    (issue_set),
      .write_data (issue_payload[69:6]),
      .read_data  (result_data[way])
    );
  end

  // Read the watermark, write acknowledgments
  arc_watermark_ram u_watermark_ram (
    .clk           (clk),
    .read_enable   (issue_reads_set),
    .read_address  (issue_source),
    .read_data     (watermark_word),
    .write_enable  (ack_in_valid),
    .write_address (ack_in_source),
    .write_data    ({40'd0, ack_in_psn})
  );

  // Select the way and commit
  arc_way_select #(
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_way_select (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_enable              (scan_enable),
    .issue_lookup             (issue_lookup),
    .issue_close              (issue_close),
    .issue_scrub              (issue_scrub),
    .issue_source             (issue_source),
    .issue_psn                (issue_psn),
    .issue_context            (issue_payload[11:0]),
    .snapshot_valid           (snapshot_valid),
    .snapshot_watermark_valid (snapshot_watermark_valid),
    .snapshot_fence_valid     (snapshot_fence_valid),
    .snapshot_fence_psn       (snapshot_fence_psn),
    .snapshot_match           (snapshot_match),
    .snapshot_source_match    (snapshot_source_match),
    .snapshot_held_ways       (snapshot_held_ways),
    .entry_available          (entry_available),
    .free_entry_index         (free_entry_index),
    .tag_data                 (tag_data),
    .result_data              (result_data),
    .watermark_data           (watermark_word[23:0]),
    .ack_in_valid             (ack_in_valid),
    .ack_in_source            (ack_in_source),
    .ack_in_psn               (ack_in_psn),
    .commit_valid             (commit_valid),
    .commit_source            (commit_source),
    .commit_parity            (commit_parity),
    .commit_psn               (commit_psn),
    .commit_reserve           (commit_reserve),
    .commit_way               (commit_way),
    .commit_entry             (commit_entry),
    .commit_clear             (commit_clear),
    .commit_close             (commit_close),
    .commit_fence_set         (commit_fence_set),
    .commit_fence_clear       (commit_fence_clear),
    .answer_pending           (answer_pending),
    .answer_pending_replay    (answer_pending_replay),
    .answer_pending_kind      (answer_pending_kind),
    .answer_pending_source    (answer_pending_source),
    .answer_pending_psn       (answer_pending_psn),
    .answer_pending_context   (answer_pending_context),
    .answer_pending_status    (answer_pending_status),
    .answer_pending_result    (answer_pending_result),
    .hit_pulse                (hit_pulse),
    .miss_pulse               (miss_pulse),
    .allocation_fail_pulse    (allocation_fail_pulse)
  );

  // Format the answer
  arc_answer_format u_answer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_enable),
    .pending         (answer_pending),
    .pending_replay  (answer_pending_replay),
    .pending_kind    (answer_pending_kind),
    .pending_source  (answer_pending_source),
    .pending_psn     (answer_pending_psn),
    .pending_context (answer_pending_context),
    .pending_status  (answer_pending_status),
    .pending_result  (answer_pending_result),
    .answer_valid    (answer_valid),
    .answer_replay   (answer_replay),
    .answer_data     (answer_data)
  );

  // Count on the register ring
  arc_ring_node #(
    .COUNTER_COUNT (BANK_COUNTER_COUNT),
    .TOP           (0)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_enable),
    .counter_increment ({overdue_pulse, dropped_insert_pulse, allocation_fail_pulse, miss_pulse, hit_pulse}),
    .scrub_interval    (scrub_interval)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
