# Top steps of the routed ECO

# The helpers of the top's tree (bank_instances, bank_offsets, delay_chain and
# the rest) come from its tree steps. Sourcing them only defines procedures and
# settings, and this file is an input of the ECO's passes alone, so the tree,
# the global route and the detailed route keep their results when it changes.
source flow/$level(top)/cts_steps.tcl

# Balance the columns again on the extracted wires
# The global-route stage balances the columns on the global router's wires,
# timed with the layer RC table. On the extraction of trial TR11x's route, the
# column means at SS parted from 11 ps to 75 ps (column 1 alone by 43.5 ps),
# although every delay-line wire of the four columns kept its global route's
# length and layers within 4 um (probe PB4). Column 1's stages all drive their
# 60 um on M6 in the strip, and each wire read 2.3 to 5.5 ps more on the
# extraction than on the layer RC table, which was fitted on the bank's
# wires; the M4 wires of columns 0 and 2 read about as estimated or less. So
# the columns are set once more here, where the extraction is read.
#
# Only the chains' ends change: a stage is taken out next to the strip head or
# the bank's pin buffer, or added beside it, so that no routed stage moves. The nets of a taken-out stage lose their wires and are
# routed again with the ECO's new cells. Each change is timed at once: the
# nets that it makes are estimated from their placement, and every other net
# keeps its extraction. Each bank's pin buffer is then sized again against
# its registers at SS and FF, as the tree stage does.
proc eco_timing_steps {} {
    global layout
    set block [ord::get_db_block]
    set banks [bank_instances]
    set layout [floorplan_layout $banks]
    set insertion [port_insertion]
    report_extracted_columns $::build_dir/reports/eco_columns_before.rpt $banks $insertion

    # Free the tree buffers for the changes, and number new ones after the old
    set highest 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]] && [regexp {(\d+)$} [$inst getName] -> number]} {
            set highest [expr {max($highest, $number)}]
        }
        if {[$inst isDoNotTouch] && [string match clkbuf_* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    set ::buffer_index $highest

    set clock clk
    set chains [dict create]
    dict for {bank inst} $banks {
        set drive [$block findInst clkbuf_bank${bank}_${clock}_drive]
        set pin_buffer [$block findInst clkbuf_bank${bank}_${clock}_pin]
        if {$drive eq "NULL" || $pin_buffer eq "NULL"} {
            fail "bank $bank has no $clock drive or pin buffer"
        }
        dict set chains $bank [list $drive $pin_buffer]
    }
    set pairs [facing_pairs $clock $banks]
    set ::eco_estimated_nets {}
    balance_extracted_columns $clock $banks $chains $pairs $insertion

    protect_clock_buffers
    unfold_crossing_chains
    read_extraction_again
    report_extracted_columns $::build_dir/reports/eco_columns.rpt $banks $insertion
}

# Give each repeater chain into a north-row bank one crossing of the south row
# The pins of every bank face south, so a net into a bank of the north row
# crosses the south row of banks once, through a channel between two banks,
# which holds no rows. The placement stage's repair buffered some such nets as
# if over a bank, and the legalizer put their buffers alternately at the south
# and the north edge of the south row: on run TE13's extraction, 16 bank input
# nets crossed the row two or three times (up to 706 um of wire), and they
# were the worst setup paths (-336.0 ps at SS into bank 6's request_data[0],
# three crossings of 207 to 224 um each). The buffers of such a chain move to
# the two mouths of the channel that makes the shortest way to the pin, so
# that the chain crosses once. A chain is followed back from the pin through
# single-input buffers whose output has one load. The nets that it changes are
# estimated from their placement when the extraction is read again.
proc unfold_crossing_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banks [bank_instances]
    set south_top {}
    set north_bottom {}
    dict for {bank inst} $banks {
        set box [$inst getBBox]
        if {$south_top eq {} || [$box yMin] < $south_top} {
            set south_top [$box yMin]
        }
        if {$north_bottom eq {} || [$box yMin] > $north_bottom} {
            set north_bottom [$box yMin]
        }
    }
    if {$south_top == $north_bottom} {
        fail "the banks stand in one row, so no chain crosses a row"
    }
    # The south row's upper edge and its channels, in database units
    set south_row {}
    set row_top {}
    dict for {bank inst} $banks {
        set box [$inst getBBox]
        if {[$box yMin] == $south_top} {
            lappend south_row [list [$box xMin] [$box xMax]]
            set row_top [expr {$row_top eq {} ? [$box yMax] : max($row_top, [$box yMax])}]
        }
    }
    set south_row [lsort -integer -index 0 $south_row]
    set channels {}
    for {set i 1} {$i < [llength $south_row]} {incr i} {
        lappend channels [expr {([lindex $south_row $i-1 1] + [lindex $south_row $i 0]) / 2}]
    }
    if {[llength $channels] == 0} {
        fail "the south row of banks has no channel"
    }
    # Where a cell stands: south of the south row (S), between the rows (M), or
    # elsewhere
    proc chain_side {inst south_top row_top north_bottom} {
        set y [lindex [$inst getLocation] 1]
        if {$y < $south_top} {
            return S
        } elseif {$y >= $row_top && $y < $north_bottom} {
            return M
        }
        return X
    }
    set cell BUFx12f_ASAP7_75t_L
    set unfolded 0
    set chains {}
    dict for {bank inst} $banks {
        if {[[$inst getBBox] yMin] != $north_bottom} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            # Follow the chain back to its first driver that is not a buffer
            set chain {}
            set root {}
            while {1} {
                set driver {}
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq {}} {
                    break
                }
                set inputs {}
                foreach candidate [$driver getITerms] {
                    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                        lappend inputs $candidate
                    }
                }
                set loads 0
                foreach candidate [$net getITerms] {
                    if {[$candidate isInputSignal]} {
                        incr loads
                    }
                }
                if {![string match BUF* [[$driver getMaster] getName]] || [llength $inputs] != 1 ||
                    $loads != 1 || [$driver isDoNotTouch]} {
                    set root $driver
                    break
                }
                lappend chain $driver
                set net [[lindex $inputs 0] getNet]
            }
            if {$root eq {} || [llength $chain] == 0} {
                continue
            }
            set sides [list [chain_side $root $south_top $row_top $north_bottom]]
            foreach buffer [lreverse $chain] {
                lappend sides [chain_side $buffer $south_top $row_top $north_bottom]
            }
            lappend sides M
            set crossings 0
            for {set i 1} {$i < [llength $sides]} {incr i} {
                if {[lsort [list [lindex $sides $i-1] [lindex $sides $i]]] eq {M S}} {
                    incr crossings
                }
            }
            if {$crossings < 2} {
                continue
            }
            lappend chains [list $iterm "[$inst getName]/[[$iterm getMTerm] getName]" \
                [lmap buffer $chain {$buffer getName}] $root [lindex $sides 0] $crossings]
        }
    }
    if {[llength $chains] == 0} {
        puts "flow: no chain into the north row's banks crosses the south row twice"
        return
    }
    # Move the buffers rather than remove them: the resizer's removal of a
    # chain's buffers stopped on the incremental global route (GRT-0703) in
    # trial TE15x. A moved cell's nets are routed anew by the incremental
    # global route, and the moved cells are unlocked, so that the legalizer
    # places them.
    set moved 0
    foreach entry $chains {
        lassign $entry iterm pin_name chain_names root first crossings
        set buffers [lreverse [lmap name $chain_names {$block findInst $name}]]
        lassign [instance_centre $root] root_x root_y
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set north_y [expr {$row_top / double($dbu) + 1.0}]
        set south_y [expr {$south_top / double($dbu) - 1.0}]
        set best {}
        foreach channel $channels {
            set x [expr {$channel / double($dbu)}]
            set length [expr {abs($x - $root_x) + abs($x - $pin_x)}]
            if {$best eq {} || $length < [lindex $best 1]} {
                set best [list $x $length]
            }
        }
        set x [lindex $best 0]
        # From a first driver in the south, the first half of the buffers
        # (at least one) stand at the channel's south mouth and the rest at
        # its north mouth, and the last southern one, which drives the
        # crossing, becomes a BUFx12f; from a first driver between the rows,
        # all stand at the north mouth, and none crosses.
        set count [llength $buffers]
        set south_count [expr {$first eq "S" ? max(1, $count / 2) : 0}]
        for {set k 0} {$k < $count} {incr k} {
            set buffer [lindex $buffers $k]
            set y [expr {$k < $south_count ? $south_y : $north_y}]
            $buffer setPlacementStatus PLACED
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            incr moved
        }
        if {$south_count > 0} {
            set driver [lindex $buffers [expr {$south_count - 1}]]
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} {
                fail "no cell $cell"
            }
            $driver swapMaster $master
        }
        foreach buffer $buffers {
            foreach candidate [$buffer getITerms] {
                if {([$candidate isInputSignal] || [$candidate isOutputSignal]) && [$candidate getNet] ne "NULL"} {
                    lappend ::eco_estimated_nets [[$candidate getNet] getName]
                }
            }
        }
        puts [format "flow: chain into %s crossed the south row %d times; its %d buffers moved to the channel at x %.1f um, %d south of the row" \
            $pin_name $crossings $count $x $south_count]
        incr unfolded
    }
    puts "flow: $unfolded chains into the north row's banks unfolded, $moved buffers moved"
}

# Bring the parasitics back to the extraction, with the changed nets estimated
# Each change to the database leaves its nets on the estimator's list of nets
# to estimate again, and the resizer refuses to start with that list not empty
# (EST-0104, trial TE6x's timing pass at its first split). Only a whole
# estimate empties it, so every net is estimated from its placement, the
# extraction of the pass's source stage is read again at every corner (as
# extract_stage in flow/scripts/eco.tcl reads it), and the nets that the
# balance made or changed are estimated again over it.
proc read_extraction_again {} {
    global back_end_corners
    set spef $::build_dir/${::source_stage}_extracted.spef
    if {![file exists $spef]} {
        fail "the extraction $spef is missing"
    }
    estimate_parasitics -placement
    foreach corner $back_end_corners {
        read_spef -corner $corner $spef
    }
    set count 0
    foreach name [lsort -unique $::eco_estimated_nets] {
        if {[get_nets -quiet $name] ne {}} {
            estimate_net $name
            incr count
        }
    }
    puts "flow: the extraction read again, $count changed nets estimated from their placement"
}

# Report the columns on the wires as they stand
# report_columns (flow/arc_top/cts_steps.tcl) estimates every net first, which
# would drop the extraction, so its estimate is stood down while it reports.
proc report_extracted_columns {path banks insertion} {
    rename ::estimate_parasitics ::estimate_parasitics_held
    proc ::estimate_parasitics {args} {}
    set failed [catch {report_columns $path $banks $insertion} message options]
    rename ::estimate_parasitics {}
    rename ::estimate_parasitics_held ::estimate_parasitics
    if {$failed} {
        return -options $options $message
    }
}

# Time the wires as they stand and give each bank's offset from its registers
proc extracted_offsets {clock banks pairs insertion} {
    sta::worst_slack_cmd max
    return [bank_offsets $clock $banks $pairs $insertion]
}

# Delay in ps at SS that a chain's end stage adds: from its input to the pin
# that it drives, or {} without a stage
proc end_stage_delay {clock iterm kind} {
    set stage [lindex [delay_chain $iterm $kind] 0]
    if {$stage eq {}} {
        return {}
    }
    set at_pin [dict get [pin_arrival [iterm_pin $iterm] $clock] SS]
    set at_stage [dict get [pin_arrival [iterm_pin [buffer_input $stage]] $clock] SS]
    return [expr {$at_pin - $at_stage}]
}

# Timer pin of a tree cell's pin
proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Add (steps > 0) or take out (steps < 0) stages at a chain's end, in front of
# the pin, without moving the routed stages
# A new stage stands beside the pin's cell, so that the last stage's routed
# wire still runs to about the same place and the new stage adds about its own
# delay; a stage is taken out next to the pin. Each net that a change makes or
# alters is estimated from its placement at once. Returns the names of the
# nets whose wires must be routed again.
proc change_chain_end {clock iterm kind steps} {
    global strip_stage_cell
    set rerouted {}
    for {set step 0} {$step < -$steps} {incr step} {
        set stage [lindex [delay_chain $iterm $kind] 0]
        if {$stage eq {}} {
            break
        }
        set input_net [[buffer_input $stage] getNet]
        remove_clock_buffer $stage
        lappend rerouted [$input_net getName]
        estimate_net [$input_net getName]
    }
    for {set step 0} {$step < $steps} {incr step} {
        lassign [instance_centre [$iterm getInst]] x y
        set driver_net [$iterm getNet]
        set stage [insert_clock_buffer $driver_net [list $iterm] $strip_stage_cell [buffer_name $clock $kind] $x $y]
        lappend rerouted [$driver_net getName]
        estimate_net [$driver_net getName]
        estimate_net [[[$stage getFirstOutput] getNet] getName]
    }
    return $rerouted
}

# Estimate one net from its placement, leaving every other net's parasitics
proc estimate_net {name} {
    set net [get_nets -quiet $name]
    if {$net eq {}} {
        fail "no net $name to estimate"
    }
    est::estimate_parasitic_net $net
    lappend ::eco_estimated_nets $name
}

# Steps that bring an offset nearest zero: an offset over zero asks for
# delay. A stage is added when the offset is over half the delay that one new
# stage adds, and taken out when it is over half of what the end stage adds,
# that is whenever the change leaves the offset smaller. With 0.6, as the tree
# stage has it, trial TE6x left column 2's later bank 13.4 ps off at SS and
# its pin buffer's size could not bring it within 17.6 ps.
proc chain_steps {offset add_delay end_delay count} {
    if {$offset > 0} {
        if {$offset <= 0.5 * $add_delay} {
            return 0
        }
        return [expr {max(1, int(round($offset / $add_delay)))}]
    }
    if {$count == 0 || $end_delay eq {} || -$offset <= 0.5 * $end_delay} {
        return 0
    }
    return -1
}

# Set each column's strip stages, then each bank's own stages, on the
# extracted wires, then size each bank's pin buffer
# As in balance_columns (flow/arc_top/cts_steps.tcl), a column's strip stages
# meet the common level of the columns, and each bank's own stages bring it to
# its registers.
# A change is made whenever it leaves the offset smaller (chain_steps).
# A new stage's delay is learned from each addition, starting from 25 ps, a
# BUFx12f stage with little wire; a stage is taken out only one at a time,
# judged by what it adds on the extracted wires.
proc balance_extracted_columns {clock banks chains pairs insertion} {
    global trim_cells layout
    set block [ord::get_db_block]
    set rerouted {}
    set heads [dict create]
    set index 0
    foreach column [dict get $layout columns] {
        dict set heads $index [$block findInst clkbuf_${clock}_strip_head$index]
        incr index
    }
    set offsets [extracted_offsets $clock $banks $pairs $insertion]
    puts "flow: $clock on the extracted wires, bank offsets at SS [dict map {bank corners} $offsets {format %.1f [dict get $corners SS]}]"
    set add_delays [dict map {index head} $heads {expr {25.0}}]
    for {set round 0} {$round < 4} {incr round} {
        set changed [dict create]
        set latest_now [column_latest $offsets]
        set needs $latest_now
        if {$clock in $::common_level_clocks} {
            set bare [dict map {index head} $heads {expr {[llength [delay_chain [buffer_input $head] strip_delay]] == 0}}]
            set needs [common_level_needs $clock $pairs $latest_now $bare]
        }
        dict for {index latest} $needs {
            set pin [buffer_input [dict get $heads $index]]
            set count [llength [delay_chain $pin strip_delay]]
            set steps [chain_steps $latest [dict get $add_delays $index] [end_stage_delay $clock $pin strip_delay] $count]
            if {$steps != 0} {
                lappend rerouted {*}[change_chain_end $clock $pin strip_delay $steps]
                dict set changed $index $steps
            }
        }
        if {[dict size $changed] == 0} {
            break
        }
        set offsets [extracted_offsets $clock $banks $pairs $insertion]
        dict for {index latest} [column_latest $offsets] {
            if {[dict exists $changed $index] && [dict get $changed $index] > 0} {
                set observed [expr {([dict get $latest_now $index] - $latest) / [dict get $changed $index]}]
                if {$observed > 5.0} {
                    dict set add_delays $index $observed
                }
            }
        }
        puts "flow: $clock strip stages set on the extracted wires, [dict map {index head} $heads {llength [delay_chain [buffer_input $head] strip_delay]}] stages, bank offsets at SS [dict map {bank corners} $offsets {format %.1f [dict get $corners SS]}]"
    }

    # Bring each bank to its registers with its own stages
    # A bank's offset is its registers' arrival less the top registers', so a
    # bank under zero asks for delay in front of its pin.
    set add_delays [dict map {bank chain} $chains {expr {25.0}}]
    for {set round 0} {$round < 4} {incr round} {
        set changed [dict create]
        set now $offsets
        dict for {bank corners} $offsets {
            set pin [buffer_input [lindex [dict get $chains $bank] end]]
            set count [llength [delay_chain $pin bank_delay]]
            set steps [chain_steps [expr {-[dict get $corners SS]}] [dict get $add_delays $bank] \
                [end_stage_delay $clock $pin bank_delay] $count]
            if {$steps != 0} {
                lappend rerouted {*}[change_chain_end $clock $pin bank_delay $steps]
                dict set changed $bank $steps
            }
        }
        if {[dict size $changed] == 0} {
            break
        }
        set offsets [extracted_offsets $clock $banks $pairs $insertion]
        dict for {bank steps} $changed {
            if {$steps > 0} {
                set observed [expr {([dict get $offsets $bank SS] - [dict get $now $bank SS]) / $steps}]
                if {$observed > 5.0} {
                    dict set add_delays $bank $observed
                }
            }
        }
        puts "flow: $clock bank stages set on the extracted wires, bank offsets at SS [dict map {bank corners} $offsets {format %.1f [dict get $corners SS]}]"
    }

    # Size each bank's pin buffer nearest its registers at both corners
    set best [dict create]
    set sizes [dict map {bank chain} $chains {[[lindex $chain end] getMaster] getName}]
    foreach cell $trim_cells {
        dict for {bank chain} $chains {
            [lindex $chain end] swapMaster [[ord::get_db] findMaster $cell]
        }
        dict for {bank corners} [extracted_offsets $clock $banks $pairs $insertion] {
            set worst [expr {max(abs([dict get $corners SS]), abs([dict get $corners FF]))}]
            if {![dict exists $best $bank] || $worst < [lindex [dict get $best $bank] 0]} {
                dict set best $bank [list $worst $cell [dict get $corners SS] [dict get $corners FF]]
            }
        }
    }
    dict for {bank choice} $best {
        set pin_buffer [lindex [dict get $chains $bank] end]
        $pin_buffer swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
        puts [format "flow: bank %d %s pin buffer %s (was %s), pairs off by %.1f ps at SS and %.1f ps at FF" $bank $clock \
            [lindex $choice 1] [dict get $sizes $bank] [lindex $choice 2] [lindex $choice 3]]
    }

    # The nets of taken-out stages keep wires to pins that they no longer
    # reach, so they are routed again
    set destroyed 0
    foreach name [lsort -unique $rerouted] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "flow: $clock columns set on the extracted wires; $destroyed changed clock nets lose their wires"
}

# The top's detailed route of the timing pass: the whole block on the ECO's guides
# This replaces route_in_detail of the ECO's script (flow/scripts/eco.tcl) in
# the top's timing pass. The route of the changed nets on the routed top does
# not converge: in run TE11 (on F10's views) it stopped once on DRT-1231 and
# ended with 4 violations, and the shared recovery's whole new global route,
# which lacks the route stage's steps for the banks' pin nets, then overflowed
# (1,412) after 6,566 s; in run TE12 (on F11's views, 2,132 new cells) its
# first attempt stopped on DRT-1231 at 60% of the first iteration with 6,513
# violations, and the second read 6,532, 6,529 and 6,529 violations at its
# fifth, tenth and fifteenth iterations, 3,858 of them shorts, most of them in
# the logic band south of the banks, and was stopped. So every signal wire is
# destroyed and the block is routed in detail on the guides that the ECO's
# incremental global route leaves (the route stage's guides for the unchanged
# nets), as the route stage routes it from its own global route (TR16: no
# violation). A stop on DRT-1231 destroys the wires of the nets on that pin's
# cell and routes them again, at most twice, and the nets named in the last
# violations are routed again, at most twice. The bank and the top's other
# passes keep the shared order.
proc route_in_detail {drc_report report_stage} {
    global build_dir level
    set block [ord::get_db_block]
    set signal_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend signal_nets $net
        }
    }
    set destroyed [destroy_wires $signal_nets]
    puts "flow: the wires of all $destroyed routed nets are destroyed, and the block is routed in detail on the ECO's guides"
    set pin_name [run_detailed_route $drc_report $report_stage "the whole block"]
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
        set pin_name [run_detailed_route $drc_report $report_stage "the whole block"]
    }
    if {$pin_name ne {}} {
        write_db $build_dir/${report_stage}_failed.odb
        fail "the ECO's detailed route of the whole block stopped with DRT-1231 on $pin_name"
    }
    set violations [checked_violations $drc_report $report_stage]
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
