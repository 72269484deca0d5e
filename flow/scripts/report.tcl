# Stage reports

# Timing, area and cells of a stage, with the stage's margin
proc report_stage {stage margin_stage} {
    global build_dir tech
    set report $build_dir/reports/${stage}.rpt
    set margin [stage_margin $margin_stage setup]
    # OpenSTA returns seconds; the reports are in ps
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

    # Count cells by flavour and kind
    set block [ord::get_db_block]
    set counts [dict create LVT 0 SLVT 0 RVT 0 flops 0 buffers 0 taps 0 macros 0]
    set cell_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {$name eq $tech(tap_cell)} {
            dict incr counts taps
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -glob $name {
            *_ASAP7_75t_L {dict incr counts LVT}
            *_ASAP7_75t_SL {dict incr counts SLVT}
            *_ASAP7_75t_R {dict incr counts RVT}
        }
        if {[string match SDF* $name] || [string match DFF* $name]} {
            dict incr counts flops
        }
        if {[string match BUF* $name] || [string match HB* $name]} {
            dict incr counts buffers
        }
    }
    set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set channel [open $report w]
    puts $channel "stage $stage"
    puts $channel [format "setup_wns_ps %.1f" $setup]
    puts $channel [format "setup_tns_ps %.1f" $tns]
    puts $channel [format "setup_margin_ps %s" $margin]
    puts $channel [format "setup_wns_less_margin_ps %.1f" [expr {$setup - $margin}]]
    puts $channel [format "hold_wns_ps %.1f" $hold]
    puts $channel "cells $cells"
    dict for {key value} $counts {
        puts $channel "$key $value"
    }
    puts $channel [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / max(1, $cells)}]]
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "core_area_um2 %.1f" $core_area]
    close $channel
    puts [exec cat $report]

    # Worst paths and a design area summary
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
        > $build_dir/reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_electrical.rpt
}

# Small picture of the layout
proc save_picture {stage} {
    global build_dir tech level
    write_def $build_dir/$stage.def
    set lefs [concat [list $tech(tech_lef)] $tech(cell_lefs) \
        [lmap macro $tech(macros) {set tech(macro_lef,$macro)}] $level(extra_lefs)]
    exec klayout -zz -r flow/scripts/picture.py -rd layout=$build_dir/$stage.def \
        -rd lefs=[join $lefs ,] -rd out=$build_dir/reports/$stage.png
    file delete $build_dir/$stage.def
    puts "flow: picture in $build_dir/reports/$stage.png"
}
