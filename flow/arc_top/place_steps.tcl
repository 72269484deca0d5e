# Top placement steps

# Pull each column's registers into the strip under its banks
# Left free, the placer pulls the north row's column registers west towards the
# acknowledgment pins, and their bank wires are then buffered diagonally across
# the south row, where no layer runs east. Fences of the global placer stalled
# with these registers as members (GPL-0305), so the registers are moved after
# global placement and legalized with the rest. Their input wires then run east
# along the strip. The strip's lowest 20 um stays for the input buffers and merge.
proc after_global_place {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set low_y [expr {[$core yMin] + round(20.52 * $dbu)}]
    set moved 0
    set members 0
    for {set column 0} {$column < 4} {incr column} {
        set bank [$block findInst u_bank$column]
        if {$bank eq "NULL"} {
            fail "bank u_bank$column is missing"
        }
        set box [$bank getBBox]
        set low_x [$box xMin]
        set high_x [expr {[$box xMax] - round(2.0 * $dbu)}]
        set high_y [expr {[$box yMin] - round(2.16 * $dbu)}]
        set prefixes [list "g_column\\\[$column\\\]." "g_column\\\[[expr {$column + 4}]\\\]."]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set member 0
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} {
                    set member 1
                }
            }
            if {!$member || [$inst isFixed]} {
                continue
            }
            incr members
            lassign [$inst getLocation] x y
            set new_x [expr {min(max($x, $low_x), $high_x)}]
            set new_y [expr {min(max($y, $low_y), $high_y)}]
            if {$new_x != $x || $new_y != $y} {
                $inst setLocation $new_x $new_y
                incr moved
            }
        }
    }
    if {$members == 0} {
        fail "no column register was found"
    }
    puts "flow: $moved of $members column cells moved into the strip under their banks"
}
