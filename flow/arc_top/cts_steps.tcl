# Top clock tree steps

# Skew limit between a bank's port registers and the strip registers facing it
set bank_skew_limit 15.0
set delay_index 0

# Find the banks, the index taken from the instance name
proc bank_instances {} {
    set banks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "arc_bank" && [regexp {u_bank(\d+)$} [$inst getName] -> index]} {
            dict set banks $index $inst
        }
    }
    if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
        fail "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
    }
    return $banks
}

# Branch of a core clock sink: its column by name or by the bank it faces, or middle
proc sink_branch {name facing_column} {
    if {[regexp {^g_column\\\[(\d+)\\\]} $name -> index]} {
        return [expr {$index % 4}]
    }
    if {[dict exists $facing_column $name]} {
        return [dict get $facing_column $name]
    }
    return middle
}

# Take the bank clock pins off the clock nets, and split the core clock into a
# trunk with one branch for each column and one for the middle of the strip
# The tree builder would put the banks on a macro tree of their own, balanced
# by their views but not against the strip registers that face them. The
# trunk buffer is marked as a timing buffer, so that the tree builder keeps
# the trunk and builds a tree below each branch buffer.
proc before_tree {} {
    global tech
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banks [bank_instances]

    # Find the column of each register that faces a bank
    set facing_column [dict create]
    dict for {index inst} $banks {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[regexp {^(clk|ring_clk|scan_)} [get_property $pin lib_pin_name]]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set ends [get_fanin -to $pin -startpoints_only -flat]
            } else {
                set ends [get_fanout -from $pin -endpoints_only -flat]
            }
            foreach end $ends {
                set cell [get_cells -quiet -of_objects $end]
                if {$cell ne {}} {
                    set db_inst [sta::sta_to_db_inst $cell]
                    if {$db_inst ne "NULL"} {
                        dict set facing_column [$db_inst getName] [expr {$index % 4}]
                    }
                }
            }
        }
    }

    # Take the bank clock pins off
    set count 0
    dict for {index inst} $banks {
        foreach clock {clk ring_clk} {
            set iterm [$inst findITerm $clock]
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne $clock} {
                fail "[$inst getName]/$clock is not on the $clock port's net"
            }
            $iterm disconnect
            incr count
        }
    }
    puts "flow: $count bank clock pins taken off the clock nets"

    # Sort the core clock sinks by branch
    set clock_net [[$block findBTerm clk] getNet]
    set sinks [dict create]
    foreach iterm [net_loads $clock_net] {
        dict lappend sinks [sink_branch [[$iterm getInst] getName] $facing_column] $iterm
    }
    foreach branch {0 1 2 3 middle} {
        if {![dict exists $sinks $branch]} {
            fail "no core clock sink for the $branch branch"
        }
    }

    # Place the trunk buffer beside the clock pin
    lassign [driver_location $clock_net] x y
    set trunk [insert_clock_buffer $clock_net [net_loads $clock_net] $tech(clock_root_buffer) clkbuf_trunk $x [expr {$y + 2.0}]]
    $trunk setSourceType TIMING
    set trunk_net [[$trunk getFirstOutput] getNet]

    # Place each branch buffer at the middle of its sinks
    foreach branch {0 1 2 3 middle} {
        set xs {}
        set ys {}
        foreach iterm [dict get $sinks $branch] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        insert_clock_buffer $trunk_net [dict get $sinks $branch] $tech(clock_root_buffer) clkbuf_branch_$branch $x $y
        puts [format "flow: clk branch %s at (%.1f, %.1f) um with %d sinks" $branch $x $y [llength [dict get $sinks $branch]]]
    }
}

# Read the clock tree path of a bank clock pin from a view, rising: {min max}
proc view_insertion_delay {path pin} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        fail "$path has no pin $pin"
    }
    set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[-0-9.e\]+)\"\\)" $body -> value]} {
            fail "$path gives no $kind for $pin"
        }
        lappend delays $value
    }
    return $delays
}

# Clock arrival at a pin in ps, midway between early and late: {corner ps}
proc pin_arrival {pin clock} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival $clock]} {
        fail "no $clock arrival at $pin"
    }
    return [dict map {corner seconds} [dict get $arrival $clock] {expr {$seconds * 1e12}}]
}

# List the clock nets from the port down to a net
proc clock_ancestors {net} {
    set chain [list $net]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "clock net [$net getName] has no driver"
        }
        set input {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq {}} {
            fail "clock net [$net getName] is driven by [[$driver getInst] getName] from no clock net"
        }
        set net $input
        set chain [linsert $chain 0 $net]
    }
    return $chain
}

# Find the top registers that face each bank: {index {clock {clock_pin ...}}}
# Scan pins are left out, since they shift only in the shift mode.
proc facing_registers {banks} {
    set clock_pins [dict create]
    dict for {clock pins} [::clock_arrival::latencies [list arc_bank]] {
        dict for {pin corners} $pins {
            dict set clock_pins $clock [get_full_name [get_cells -of_objects $pin]] $pin
        }
    }
    set found [dict create]
    dict for {index inst} $banks {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[regexp {^(clk|ring_clk|scan_)} [get_property $pin lib_pin_name]]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set ends [get_fanin -to $pin -startpoints_only -flat]
            } else {
                set ends [get_fanout -from $pin -endpoints_only -flat]
            }
            foreach end $ends {
                set cell [get_full_name [get_cells -of_objects $end]]
                dict for {clock registers} $clock_pins {
                    if {[dict exists $registers $cell]} {
                        dict set found $index $clock [dict get $registers $cell] 1
                    }
                }
            }
        }
    }
    dict for {index clocks} $found {
        dict for {clock pins} $clocks {
            dict set found $index $clock [dict keys $pins]
        }
    }
    return $found
}

# Compare a bank with the registers facing it at one corner
proc bank_skew {clock_pins bank_pin clock insertion corner} {
    set values {}
    foreach pin $clock_pins {
        lappend values [dict get [pin_arrival $pin $clock] $corner]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set bank_at [expr {[dict get [pin_arrival [get_pins $bank_pin] $clock] $corner] + $insertion}]
    return [dict create count [llength $values] low [lindex $sorted 0] mean $mean high [lindex $sorted end] \
        bank $bank_at offset [expr {$bank_at - $mean}] \
        worst [expr {max(abs($bank_at - [lindex $sorted 0]), abs($bank_at - [lindex $sorted end]))}]]
}

# Input pin of a buffer
proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no input"
}

# Put a clock buffer between a net and some of its loads
proc insert_clock_buffer {net loads cell name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {$buffer eq "NULL"} {
        fail "could not create $name"
    }
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output_net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Take a clock buffer out, its loads back on its input net
proc remove_clock_buffer {buffer} {
    set input_net [[buffer_input $buffer] getNet]
    set output_net [[$buffer getFirstOutput] getNet]
    foreach load [net_loads $output_net] {
        $load disconnect
        $load connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

# Loads of a net, without the ones given
proc net_loads {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $except $iterm] < 0} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Location of a net's driver in um, inside the core
proc driver_location {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    } else {
        set box [[$driver getInst] getBBox]
    }
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Mean clock arrival at SS of the registers facing each bank: {index ps}
proc strip_means {banks facing clock} {
    sta::worst_slack_cmd max
    set means [dict create]
    dict for {index inst} $banks {
        set values [lmap pin [dict get $facing $index $clock] {dict get [pin_arrival $pin $clock] SS}]
        dict set means $index [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Offset of every bank of a clock from its strip registers at SS: {index ps}
proc bank_offsets {banks means clock insertion} {
    sta::worst_slack_cmd max
    set offsets [dict create]
    dict for {index inst} $banks {
        set bank_at [expr {[dict get [pin_arrival [get_pins [$inst getName]/$clock] $clock] SS] + [dict get $insertion $clock SS]}]
        dict set offsets $index [expr {$bank_at - [dict get $means $index]}]
    }
    puts "flow: $clock offsets at SS [dict map {index offset} $offsets {format %.1f $offset}]"
    return $offsets
}

# Hang the bank clock pins on their columns' branches
# Clock arrivals are read as the port budgets read them, through the helper
# that the constraints source.
proc after_tree {} {
    global level back_end_corners bank_skew_limit
    if {[info commands ::clock_arrival::latencies] eq {}} {
        fail "the constraints did not load the clock arrival helper"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banks [bank_instances]
    set stage_cell BUFx4_ASAP7_75t_L
    set tap_cell BUFx12f_ASAP7_75t_L
    set trim_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    estimate_parasitics -placement

    # Repeat the long trunk wires and level the branches of clk
    buffer_trunk_wires $tap_cell
    level_branches $stage_cell
    estimate_parasitics -placement

    # Bring the registers behind early clock gates level with the rest
    report_gates $::build_dir/reports/cts_gates_built.rpt
    level_gated_branches
    estimate_parasitics -placement

    # Read the insertion delay of each bank clock pin from the views, the middle of its range
    set insertion [dict create]
    foreach corner $back_end_corners {
        foreach clock {clk ring_clk} {
            lassign [view_insertion_delay [lindex $level(extra_libs,$corner) 0] $clock] low high
            dict set insertion $clock $corner [expr {($low + $high) / 2}]
            puts [format "flow: bank view %s %s insertion delay %.1f to %.1f ps, balanced to %.1f" $corner $clock $low $high \
                [dict get $insertion $clock $corner]]
        }
    }

    # Find the top registers facing each bank
    set facing [facing_registers $banks]
    dict for {index inst} $banks {
        foreach clock {clk ring_clk} {
            if {![dict exists $facing $index $clock]} {
                fail "no top register on $clock faces bank $index"
            }
        }
    }

    foreach clock {clk ring_clk} {
        # Find the branch of each column: the output of its branch buffer on the
        # core clock, the clock net just above all its facing registers on the
        # ring clock, which has few registers and one branch
        set groups [dict create]
        dict for {index inst} $banks {
            set group [expr {$clock eq "clk" ? $index % 4 : 0}]
            dict lappend groups $group {*}[dict get $facing $index $clock]
        }
        set branches [dict create]
        dict for {group pins} $groups {
            set shared {}
            foreach pin $pins {
                set chain [clock_ancestors [[sta::sta_to_db_pin $pin] getNet]]
                if {$shared eq {}} {
                    set shared $chain
                }
                set depth 0
                while {$depth < [llength $shared] && $depth < [llength $chain] && [lindex $shared $depth] eq [lindex $chain $depth]} {
                    incr depth
                }
                set shared [lrange $shared 0 [expr {$depth - 1}]]
            }
            if {$clock eq "clk"} {
                set branch [[[$block findInst clkbuf_branch_$group] getFirstOutput] getNet]
                if {[lsearch -exact $shared $branch] < 0} {
                    fail "a register facing column $group is not below its branch [$branch getName]"
                }
            } else {
                set branch [lindex $shared end]
            }
            dict set branches $group $branch
            puts [format "flow: %s column %s branches at %s, %d nets below the port" $clock $group [$branch getName] \
                [lsearch -exact $shared $branch]]
        }
        set level_nets [dict values $branches]
        if {$clock eq "clk"} {
            lappend level_nets [[[$block findInst clkbuf_branch_middle] getFirstOutput] getNet]
        }

        # Hang each bank on its branch through a buffer at its pin, repeaters
        # every 60 um outside the banks and a buffer beside the branch driver.
        # A north bank's clk buffer stands in the channel between the rows, so
        # that only the wire over the south bank is left without repeaters.
        set bank_boxes [dict values [dict map {index inst} $banks {$inst getBBox}]]
        set chains [dict create]
        dict for {index inst} $banks {
            set group [expr {$clock eq "clk" ? $index % 4 : 0}]
            set branch [dict get $branches $group]
            set iterm [$inst findITerm $clock]
            set box [$iterm getBBox]
            if {[$box xMin] == [[$inst getBBox] xMin]} {
                set pin_x [expr {double([$box xMin]) / $dbu - 1.5}]
                set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            } else {
                set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
                set pin_y [expr {double([$box yMin]) / $dbu - 1.5}]
            }
            $iterm connect $branch
            set head [insert_clock_buffer $branch [list $iterm] $stage_cell clkbuf_bank${index}_${clock}_pin $pin_x $pin_y]
            set chain [list $head]
            lassign [driver_location $branch] tap_x tap_y
            set tap_y [expr {$tap_y + 0.3}]
            set points {}
            for {set y $pin_y} {abs($y - $tap_y) > 60.0} {set y [expr {$y + ($tap_y > $y ? 60.0 : -60.0)}]} {
                lappend points [list $pin_x [expr {$y + ($tap_y > $y ? 60.0 : -60.0)}]]
            }
            for {set x $pin_x} {abs($x - $tap_x) > 60.0} {set x [expr {$x + ($tap_x > $x ? 60.0 : -60.0)}]} {
                lappend points [list [expr {$x + ($tap_x > $x ? 60.0 : -60.0)}] $tap_y]
            }
            puts "flow: bank $index $clock route from ([format %.1f $tap_x], [format %.1f $tap_y]) to ([format %.1f $pin_x], [format %.1f $pin_y]) um, [llength $points] repeater points"
            foreach point $points {
                lassign $point x y
                set inside 0
                foreach bank_box $bank_boxes {
                    if {$x * $dbu > [$bank_box xMin] && $x * $dbu < [$bank_box xMax] && $y * $dbu > [$bank_box yMin] && $y * $dbu < [$bank_box yMax]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    set head [insert_clock_buffer $branch [list [buffer_input $head]] $tap_cell \
                        clkbuf_bank${index}_${clock}_repeater[llength $chain] $x $y]
                    set chain [linsert $chain 0 $head]
                }
            }
            set head [insert_clock_buffer $branch [list [buffer_input $head]] $tap_cell clkbuf_bank${index}_${clock}_tap $tap_x $tap_y]
            dict set chains $index [linsert $chain 0 $head]
            dict set taps $index [buffer_input $head]
        }

        # Delay the registers below every branch-level net by whole buffers
        # until no bank is late
        # Every measurement is taken on a legalized placement, since the
        # buffers are stacked where they are created.
        set delay_stages 0
        unset -nocomplain last_latest
        while {1} {
            detailed_placement
            estimate_parasitics -placement
            set means [strip_means $banks $facing $clock]
            set offsets [bank_offsets $banks $means $clock $insertion]
            set latest [tcl::mathfunc::max {*}[dict values $offsets]]
            if {$latest <= 6.0} {
                break
            }
            if {$delay_stages >= 24} {
                fail "$clock banks are still $latest ps late after $delay_stages delay buffers"
            }
            if {[info exists last_latest] && $last_latest > $latest + 1.0} {
                set count [expr {max(1, int($latest / (($last_latest - $latest) / $count)))}]
            } else {
                set count 1
            }
            set last_latest $latest
            set bank_taps [dict values $taps]
            for {set step 0} {$step < $count} {incr step} {
                foreach net $level_nets {
                    lassign [driver_location $net] x y
                    insert_clock_buffer $net [net_loads $net $bank_taps] $stage_cell clkbuf_delay_${clock}_[incr ::delay_index] $x [expr {$y + 0.54}]
                }
                incr delay_stages
            }
        }
        puts "flow: $clock registers delayed by $delay_stages buffers below the branch level"

        # Add or remove buffers at the head of each bank chain while it is more
        # than half a buffer off
        set stage_delays [dict map {index offset} $offsets {expr {24.0}}]
        set last_steps [dict map {index offset} $offsets {expr {0}}]
        for {set round 0} {$round < 8} {incr round} {
            set changed 0
            dict for {index offset} $offsets {
                if {[dict get $last_steps $index] != 0} {
                    set observed [expr {($offset - [dict get $last_offsets $index]) / [dict get $last_steps $index]}]
                    if {$observed > 5.0} {
                        dict set stage_delays $index $observed
                    }
                }
                set steps [expr {round(-$offset / [dict get $stage_delays $index])}]
                dict set last_steps $index $steps
                for {set step 0} {$step < $steps} {incr step} {
                    set head [lindex [dict get $chains $index] 0]
                    set box [$head getBBox]
                    set stage [insert_clock_buffer [[buffer_input $head] getNet] [list [buffer_input $head]] $stage_cell \
                        clkbuf_bank${index}_${clock}_delay[incr ::delay_index] \
                        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
                    dict set chains $index [linsert [dict get $chains $index] 0 $stage]
                    dict set taps $index [buffer_input $stage]
                    incr changed
                }
                for {set step 0} {$step < -$steps} {incr step} {
                    set head [lindex [dict get $chains $index] 0]
                    if {![string match *_delay* [$head getName]]} {
                        break
                    }
                    set next [lindex [dict get $chains $index] 1]
                    remove_clock_buffer $head
                    dict set chains $index [lrange [dict get $chains $index] 1 end]
                    dict set taps $index [buffer_input $next]
                    incr changed
                }
            }
            if {$changed == 0} {
                break
            }
            set last_offsets $offsets
            detailed_placement
            estimate_parasitics -placement
            set means [strip_means $banks $facing $clock]
            set offsets [bank_offsets $banks $means $clock $insertion]
        }

        # Trim the pin buffer of each chain by its size
        set means [strip_means $banks $facing $clock]
        set offsets [bank_offsets $banks $means $clock $insertion]
        set best [dict map {index offset} $offsets {list [expr {abs($offset)}] [[[lindex [dict get $chains $index] end] getMaster] getName]}]
        foreach cell $trim_cells {
            dict for {index offset} $offsets {
                [lindex [dict get $chains $index] end] swapMaster [[ord::get_db] findMaster $cell]
            }
            detailed_placement
            estimate_parasitics -placement
            dict for {index offset} [bank_offsets $banks $means $clock $insertion] {
                if {abs($offset) < [lindex [dict get $best $index] 0]} {
                    dict set best $index [list [expr {abs($offset)}] $cell]
                }
            }
        }
        dict for {index choice} $best {
            [lindex [dict get $chains $index] end] swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
        }
        dict for {index chain} $chains {
            puts "flow: bank $index $clock hangs on [[[buffer_input [lindex $chain 0]] getNet] getName] through [llength $chain] buffers: [lmap inst $chain {[$inst getMaster] getName}]"
        }
    }

    # Report the predicted skew of every bank at both corners, legalized
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set misses 0
    foreach clock {clk ring_clk} {
        foreach corner $back_end_corners {
            dict for {index inst} $banks {
                set skew [bank_skew [dict get $facing $index $clock] [$inst getName]/$clock $clock [dict get $insertion $clock $corner] $corner]
                puts [format "flow: %s bank %d %-8s bank %6.1f strip %4d registers %6.1f %6.1f %6.1f offset %6.1f worst %5.1f ps" \
                    $corner $index $clock [dict get $skew bank] [dict get $skew count] [dict get $skew low] [dict get $skew mean] \
                    [dict get $skew high] [dict get $skew offset] [dict get $skew worst]]
                if {$corner eq "SS" && abs([dict get $skew offset]) > $bank_skew_limit} {
                    incr misses
                }
            }
        }
    }
    report_gates $::build_dir/reports/cts_gates.rpt
    if {$misses > 0} {
        fail "$misses banks are more than $bank_skew_limit ps from their strip registers at SS"
    }
    protect_clock_buffers
}

# Keep the repairs off the clock buffers
# Setup repair after the tree swapped 25 buffers on the middle branch's path to
# SLVT, which sped up paths launched there and clocked the merge's output
# registers about 50 ps earlier than the columns that feed them (run TC2).
# global_connect leaves a dont-touch cell alone, so the buffers get their
# supplies first.
proc protect_clock_buffers {} {
    global_connect
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        $inst setDoNotTouch 1
        incr count
    }
    puts "flow: $count clock buffers kept from the repairs"
}

# Put repeaters every 60 um on the wire in front of each branch buffer of clk
# The tree builder drives each branch buffer from its balancing buffers beside
# the trunk. Column 0's 150 um wire read 26.5 fF on placement estimates and
# 46.5 fF on its global route, which made that column 71 ps later than the
# tree had been balanced for (run TG6).
proc buffer_trunk_wires {cell} {
    set block [ord::get_db_block]
    foreach branch {0 1 2 3 middle} {
        set inst [$block findInst clkbuf_branch_$branch]
        if {$inst eq "NULL"} {
            fail "no clkbuf_branch_$branch in the tree"
        }
        set head $inst
        set net [[buffer_input $head] getNet]
        lassign [driver_location $net] from_x from_y
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set to_x [expr {double([$box xMin]) / $dbu}]
        set to_y [expr {double([$box yMin]) / $dbu}]
        set points {}
        for {set x $to_x} {abs($x - $from_x) > 60.0} {set x [expr {$x + ($from_x > $x ? 60.0 : -60.0)}]} {
            lappend points [list [expr {$x + ($from_x > $x ? 60.0 : -60.0)}] $to_y]
        }
        set x [lindex [concat [list [list $to_x $to_y]] $points] end 0]
        for {set y $to_y} {abs($y - $from_y) > 60.0} {set y [expr {$y + ($from_y > $y ? 60.0 : -60.0)}]} {
            lappend points [list $x [expr {$y + ($from_y > $y ? 60.0 : -60.0)}]]
        }
        set index 0
        foreach point $points {
            lassign $point x y
            set head [insert_clock_buffer $net [list [buffer_input $head]] $cell \
                clkbuf_trunk_${branch}_repeater[incr index] $x $y]
        }
        puts [format "flow: clk branch %s driven from (%.1f, %.1f) to (%.1f, %.1f) um through %d repeaters" \
            $branch $from_x $from_y $to_x $to_y [llength $points]]
    }
}

# Mean clock arrival at SS of the registers below each branch buffer of clk
proc branch_means {} {
    set values [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [list arc_bank]] clk] {
        set branch [branch_of [clock_ancestors [[sta::sta_to_db_pin $pin] getNet]]]
        if {$branch ne {}} {
            dict lappend values $branch [expr {[dict get $corners SS] * 1e12}]
        }
    }
    return [dict map {branch list} $values {expr {[tcl::mathop::+ {*}$list] / [llength $list]}}]
}

# Delay the early branches of clk in front of their branch buffers until every
# branch is within a few ps of the latest
# The tree builder balances the branches on its own estimates, and the merge's
# output registers on the middle branch were 140 ps earlier than the answer
# FIFOs of the columns that feed them (run TC2).
proc level_branches {cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stage_delay 25.0
    for {set round 0} {$round < 4} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set means [branch_means]
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        puts "flow: clk branch means at SS [dict map {branch mean} $means {format %.1f $mean}]"
        set changed 0
        dict for {branch mean} $means {
            set steps [expr {int(round(($latest - $mean) / $stage_delay))}]
            set inst [$block findInst $branch]
            set box [$inst getBBox]
            for {set step 0} {$step < $steps} {incr step} {
                set input [buffer_input $inst]
                insert_clock_buffer [$input getNet] [list $input] $cell clkbuf_trunk_delay[incr ::delay_index] \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu + 0.54}]
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "flow: clk branch means at SS after levelling [dict map {branch mean} [branch_means] {format %.1f $mean}]"
}

# Registers behind each clock gate of a clock, from the tree's nets:
# {gate {clock_pin ...}}, the innermost gate of each register
proc gated_registers {clock} {
    set found [dict create]
    set latencies [::clock_arrival::latencies [list arc_bank]]
    if {![dict exists $latencies $clock]} {
        fail "no register on $clock"
    }
    dict for {pin corners} [dict get $latencies $clock] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set gate {}
        foreach ancestor [lreverse [clock_ancestors $net]] {
            set driver [$ancestor getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [[$driver getInst] getName]
                break
            }
        }
        if {$gate ne {}} {
            dict lappend found $gate $pin
        }
    }
    return $found
}

# Write the clock arrival at SS of every gate of clk, of the registers behind
# it, and of all registers
proc report_gates {path} {
    set latencies [dict get [::clock_arrival::latencies [list arc_bank]] clk]
    set all [lmap {pin corners} $latencies {dict get $corners SS}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e12}]
    set channel [open $path w]
    puts $channel [format "mean clk arrival of %d registers at SS: %.1f ps" [llength $all] $mean]
    puts $channel [format "%-50s %6s %9s %9s %9s" gate regs gate_ps regs_ps offset_ps]
    dict for {gate pins} [gated_registers clk] {
        set at [dict get [pin_arrival [get_pins $gate/CLK] clk] SS]
        set values [lmap pin $pins {dict get [pin_arrival $pin clk] SS}]
        set behind [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [format "%-50s %6d %9.1f %9.1f %9.1f" $gate [llength $pins] $at $behind [expr {$behind - $mean}]]
    }
    close $channel
}

# Branch buffer above a chain of clock nets, which a gate keeps when it moves,
# since the banks are balanced against the registers of their branch
proc branch_of {chain} {
    foreach net $chain {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match clkbuf_branch_* [[$driver getInst] getName]]} {
            return [[$driver getInst] getName]
        }
    }
    return {}
}

# Hang each early clock gate of clk higher on the register tree
# The tree builder clocks the gates like the registers and builds a subtree
# below each, and the registers behind a gate are then a gate and a subtree
# later than the gate's own clock. Where they still arrive more than
# gate_level_tolerance before the mean of all registers, the gate's clock pin
# moves, through a buffer at the gate, to the ungated clock net within
# gate_reach um whose arrival brings them nearest the mean. A gate whose
# registers are late stays, since no net is earlier than its own.
# The reach is 40 um: the buffer's input wire lengthens a leaf net of other
# registers, and at 80 um the routed clocks of answer-FIFO entries arrived up to
# 270 ps after the flops that feed their scan inputs, against the estimate that
# hold repair had used (run TF1).
set gate_level_tolerance 20.0
set gate_reach 40.0
proc level_gated_branches {} {
    global gate_level_tolerance gate_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies [list arc_bank]] clk]
    set all [lmap {pin corners} $latencies {dict get $corners SS}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e12}]

    # Ungated clk nets below the branch level, with the arrival at their driver
    set upper {}
    foreach name {clkbuf_trunk} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no $name in the tree"
        }
        lappend upper [[buffer_input $inst] getNet] [[$inst getFirstOutput] getNet]
    }
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [lsearch -exact $upper $net] >= 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
                || [string match clkbuf_bank* [[$driver getInst] getName]]} {
            continue
        }
        set chain [clock_ancestors $net]
        if {[[lindex [[lindex $chain 0] getBTerms] 0] getName] ne "clk"} {
            continue
        }
        set gated 0
        foreach ancestor $chain {
            set ancestor_driver [$ancestor getFirstOutput]
            if {$ancestor_driver ne "NULL" && [string match ICG* [[[$ancestor_driver getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {$gated} {
            continue
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [dict get [pin_arrival $pin clk] SS]
        lassign [[$driver getInst] getLocation] x y
        lappend candidates [list $net $arrival $x $y [branch_of $chain]]
    }
    puts "flow: [llength $candidates] ungated clk nets below the trunk"

    set moved 0
    set index 0
    dict for {gate pins} [gated_registers clk] {
        set gate_pin [get_pins $gate/CLK]
        set at [dict get [pin_arrival $gate_pin clk] SS]
        set behind [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get [pin_arrival $pin clk] SS}]] / [llength $pins]}]
        if {$behind >= $mean - $gate_level_tolerance} {
            continue
        }
        # The buffer at the gate adds about a stage of the trunk cell
        set target [expr {$mean - ($behind - $at) - 25.0}]
        set inst [$block findInst $gate]
        lassign [$inst getLocation] gate_x gate_y
        set branch [branch_of [clock_ancestors [[$inst findITerm CLK] getNet]]]
        set best {}
        foreach candidate $candidates {
            lassign $candidate net arrival x y candidate_branch
            if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach * $dbu || $arrival <= $at
                    || $candidate_branch ne $branch} {
                continue
            }
            if {$best eq {} || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best $candidate
            }
        }
        if {$best eq {}} {
            puts [format "flow: gate %s registers %.1f ps early, no later net within %.0f um" $gate [expr {$mean - $behind}] $gate_reach]
            continue
        }
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect [lindex $best 0]
        insert_clock_buffer [lindex $best 0] [list $iterm] BUFx4_ASAP7_75t_L clkbuf_gate_[incr index] \
            [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu + 0.27}]
        incr moved
        puts [format "flow: gate %s (%d registers, %.1f ps early) hung on %s at %.1f ps for %.1f" $gate [llength $pins] \
            [expr {$mean - $behind}] [[lindex $best 0] getName] [lindex $best 1] $target]
    }
    detailed_placement
    puts "flow: $moved clk gates hung higher on the register tree"
}
