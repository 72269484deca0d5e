# Threshold-voltage share

set figure vt_share
source scripts/figures/figures.tcl

set stage $::env(FIGURES_STAGE)
set limit [figure_limit FIGURES_SLVT_LIMIT_PCT 32]
read_db [stage_database $stage]
set block [ord::get_db_block]
progress "counting cells of $level(top) in $stage.odb"

# Count logic cells by flavour
# Taps and fillers are left out, since they carry no logic and the flow picks
# their flavour itself.
set counts [dict create LVT 0 SLVT 0 RVT 0]
set blocks [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set kind [instance_kind $inst]
    set name [[$inst getMaster] getName]
    if {$kind eq "block"} {
        dict incr blocks $name
        continue
    }
    if {$kind ne "cell"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> suffix]} {
        lappend unknown $name
        continue
    }
    dict incr counts [dict get {L LVT SL SLVT R RVT} $suffix]
}
if {[llength $unknown] > 0} {
    figure_fail "[llength $unknown] cells have no flavour suffix: [lrange [lsort -unique $unknown] 0 9]"
}

# Add the hardened blocks' own cells from their tables
# Every block instance counts once with the cells of its own database.
set scopes [list [list $level(top) $counts]]
if {[dict size $blocks] > 0} {
    set total $counts
    set block_names {}
    dict for {master instances} $blocks {
        set block_out [file join $::env(FIGURES_BLOCKS_DIR) $master]
        lassign [read_table [file join $block_out vt_share.csv]] header rows
        set block_counts [dict create]
        foreach row $rows {
            if {[lindex $row [column $header scope]] eq $master} {
                dict set block_counts [lindex $row [column $header flavour]] [lindex $row [column $header cells]]
                set block_stage [lindex $row [column $header stage]]
            }
        }
        foreach flavour {LVT SLVT RVT} {
            if {![dict exists $block_counts $flavour]} {
                figure_fail "$block_out/vt_share.csv has no $flavour count of $master"
            }
            dict incr total $flavour [expr {$instances * [dict get $block_counts $flavour]}]
        }
        progress "$instances instances of $master, each with [dict get $block_counts SLVT] SLVT cells at $block_stage"
        lappend block_names "$instances $master at $block_stage"
    }
    lappend scopes [list "$level(top) with [join $block_names {, }]" $total]
}

# Judge each scope against the limit
set rows {}
set summary {}
set failures 0
foreach scope $scopes {
    lassign $scope name scope_counts
    set cells [expr {[dict get $scope_counts LVT] + [dict get $scope_counts SLVT] + [dict get $scope_counts RVT]}]
    if {$cells == 0} {
        figure_fail "$name has no logic cells"
    }
    foreach flavour {LVT SLVT RVT} {
        set share [expr {100.0 * [dict get $scope_counts $flavour] / $cells}]
        set verdict ""
        if {$flavour eq "SLVT"} {
            set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
            if {$verdict ne "pass"} {
                incr failures
            }
            lappend summary [format "%s %s: SLVT %d of %d cells, %.2f%% (limit %s%%) %s" \
                $name $stage [dict get $scope_counts SLVT] $cells $share $limit $verdict]
        }
        lappend rows [list $name $stage $flavour [dict get $scope_counts $flavour] \
            [format %.2f $share] [expr {$flavour eq "SLVT" ? $limit : ""}] $verdict]
    }
}
write_table vt_share.csv {scope stage flavour cells share_pct limit_pct verdict} $rows
write_summary vt_share.txt $summary
if {$failures > 0} {
    figure_fail "SLVT share above $limit% in $failures scopes"
}
progress "pass"
