# Bank views for the top

source flow/scripts/openroad.tcl
set corner $::env(VIEW_CORNER)
set view_stage $::env(VIEW_STAGE)
if {$view_stage eq "place"} {
    set views_dir $build_dir/views_early
} elseif {$view_stage eq "final"} {
    set views_dir $build_dir/views
} else {
    fail "VIEW_STAGE must be place or final, not $view_stage"
}
file mkdir $views_dir

# Read the bank with one corner's libraries only
# With several corners loaded, the fast view takes the slow clock-to-output.
load_checkpoint $view_stage $corner

# Read the constraints without any driving cell, which write_timing_model
# would otherwise count into every arc of the view
set channel [open constraints/$level(top).func.sdc]
set lines {}
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend lines $line
    }
}
close $channel
set view_sdc $views_dir/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
set ::timing_views 1

# Time the placed bank with ideal clocks and estimated wires, and the finished
# bank with its tree and extracted wires, so that the top sees its insertion delay
if {$view_stage eq "place"} {
    read_constraints $view_sdc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $view_sdc
    read_spef $build_dir/final.spef
    report_parasitic_annotation
}
check_constraints

# Obstruct the whole outline on every layer up to the bank's top routing layer
# The abstract's own obstructions cover only the occupied area, which grew by
# 0.65 um from placement to the finished bank, and list the SLVT layers only
# once SLVT cells are placed. The top routed against the early abstract then
# ran wires over the finished bank's north edge. The same outline at both
# stages keeps the early and final abstracts alike.
proc write_outline_obstructions {path} {
    global level
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rect [format "RECT %s %s %s %s ;" \
        [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set tech_db [ord::get_db_tech]
    set layers {}
    foreach name {LVTN LVTP RVTN RVTP SLVTN SLVTP} {
        if {[$tech_db findLayer $name] eq "NULL"} {
            fail "the technology has no layer $name"
        }
        lappend layers $name
    }
    set last [[$tech_db findLayer $level(max_layer)] getRoutingLevel]
    foreach layer [$tech_db getLayers] {
        set routing_level [$layer getRoutingLevel]
        if {$routing_level >= 1 && $routing_level <= $last} {
            lappend layers [$layer getName]
        }
    }

    set channel [open $path]
    set text [read $channel]
    close $channel
    set obstructions "  OBS\n"
    foreach name $layers {
        append obstructions "    LAYER $name ;\n     $rect\n"
    }
    append obstructions "  END\n"
    if {[regsub {  OBS\n.*?\n  END\n} $text $obstructions text] != 1} {
        fail "$path has no single obstruction section to replace"
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "flow: obstructions of $path cover the outline on [llength $layers] layers"
}

# Write the timing model and, once, the abstract
write_timing_model -library_name arc_bank_$corner -cell_name arc_bank $views_dir/arc_bank_$corner.lib
puts "flow: wrote $views_dir/arc_bank_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/arc_bank.lef
    write_outline_obstructions $views_dir/arc_bank.lef
    puts "flow: wrote $views_dir/arc_bank.lef"
}
