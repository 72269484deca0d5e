# Top level settings

set level(top) arc_top
set level(rtl_files) [lsort [glob rtl/*.sv]]

# The banks are hardened: synthesis keeps arc_bank as a black box, and the back
# end reads the placed bank's views
set level(blackboxes) {arc_bank}
set level(extra_lefs) [list $::env(BANK_VIEWS)/arc_bank.lef]
set level(extra_libs,SS) [list $::env(BANK_VIEWS)/arc_bank_SS.lib]
set level(extra_libs,FF) [list $::env(BANK_VIEWS)/arc_bank_FF.lib]

# Routing layers
set level(min_layer) M2
set level(max_layer) M7
set level(min_clock_layer) M4

# Scan chains by clock: the top's own clk flops on chain 5, and its ring_clk
# flops on chain 4 ahead of the banks' ring chain
set level(scan_chains) [dict create \
    clk {{scan_in[5] scan_out[5]}} \
    ring_clk {{scan_in[4] u_bank0/scan_in[4]}}]
