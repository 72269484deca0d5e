# Floorplan

source flow/scripts/openroad.tcl

# Read the netlist and its constraints
read_views SS
read_verilog $build_dir/synth.v
link_design $level(top)
read_constraints
check_constraints

# Floorplan helpers
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place a row of pins along one edge, centred between two coordinates
# The pitch is the widest whole number of tracks that fits, at most 16. An
# empty name leaves a slot free.
proc place_pin_row {pins layer edge low high} {
    set block [ord::get_db_block]
    set tech_db [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set layer_db [$tech_db findLayer $layer]
    set pitch [expr {double([$layer_db getPitch]) / $dbu}]
    set grid [$block findTrackGrid $layer_db]
    if {$edge eq "south" || $edge eq "north"} {
        set offset [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
    } else {
        set offset [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
    }
    set slots [expr {[llength $pins] - 1}]
    set tracks [expr {min(16, int(floor(($high - $low) / $pitch / max(1, $slots))))}]
    if {$tracks < 2} {
        fail "[llength $pins] pins do not fit on the $edge edge between $low and $high um"
    }
    set span [expr {$slots * $tracks * $pitch}]
    set start [expr {$offset + [snap_up [expr {($low + $high - $span) / 2 - $offset}] $pitch]}]
    set die [$block getDieArea]
    set width [expr {double([$layer_db getWidth]) / $dbu}]
    set index 0
    foreach pin $pins {
        set along [expr {$start + $index * $tracks * $pitch}]
        incr index
        if {$pin eq {}} {
            continue
        }
        switch $edge {
            south {set location [list $along 0]}
            north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
            west {set location [list 0 $along]}
            east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
        }
        if {$edge eq "south" || $edge eq "north"} {
            set size [list $width [expr {4 * $width}]]
        } else {
            set size [list [expr {4 * $width}] $width]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    }
    puts [format "floorplan: %d pins on %s of the %s edge, every %d tracks from %.3f um" \
        [llength [lsearch -all -not -exact $pins {}]] $layer $edge $tracks $start]
}

# Size the core, place macros and pins
source flow/$level(top)/floorplan.tcl
set_stage_layers
check_macros

# Insert taps, cutting rows around the macros
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Check that every row has a tap
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(tap_cell)} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows_without_tap 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set found 0
    if {[dict exists $taps [$row_box yMin]]} {
        foreach span [dict get $taps [$row_box yMin]] {
            if {[lindex $span 0] >= [$row_box xMin] && [lindex $span 1] <= [$row_box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr rows_without_tap
    }
}
if {$rows_without_tap > 0} {
    fail "$rows_without_tap rows have no tap cell"
}
puts "flow: every row has a tap cell"

# Check that every pin is placed
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        puts "flow: pin [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "$unplaced pins are not placed"
}

report_design_area
save_checkpoint floorplan
