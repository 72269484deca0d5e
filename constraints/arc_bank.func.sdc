# ARC bank, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10% each way, because their views are typical only
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Design limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Scan enable
# The flow sets scan_enable_free, so that the enable's net is buffered and the
# scan inputs get their hold repair. It then launches the enable from the
# tester's shift clock, a virtual clock unrelated to clk and ring_clk, because
# the enable changes only between shift cycles at 100 MHz and both sign-off
# modes hold it constant. Timed from clk instead, it had 450 ps to reach the
# test enables of clock gates that stand 170 ps early in the tree.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  create_clock -name scan_shift -period 10000
  set_input_delay 0 -clock scan_shift [get_ports scan_enable]
  set_clock_groups -asynchronous -group scan_shift -group {clk ring_clk}
} else {
  # Hold the scan enable low, since only the shift mode shifts
  set_case_analysis 0 [get_ports scan_enable]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Drive the clock ports too, except in a session that writes timing views, where
# write_timing_model would add the driving cell into every arc of the view
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# Port groups
set core_inputs [get_ports {request_valid request_data[*] insert_valid insert_data[*] ack_valid ack_data[*] answer_credit rst_n}]
set core_outputs [get_ports {request_credit insert_credit answer_valid answer_replay answer_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan_inputs [get_ports {scan_in[4]}]
set ring_scan_outputs [get_ports {scan_out[4]}]

# Boundary split
# Every bank port is a register on both sides of the edge, so the 1,000 ps cycle
# is shared between the top and the bank. The top takes 550 ps: the strip
# register's clock-to-output, then for a north-row bank about 160 um of buffered
# M7 (half the 60 um strip, a south-row bank of 118 um and a 12 um channel),
# the boundary hold buffers and up to 15 ps of skew between the two registers.
# The bank keeps 450 ps, of which 30 ps is setup uncertainty, for the wire and
# hold buffers between its pin and its own register. Resets arrive registered
# from the top, so they take the same budget as the buses. Scan chains run from
# bank to bank across one channel and share the split.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Core interface
set_input_delay {*}$core_edge -max 550 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_edge -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_edge -max 550 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_edge -min 0 [concat $core_outputs $core_scan_outputs]

# Register ring, a register on both sides with 4,000 ps each way
set_input_delay {*}$ring_edge -max 4000 [concat $ring_inputs $ring_scan_inputs]
set_input_delay {*}$ring_edge -min 0 [concat $ring_inputs $ring_scan_inputs]
set_output_delay {*}$ring_edge -max 4000 [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring_edge -min 0 [concat $ring_outputs $ring_scan_outputs]

# Crossings
# Bound clk to ring_clk paths to one clk period. The synchronized core reset and
# the counter acknowledge toggle enter ring_clk through arc_sync, and a counter
# value is held in its clk register until the synchronized toggle selects it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop hold from clk to ring_clk, since the two clocks have no phase relation
# and every such path ends at an arc_sync first stage or a held word.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound ring_clk to clk paths to one clk period. Configuration bits are static
# and each enters clk through its own arc_sync, as does the counter read toggle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop hold from ring_clk to clk, since every such path ends at an arc_sync
# first stage and the clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
