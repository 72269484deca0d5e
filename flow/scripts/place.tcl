# Placement

source flow/scripts/openroad.tcl
source flow/scripts/scan.tcl
source flow/scripts/report.tcl
load_checkpoint pdn
read_constraints
check_constraints

# Bar the don't-use cells; the list also names flavours that are not loaded
set_dont_use [get_lib_cells -quiet $tech(dont_use,physical)]
set stop_after_global [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]

# Take out the synthesis buffers, so repair buffers for the real wires
remove_buffers

# Swap the flops for scan flops, SE on scan_enable
swap_scan_flops scan_enable
global_connect
check_supplies

# Place globally, timing-driven
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Level steps after global placement
if {[file exists flow/$level(top)/place_steps.tcl]} {
    source flow/$level(top)/place_steps.tcl
    after_global_place
}

# Stitch the chains by location
set stitched [stitch_scan_chains $level(scan_chains) 10.0]
puts "flow: $stitched flops stitched"
check_constraints

# Give each tie load its own tie cell
foreach tie [list $tech(tie_high) $tech(tie_low)] {
    repair_tie_fanout -separation 0.5 [lindex $tie 0]/[lindex $tie 1]
}
global_connect
check_supplies
check_macros

if {$stop_after_global} {
    estimate_parasitics -placement
    report_stage global_place place
    save_checkpoint global_place
    exit
}

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# Repair setup to the stage's margin
set margin [stage_margin place setup]
repair_timing -setup -setup_margin $margin

# Level steps before legalization
if {[info commands after_repair] ne {}} {
    after_repair
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report the placed timing at SS
estimate_parasitics -placement
report_stage place place
save_checkpoint place

# Judge routability from a trial global route, which the checkpoint does not keep
# Derate every signal layer by the platform's 25% here, not before placement,
# where the placer would read it as congestion and inflate the cells.
set_global_routing_layer_adjustment $level(min_layer)-$level(max_layer) 0.25
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $build_dir/reports/place_congestion.rpt
save_picture place
