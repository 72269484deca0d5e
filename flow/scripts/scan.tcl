# Scan insertion

# Replace each DFFHQN with the SDFH of the same drive, keeping its name, nets
# and placement group. odb refuses swapMaster between cells with different pin
# counts, so the flop is rebuilt. Both cells have only QN, so the function is
# unchanged.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $old_master -> drive flavour]} {
            continue
        }
        set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $new_master $name]
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH, SE on $enable_port"
    return $swapped
}

# Find the clock port behind a flop's clock pin, through clock gates
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Order items {x y payload} along serpentine bands of the given height
proc serpentine_order {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $payload]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Stitch chains by location, one clock branch at a time, then cut each clock's
# order into its chains. A link between two branches of the clock gates can see
# 200 ps of skew, which would take hold buffers on nearly every scan input, so
# the flops of one branch are kept together and only the branch ends cross.
# No chain ends on a synchronizer's first stage, whose output would then reach
# a scan output.
proc stitch_scan_chains {chains_by_clock band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {int($band_height * $dbu)}]
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_port_of $inst]
        if {![dict exists $chains_by_clock $clock]} {
            utl::error FLW 10 "scan: flop [$inst getName] is clocked by '$clock', which has no chain"
        }
        set branch [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend branches [list $clock $branch] [list $x $y $inst]
    }

    # Order the branches of each clock by their centres
    set centres [dict create]
    dict for {key members} $branches {
        set count [llength $members]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double($count))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double($count))}]
        dict lappend centres [lindex $key 0] [list $x $y $key]
    }

    set stitched 0
    dict for {clock chains} $chains_by_clock {
        if {![dict exists $centres $clock]} {
            utl::error FLW 12 "scan: no flop is clocked by $clock"
        }
        set ordered {}
        foreach key [serpentine_order [dict get $centres $clock] $band] {
            lappend ordered {*}[serpentine_order [dict get $branches $key] $band]
        }
        puts "scan: [llength [dict get $centres $clock]] clock branches on $clock"
        set count [llength $ordered]
        set chain_count [llength $chains]
        for {set index 0} {$index < $chain_count} {incr index} {
            set first [expr {$index * $count / $chain_count}]
            set last [expr {($index + 1) * $count / $chain_count - 1}]
            set members [lrange $ordered $first $last]
            set members [end_off_first_stage $members]
            lassign [lindex $chains $index] scan_in scan_out
            connect_chain $members $scan_in $scan_out
            puts "scan: chain $scan_in to $scan_out on $clock, [llength $members] flops"
            incr stitched [llength $members]
        }
    }
    return $stitched
}

# Move a first-stage synchronizer flop away from the end of a chain
proc end_off_first_stage {members} {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $members $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 11 "scan: a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flop [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $flop
    }
    return $members
}

# Join SI to the previous flop's QN, the first to the chain's input and the last
# to its output, each a port or an INSTANCE/PIN
proc chain_terminal {name} {
    set block [ord::get_db_block]
    set terminal [$block findBTerm $name]
    if {$terminal ne "NULL"} {
        return $terminal
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        utl::error FLW 13 "scan: $name is neither a port nor an instance pin"
    }
    set terminal [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$terminal eq "NULL"} {
        utl::error FLW 14 "scan: $name is neither a port nor an instance pin"
    }
    return $terminal
}

proc connect_chain {members scan_in scan_out} {
    set previous [[chain_terminal $scan_in] getNet]
    if {$previous eq "NULL"} {
        utl::error FLW 15 "scan: the chain input $scan_in has no net"
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [chain_terminal $scan_out]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    remove_dead_drivers $old_net
}

# Remove the tie or buffer cells that drove a scan output before stitching
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr outputs_used
            }
        }
        if {$outputs_used == 0} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dead_drivers $input
            }
        }
    }
}
