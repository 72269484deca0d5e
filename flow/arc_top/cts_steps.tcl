# Top clock tree steps

# Skew limit between a bank's port registers and the top registers facing them
set bank_skew_limit 15.0

# Cells of the tree
# The trunk and the column points use the largest clock buffer, so that few
# drivers carry the long wires. Delay stages and the bank pin buffers that are
# trimmed by size come from the same list of clock buffers.
set trunk_cell $tech(clock_root_buffer)
set stage_cell BUFx4_ASAP7_75t_L
set strip_stage_cell BUFx12f_ASAP7_75t_L

# Wire that each column or bank delay stage drives, in um, by clock
# ring_clk's pairs are not held to the bank skew limit at 100 MHz, so its
# stages stand together, where each adds a known delay.
set strip_stage_span [dict create clk 60.0 ring_clk 0.0]

# Clocks whose columns are brought to one level, not only to their own banks
set common_level_clocks {clk}
set trim_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_clocks {clk ring_clk}

# Longest trunk wire between two buffers, in um
set trunk_span 140.0

# Height of each clock's trunk in the strip, as a share of the strip's height
set trunk_height [dict create clk 0.55 ring_clk 0.3]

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

# Read the floorplan from the bank outlines: the columns west to east, each with
# its centre and its banks south to north, the strip below the banks and the
# channel between the rows, all in um
proc floorplan_layout {banks} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set by_centre [dict create]
    dict for {index inst} $banks {
        set box [$inst getBBox]
        dict lappend by_centre [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] $index]
    }
    set columns {}
    set south_tops {}
    set north_bottoms {}
    foreach centre [lsort -integer [dict keys $by_centre]] {
        set members [lsort -integer -index 0 [dict get $by_centre $centre]]
        if {[llength $members] != 2} {
            fail "the column at [expr {double($centre) / $dbu}] um holds [llength $members] banks, not 2"
        }
        lassign $members south north
        lappend columns [dict create x [expr {double($centre) / $dbu}] south [lindex $south 1] north [lindex $north 1]]
        lappend south_tops [[[dict get $banks [lindex $south 1]] getBBox] yMax]
        lappend north_bottoms [lindex $north 0]
    }
    set core [$block getCoreArea]
    set strip_top [tcl::mathfunc::min {*}[lmap column $columns {[[dict get $banks [dict get $column south]] getBBox] yMin}]]
    return [dict create columns $columns \
        strip [list [expr {double([$core yMin]) / $dbu}] [expr {double($strip_top) / $dbu}]] \
        channel [list [expr {double([tcl::mathfunc::max {*}$south_tops]) / $dbu}] \
            [expr {double([tcl::mathfunc::min {*}$north_bottoms]) / $dbu}]] \
        core [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}]]]
}

# Column nearest to a point, by x
proc nearest_column {x} {
    set best 0
    set index 0
    foreach column [dict get $::layout columns] {
        if {abs([dict get $column x] - $x) < abs([dict get [lindex [dict get $::layout columns] $best] x] - $x)} {
            set best $index
        }
        incr index
    }
    return $best
}

# Centre of an instance in um
proc instance_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Centroid of the instances of some pins in um
proc pin_centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [instance_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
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

# Input pin of a buffer
proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no input"
}

# Put a clock buffer between a net and some of its loads, none for a new branch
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

# Location of a net's driver in um, inside the core
proc driver_location {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    } else {
        set box [[$driver getInst] getBBox]
    }
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Give a buffer a new name for a clock
proc buffer_name {clock kind} {
    return clkbuf_${clock}_${kind}[incr ::buffer_index]
}

# Take the bank clock pins off the clock nets
# The tree builder would put the banks on a macro tree of their own, balanced
# by their views but not against the strip registers that face them.
proc take_bank_pins_off {banks} {
    global tree_clocks
    set count 0
    dict for {index inst} $banks {
        foreach clock $tree_clocks {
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
}

# Leaf groups of a clock gate: at most this many registers within this
# diameter in um, the tree builder's own leaf cluster (flow/scripts/cts.tcl)
set gate_leaf_size 16
set gate_leaf_diameter 20.0
# Clock gate that drives one leaf group directly
# At 23 fF its output edge takes 40 ps at TT (the kit's LVT tables), against
# 88 ps for the RTL's ICGx1, which needed a subtree of the builder's below it.
# Its enable needs about 48 ps of setup at SS. The DC gates drive harder but
# need 75 to 96 ps: with ICGx8DC, the input port verdict_ready into a copy of
# the merge's replay gate kept only 17.6 ps of setup after the tree, 99.5 ps
# of it the gate's own setup (trial TC8x).
set gate_leaf_cell ICGx5_ASAP7_75t_L

# Split registers into leaf groups by halving along the longer side of their
# spread, until each group has at most gate_leaf_size registers within
# gate_leaf_diameter um; the halving is by sorted position, so it repeats
proc leaf_groups {iterms} {
    global gate_leaf_size gate_leaf_diameter
    set points [lmap iterm $iterms {concat [instance_centre [$iterm getInst]] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $gate_leaf_size && $width + $height <= $gate_leaf_diameter} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lappend groups {*}[leaf_groups [lmap point $part {lindex $point 2}]]
    }
    return $groups
}

# Give each leaf group of a clock gate's registers its own copy of the gate,
# beside the group
# A gate clocked ahead of its registers by a subtree of its own gives the
# paths into its enable that subtree's delay less time: with the builder's
# subtrees below the RTL's gates of about 100 registers, the tree clocked the
# merge's and the columns' gates 180 to 214 ps before the registers that feed
# their enables, and setup missed by 60.2 ps at global route (trial TG11x). A
# gate that drives one leaf group directly stands only its own delay and the
# leaf's wire before its registers. Each copy takes the gate's enables; the
# largest group keeps the gate itself. The gates are then hung on the columns
# by where their registers are. Before, copies went only to groups more than
# 40 um apart along the strip (the insert buffer's head gate stood at 409 um,
# its 101 registers at 124 to 136 um and three more at 391 um, run TC5).
proc clone_spread_gates {clock} {
    global gate_leaf_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf_master [[ord::get_db] findMaster $gate_leaf_cell]
    if {$leaf_master eq "NULL"} {
        fail "no clock gate $gate_leaf_cell in the libraries"
    }
    set port_net [[$block findBTerm $clock] getNet]
    set gates 0
    set copies 0
    foreach load [net_loads $port_net] {
        set gate [$load getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        incr gates
        set gated_net [[$gate getFirstOutput] getNet]
        set groups [leaf_groups [net_loads $gated_net]]

        # Keep the largest group on the gate, at its centroid, and copy the gate for each other
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
        $gate swapMaster $leaf_master
        lassign [pin_centroid [lindex $groups 0]] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set index 0
        foreach group [lrange $groups 1 end] {
            lassign [pin_centroid $group] x y
            set suffix _copy[incr index]
            set copy [odb::dbInst_create $block $leaf_master [$gate getName]$suffix]
            set copy_net [odb::dbNet_create $block [$gated_net getName]$suffix]
            $copy_net setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
                if {[$iterm isOutputSignal]} {
                    $copy_iterm connect $copy_net
                } else {
                    $copy_iterm connect $net
                }
            }
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "flow: $gates $clock gates made $gate_leaf_cell and moved to their largest leaf group, $copies copies for the other leaf groups"
}

# Build a clock's trunk from its port to one point for each column, and return
# the net of each column point
# The root buffer stands at the port, and the trunk runs at its height in the
# strip to the centre of the columns, repeated every trunk_span um. From there
# it halves the columns at each level, so that every column point is reached
# through equal wires and equal buffers: the columns stand at an equal pitch,
# which makes each level's two wires the same length.
proc build_trunk {clock} {
    global trunk_cell trunk_span trunk_height layout
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    lassign [driver_location $port_net] port_x port_y
    lassign [dict get $layout strip] strip_low strip_high
    set y [expr {$strip_low + [dict get $trunk_height $clock] * ($strip_high - $strip_low)}]
    set root [insert_clock_buffer $port_net {} $trunk_cell clkbuf_${clock}_root $port_x $port_y]
    set net [[$root getFirstOutput] getNet]
    set trunk_nets [list $net]
    set buffers 1

    # Run to the centre of the columns
    set xs [lmap column [dict get $layout columns] {dict get $column x}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set length [expr {abs($centre - $port_x) + abs($y - $port_y)}]
    set pieces [expr {max(1, int(ceil($length / $trunk_span)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        set share [expr {double($piece) / $pieces}]
        set along [expr {$share * $length}]
        if {$along <= abs($y - $port_y)} {
            set point [list $port_x [expr {$port_y + ($y > $port_y ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($y - $port_y)}]
            set point [list [expr {$port_x + ($centre > $port_x ? $rest : -$rest)}] $y]
        }
        set buffer [insert_clock_buffer $net {} $trunk_cell clkbuf_${clock}_trunk_centre$piece {*}$point]
        set net [[$buffer getFirstOutput] getNet]
        lappend trunk_nets $net
        incr buffers
    }

    # Halve the columns down to one point each
    set column_nets [dict create]
    set pending [list [list $net [lsearch -all [lrepeat [llength $xs] 1] 1]]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net members
        set pending [lrange $pending 1 end]
        set half [expr {[llength $members] / 2}]
        foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
            set part_xs [lmap member $part {lindex $xs $member}]
            incr buffers
            set x [expr {([tcl::mathfunc::min {*}$part_xs] + [tcl::mathfunc::max {*}$part_xs]) / 2.0}]
            if {[llength $part] == 1} {
                set buffer [insert_clock_buffer $net {} $trunk_cell clkbuf_${clock}_column[lindex $part 0] $x $y]
                dict set column_nets [lindex $part 0] [[$buffer getFirstOutput] getNet]
            } else {
                set buffer [insert_clock_buffer $net {} $trunk_cell clkbuf_${clock}_trunk_[join $part {}] $x $y]
                set part_net [[$buffer getFirstOutput] getNet]
                lappend trunk_nets $part_net
                lappend pending [list $part_net $part]
            }
        }
    }

    # Give the trunk wires the trunk rule's width and spacing
    set rule [$block findNonDefaultRule $::level(clock_trunk_rule)]
    foreach trunk_net $trunk_nets {
        $trunk_net setNonDefaultRule $rule
    }
    puts [format "flow: %s trunk from (%.1f, %.1f) um to %d column points at y %.1f um through %d buffers, %d wires under %s" \
        $clock $port_x $port_y [dict size $column_nets] $y $buffers \
        [llength $trunk_nets] $::level(clock_trunk_rule)]
    return $column_nets
}

# Hang every sink of a clock on its column's strip: the clock gates on one strip
# buffer and the ungated registers on another, both behind a strip head
# The tree builder leaves ungated registers a gate and a subtree earlier than
# gated ones, so they get a buffer of their own, whose delay is levelled with
# the gated registers as a whole once the tree is built. Delay stages against
# the banks go in front of the strip head.
proc hang_sinks {clock sinks column_nets} {
    global trunk_cell
    set groups [dict create]
    foreach iterm $sinks {
        set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
        dict lappend groups [nearest_column [lindex [instance_centre [$iterm getInst]] 0]] [list $kind $iterm]
    }
    dict for {column net} $column_nets {
        if {![dict exists $groups $column]} {
            continue
        }
        set all [lmap entry [dict get $groups $column] {lindex $entry 1}]
        lassign [pin_centroid $all] x y
        set head [insert_clock_buffer $net {} $trunk_cell clkbuf_${clock}_strip_head$column $x $y]
        set head_net [[$head getFirstOutput] getNet]
        foreach kind {gates registers} suffix {{} _registers} {
            set iterms {}
            foreach entry [dict get $groups $column] {
                if {[lindex $entry 0] eq $kind} {
                    lappend iterms [lindex $entry 1]
                }
            }
            if {[llength $iterms] == 0} {
                continue
            }
            lassign [pin_centroid $iterms] x y
            insert_clock_buffer $head_net $iterms $trunk_cell clkbuf_${clock}_strip$column$suffix $x $y
            puts [format "flow: %s column %d %s strip buffer at (%.1f, %.1f) um with %d sinks" $clock $column $kind $x $y [llength $iterms]]
        }
    }
}

# Build both clocks' trunks and hang their sinks on the column points
proc before_tree {} {
    global tree_clocks layout level
    set block [ord::get_db_block]
    set banks [bank_instances]
    set layout [floorplan_layout $banks]
    take_bank_pins_off $banks
    # Give every layer its own spacing, since a layer that the rule leaves out
    # gets none, and the global router then counted 200 tracks on one trunk
    # wire at a column point (run TG9). Width and spacing are widened only on
    # M6 and M7, which carry the trunk: M4 and M5 hold only its vias down to the
    # buffers, and at double width there the via landings on M5 broke its
    # rectangles-only rule 111 times, which the detailed router had not removed
    # after 23 iterations (trial route TR4x). The width is three times the
    # minimum: the kit forbids an even multiple of the minimum width on M6 and
    # M7 (M6.W.3, M7.W.3), on which sign-off ST3 failed the doubled trunk 16
    # times. A wire wider than the minimum needs 72 nm of spacing on both
    # layers (the technology LEF's spacing table), more than double the minimum
    # spacing, and two M6 spacing markers stood on the doubled trunk in ST3; at
    # three times the minimum, the rule's spacing of 96 nm covers the table.
    create_ndr -name $level(clock_trunk_rule) -width {M1:M9 *1 M6:M7 *3} -spacing {M1:M9 *1 M6:M7 *3}
    foreach clock $tree_clocks {
        clone_spread_gates $clock
        set sinks [net_loads [[$block findBTerm $clock] getNet]]
        hang_sinks $clock $sinks [build_trunk $clock]
    }
}

# Output net of a named buffer of the tree, or {}
proc buffer_net {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return {}
    }
    return [[$inst getFirstOutput] getNet]
}

# Column point and strip nets of a clock, found by their buffers' names: {column net}
proc column_nets {clock} {
    set nets [dict create]
    for {set column 0} {$column < [llength [dict get $::layout columns]]} {incr column} {
        set net [buffer_net clkbuf_${clock}_column$column]
        if {$net eq {}} {
            fail "no column point clkbuf_${clock}_column$column"
        }
        dict set nets $column $net
    }
    return $nets
}
proc head_nets {clock} {
    set nets [dict create]
    for {set column 0} {$column < [llength [dict get $::layout columns]]} {incr column} {
        set net [buffer_net clkbuf_${clock}_strip_head$column]
        if {$net ne {}} {
            dict set nets $column $net
        }
    }
    return $nets
}

# Strip buffers of a clock below each column's head, with the copies that the
# tree builder makes of them: {column {inst ...}}
proc strip_buffers {clock kind} {
    set found [dict create]
    dict for {column net} [head_nets $clock] {
        set pattern [expr {$kind eq "registers" ? "*clkbuf_${clock}_strip${column}_registers" : "*clkbuf_${clock}_strip$column"}]
        foreach iterm [net_loads $net] {
            if {[string match $pattern [[$iterm getInst] getName]]} {
                dict lappend found $column [$iterm getInst]
            }
        }
    }
    return $found
}
proc strip_nets {clock {kinds {{} _registers}}} {
    set nets [dict create]
    for {set column 0} {$column < [llength [dict get $::layout columns]]} {incr column} {
        foreach suffix $kinds {
            set net [buffer_net clkbuf_${clock}_strip$column$suffix]
            if {$net ne {}} {
                dict lappend nets $column $net
            }
        }
    }
    return $nets
}

# Nets that the tree builder builds: each column's strip net and the net of
# every clock gate that does not drive a leaf group directly
proc tree_nets {} {
    global tree_clocks
    set nets {}
    foreach clock $tree_clocks {
        dict for {column column_nets} [strip_nets $clock] {
            foreach net $column_nets {
                lappend nets [$net getName]
            }
        }
    }
    # A gate that drives one leaf group directly (clone_spread_gates) gets no
    # subtree; any other gate's net is built
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $::gate_leaf_cell} {
            lappend nets [[[$inst getFirstOutput] getNet] getName]
        }
    }
    return $nets
}

# Clock arrival at a pin in ps, midway between early and late: {corner ps}
proc pin_arrival {pin clock} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival $clock]} {
        fail "no $clock arrival at [get_full_name $pin]"
    }
    return [dict map {corner seconds} [dict get $arrival $clock] {expr {$seconds * 1e12}}]
}

# Read the clock arrival at the bank's port registers from its views:
# {clock {corner {pin ps}}}, with the mean over every port register under the
# pin name "*"
proc port_insertion {} {
    global level back_end_corners
    set table [dict create]
    foreach corner $back_end_corners {
        set path [file rootname [lindex $level(extra_libs,$corner) 0]]_clock.csv
        if {![file exists $path]} {
            fail "the bank's views have no port register arrivals at $corner ($path)"
        }
        set channel [open $path]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        if {[lindex $lines 0] ne "pin,clock,registers,mean_ps,min_ps,max_ps"} {
            fail "$path does not begin with the expected header"
        }
        set sums [dict create]
        foreach line [lrange $lines 1 end] {
            lassign [split $line ,] pin clock registers mean low high
            if {![string is double -strict $mean] || ![string is integer -strict $registers]} {
                fail "$path has a line that cannot be read: $line"
            }
            dict set table $clock $corner $pin $mean
            dict incr sums $clock,count $registers
            dict set sums $clock,sum [expr {([dict exists $sums $clock,sum] ? [dict get $sums $clock,sum] : 0.0) + $registers * $mean}]
        }
        foreach clock [dict keys $table] {
            dict set table $clock $corner * [expr {[dict get $sums $clock,sum] / [dict get $sums $clock,count]}]
            puts [format "flow: bank port registers on %s at %s: %.1f ps after the clock pin" $clock $corner \
                [dict get $table $clock $corner *]]
        }
    }
    return $table
}

# Hang each bank's clock pin on its column point through a buffer at the column
# point and a buffer at the pin
# The buffer at the pin keeps the pin's edge sharp, as the bank's views assume.
# A north bank's pin buffer stands in the channel between the rows, and its
# wire runs over the south bank on M7 with the default rule, which the clock
# wire estimate models. A ring_clk pin
# stands on the bank's west edge, whose buffer stands in the strip or the
# channel beside it.
proc hang_banks {clock banks} {
    global layout trunk_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [dict get $layout strip] strip_low strip_high
    lassign [dict get $layout channel] channel_low channel_high
    lassign [dict get $layout core] core_low core_high
    set chains [dict create]
    set index 0
    foreach column [dict get $layout columns] {
        set net [dict get [column_nets $clock] $index]
        lassign [driver_location $net] column_x column_y
        foreach side {south north} {
            set bank [dict get $column $side]
            set iterm [[dict get $banks $bank] findITerm $clock]
            set box [$iterm getBBox]
            set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_low + 1.0), $core_high - 1.0)}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set y [expr {$side eq "south" ? $strip_high - 1.0 : $channel_high - 1.0}]
            set drive [insert_clock_buffer $net {} $trunk_cell clkbuf_bank${bank}_${clock}_drive $column_x [expr {$column_y + 1.0}]]
            set drive_net [[$drive getFirstOutput] getNet]
            $iterm connect $drive_net
            set pin_buffer [insert_clock_buffer $drive_net [list $iterm] $trunk_cell clkbuf_bank${bank}_${clock}_pin $pin_x $y]
            dict set chains $bank [list $drive $pin_buffer]
        }
        incr index
    }
    return $chains
}

# Registers of a clock by column and by group: {column {group {root clock_pins}}}
# A group is the registers behind one clock gate, or the ungated registers on
# one leaf. Its root is the pin where a delay stage moves the whole group: the
# gate's clock pin or the leaf driver's input.
proc register_groups {clock} {
    set column_of [dict create]
    dict for {column net} [head_nets $clock] {
        dict set column_of $net $column
    }
    set latencies [::clock_arrival::latencies [list arc_bank]]
    if {![dict exists $latencies $clock]} {
        fail "no register on $clock"
    }
    set early {}
    if {[info exists ::level(early_registers)] && [dict exists $::level(early_registers) $clock]} {
        set early [dict get $::level(early_registers) $clock]
    }
    set groups [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        # A register hung on a gate strip (hang_early_registers) is in no group
        if {[[$iterm getInst] getName] in $early} {
            continue
        }
        set net [$iterm getNet]
        set root {}
        set group {}
        set column {}
        if {[dict exists $column_of $net]} {
            set root $iterm
            set group register:[[$iterm getInst] getName]
        }
        while {$column eq {}} {
            if {[dict exists $column_of $net]} {
                set column [dict get $column_of $net]
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {$group eq {}} {
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    set group [$inst getName]
                    set root [$inst findITerm CLK]
                } elseif {$root eq {}} {
                    set root [buffer_input $inst]
                    set ungated_group leaf:[$inst getName]
                }
            }
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [buffer_input $inst]}]
            set net [$input getNet]
        }
        if {$column eq {}} {
            fail "the $clock register [get_full_name $pin] is below no column"
        }
        if {$group eq {}} {
            set group $ungated_group
        }
        set arrival [pin_arrival $pin $clock]
        dict set groups $column $group root $root
        foreach {field value} [list pins $pin SS [dict get $arrival SS] FF [dict get $arrival FF]] {
            set values {}
            if {[dict exists $groups $column $group $field]} {
                set values [dict get $groups $column $group $field]
            }
            lappend values $value
            dict set groups $column $group $field $values
        }
    }
    return $groups
}

# Mean of a list
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Bring the ungated registers and the early groups of each column level with
# the column's gated registers
# First the whole ungated strip buffer of a column takes delay stages until its
# registers' mean meets the gated registers' mean. Then each group that stands
# more than half a stage before its target gets whole stages at its root. A
# group's target is the column's level plus the amount by which the bank
# registers that its registers face stand after the bank's mean port register
# (ack 22 ps later, request 14 ps earlier at SS on the bank of run F5), so that
# each pair across a bank edge meets, not only the means. The level is the mean
# of the groups of at least level_group_size registers, taken once, so that
# neither a few far registers nor the added stages move it.
set level_group_size 16
proc level_groups {clock shifts} {
    global stage_cell level_group_size
    set stage_delay 24.0
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set levels [dict create]
    set added 0
    dict for {column column_groups} [register_groups $clock] {
        set gated {}
        set ungated {}
        set large {}
        dict for {group data} $column_groups {
            set shift [group_shift $data $shifts]
            set normal [lmap value [dict get $data SS] {expr {$value - $shift}}]
            if {[string match leaf:* $group] || [string match register:* $group]} {
                lappend ungated {*}$normal
            } else {
                lappend gated {*}$normal
            }
            if {[llength [dict get $data pins]] >= $level_group_size} {
                lappend large {*}$normal
            }
        }
        if {[llength $large] == 0} {
            set large [concat $gated $ungated]
        }
        dict set levels $column [mean $large]
        set register_buffers {}
        if {[dict exists [strip_buffers $clock registers] $column]} {
            set register_buffers [dict get [strip_buffers $clock registers] $column]
        }
        if {[llength $gated] == 0 || [llength $ungated] == 0 || [llength $register_buffers] == 0} {
            continue
        }
        set steps [expr {int(round(([mean $gated] - [mean $ungated]) / $stage_delay))}]
        set inputs [lmap inst $register_buffers {buffer_input $inst}]
        lassign [instance_centre [lindex $register_buffers 0]] x y
        for {set step 0} {$step < $steps} {incr step} {
            set buffer [insert_clock_buffer [[lindex $inputs 0] getNet] $inputs $stage_cell [buffer_name $clock registers_delay] $x $y]
            set inputs [list [buffer_input $buffer]]
            incr added
        }
        puts [format "flow: %s column %s gated registers at %.1f ps and ungated at %.1f ps at SS, %d stages for the ungated" \
            $clock $column [mean $gated] [mean $ungated] $steps]
    }
    for {set round 0} {$round < 2} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        dict for {column column_groups} [register_groups $clock] {
            set level [dict get $levels $column]
            dict for {group data} $column_groups {
                set target [expr {$level + [group_shift $data $shifts]}]
                set steps [expr {int(round(($target - [mean [dict get $data SS]]) / $stage_delay))}]
                set root [dict get $data root]
                for {set step 0} {$step < $steps} {incr step} {
                    lassign [instance_centre [$root getInst]] x y
                    set buffer [insert_clock_buffer [$root getNet] [list $root] $stage_cell [buffer_name $clock level] $x $y]
                    set root [buffer_input $buffer]
                    incr added
                }
            }
        }
        puts "flow: $clock groups levelled to [dict map {column level} $levels {format %.1f $level}] ps at SS, $added delay stages so far"
    }
    detailed_placement
}

# Mean shift of a group's target at SS from the registers it faces, 0 for none
proc group_shift {data shifts} {
    set values {}
    foreach pin [dict get $data pins] {
        set name [get_full_name $pin]
        if {[dict exists $shifts $name]} {
            lappend values [dict get $shifts $name]
        }
    }
    if {[llength $values] == 0} {
        return 0.0
    }
    return [mean $values]
}

# Shift of each facing top register at SS: the mean, over the bank pins it
# faces, of the arrival at the bank registers behind the pin less the bank's
# mean port register: {clock_pin_name ps}
proc register_shifts {clock pairs insertion} {
    set sums [dict create]
    foreach pair $pairs {
        lassign $pair bank pin top_pin
        set key [expr {[dict exists $insertion $clock SS $pin] ? $pin : "*"}]
        set name [get_full_name $top_pin]
        dict lappend sums $name [expr {[dict get $insertion $clock SS $key] - [dict get $insertion $clock SS *]}]
    }
    return [dict map {name values} $sums {mean $values}]
}

# Mean offset of each bank's port registers from the top registers facing them,
# pair by pair: {bank {corner ps}}
proc bank_offsets {clock banks pairs insertion} {
    set sums [dict create]
    set pin_arrivals [dict create]
    foreach pair $pairs {
        lassign $pair bank pin top_pin
        if {![dict exists $pin_arrivals $bank]} {
            dict set pin_arrivals $bank [pin_arrival [get_pins [[dict get $banks $bank] getName]/$clock] $clock]
        }
        set top [pin_arrival $top_pin $clock]
        foreach corner {SS FF} {
            set key [expr {[dict exists $insertion $clock $corner $pin] ? $pin : "*"}]
            dict lappend sums $bank,$corner [expr {[dict get $pin_arrivals $bank $corner] + [dict get $insertion $clock $corner $key] \
                - [dict get $top $corner]}]
        }
    }
    set offsets [dict create]
    foreach bank [dict keys $pin_arrivals] {
        foreach corner {SS FF} {
            dict set offsets $bank $corner [mean [dict get $sums $bank,$corner]]
        }
    }
    return $offsets
}

# Delay each column's strip registers until its later bank meets them, and
# for a clock of common_level_clocks until every column stands at one level,
# then delay each earlier bank until it meets its registers too
# The bank's port registers stand about 280 ps after its clock pin at SS, more
# than the strip's own subtree below the column point, so whole delay stages go
# between the column point and the strip head. The bank's own tree slows by a
# factor of 1.53 from FF to SS and the top's buffers by 1.6 to 1.7, so the
# stages alternate between two points strip_stage_span um apart: the wire
# between them adds delay that is the same at both corners. A north bank's pin
# wire crosses the south bank, so the south bank takes stages of its own, laid
# out the same way, whose wires stand for the north bank's. Then each bank's
# pin buffer takes the size that brings it nearest its registers at both
# corners.
proc balance_columns {clock banks chains pairs insertion} {
    global trim_cells layout
    set block [ord::get_db_block]
    set heads [dict create]
    set index 0
    foreach column [dict get $layout columns] {
        dict set heads $index [$block findInst clkbuf_${clock}_strip_head$index]
        incr index
    }

    # Learn one strip stage's delay in each column from a first stage
    set offsets [measure_offsets $clock $banks $pairs $insertion]
    set before [column_latest $offsets]
    dict for {index head} $heads {
        change_delay_chain $clock [buffer_input $head] strip_delay 1
    }
    set offsets [measure_offsets $clock $banks $pairs $insertion]
    set after [column_latest $offsets]
    set stage_delays [dict map {index latest} $after {expr {max(5.0, [dict get $before $index] - $latest)}}]

    # Set each column's count, learning the stage delay from each change
    set last_steps [dict map {index latest} $after {expr {1}}]
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        set latest_now [column_latest $offsets]
        set needs $latest_now
        if {$clock in $::common_level_clocks} {
            set bare [dict map {index head} $heads {expr {[llength [delay_chain [buffer_input $head] strip_delay]] == 0}}]
            set needs [common_level_needs $clock $pairs $latest_now $bare]
        }
        dict for {index latest} $needs {
            set head [dict get $heads $index]
            set count [llength [delay_chain [buffer_input $head] strip_delay]]
            set delay [dict get $stage_delays $index]
            if {abs($latest) < 0.6 * $delay} {
                dict set last_steps $index 0
                continue
            }
            set steps [expr {int(round($latest / $delay))}]
            set steps [expr {$steps == 0 ? ($latest > 0 ? 1 : -1) : $steps}]
            set steps [expr {max($steps, -$count)}]
            dict set last_steps $index $steps
            if {$steps != 0} {
                change_delay_chain $clock [buffer_input $head] strip_delay $steps
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
        set offsets [measure_offsets $clock $banks $pairs $insertion]
        dict for {index latest} [column_latest $offsets] {
            set steps [dict get $last_steps $index]
            if {$steps != 0} {
                set observed [expr {([dict get $latest_now $index] - $latest) / $steps}]
                if {$observed > 5.0} {
                    dict set stage_delays $index $observed
                }
            }
        }
        puts "flow: $clock strip stages set, bank offsets at SS [dict map {bank corners} $offsets {format %.1f [dict get $corners SS]}]"
    }

    # Level the columns with fine stages where the strip stages are too coarse
    if {$clock in $::common_level_clocks} {
        set offsets [level_columns $clock $banks $pairs $insertion $heads]
    }

    # Bring the earlier bank of each column to its registers the same way
    set early [dict create]
    dict for {bank corners} $offsets {
        if {[dict get $corners SS] < -10.0} {
            dict set early $bank [dict get $corners SS]
        }
    }
    if {[dict size $early] > 0} {
        dict for {bank offset} $early {
            change_delay_chain $clock [buffer_input [lindex [dict get $chains $bank] end]] bank_delay 1
        }
        set offsets [measure_offsets $clock $banks $pairs $insertion]
        set bank_delays [dict map {bank offset} $early {expr {max(5.0, [dict get $offsets $bank SS] - $offset)}}]
        for {set round 0} {$round < 8} {incr round} {
            set changed 0
            set last [dict create]
            dict for {bank offset} $early {
                set pin_buffer [lindex [dict get $chains $bank] end]
                set count [llength [delay_chain [buffer_input $pin_buffer] bank_delay]]
                set current [dict get $offsets $bank SS]
                set delay [dict get $bank_delays $bank]
                if {abs($current) < 0.6 * $delay} {
                    continue
                }
                set steps [expr {int(round(-$current / $delay))}]
                set steps [expr {$steps == 0 ? ($current < 0 ? 1 : -1) : $steps}]
                set steps [expr {max($steps, -$count)}]
                if {$steps != 0} {
                    change_delay_chain $clock [buffer_input $pin_buffer] bank_delay $steps
                    dict set last $bank [list $current $steps]
                    incr changed
                }
            }
            if {$changed == 0} {
                break
            }
            set offsets [measure_offsets $clock $banks $pairs $insertion]
            dict for {bank change} $last {
                lassign $change previous steps
                set observed [expr {([dict get $offsets $bank SS] - $previous) / $steps}]
                if {$observed > 5.0} {
                    dict set bank_delays $bank $observed
                }
            }
            puts "flow: $clock bank stages set, bank offsets at SS [dict map {bank corners} $offsets {format %.1f [dict get $corners SS]}]"
        }
    }

    # Bring each bank nearer its registers with fine stages
    if {$clock in $::common_level_clocks} {
        set offsets [level_banks $clock $banks $chains $pairs $insertion $offsets]
    }

    # Trim each bank's pin buffer by its size
    set best [dict create]
    foreach cell $trim_cells {
        dict for {bank chain} $chains {
            [lindex $chain end] swapMaster [[ord::get_db] findMaster $cell]
        }
        dict for {bank corners} [measure_offsets $clock $banks $pairs $insertion] {
            set worst [expr {max(abs([dict get $corners SS]), abs([dict get $corners FF]))}]
            if {![dict exists $best $bank] || $worst < [lindex [dict get $best $bank] 0]} {
                dict set best $bank [list $worst $cell [dict get $corners SS] [dict get $corners FF]]
            }
        }
    }
    dict for {bank choice} $best {
        [lindex [dict get $chains $bank] end] swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
        puts [format "flow: bank %d %s pin buffer %s, pairs off by %.1f ps at SS and %.1f ps at FF" $bank $clock \
            [lindex $choice 1] [lindex $choice 2] [lindex $choice 3]]
    }
    detailed_placement
}

# Input pin where a bank's chain leaves its drive buffer: the input of the
# bank stage farthest from the pin buffer, or the pin buffer's own
proc bank_start {pin_buffer} {
    set stages [delay_chain [buffer_input $pin_buffer] bank_delay]
    if {[llength $stages] == 0} {
        return [buffer_input $pin_buffer]
    }
    return [buffer_input [lindex $stages end]]
}

# Set each bank's fine stages, single stage_cell buffers beside the first
# stage of its chain (or its pin buffer), so that its registers meet the top
# registers that face them within half a fine stage
# A bank stage adds 20 to 80 ps, as the chain's end moves between its two
# points, and the pin buffer's size moves a bank by about 20 ps, so banks
# stood up to 30 ps off at SS and 41 ps at FF once the columns were levelled
# (trial TC18x). A bank that stays late with no fine stage to take out loses
# one bank stage and is brought up again by fine stages.
proc level_banks {clock banks chains pairs insertion offsets} {
    global stage_cell
    set fine_delay 24.0
    for {set round 0} {$round < 5} {incr round} {
        set changes [dict create]
        dict for {bank corners} $offsets {
            set pin_buffer [lindex [dict get $chains $bank] end]
            set start [bank_start $pin_buffer]
            set fine [delay_chain $start bank_level]
            set offset [dict get $corners SS]
            if {abs($offset) <= 0.5 * $fine_delay} {
                continue
            }
            if {$offset < 0} {
                set steps [expr {max(1, int(round(-$offset / $fine_delay)))}]
                lassign [instance_centre [$start getInst]] x y
                for {set step 0} {$step < $steps} {incr step} {
                    insert_clock_buffer [$start getNet] [list $start] $stage_cell [buffer_name $clock bank_level] $x $y
                }
                dict set changes $bank [list fine $steps $offset]
            } elseif {[llength $fine] > 0} {
                set steps [expr {min([llength $fine], max(1, int(round($offset / $fine_delay))))}]
                for {set step 0} {$step < $steps} {incr step} {
                    remove_clock_buffer [lindex [delay_chain $start bank_level] 0]
                }
                dict set changes $bank [list fine -$steps $offset]
            } elseif {[llength [delay_chain [buffer_input $pin_buffer] bank_delay]] > 0} {
                change_delay_chain $clock [buffer_input $pin_buffer] bank_delay -1
                dict set changes $bank [list stage -1 $offset]
            }
        }
        if {[dict size $changes] == 0} {
            break
        }
        set offsets [measure_offsets $clock $banks $pairs $insertion]
        set observed {}
        dict for {bank change} $changes {
            lassign $change kind steps previous
            if {$kind eq "fine"} {
                lappend observed [expr {([dict get $offsets $bank SS] - $previous) / $steps}]
            }
        }
        if {[llength $observed] > 0 && [mean $observed] > 5.0} {
            set fine_delay [mean $observed]
        }
        puts [format "flow: %s bank fine stages set (%s), bank offsets at SS %s" $clock \
            [dict map {bank change} $changes {lrange $change 0 1}] \
            [dict map {bank corners} $offsets {format %.1f [dict get $corners SS]}]]
    }
    return $offsets
}

# Legalize, estimate and time, then give each bank's offset from its registers
# On the global routes the changed nets are routed again first, and the
# router is left ready for the next change.
set balance_wires placement
proc measure_offsets {clock banks pairs insertion} {
    detailed_placement
    if {$::balance_wires eq "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
    return [bank_offsets $clock $banks $pairs $insertion]
}

# Delay that each column's strip registers need to reach one level for all
# columns: {column ps}
# Paths between columns (the insert credits, the merge) see the difference of
# their columns' levels, and a level set by each column's own later bank left
# the columns 40 to 80 ps apart at SS (trials TC14x and TC16x). The level is
# the latest at which any column's later bank meets its registers, or at
# which a column without strip stages already stands. Strip stages do not move
# a bank's pin, so the level stays put while they are set.
proc common_level_needs {clock pairs latest bare} {
    set means [facing_means $clock $pairs]
    set candidates {}
    dict for {index value} $latest {
        lappend candidates [expr {[dict get $means $index] + $value}]
        if {[dict get $bare $index]} {
            lappend candidates [dict get $means $index]
        }
    }
    set level [tcl::mathfunc::max {*}$candidates]
    set needs [dict map {index value} $latest {expr {$level - [dict get $means $index]}}]
    puts [format "flow: %s common level %.1f ps at SS, facing registers at %s ps" $clock $level \
        [dict map {index value} $means {format %.1f $value}]]
    return $needs
}

# Mean arrival at SS of the top registers that face each column's banks:
# {column ps}
proc facing_means {clock pairs} {
    global layout
    set column_of [dict create]
    set index 0
    foreach column [dict get $layout columns] {
        dict set column_of [dict get $column south] $index
        dict set column_of [dict get $column north] $index
        incr index
    }
    set arrivals [dict create]
    set seen [dict create]
    foreach pair $pairs {
        lassign $pair bank pin top_pin
        set name [get_full_name $top_pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        dict lappend arrivals [dict get $column_of $bank] [dict get [pin_arrival $top_pin $clock] SS]
    }
    return [dict map {index values} $arrivals {mean $values}]
}

# Input pin where a column's strip path leaves its column point: the input of
# the strip stage farthest from the head, or the head's own
proc strip_start {head} {
    set stages [delay_chain [buffer_input $head] strip_delay]
    if {[llength $stages] == 0} {
        return [buffer_input $head]
    }
    return [buffer_input [lindex $stages end]]
}

# Bring the columns' registers to one level with fine stages
# A strip stage adds 20 to 80 ps, as the chain's end moves between its two
# points, so the strip stages alone left the columns up to 44 ps apart around
# the common level (trial TC17x). Fine stages are single stage_cell buffers
# beside the first strip stage (or the head), where they drive no long wire:
# beside the column point, one took the first stage's 60 um of wire from the
# trunk cell and added 33 ps (trial TC18x). Neither the banks' chains nor the
# strip stages' layout see them. Each column takes
# the count that brings it nearest the latest column without fine stages of
# its own.
proc level_columns {clock banks pairs insertion heads} {
    global stage_cell
    set fine_delay 24.0
    set offsets [measure_offsets $clock $banks $pairs $insertion]
    for {set round 0} {$round < 4} {incr round} {
        set means [facing_means $clock $pairs]
        set counts [dict map {index head} $heads {llength [delay_chain [strip_start $head] column_level]}]
        set bases [dict map {index mean} $means {expr {$mean - [dict get $counts $index] * $fine_delay}}]
        set level [tcl::mathfunc::max {*}[dict values $bases]]
        set changes [dict create]
        dict for {index head} $heads {
            set wanted [expr {int(round(($level - [dict get $bases $index]) / $fine_delay))}]
            set steps [expr {$wanted - [dict get $counts $index]}]
            set start [strip_start $head]
            lassign [instance_centre [$start getInst]] x y
            for {set step 0} {$step < $steps} {incr step} {
                insert_clock_buffer [$start getNet] [list $start] $stage_cell [buffer_name $clock column_level] $x $y
            }
            for {set step 0} {$step < -$steps} {incr step} {
                remove_clock_buffer [lindex [delay_chain $start column_level] 0]
            }
            if {$steps != 0} {
                dict set changes $index $steps
            }
        }
        puts [format "flow: %s columns at %s ps at SS, level %.1f ps, fine stages changed by %s" $clock \
            [dict map {index mean} $means {format %.1f $mean}] $level $changes]
        if {[dict size $changes] == 0} {
            break
        }
        set offsets [measure_offsets $clock $banks $pairs $insertion]
        set after [facing_means $clock $pairs]
        set observed {}
        dict for {index steps} $changes {
            lappend observed [expr {([dict get $after $index] - [dict get $means $index]) / $steps}]
        }
        set observed [mean $observed]
        if {$observed > 5.0} {
            set fine_delay $observed
        }
    }
    return $offsets
}

# Offset at SS of each column's later bank: {column ps}
proc column_latest {offsets} {
    global layout
    set latest [dict create]
    set index 0
    foreach column [dict get $layout columns] {
        dict set latest $index [tcl::mathfunc::max {*}[lmap side {south north} {dict get $offsets [dict get $column $side] SS}]]
        incr index
    }
    return $latest
}

# Delay stages of one kind in front of a pin, nearest the pin first
proc delay_chain {iterm kind} {
    set stages {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match *_${kind}* [[$driver getInst] getName]]} {
            break
        }
        lappend stages [$driver getInst]
        set iterm [buffer_input [$driver getInst]]
    }
    return $stages
}

# Add (steps > 0) or take out (steps < 0) delay stages in front of a pin, and
# lay the chain out from its driver, every other stage strip_stage_span um
# along the strip, so that each stage drives that much wire
proc change_delay_chain {clock iterm kind steps} {
    global strip_stage_cell strip_stage_span layout
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [instance_centre [$iterm getInst]] x y
    for {set step 0} {$step < $steps} {incr step} {
        insert_clock_buffer [$iterm getNet] [list $iterm] $strip_stage_cell [buffer_name $clock $kind] $x $y
    }
    for {set step 0} {$step < -$steps} {incr step} {
        remove_clock_buffer [lindex [delay_chain $iterm $kind] 0]
    }
    set stages [lreverse [delay_chain $iterm $kind]]
    if {[llength $stages] == 0} {
        return
    }
    set first_driver [[[buffer_input [lindex $stages 0]] getNet] getFirstOutput]
    while {[string match *_column_level* [[$first_driver getInst] getName]]
            || [string match *_bank_level* [[$first_driver getInst] getName]]} {
        set first_driver [[[buffer_input [$first_driver getInst]] getNet] getFirstOutput]
    }
    lassign [instance_centre [$first_driver getInst]] start_x start_y
    lassign [dict get $layout core] core_low core_high
    set span [dict get $strip_stage_span $clock]
    set far_x [expr {$start_x + $span < $core_high ? $start_x + $span : $start_x - $span}]
    set count 0
    foreach stage $stages {
        set stage_x [expr {[incr count] % 2 == 1 ? $far_x : $start_x}]
        $stage setLocation [expr {round($stage_x * $dbu)}] [expr {round($start_y * $dbu)}]
    }
}

# Pairs of a bank pin and a top register facing it: {bank pin clock_pin}
proc facing_pairs {clock banks} {
    set pairs {}
    dict for {bank pins} [facing_registers $clock $banks] {
        dict for {pin clock_pins} $pins {
            foreach clock_pin [lsort -unique $clock_pins] {
                lappend pairs [list $bank $pin $clock_pin]
            }
        }
    }
    return $pairs
}

# Top registers facing each bank pin: {bank {pin {clock_pin ...}}}
# Scan pins are left out, since they shift only in the shift mode.
proc facing_registers {clock banks} {
    set registers [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [list arc_bank]] $clock] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found [dict create]
    dict for {index inst} $banks {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(clk|ring_clk|scan_)} $name]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set ends [get_fanin -to $pin -startpoints_only -flat]
            } else {
                set ends [get_fanout -from $pin -endpoints_only -flat]
            }
            foreach end $ends {
                set cell [get_full_name [get_cells -of_objects $end]]
                if {[dict exists $registers $cell]} {
                    set clock_pins {}
                    if {[dict exists $found $index $name]} {
                        set clock_pins [dict get $found $index $name]
                    }
                    lappend clock_pins [dict get $registers $cell]
                    dict set found $index $name $clock_pins
                }
            }
        }
    }
    return $found
}

# Report each column's registers and the predicted skew of every pair of port
# registers across a bank edge, at both corners, on placement estimates unless
# told otherwise
# A pair's bank side is the bank's clock pin plus the arrival that its views
# give at the registers behind that pin.
proc report_columns {path banks insertion {parasitics -placement}} {
    global tree_clocks layout bank_skew_limit
    estimate_parasitics $parasitics
    sta::worst_slack_cmd max
    set channel [open $path w]
    set misses 0
    foreach clock $tree_clocks {
        puts $channel "$clock registers by column (ps)"
        puts $channel [format "%-6s %-6s %9s %8s %8s %8s %8s" column corner registers low mean high spread]
        set groups [register_groups $clock]
        dict for {column column_groups} $groups {
            foreach corner {SS FF} {
                set values {}
                dict for {group data} $column_groups {
                    lappend values {*}[dict get $data $corner]
                }
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                puts $channel [format "%-6s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $column $corner [llength $values] $low [mean $values] $high [expr {$high - $low}]]
            }
        }
        puts $channel ""
        puts $channel "$clock banks: pin arrival, port registers, pairs with the top registers facing them (ps)"
        puts $channel [format "%-5s %-6s %8s %9s %6s %9s %6s" bank corner pin registers pairs worst over]
        set group_of [dict create]
        dict for {column column_groups} $groups {
            dict for {group data} $column_groups {
                foreach pin [dict get $data pins] {
                    dict set group_of [get_full_name $pin] $group
                }
            }
        }
        set by_group [dict create]
        set facing [facing_registers $clock $banks]
        dict for {bank inst} $banks {
            set pin_arrival [pin_arrival [get_pins [$inst getName]/$clock] $clock]
            foreach corner {SS FF} {
                set count 0
                set over 0
                set worst 0.0
                if {[dict exists $facing $bank]} {
                    dict for {pin clock_pins} [dict get $facing $bank] {
                        set key [expr {[dict exists $insertion $clock $corner $pin] ? $pin : "*"}]
                        set bank_at [expr {[dict get $pin_arrival $corner] + [dict get $insertion $clock $corner $key]}]
                        foreach clock_pin [lsort -unique $clock_pins] {
                            set skew [expr {$bank_at - [dict get [pin_arrival $clock_pin $clock] $corner]}]
                            dict lappend by_group "$bank [dict get $group_of [get_full_name $clock_pin]] $corner" $skew
                            incr count
                            if {abs($skew) > abs($worst)} {
                                set worst $skew
                            }
                            if {abs($skew) > $bank_skew_limit} {
                                incr over
                            }
                        }
                    }
                }
                if {$clock eq "clk"} {
                    incr misses $over
                }
                puts $channel [format "%-5s %-6s %8.1f %9.1f %6d %9.1f %6d" $bank $corner [dict get $pin_arrival $corner] \
                    [expr {[dict get $pin_arrival $corner] + [dict get $insertion $clock $corner *]}] $count $worst $over]
            }
        }
        puts $channel ""
        puts $channel "$clock pairs by bank and top group: count, mean and extremes of the skew (ps)"
        foreach key [lsort -dictionary [dict keys $by_group]] {
            set values [dict get $by_group $key]
            puts $channel [format "%-70s %5d %8.1f %8.1f %8.1f" $key [llength $values] [mean $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        puts $channel ""
    }
    puts $channel "clk pairs over $bank_skew_limit ps: $misses"
    close $channel
    puts [exec cat $path]
}

# Hang the banks and balance each column against them
# Clock arrivals are read as the port budgets read them, through the helper
# that the constraints source.
# Hang the registers that a level lists in level(early_registers) on the tree
# of their column's clock gates, at the net whose clock arrives closest to,
# and not after, the earliest column's clock gates
# The core reset register drives the enables of every column's clock gates,
# which are clocked a gate and a leaf ahead of the registers. Hung on a leaf of
# column 2's register strip, it launched 158 ps after the gates of columns 0
# and 4 captured, and setup missed by 57.3 ps on the extracted wires of TE8 and
# by 12.0 ps in sign-off ST3. Hung on the gate strip net itself it launched
# 117 ps before its own column's gates (trial TC13x), which would take that
# much more hold margin from its paths into its column's registers than the
# gates need. Among the nets of the gate tree that arrive within
# early_register_window ps before the target, the one whose driver is nearest
# the register is taken; with none in that window, the latest before it.
# The register then moves beside that net's driver, and the legalizer after
# the tree places it. Those nets are upper nets of the gate tree, each driving
# up to 13 leaf buffers: left where placement put it, the core reset register
# of run TC23 hung 84.6 um from its driver, where the placement estimate read
# 74.3 ps at its clock pin at TT, over sign-off's 60 ps.
set early_register_window 30.0
proc hang_early_registers {clock} {
    global level early_register_window
    if {![info exists level(early_registers)] || ![dict exists $level(early_registers) $clock]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Mean arrival of each column's clock gates at SS, and the earliest column's
    set gate_means [dict create]
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set gate_pin [sta::find_pin [$gate getName]/CLK]
        if {$gate_pin eq "NULL" || $gate_pin eq {}} {
            fail "no timing pin [$gate getName]/CLK"
        }
        set arrival [::clock_arrival::at_vertex [lindex [$gate_pin vertices] 0] rise 1]
        if {[dict exists $arrival $clock SS]} {
            dict lappend gate_means [nearest_column [lindex [instance_centre $gate] 0]] [expr {[dict get $arrival $clock SS] * 1e12}]
        }
    }
    if {[dict size $gate_means] == 0} {
        fail "no $clock clock gate to time the early registers against"
    }
    set gate_means [dict map {column values} $gate_means {mean $values}]
    set target [tcl::mathfunc::min {*}[dict values $gate_means]]

    foreach name [dict get $level(early_registers) $clock] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no early register $name"
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "early register $name has no clock pin on a net"
        }
        lassign [instance_centre $inst] reg_x reg_y
        set column [nearest_column $reg_x]
        set strip_net [buffer_net clkbuf_${clock}_strip$column]
        if {$strip_net eq {}} {
            fail "no clock-gate strip buffer clkbuf_${clock}_strip$column for $name"
        }
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq {}} {
            fail "no timing pin $name/CLK"
        }
        set before [pin_arrival $pin $clock]

        # Every net of the gate tree below the strip buffer, with the arrival at
        # its driver's output and the driver's place
        set candidates {}
        set pending [list $strip_net]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set driver [[$net getFirstOutput] getInst]
            set output [sta::find_pin [$driver getName]/[[[$net getFirstOutput] getMTerm] getName]]
            if {$output eq "NULL" || $output eq {}} {
                fail "no timing pin at the driver of [$net getName]"
            }
            lassign [instance_centre $driver] x y
            lappend candidates [list $net [dict get [pin_arrival $output $clock] SS] \
                [expr {abs($x - $reg_x) + abs($y - $reg_y)}]]
            foreach load [net_loads $net] {
                set load_inst [$load getInst]
                # Only the tree's buffers lead further down
                if {![string match BUF* [[$load_inst getMaster] getName]]} {
                    continue
                }
                set output_iterm [$load_inst getFirstOutput]
                if {$output_iterm ne "NULL" && [$output_iterm getNet] ne "NULL"} {
                    lappend pending [$output_iterm getNet]
                }
            }
        }
        set window {}
        set latest {}
        foreach candidate $candidates {
            lassign $candidate net arrival distance
            if {$arrival > $target} {
                continue
            }
            if {$arrival >= $target - $early_register_window} {
                lappend window $candidate
            }
            if {$latest eq {} || $arrival > [lindex $latest 1]} {
                set latest $candidate
            }
        }
        if {[llength $window] > 0} {
            set chosen [lindex [lsort -real -index 2 $window] 0]
        } elseif {$latest ne {}} {
            set chosen $latest
        } else {
            fail "no net of column $column's $clock gate tree arrives before its earliest gates ($target ps)"
        }
        lassign $chosen net arrival distance
        $iterm disconnect
        $iterm connect $net
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        $inst setPlacementStatus PLACED
        $inst setLocation $driver_x $driver_y
        # The arrivals are read only after a timing update (trial TC13x
        # found none at the moved pin without one)
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set after [pin_arrival $pin $clock]
        set clock_vertex [lindex [$pin vertices] 0]
        set clock_slew [expr {max([$clock_vertex slew rise max], [$clock_vertex slew fall max]) * 1e12}]
        puts [format "flow: %s register %s hung on %s in column %d's gate tree (%d nets) and moved %.1f um to beside its driver %s: %.1f ps at SS and %.1f ps at FF, from %.1f and %.1f on its leaf, clock edge %.1f ps at SS; the earliest column's gates at %.1f ps at SS, its own column's at %.1f" \
            $clock $name [$net getName] $column [llength $candidates] $distance [$driver getName] [dict get $after SS] [dict get $after FF] \
            [dict get $before SS] [dict get $before FF] $clock_slew $target [dict get $gate_means $column]]
    }
}

proc after_tree {} {
    global tree_clocks layout
    if {[info commands ::clock_arrival::latencies] eq {}} {
        fail "the constraints did not load the clock arrival helper"
    }
    set banks [bank_instances]
    set layout [floorplan_layout $banks]
    set insertion [port_insertion]
    estimate_parasitics -placement
    foreach clock $tree_clocks {
        set chains [hang_banks $clock $banks]
        set pairs [facing_pairs $clock $banks]
        puts "flow: [llength $pairs] $clock pairs of bank pins and facing top registers"
        level_groups $clock [register_shifts $clock $pairs $insertion]
        balance_columns $clock $banks $chains $pairs $insertion
        hang_early_registers $clock
    }
    report_columns $::build_dir/reports/cts_columns.rpt $banks $insertion
    protect_clock_buffers
}

# Balance the columns again on the global routes
# A column's delay line can detour around crowded M6 in the strip, which the
# placement estimates do not see: on the global route of trial TG15x, column
# 2's six stages took 232 ps against column 3's 174 ps, with 117 ps of skew
# on the worst path. ring_clk is left as built, since its pairs are not held
# to the bank skew limit.
proc after_global_route {} {
    global layout
    set block [ord::get_db_block]
    set banks [bank_instances]
    set layout [floorplan_layout $banks]
    set insertion [port_insertion]
    report_columns $::build_dir/reports/grt_columns_before.rpt $banks $insertion -global_routing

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

    set ::balance_wires global_routing
    global_route -start_incremental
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
    balance_columns $clock $banks $chains $pairs $insertion
    global_route -end_incremental
    set ::balance_wires placement

    protect_clock_buffers
    report_columns $::build_dir/reports/grt_columns.rpt $banks $insertion -global_routing
    widen_edge_guides $banks
}

# Give the guides at a bank's edge the global-route cell beyond it
# The global router's cells are 0.57 um wide from the die's origin, and a
# bank's edge splits the cell that holds it: at bank 1's and bank 5's east
# edges only 0.108 um of that cell lies outside the bank's M1 to M6
# obstruction, and at the north row's south edges only 0.090 um. The router
# still counts tracks there, and the guides of the nets to bank 5's ring output
# pins climbed on M7 up that column and dropped to the M4 pins inside it. The
# detailed router cannot leave its guides, so its via stack stood between the
# obstruction and the next wire, and the shorts on M6 moved from height to
# height through every round of rerouting (trials TR9x and TR11x). Each guide
# of a net to a bank pin that enters such a split cell beside the bank gets a
# copy, on the same layers, in the next cell outward, so that the detailed
# router can jog out of the bank's edge on the pin's layer and climb outside
# it. A copy only adds room inside the global route's own corridor; no guide
# is taken away.
proc widen_edge_guides {banks} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [lsort -integer -unique [$grid getGridX]]
    set ys [lsort -integer -unique [$grid getGridY]]
    set zones {}
    dict for {bank inst} $banks {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        # Each zone: the split cell's span across the edge, its shifted span
        # outward, the bank's span along the edge, and the edge's direction
        foreach {edge coordinate lines outward} [list west $x0 $xs -1 east $x1 $xs 1 south $y0 $ys -1 north $y1 $ys 1] {
            set low {}
            set high {}
            foreach line $lines {
                if {$line <= $coordinate} {
                    set low $line
                } elseif {$high eq {}} {
                    set high $line
                }
            }
            if {$low eq {} || $high eq {} || $low == $coordinate} {
                continue
            }
            set pitch [expr {$high - $low}]
            set span [expr {$outward > 0 ? [list $high [expr {$high + $pitch}]] : [list [expr {$low - $pitch}] $low]}]
            set along [expr {$edge in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
            set vertical [expr {$edge in {west east}}]
            lappend zones [list $inst $low $high {*}$span {*}$along $vertical]
        }
    }
    set added 0
    set widened 0
    set seen [dict create]
    dict for {bank inst} $banks {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            # A net that enters a zone beside its bank gets a copy of each of
            # its guides in the split cells from four cells before the bank's
            # span to four after it, so that the copies also meet the net's
            # guides where it turns outside the bank
            set copies {}
            set guides [$net getGuides]
            foreach zone $zones {
                lassign $zone zone_inst low high shift_low shift_high along_low along_high vertical
                set reach [expr {4 * ($shift_high - $shift_low)}]
                set enters 0
                set candidates {}
                foreach guide $guides {
                    set box [$guide getBox]
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] gx0 gy0 gx1 gy1
                    if {$vertical} {
                        lassign [list $gx0 $gx1 $gy0 $gy1] across_low across_high along_from along_to
                    } else {
                        lassign [list $gy0 $gy1 $gx0 $gx1] across_low across_high along_from along_to
                    }
                    if {$across_low >= $high || $across_high <= $low
                            || $along_from >= $along_high + $reach || $along_to <= $along_low - $reach} {
                        continue
                    }
                    if {$along_from < $along_high && $along_to > $along_low} {
                        set enters 1
                    }
                    if {$vertical} {
                        set copy [list $shift_low $gy0 $shift_high $gy1]
                    } else {
                        set copy [list $gx0 $shift_low $gx1 $shift_high]
                    }
                    lappend candidates [list [$guide getLayer] [$guide getViaLayer] $copy]
                }
                if {$enters} {
                    lappend copies {*}$candidates
                }
            }
            if {$copies eq {}} {
                continue
            }
            foreach copy [lsort -unique $copies] {
                lassign $copy layer via_layer rect
                odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$rect] 0
                incr added
            }
            incr widened
        }
    }
    puts "flow: [llength $zones] bank edges split a global-route cell; $added guides added beside them on $widened nets"
}

# Keep the repairs off the clock buffers
# Setup repair after the tree swapped 25 buffers of the middle branch's path to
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
