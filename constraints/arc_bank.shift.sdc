# ARC bank, scan shift mode

# Clocks, both shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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

# Hold scan_enable high, so that every scan flop takes scan_in and every clock
# gate is open for the whole shift
set_case_analysis 1 [get_ports scan_enable]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 10 [all_outputs]

# Port groups
set core_inputs [get_ports {request_valid request_data[*] insert_valid insert_data[*] ack_valid ack_data[*] answer_credit rst_n}]
set core_outputs [get_ports {request_credit insert_credit answer_valid answer_replay answer_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan_inputs [get_ports {scan_in[4]}]
set ring_scan_outputs [get_ports {scan_out[4]}]

# Budgets
# The functional ports keep their functional budgets, which the slower clock
# meets with room. Chains 0 to 3 shift on clk and chain 4 on ring_clk, and each
# chain port is a register on both sides, like the buses.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Core interface and its chains
set_input_delay {*}$core_edge -max 550 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_edge -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_edge -max 550 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_edge -min 0 [concat $core_outputs $core_scan_outputs]

# Register ring and its chain
set_input_delay {*}$ring_edge -max 4000 [concat $ring_inputs $ring_scan_inputs]
set_input_delay {*}$ring_edge -min 0 [concat $ring_inputs $ring_scan_inputs]
set_output_delay {*}$ring_edge -max 4000 [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring_edge -min 0 [concat $ring_outputs $ring_scan_outputs]

# Crossings
# Bound clk to ring_clk paths to one shift period. No chain crosses domains, and
# the functional crossings keep their arc_sync stages and held words in shift.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop hold from clk to ring_clk, since the tester's two clocks have no phase
# relation and no chain crosses between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound ring_clk to clk paths to one shift period, for the same reason as the
# other direction: arc_sync stages only, and no chain crosses.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop hold from ring_clk to clk, since the clocks have no phase relation and
# every functional path between them ends at an arc_sync first stage.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
