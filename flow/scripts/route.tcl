# Routing

source flow/scripts/back_end.tcl
source flow/scripts/route_repair.tcl
set route_stage $::env(ROUTE_STAGE)
if {$route_stage ni {global detail}} {
    fail "ROUTE_STAGE must be global or detail, not $route_stage"
}

# Derate each routing layer for the global router
# The trial route at placement, at the platform's flat 25%, used M2 to 31%,
# M3 to 42% and M4 to M6 to 10 to 20%, with no overflow. M2 also carries the
# access to the cells' M1 pins, so it keeps a little more in reserve than the
# platform's figure. M5 holds the south edge's bus pins, and at 20% its tracks
# beside the west end of that row overflowed, so it keeps only 10%. Half of
# M2 left overflow once the clock tree stage's hold buffers were in place.
proc set_layer_adjustments {} {
    global level
    set adjustments [dict create M2 0.3 M3 0.25 M5 0.1]
    if {[info exists level(global_route_adjustments)]} {
        set adjustments [dict merge $adjustments $level(global_route_adjustments)]
    }
    set tech_db [ord::get_db_tech]
    set first [[$tech_db findLayer $level(min_layer)] getRoutingLevel]
    set last [[$tech_db findLayer $level(max_layer)] getRoutingLevel]
    foreach layer [$tech_db getLayers] {
        set routing_level [$layer getRoutingLevel]
        if {$routing_level < $first || $routing_level > $last} {
            continue
        }
        set name [$layer getName]
        set value [expr {[dict exists $adjustments $name] ? [dict get $adjustments $name] : 0.2}]
        set_global_routing_layer_adjustment $name $value
        puts "flow: global route adjustment of $name is $value"
    }
    set_channel_adjustments
}

# Run the global router, and fail on overflow
# Overflow left to the detailed router ran a wire across a bank's obstruction
# on M6, and the detailed router could not leave that guide (run TR3).
proc route_globally {report} {
    global level
    set arguments [expr {[info exists level(global_route_arguments)] ? $level(global_route_arguments) : {}}]
    if {[catch {global_route -congestion_iterations 30 -congestion_report_file $report -verbose {*}$arguments} message]} {
        fail "global route left overflow: $message (see $report)"
    }
}

if {$route_stage eq "global"} {
    load_back_end cts
    read_tree_constraints
    check_constraints

    set_dont_use [get_lib_cells -quiet $tech(dont_use,physical)]

    # Take the tree builder's non-default rules off the clock nets
    # The tree builder gives the root of every subtree double spacing, one
    # under each of the bank's clock gates, and the global router then left
    # overflow until it dropped the rules itself one net at a time. A level's
    # own trunk rule stays.
    set ndr_nets 0
    set kept_nets 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }
        if {[info exists level(clock_trunk_rule)] && [$rule getName] eq $level(clock_trunk_rule)} {
            incr kept_nets
            continue
        }
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
    puts "flow: non-default rules taken off $ndr_nets clock nets, kept on $kept_nets trunk nets"

    # Route globally, then repair on the global routes, or at a level that sets
    # level(grt_repair_wires) to placement, repair on placement estimates and
    # route globally only then
    # With global-route parasitics, every repeater reroutes its net through the
    # whole global router; on the top, with its congested channel mouths,
    # repair_design then repaired no net in 30 minutes (run TG3). Repaired on
    # placement estimates, the incremental global route of the changed nets
    # took longer than the whole first route (over 25 minutes, run TG5), so
    # such a level is routed once, after the repairs.
    set setup_margin [stage_margin grt setup]
    set hold_margin [stage_margin grt hold]
    set_layer_adjustments
    if {[info exists level(grt_repair_wires)] && $level(grt_repair_wires) eq "placement"} {
        estimate_parasitics -placement
        puts [format "flow: before repair on placement estimates, setup %.1f ps, hold %.1f ps" \
            [sta::worst_slack -max] [sta::worst_slack -min]]
        repair_design -slew_margin 15
        detailed_placement
        estimate_parasitics -placement
        repair_setup $setup_margin
        repair_hold $setup_margin $hold_margin
        detailed_placement
        route_globally $build_dir/reports/grt_congestion.rpt
    } else {
        route_globally $build_dir/reports/grt_congestion.rpt
        estimate_parasitics -global_routing
        puts [format "flow: before repair at global route, setup %.1f ps, hold %.1f ps" \
            [sta::worst_slack -max] [sta::worst_slack -min]]

        # Repair slew and capacitance on the routed wires, slew to 15% below the
        # limit
        # Scan links between clock-gate branches passed at global route and
        # reached 282 ps at SS after extraction, against 250 (bank sign-off S1).
        repair_design -slew_margin 15
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair_design.rpt

        # Repair setup and hold to the stage's margins
        estimate_parasitics -global_routing
        repair_setup $setup_margin
        repair_hold $setup_margin $hold_margin
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair_timing.rpt
    }

    # Run the level's own steps on the global routes
    if {[file exists flow/$level(top)/cts_steps.tcl]} {
        source flow/$level(top)/cts_steps.tcl
        if {[info commands after_global_route] ne {}} {
            after_global_route
        }
    }

    check_placement -verbose
    global_connect
    check_supplies

    # Leave antennas to the routed wires
    # The ASAP7 technology LEF has no antenna rules, so there is nothing to
    # repair. The check on the detailed route shows that it finds nothing.

    # Report the stage at both corners
    estimate_parasitics -global_routing
    report_corners grt grt
    set channel [open $build_dir/reports/grt.rpt a]
    puts $channel "overflow 0"
    close $channel
    save_checkpoint grt
    exit
}

# Route in detail from the global route's guides
load_back_end grt
if {![grt::have_routes]} {
    fail "$build_dir/grt.odb holds no global route"
}
puts "flow: detailed route with [ord::thread_count] threads"
set drc_report $build_dir/reports/route_drc.rpt

# Hold the detailed router to the level's own layers
# Its range otherwise follows the global router's, which reaches the closed
# layer, and at the top it put 543 nets on M8 beside the power straps
# (36 M8 spacing markers, sign-off run ST1).
set_routing_layers -signal $level(min_layer)-$level(max_layer) \
    -clock $level(min_clock_layer)-$level(max_layer)
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# Count only the router's markers that stand in the written database
# (checked_violations in flow/scripts/route_repair.tcl)
set violations [checked_violations $drc_report route]

# Route the nets of the last violations again, at most twice
# The top's route TR6 ended with two shorts on M6 between top wires and a bank's
# obstruction at the banks' edges, after its last 30 iterations had left them in
# place. With the wires of those two nets destroyed, a new detailed route of the
# same database ended with none (trial TR6r-x).
for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    set nets [violation_nets $drc_report]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: $violations violations left; the wires of their [llength $nets] signal nets are destroyed and routed again"
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    set violations [checked_violations $drc_report route]
}
if {$violations > 0} {
    write_db $build_dir/route_failed.odb
    fail "detailed route left $violations violations ($drc_report, database in $build_dir/route_failed.odb)"
}
puts "flow: detailed route left no violations"
check_routed

# Check antennas on the routed wires
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
if {$antenna_violations != 0} {
    fail "$antenna_violations antenna violations after detailed route"
}

report_design_area
save_checkpoint route
