# Utilization

set figure utilization
source scripts/figures/figures.tcl

set stage $::env(FIGURES_STAGE)
read_db [stage_database $stage]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "measuring $level(top) in $stage.odb"

proc square_microns {value} {
    return [expr {double($value) / $::dbu / $::dbu}]
}

# Sum the cell, tap and macro areas
# Fillers are left out. Taps count as cells, because they take row sites.
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set block_instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns [expr {wide([$master getWidth]) * [$master getHeight]}]]
    switch -exact [instance_kind $inst] {
        cell {
            set cell_area [expr {$cell_area + $area}]
        }
        physical {
            if {[$master getType] eq "CORE_WELLTAP"} {
                set cell_area [expr {$cell_area + $area}]
                set physical_area [expr {$physical_area + $area}]
            }
        }
        memory {
            set macro_area [expr {$macro_area + $area}]
        }
        block {
            set macro_area [expr {$macro_area + $area}]
            lappend block_instances $inst
        }
    }
}

# Measure the core and the rows
# Tap insertion cuts the rows around every macro and its halo, so the rows
# are exactly the core less the macros and their halos.
set core [$block getCoreArea]
set core_area [square_microns [expr {wide([$core dx]) * [$core dy]}]]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [square_microns [expr {wide([$box dx]) * [$box dy]}]]}]
}
if {$core_area <= 0 || $row_area <= 0 || $cell_area <= 0} {
    figure_fail "core $core_area um2, rows $row_area um2, cells $cell_area um2: nothing to measure"
}
if {$row_area > $core_area - $macro_area + 0.01} {
    figure_fail [format "the rows (%.1f um2) cover more than the core less the macros (%.1f um2)" \
        $row_area [expr {$core_area - $macro_area}]]
}
set cell_utilization [expr {100.0 * $cell_area / $row_area}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set die [$block getDieArea]
set header {scope stage cell_area_um2 tap_area_um2 macro_area_um2 core_area_um2 row_area_um2 \
    cell_utilization_pct core_utilization_pct die_width_um die_height_um}
set rows [list [list $level(top) $stage [format %.1f $cell_area] [format %.1f $physical_area] \
    [format %.1f $macro_area] [format %.1f $core_area] [format %.1f $row_area] \
    [format %.2f $cell_utilization] [format %.2f $core_utilization] \
    [format %.3f [expr {double([$die dx]) / $dbu}]] [format %.3f [expr {double([$die dy]) / $dbu}]]]]
set summary [list [format "%s %s: cells %.1f%% of the rows, cells and macros %.1f%% of the core" \
    $level(top) $stage $cell_utilization $core_utilization]]

# Give each hardened block the figure of its own database
# The block's outline in this database must equal the die of that database,
# or the level was built against another version of the block.
foreach inst $block_instances {
    set master [$inst getMaster]
    set master_name [$master getName]
    set block_table [file join $::env(FIGURES_BLOCKS_DIR) $master_name utilization.csv]
    lassign [read_table $block_table] block_header block_rows
    set found {}
    foreach row $block_rows {
        if {[lindex $row [column $block_header scope]] eq $master_name} {
            set found $row
        }
    }
    if {$found eq {}} {
        figure_fail "$block_table has no row for $master_name"
    }
    set width [format %.3f [expr {double([$master getWidth]) / $dbu}]]
    set height [format %.3f [expr {double([$master getHeight]) / $dbu}]]
    set block_width [lindex $found [column $block_header die_width_um]]
    set block_height [lindex $found [column $block_header die_height_um]]
    if {$width != $block_width || $height != $block_height} {
        figure_fail "[$inst getName] is $width x $height um here, but its database's die is $block_width x $block_height um"
    }
    set row [lreplace $found 0 0 "[$inst getName] ($master_name)"]
    lappend rows $row
    lappend summary [format "%s: cells %s%% of the rows, cells and macros %s%% of the core (%s)" \
        [$inst getName] [lindex $found [column $block_header cell_utilization_pct]] \
        [lindex $found [column $block_header core_utilization_pct]] [lindex $found [column $block_header stage]]]
}

write_table utilization.csv $header $rows
write_summary utilization.txt $summary
progress "pass"
