# Timing repair on the routed database

source flow/scripts/back_end.tcl
source flow/scripts/route_repair.tcl

# Run the ECO in three passes
# The clock pass splits slow clock leaves, and the timing pass splits slow nets and
# repairs setup and hold on the extracted wires of the routed splits. In one
# pass, hold was repaired against estimated wires on the new leaves, and the
# routed leaves then moved the capture clocks so far that hold missed by
# 14.7 ps at SS and 32.3 ps at FF (run E11). The slew pass then mends the
# signal nets that are still slow on the extracted wires of the timing pass's
# result: that pass splits slow nets before its hold repair, and its new hold
# buffers and rerouted halves were never checked again (464.6 ps on a fence
# flop's net, bank sign-off S8). The clock pass and the slew pass also split
# the clock nets above the leaves whose loads see too slow an edge, which the
# passes read only at register clock pins until bank sign-off S12.
set eco_pass $::env(ECO_PASS)
if {$eco_pass eq "clock"} {
    set source_stage route
    set target_stage eco_clock
} elseif {$eco_pass eq "timing"} {
    set source_stage eco_clock
    set target_stage eco
} elseif {$eco_pass eq "slew"} {
    set source_stage eco
    set target_stage eco_slew
} else {
    fail "ECO_PASS must be clock, timing or slew, not $eco_pass"
}
# The clock pass judges clock slew at TT, as sign-off does
# It read SS, taken for 2 to 5 ps above TT, until run E25: there a two-register
# leaf of R11 read over 55 ps at SS and 45.3 ps at TT, and the route of its split
# left two shorts at the leaf driver's pin that neither a whole new route nor two
# rounds of routing the shorted nets again removed (E25, E26). The clock pass
# repairs no timing, so it loads TT alone.
if {$eco_pass eq "clock"} {
    set back_end_corners {TT}
}
load_back_end $source_stage
set block [ord::get_db_block]
set_dont_use [get_lib_cells -quiet $tech(dont_use,physical)]

# Extract the routed wires of a saved stage with the kit's rules, in a session
# of its own, and read them at every corner
# Extraction drops the router's patches from the database that it reads, and
# the ECO's detailed route then crashed on broken nets (DRT checkConnectivity).
proc extract_stage {stage} {
    global build_dir back_end_corners
    set spef $build_dir/${stage}_extracted.spef
    set script $build_dir/${stage}_extract.tcl
    set channel [open $script w]
    puts $channel "source flow/scripts/back_end.tcl
load_back_end $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::tech(platform)/rcx_patterns.rules
write_spef $spef"
    close $channel
    file delete -force $spef
    if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script \
            >& $build_dir/logs/${stage}_extract.log} message] || ![file exists $spef]} {
        fail "extraction of $stage failed, see $build_dir/logs/${stage}_extract.log: $message"
    }

    # Estimate every net before reading the extraction, so that the nets that
    # the repairs make or change get placement estimates. On the extraction
    # alone the resizer timed them on wire-load models (EST-0027), and at the
    # top a hold cell that drove 26 fF of wire took 357 ps at SS (trial
    # TE4x).
    estimate_parasitics -placement
    foreach corner $back_end_corners {
        read_spef -corner $corner $spef
    }
}
extract_stage $source_stage
read_tree_constraints
check_constraints
foreach corner $back_end_corners {
    puts [format "flow: before the ECO's %s pass at %s, setup %.1f ps, hold %.1f ps" $eco_pass $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Lock the placed cells, so that only new ones move, and return their names,
# each with its cell type
proc lock_placed_cells {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $names
}

# Signal nets with a pin over a slew limit in ps or over its capacitance limit,
# from the timer's reports
# Sign-off allows 250 ps; the ECO mends nets over 90% of it. A violator line
# that cannot be read stops the stage, so that no slow net is passed over.
proc slow_signal_nets {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable slew_report {report_check_types -max_slew -violators}
    set_max_transition 250 [current_design]
    with_output_to_variable capacitance_report {report_check_types -max_capacitance -violators}
    set slow_nets {}
    foreach line [split "$slew_report\n$capacitance_report" "\n"] {
        if {[string first (VIOLATED) $line] < 0} {
            continue
        }
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            fail "cannot read the slew report's line: $line"
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        # A bus bit of a hardened block's pin is found by its unescaped name
        # (u_bank6/request_data[5] in the top's trial TE1x)
        if {$pin eq {}} {
            set pin [get_pins -quiet $pin_name]
        }
        if {$pin eq {}} {
            set port [get_ports -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {$port eq {}} {
                fail "the slew report names $pin_name, which is neither a pin nor a port"
            }
            set net [sta::sta_to_db_net [get_nets -of_objects $port]]
        } else {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        }
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $slow_nets $net] >= 0} {
            continue
        }
        lappend slow_nets $net
    }
    return $slow_nets
}

# Worst slew in ps at a pin, at any corner
proc pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

# One line on a slow net, for the record: its worst pin edge, its driver, the
# box of its pins and its half-perimeter, and the macros and banks under that
# box (odb's wire length is not readable from Tcl: getLength gives a pointer)
# The ECO's own split buffers were the slowest pins of the top's sign-off ST3
# (705.7 ps at SS), and the ECO's log did not say where their nets ran.
proc describe_slow_net {net} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set worst 0.0
    set driver "port"
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne {}} {
            set worst [expr {max($worst, [pin_slew $pin])}]
        }
        if {[$iterm isOutputSignal]} {
            set driver [format "%s (%s) at (%.1f, %.1f)" [[$iterm getInst] getName] \
                [[[$iterm getInst] getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            lappend xs $x
            lappend ys $y
        } elseif {[$iterm isInputSignal]} {
            incr loads
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$pin_box xMin]
        lappend ys [$pin_box yMin]
    }
    set length 0.0
    set box {}
    set blocks {}
    if {[llength $xs] > 0} {
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        set box [format "(%.1f, %.1f) to (%.1f, %.1f)" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
        set length [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set b [$inst getBBox]
            if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
                lappend blocks [$inst getName]
            }
        }
    }
    puts [format "flow: slow net %s: worst edge %.1f ps, driver %s, %d cell loads, pins in %s, %.1f um of half-perimeter, blocks under the pins' box: %s" \
        [$net getName] $worst $driver $loads $box $length [expr {[llength $blocks] ? [join $blocks] : "none"}]]
}

# Clock nets above the leaves whose loads see too slow an edge, worst first
# The tree stage feeds a long leaf's parts from the leaf's own input net, so
# that net reaches every part of a fence row. On the detailed routes of run R19,
# eight such nets of 212 to 309 um, in part on M3, brought their part buffers'
# inputs to 543 ps at TT; the routed ECO's timing pass took a ninth from 139 to
# 368 um of wire, and bank sign-off S12 read 82 such pins over 250 ps at TT.
# Only nets whose every load drives a net of its own, and whose loads span over
# 35 um (half-perimeter), are returned, and only at a level that leaves its tree
# to the tree builder. Any other slow clock net is named in the log and left to
# the clock pass's leaf split or to sign-off: a net of loads close together is
# slow for its route's detour, which no split shortens (trial E55x: a fence
# row's first net, three pins over 29.6 um, routed over 234 um of wire).
proc slow_upper_clock_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set upper 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set drives 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set drives 1
                }
            }
            if {!$drives} {
                set upper 0
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq {}} {
                fail "clock net [$net getName]: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set worst [expr {max($worst, [pin_slew $pin])}]
        }
        if {$worst <= $limit} {
            continue
        }
        if {!$upper || $loads < 2} {
            puts [format "flow: clock net %s: worst edge %.1f ps over %.0f ps, %d loads, not an upper net of two loads or more; it is not split" \
                [$net getName] $worst $limit $loads]
            continue
        }
        if {[file exists flow/$::level(top)/cts_steps.tcl]} {
            puts [format "flow: clock net %s: worst edge %.1f ps over %.0f ps; the level builds its own tree, whose balance a split would break, so it is not split" \
                [$net getName] $worst $limit]
            continue
        }
        set span_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend span_loads [concat [[$iterm getInst] getLocation] x x]
            }
        }
        if {[cuts_needed $span_loads [expr {35 * [[ord::get_db_block] getDbUnitsPerMicron]}]] == 0} {
            lassign [load_span $span_loads] span_x span_y
            set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
            puts [format "flow: clock net %s: worst edge %.1f ps over %.0f ps, but its %d loads span only %.1f by %.1f um, so its route, not its span, sets the edge; it is not split" \
                [$net getName] $worst $limit $loads [expr {$span_x / $dbu}] [expr {$span_y / $dbu}]]
            continue
        }
        lappend found [list $worst $net]
    }
    return [lmap item [lsort -real -decreasing -index 0 $found] {lindex $item 1}]
}

# Give a slow upper clock net's loads a small tree of their own
# The loads are cut in two along their longer side, and each half again, until
# every group's pins span at most 35 um (half-perimeter), at most three cuts
# deep; each group at each level gets a BUFx12f at its centre. Every load then
# gains the same number of stages, so the branch keeps its balance. One cut was
# not enough: in trial E54x each half of a fence row's net still reached 250 to
# 310 um of wire for pins that span 58 to 80 um, since the rows' parts lie on
# both sides of way 3's result memory, and its halves' loads still saw 366 to
# 430 ps at TT. The buffers are not of the driver's size (a BUFx24 on the fence
# rows): the wire sets the edge, and a split buffer of an upper net's size on a
# hot spot raised the drop (bank sign-off S6). Returns the number of buffers.
proc load_span {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc halve_loads {loads} {
    lassign [load_span $loads] span_x span_y
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc cuts_needed {loads limit} {
    lassign [load_span $loads] span_x span_y
    if {$span_x + $span_y <= $limit || [llength $loads] < 2} {
        return 0
    }
    lassign [halve_loads $loads] first second
    return [expr {1 + max([cuts_needed $first $limit], [cuts_needed $second $limit])}]
}
proc build_upper_branch {loads depth name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$depth == 0} {
        return 0
    }
    set added 0
    set part 0
    set groups [expr {[llength $loads] >= 2 ? [halve_loads $loads] : [list $loads]}]
    foreach group $groups {
        set x [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]) / [llength $group] / $dbu}]
        set y [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $group {lindex $load 2}] \
            -location [list $x $y] -buffer_name clkbuf_upper_${name}_$part -net_name clknet_upper_${name}_$part
        # insert_buffer appends a number to the net's name: take the net from a load
        [[lindex $group 0 3] getNet] setSigType CLOCK
        incr added
        incr added [build_upper_branch $group [expr {$depth - 1}] ${name}_$part]
        incr part
    }
    return $added
}
proc split_upper_clock_net {net index} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal]} {
            lassign [$inst getLocation] x y
            lappend loads [list $x $y [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $iterm]
        }
    }
    set worst [tcl::mathfunc::max {*}[lmap load $loads {pin_slew [lindex $load 2]}]]
    lassign [load_span $loads] span_x span_y
    set depth [expr {max(1, min(3, [cuts_needed $loads [expr {35 * $dbu}]]))}]
    set added [build_upper_branch $loads $depth $index]
    puts [format "flow: slow clock net %s: worst edge %.1f ps, %d loads over %.1f by %.1f um, cut %d deep, %d BUFx12f added" \
        [$net getName] $worst [llength $loads] [expr {double($span_x) / $dbu}] [expr {double($span_y) / $dbu}] $depth $added]
    return $added
}

# The global router's layer adjustments of the route stage
# They hold the same values as set_layer_adjustments in the route stage's script
# (flow/scripts/route.tcl), which must change with them. The ECO's incremental
# global route ran without them until run E30, so the changed nets' guides took
# the crowded east column's full track capacity.
proc set_eco_layer_adjustments {} {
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
    }
    set_channel_adjustments
    puts "flow: the ECO's global route uses the route stage's layer adjustments"
}

# Destroy the wires of the given signal nets, and return how many had wires
proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Run the detailed router; return an empty string, or the pin of a DRT-1231
# stop; any other error stops the stage
proc run_detailed_route {drc_report report_stage what} {
    global build_dir
    set route_command [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
    # The router's error gives only its code, so its output is read for the pin.
    set message [with_output_to_variable route_output $route_command]
    puts $route_output
    if {![regexp {\[ERROR } $route_output]} {
        return {}
    }
    if {[regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
        return $pin_name
    }
    write_db $build_dir/${report_stage}_failed.odb
    fail "the ECO's detailed route of $what stopped: $message"
}

# Route the changed nets in detail, and recover when that fails
# The router's pin access on a routed block loses the only access point of
# some untouched scan pins in the crowded fence rows. In runs E23, E24, E28 and
# E30 it stopped on the SE pin of u_fence.fence_psn[1083] (and in E24 on a
# request FIFO flop's), whether or not a new cell stood beside it. The
# recovery goes in three steps, each only if the one before left a stop or
# violations:
# 1. the wires of the nets on the stopping pin's cell are destroyed and
#    routed again, for at most two such pins;
# 2. every signal wire is destroyed, the block is routed globally anew (not
#    incrementally) with the route stage's settings, and routed in detail as in
#    the route stage, which left no violation on the placement before the ECO;
#    from the incremental guides alone, a whole new route left 256 violations
#    in E28 and 232 in E30;
# 3. the nets named in the last violations are routed again, at most twice.
# Each count of violations is that of checked_violations: the router's markers
# that stand in the written database. Returns the last count.
proc route_in_detail {drc_report report_stage} {
    global build_dir level
    set block [ord::get_db_block]
    set pin_name [run_detailed_route $drc_report $report_stage "the changed nets"]
    for {set retry 1} {$retry <= 2 && $pin_name ne {}} {incr retry} {
        set inst_name [regsub {/[^/]+$} $pin_name {}]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [regsub -all {\\} $inst_name {}]]
        }
        if {$inst eq "NULL"} {
            fail "DRT-1231 names the pin $pin_name, whose cell is not in the database"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        set destroyed [destroy_wires $nets]
        puts "flow: the route stopped with DRT-1231 on $pin_name; the wires of the $destroyed nets on its cell are destroyed and routed again"
        set pin_name [run_detailed_route $drc_report $report_stage "the changed nets"]
    }
    if {$pin_name eq {}} {
        set violations [checked_violations $drc_report $report_stage]
        if {$violations == 0} {
            return 0
        }
    }
    set reason [expr {$pin_name ne {} ? "DRT-1231 on $pin_name" : "$violations violations"}]

    set signal_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend signal_nets $net
        }
    }
    set destroyed [destroy_wires $signal_nets]
    puts "flow: the route of the changed nets ended with $reason; the wires of all $destroyed routed nets are destroyed and the block is routed globally and in detail anew"
    set_eco_layer_adjustments
    set arguments [expr {[info exists level(global_route_arguments)] ? $level(global_route_arguments) : {}}]
    if {[catch {global_route -congestion_iterations 30 \
            -congestion_report_file $build_dir/reports/${report_stage}_congestion_anew.rpt -verbose {*}$arguments} message]} {
        write_db $build_dir/${report_stage}_failed.odb
        fail "the ECO's new global route left overflow: $message"
    }
    set_routing_layers -signal $level(min_layer)-$level(max_layer) \
        -clock $level(min_clock_layer)-$level(max_layer)
    set pin_name [run_detailed_route $drc_report $report_stage "the whole block"]
    if {$pin_name ne {}} {
        write_db $build_dir/${report_stage}_failed.odb
        fail "the ECO's detailed route of the whole block stopped with DRT-1231 on $pin_name"
    }
    set violations [checked_violations $drc_report $report_stage]

    # Route the nets of the last violations again, at most twice
    # In run E25 the whole route ended with two shorts between the split clock
    # leaf's wire and two signal wires at the leaf driver's output pin, which
    # the last 42 of its 49 iterations had left in place.
    for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
        set destroyed [destroy_wires [violation_nets $drc_report]]
        puts "flow: $violations violations left; the wires of their $destroyed signal nets are destroyed and routed again"
        set pin_name [run_detailed_route $drc_report $report_stage "the violations' nets"]
        if {$pin_name ne {}} {
            write_db $build_dir/${report_stage}_failed.odb
            fail "the ECO's detailed route of the violations' nets stopped with DRT-1231 on $pin_name"
        }
        set violations [checked_violations $drc_report $report_stage]
    }
    return $violations
}

# Move each new cell whose 5 um tile is crowded to the nearest tile that can take it
# The tree stage packs the fence rows' clock gates, their root buffers and the
# parts of their split leaves into a few tiles at 74% to 84% of cell area (run
# C18). New cells of the timing pass that land there take the last free sites
# beside the scan flops, whose SE pins then lose their access points: the ECO's
# route stopped there in runs E23, E24 and E28, and a whole new route left 256
# violations at x 80 to 120 um (E28). A new cell whose tile would exceed the
# limit with it goes to the centre of the nearest tile within the radius that
# stays within the limit with it; the tiles are walked in a fixed order, so the
# result repeats.
proc steer_new_cells {new_cells limit radius} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {5 * $dbu}]
    array set row_area {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {[$box yMin] / $tile}]
        for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
            set next [expr {min([$box xMax], ($x / $tile + 1) * $tile)}]
            set key [expr {$x / $tile}],$y
            if {![info exists row_area($key)]} {
                set row_area($key) 0.0
            }
            set row_area($key) [expr {$row_area($key) + double($next - $x) * ([$box yMax] - [$box yMin])}]
        }
    }
    array set cell_area {}
    set new_set [dict create]
    foreach name $new_cells {
        dict set new_set $name 1
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $new_set [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set key [expr {($x + [$master getWidth] / 2) / $tile}],[expr {($y + [$master getHeight] / 2) / $tile}]
        if {![info exists cell_area($key)]} {
            set cell_area($key) 0.0
        }
        set cell_area($key) [expr {$cell_area($key) + double([$master getWidth]) * [$master getHeight]}]
    }
    set reach [expr {int(ceil(double($radius) / 5))}]
    set moved 0
    set farthest 0.0
    set unmoved 0
    foreach name [lsort $new_cells] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lassign [$inst getLocation] x y
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + [$master getHeight] / 2}]
        set i [expr {$cx / $tile}]
        set j [expr {$cy / $tile}]
        set best {}
        for {set ring 0} {$ring <= $reach && $best eq {}} {incr ring} {
            set best_distance {}
            for {set di -$ring} {$di <= $ring} {incr di} {
                for {set dj -$ring} {$dj <= $ring} {incr dj} {
                    if {max(abs($di), abs($dj)) != $ring} {
                        continue
                    }
                    set key [expr {$i + $di}],[expr {$j + $dj}]
                    if {![info exists row_area($key)] || $row_area($key) < 0.5 * $tile * $tile} {
                        continue
                    }
                    set used [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
                    if {$used + $area > $limit * $row_area($key)} {
                        continue
                    }
                    set distance [expr {abs($di) + abs($dj)}]
                    if {$best_distance eq {} || $distance < $best_distance} {
                        set best [list [expr {$i + $di}] [expr {$j + $dj}]]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best eq {}} {
            incr unmoved
            set key $i,$j
        } else {
            lassign $best bi bj
            set key $bi,$bj
            if {$bi != $i || $bj != $j} {
                set nx [expr {$bi * $tile + $tile / 2 - [$master getWidth] / 2}]
                set ny [expr {$bj * $tile + $tile / 2 - [$master getHeight] / 2}]
                set farthest [expr {max($farthest, double(abs($nx - $x) + abs($ny - $y)) / $dbu)}]
                $inst setLocation $nx $ny
                incr moved
            }
        }
        if {![info exists cell_area($key)]} {
            set cell_area($key) 0.0
        }
        set cell_area($key) [expr {$cell_area($key) + $area}]
    }
    puts [format "flow: %d of %d new cells moved out of tiles over %.0f%% of cell area, the farthest by %.1f um; %d found no tile within %.0f um and stay" \
        $moved [llength $new_cells] [expr {100 * $limit}] $farthest $unmoved $radius]
}

# Say how far the placement took each new cell from where the ECO put it: the
# count over 10 um, and each one over 20 um
# A buffer aimed at a place over a hardened block, where no row lies, is moved
# to the nearest row and may no longer split its wire.
proc report_new_cell_moves {aimed} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set far 0
    set farthest 0.0
    dict for {name location} $aimed {
        lassign $location x0 y0
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 10.0} {
            incr far
        }
        if {$distance > 20.0} {
            puts [format "flow: new cell %s placed %.1f um from (%.1f, %.1f), at (%.1f, %.1f)" $name $distance \
                [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    puts [format "flow: %d of %d new cells placed over 10 um from where the ECO put them, the farthest %.1f um" \
        $far [dict size $aimed] $farthest]
}

# Place the new cells, free the locked ones, and route the changed nets in
# detail; reports and a failed database take the name given
proc place_and_route_new {old_cells report_stage} {
    global build_dir level
    set block [ord::get_db_block]
    # Place the new cells around the locked ones, two sites clear of each
    # neighbour, then free them all again
    # Abutting a new cell, a scan flop's SE pin lost its only access point, and the
    # router stopped on it (DRT-1231). With one site clear, the timing pass of run
    # E20 still stopped three times on scan flops' SE and SI pins beside new hold
    # buffers and left 53 violations.
    set new_cells {}
    # Resized cells
    # Setup repair sizes locked cells up in place, and -match_cell_footprint does
    # not keep the width in this kit: in trial TE2x at the top, 15 cells sized up
    # overlapped their locked neighbours, and the legalizer stopped (DPL-0033). A
    # cell whose type changed other than in its threshold voltage (the suffix _L,
    # _R or _SL, whose layouts are alike) is unlocked, so that the legalizer moves
    # it, and its nets are routed again, since its pins have moved.
    set resized_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name]} {
            lappend new_cells $name
        } elseif {[regsub {_(L|R|SL)$} [dict get $old_cells $name] {}] ne \
                  [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
            lappend resized_cells $name
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    if {[llength $resized_cells] > 0} {
        puts "flow: [llength $resized_cells] cells were sized to another layout; they are unlocked and their nets routed again"
    }
    # With no new or resized cell no wire changes: a swap of threshold voltage
    # keeps the cell's layout
    if {[llength $new_cells] == 0 && [llength $resized_cells] == 0} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        global_route -end_incremental
        puts "flow: no new cell, so nothing is rerouted"
        return
    }
    set aimed [dict create]
    if {[llength $new_cells] > 0} {
        foreach name $new_cells {
            dict set aimed $name [[$block findInst $name] getLocation]
        }
        steer_new_cells $new_cells 0.70 15
        set_placement_padding -instances [get_cells $new_cells] -left 2 -right 2
    }
    detailed_placement
    report_new_cell_moves $aimed
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_connect
    check_supplies

    # Reroute the changed nets from their new guides
    # Each net on a new or resized cell loses its wires first, or the router
    # keeps them.
    set touched 0
    foreach name [concat $new_cells $resized_cells] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/${report_stage}_congestion.rpt
    puts "flow: $touched nets rerouted"
    # Hold the detailed router to the level's own layers
    set_routing_layers -signal $level(min_layer)-$level(max_layer) \
        -clock $level(min_clock_layer)-$level(max_layer)

    # Route in detail
    set drc_report $build_dir/reports/${report_stage}_drc.rpt
    set violations [route_in_detail $drc_report $report_stage]
    if {$violations > 0} {
        write_db $build_dir/${report_stage}_failed.odb
        fail "the ECO's detailed route left $violations violations ($drc_report)"
    }
    check_routed
    set antenna_violations [check_antennas -report_file $build_dir/reports/${report_stage}_antennas.rpt]
    if {$antenna_violations != 0} {
        fail "$antenna_violations antenna violations after the ECO"
    }
}

# Mend the signal nets that are still slow on extracted wires, in rounds
# Each round reads the extracted wires of the last one. A net whose driver's
# own edge is slow (over 150 ps, 60% of the limit) gets a buffer beside the
# driver, which then sees one short wire: the fence flop of bank sign-off S8
# drove 30.9 fF, most of it a 155 um detour of the ECO's reroute, and its
# output edge alone took 414 ps. Any other slow net has its wire set the edge:
# its loads are cut in two along their longer side, and each half gets a buffer
# at its centre (bank sign-off S8: a BUFx6f at 299 ps over 230 um of wire to 11
# loads). A round whose hold or setup misses on the extracted wires repairs it
# too. The pass stops after three rounds and says what is left.
proc mend_slow_net {net index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y $pin]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $x $y $pin]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set driver [list [$box xMin] [$box yMin] {}]
        }
    }
    if {$driver eq {} || [llength $loads] == 0} {
        puts "flow: slow net [$net getName] has no driver or no cell loads and is left as it is"
        return 0
    }
    lassign $driver driver_x driver_y driver_pin
    set load_pins [lmap load $loads {lindex $load 2}]
    if {$driver_pin ne {} && [pin_slew $driver_pin] > 150.0} {
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins \
            -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
            -buffer_name slew_drive_$index -net_name slew_drive_net_$index
        puts [format "flow: slow net %s: its driver's edge is %.1f ps, a buffer beside the driver takes its %d loads" \
            [$net getName] [pin_slew $driver_pin] [llength $loads]]
        return 1
    }
    if {[llength $loads] == 1} {
        set x [expr {($driver_x + [lindex $loads 0 0]) / 2.0 / $dbu}]
        set y [expr {($driver_y + [lindex $loads 0 1]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
            -buffer_name slew_half_$index -net_name slew_half_net_$index
        puts "flow: slow net [$net getName]: one load, a buffer halfway to it"
        return 1
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set part 0
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set x [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]) / [llength $group] / $dbu}]
        set y [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap load $group {lindex $load 2}] \
            -location [list $x $y] -buffer_name slew_part_${index}_$part -net_name slew_part_net_${index}_$part
        incr part
    }
    puts "flow: slow net [$net getName]: its [llength $loads] loads cut in two, a buffer at each half's centre"
    return 2
}

if {$eco_pass eq "slew"} {
    set hold_margin 5
    set setup_margin [stage_margin final setup]
    set round 1
    set added 0
    while 1 {
        set slow_nets [slow_signal_nets 225]
        set slow_clock_nets [slow_upper_clock_nets 225]
        set hold [tcl::mathfunc::min {*}[lmap corner $back_end_corners {sta::worst_slack -min -corner $corner}]]
        set setup [tcl::mathfunc::min {*}[lmap corner $back_end_corners {sta::worst_slack -max -corner $corner}]]
        puts [format "flow: slew round %d reads %d signal nets and %d upper clock nets over 225 ps, worst setup %.1f ps, worst hold %.1f ps" \
            $round [llength $slow_nets] [llength $slow_clock_nets] $setup $hold]
        if {[llength $slow_nets] == 0 && [llength $slow_clock_nets] == 0 && $hold >= 0 && $setup >= 0} {
            break
        }
        if {$round > 3} {
            puts "flow: after three rounds [llength $slow_nets] signal nets and [llength $slow_clock_nets] upper clock nets stay over 225 ps, setup $setup ps, hold $hold ps; sign-off judges them"
            foreach net [concat $slow_nets $slow_clock_nets] {
                describe_slow_net $net
            }
            break
        }
        set before [llength [$block getInsts]]
        set old_cells [lock_placed_cells]
        set_eco_layer_adjustments
        global_route -start_incremental
        set index 0
        foreach net $slow_nets {
            describe_slow_net $net
            incr index [mend_slow_net $net r${round}_$index]
        }
        foreach net $slow_clock_nets {
            incr index [split_upper_clock_net $net r${round}_$index]
        }
        if {$setup < 0} {
            repair_setup $setup_margin -match_cell_footprint
        }
        if {$hold < 0} {
            repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -match_cell_footprint -verbose
        }
        set round_added [expr {[llength [$block getInsts]] - $before}]
        incr added $round_added
        puts "flow: slew round $round added $round_added cells"
        place_and_route_new $old_cells ${target_stage}_round$round
        write_db $build_dir/${target_stage}_round$round.odb
        extract_stage ${target_stage}_round$round
        incr round
    }
    foreach corner $back_end_corners {
        puts [format "flow: after the slew pass at %s, setup %.1f ps, hold %.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    puts "flow: the slew pass added $added cells in [expr {$round - 1}] rounds"
    save_checkpoint $target_stage
    exit
}

set before [llength [$block getInsts]]
set old_cells [lock_placed_cells]
set_eco_layer_adjustments
global_route -start_incremental

# Run the level's own steps on the extracted wires, before the timing pass
# splits and repairs anything (flow/LEVEL/eco_steps.tcl, at the top the
# columns' balance)
if {$eco_pass eq "timing" && [file exists flow/$level(top)/eco_steps.tcl]} {
    source flow/$level(top)/eco_steps.tcl
    eco_timing_steps
}

# Split the clock leaves whose far sinks see too slow an edge
if {$eco_pass eq "clock"} {
    # Sign-off allows 60 ps at the clock pins at TT. Leaves of 12 to 17 flops along
    # a fence row reached 101 ps behind the largest buffer, so the wire, not the
    # drive, sets their slew. Each such leaf is cut in two along its longer side,
    # and each half gets a buffer of the leaf's size at its centre, which keeps the
    # halves balanced with each other. Slews are read at TT against 55 ps.
    set clock_slew_limit 55.0
    set slow_leaves {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        if {$slew > $clock_slew_limit} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[lsearch -exact $slow_leaves $net] < 0} {
                lappend slow_leaves $net
            }
        }
    }
    # Take registers off upper nets rather than split those nets
    # The tree stage leaves no register on an upper net. Should one be found
    # here, only its registers move, since a split buffer of the upper net's
    # size on a hot spot raised the drop (bank sign-off S6). A level that builds
    # its own tree (flow/LEVEL/cts_steps.tcl) places its own leaves, balanced
    # against the banks' insertion, and the tree stage skips this step for it too.
    if {![file exists flow/$level(top)/cts_steps.tcl]} {
        give_upper_registers_a_leaf clkbuf_eco_upper
    }
    set dbu [$block getDbUnitsPerMicron]
    set split_index 0
    foreach net $slow_leaves {
        set feeds_next_level 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set feeds_next_level 1
                    }
                }
            }
        }
        if {$feeds_next_level} {
            puts "flow: clock net [$net getName] feeds the next level and is not split"
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $iterm]
            }
        }
        if {$driver eq {}} {
            fail "clock leaf [$net getName] has no driver"
        }
        if {[llength $loads] < 2} {
            puts "flow: clock leaf [$net getName] has one load and is left as it is"
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set cell [[$driver getMaster] getName]
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set x [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]) / [llength $group] / $dbu}]
            set y [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
            insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
                -location [list $x $y] -buffer_name clkbuf_split_$split_index -net_name clknet_split_$split_index
            [[lindex $group 0 3] getNet] setSigType CLOCK
            incr split_index
        }
        puts [format "flow: clock leaf %s split in two, %d loads" [$net getName] [llength $loads]]
    }
    puts "flow: [llength $slow_leaves] clock leaves split"

    # Split the upper clock nets whose loads see too slow an edge
    # Their wire sets the edge, so it reads alike at every corner (bank sign-off
    # S12: 535.7, 538.8 and 549.3 ps at SS, TT and FF on one pin); they are read
    # at TT against 90% of the 250 ps limit, as the signal nets are.
    set upper_index 0
    set slow_upper [slow_upper_clock_nets 225]
    foreach net $slow_upper {
        incr upper_index [split_upper_clock_net $net c$upper_index]
    }
    puts "flow: [llength $slow_upper] upper clock nets split"
}

# Split the signal nets whose far pins see too slow an edge
# Each net over 90% of the 250 ps limit on the extracted wires, or over its
# capacitance limit, gets a buffer halfway between its driver and its loads. On
# a long route each half then has a quarter of the wire's RC. The resizer's
# repair_design no longer runs here: in the clock pass of run E23 it mended
# five slow scan and logic nets with HB1xp67 buffers 33 to 41 um from their
# loads, and the routes of those nets along a crowded fence column left 164
# violations that neither 60 router iterations nor a whole new route from the
# same guides removed.
if {$eco_pass eq "timing"} {
    set dbu [$block getDbUnitsPerMicron]
    set slow_nets [slow_signal_nets 225]
    set split_index 0
    foreach net $slow_nets {
        describe_slow_net $net
        set driver_x {}
        set load_pins {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {[$iterm isOutputSignal]} {
                lassign [list $x $y] driver_x driver_y
            } elseif {[$iterm isInputSignal]} {
                lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lassign [list [$box xMin] [$box yMin]] driver_x driver_y
            }
        }
        if {$driver_x eq {} || [llength $load_pins] == 0} {
            puts "flow: slow net [$net getName] has no driver or no cell loads and is left as it is"
            continue
        }
        set load_x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set load_y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
            -buffer_name slew_split_$split_index -net_name slew_split_net_$split_index
        incr split_index
    }
    puts "flow: [llength $slow_nets] slow signal nets split by a buffer"
}

# Repair hold to a small margin and setup to none
# A block's hold reads 4 to 6 ps worse in flat timing than alone, so the routed
# block keeps 5 ps of hold.
if {$eco_pass eq "timing"} {
    set hold_margin 5
    set setup_margin [stage_margin final setup]
    repair_setup $setup_margin -match_cell_footprint
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -match_cell_footprint -verbose
}
set added [expr {[llength [$block getInsts]] - $before}]
puts "flow: the ECO added $added cells"
place_and_route_new $old_cells $target_stage
save_checkpoint $target_stage
