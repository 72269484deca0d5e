# Top level settings

set level(top) arc_top
set level(rtl_files) [lsort [glob rtl/*.sv]]

# The banks are hardened: synthesis keeps arc_bank as a black box, and the back
# end reads the placed bank's views
set level(blackboxes) {arc_bank}
set level(extra_lefs) [list $::env(BANK_VIEWS)/arc_bank.lef]
set level(extra_libs,SS) [list $::env(BANK_VIEWS)/arc_bank_SS.lib]
set level(extra_libs,TT) [list $::env(BANK_VIEWS)/arc_bank_TT.lib]
set level(extra_libs,FF) [list $::env(BANK_VIEWS)/arc_bank_FF.lib]

# Each bank gets its own registered core and ring reset
# The top's own reset registers are kept too: Yosys merges a kept flop with an
# unkept one of equal inputs, which left bank 6's core reset and bank 0's ring
# reset on the top's flops.
set level(kept_registers) {bank_rst_n bank_ring_rst_n core_rst_n ring_node_rst_n}

# Routing layers
set level(min_layer) M2
set level(max_layer) M7
set level(min_clock_layer) M6

# Estimate clock wires on the layers they are routed on
# The tree's upper nets run on M6 and M7, where a wire has 12 ohm/um against
# M5's 19. A north bank's pin wire crosses 150 um of the south bank, and on
# M5's figures it reads about twice its delay on M7, which would set the two
# banks of a column apart once routed.
set level(clock_wire_layers) {M6 M7}

# Registers hung on their column's clock-gate strip, with the gates, instead of
# on a leaf (flow/arc_top/cts_steps.tcl, hang_early_registers): the core reset
# register, whose output reaches the enables of every column's clock gates
set level(early_registers) [dict create clk [list {core_rst_n$_DFF_P_}]]

# Rule of the clock trunk's wires, three times the minimum width and spacing
# on M6 and M7 (flow/arc_top/cts_steps.tcl, before_tree)
set level(clock_trunk_rule) clock_trunk

# Route globally to M8 with no capacity on it
# The global router closes the top routing layer over any block that is
# obstructed up to the layer below it, which would leave the north row's buses
# no M7 over the south row. One closed layer above M7 keeps M7 open there.
set level(closed_layer) M8

# Scan chains by clock: the top's own clk flops on chain 5, and its ring_clk
# flops on chain 4 after the banks' ring chain
# Put ahead of bank 0, they rewired a bank input that the RTL ties to the
# port, and equivalence failed on it (sign-off run ST1). The banks chain in
# ring order, 0 to 3 and then 7 down to 4, so the top's flops follow bank 4.
# Hung on bank 7 instead, they forked the chain there and left banks 6 to 4
# without an output (scan flush of run TF3).
set level(scan_chains) [dict create \
    clk {{scan_in[5] scan_out[5]}} \
    ring_clk {{u_bank4/scan_out[4] scan_out[4]}}]

# Reserve less of M6 and M7 in the global route
# The north row's buses cross the south row on M7 and turn along the strip and
# the channel between the rows on M6. At a 20% reserve, nets from the strip to
# the channel between the rows still overflowed by one track at the mouths of
# the channels between the columns after 30 passes (run TG9); at 10% the route
# had no overflow after 22 (run TG10).
set level(global_route_adjustments) {M6 0.1 M7 0.1}

# Keep the channels beside the banks for the banks' own side pins
# (flow/scripts/route_repair.tcl, set_channel_adjustments). M3 alone: M5
# carries the grid's straps in the channels, where the router's region
# adjustment underflows (trials TG13x and TR8).
set level(channel_adjustments) {M3 0.8}

# Repair at global route on placement estimates
# With global-route parasitics every repeater reran the global router over the
# whole top, and repair_design repaired no net in 30 minutes (run TG3). The
# report of the stage still reads the global routes.
set level(grt_repair_wires) placement
