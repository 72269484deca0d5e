# Stage margins and the check of failing paths

set figure margins
source scripts/figures/figures.tcl

set stages {place cts grt final}
set closest_count 20

# Time one stage at one corner: setup at SS, hold at FF
if {$::env(FIGURES_STEP) eq "time"} {
    set stage $::env(FIGURES_MARGIN_STAGE)
    set corner $::env(FIGURES_CORNER)
    if {$stage ni $stages || $corner ni {SS FF}} {
        figure_fail "no timing of stage $stage at corner $corner"
    }
    load_stage $stage $corner
    set check [dict get {SS max FF min} $corner]
    set rows {}
    set worst {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$check]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        lappend rows [list [get_full_name $pin] [format %.2f $slack]]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    if {[llength $rows] == 0} {
        figure_fail "no constrained endpoint at $stage $corner"
    }

    # The endpoints' worst slack must be the design's
    set design_worst [sta::worst_slack -$check]
    if {abs($design_worst - $worst) > 0.05} {
        figure_fail [format "worst endpoint slack %.2f ps differs from the design's %.2f ps" $worst $design_worst]
    }
    write_table margins_${stage}_$corner.csv {endpoint slack_ps} $rows
    progress [format "%s %s: %d endpoints, worst %s slack %.1f ps" $stage $corner [llength $rows] \
        [dict get {max setup min hold} $check] $worst]
    exit
}

if {$::env(FIGURES_STEP) ne "check"} {
    figure_fail "FIGURES_STEP must be time or check, not $::env(FIGURES_STEP)"
}

# Read every stage's endpoint slacks
proc endpoint_slacks {stage corner} {
    lassign [read_table [file join $::out_dir margins_${stage}_$corner.csv]] header rows
    set slacks [dict create]
    set endpoint_column [column $header endpoint]
    set slack_column [column $header slack_ps]
    foreach row $rows {
        set slack [lindex $row $slack_column]
        if {![string is double -strict $slack]} {
            figure_fail "margins_${stage}_$corner.csv has a slack that is not a number: $row"
        }
        dict set slacks [lindex $row $endpoint_column] $slack
    }
    return $slacks
}

proc worst_and_total {slacks} {
    set worst {}
    set total 0.0
    foreach slack [dict values $slacks] {
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

# Tabulate each stage against its margin
set setup [dict create]
set rows {}
set summary {}
foreach stage $stages {
    dict set setup $stage [endpoint_slacks $stage SS]
    set hold [endpoint_slacks $stage FF]
    set setup_margin [stage_margin $stage setup]
    set hold_margin [stage_margin $stage hold]
    lassign [worst_and_total [dict get $setup $stage]] setup_worst setup_total
    lassign [worst_and_total $hold] hold_worst hold_total
    lappend rows [list $stage [format %.1f $setup_worst] [format %.1f $setup_total] $setup_margin \
        [format %.1f [expr {$setup_worst - $setup_margin}]] [format %.1f $hold_worst] \
        [format %.1f $hold_total] $hold_margin [format %.1f [expr {$hold_worst - $hold_margin}]]]
    lappend summary [format "%-5s setup WNS %7.1f ps at SS (margin %s, %+.1f), hold WNS %6.1f ps at FF (margin %s, %+.1f)" \
        $stage $setup_worst $setup_margin [expr {$setup_worst - $setup_margin}] \
        $hold_worst $hold_margin [expr {$hold_worst - $hold_margin}]]
}
write_table margin_table.csv {stage setup_wns_ss_ps setup_tns_ss_ps setup_margin_ps setup_wns_less_margin_ps \
    hold_wns_ff_ps hold_tns_ff_ps hold_margin_ps hold_wns_less_margin_ps} $rows

# Check every endpoint that fails after extraction at the earlier stages
# It must not show positive slack, less the stage's margin, at placement or
# after the clock tree. With none failing, the closest endpoints are listed.
set final_slacks [dict get $setup final]
set ordered [lsort -real -stride 2 -index 1 $final_slacks]
set failing {}
foreach {endpoint slack} $ordered {
    if {$slack < 0} {
        lappend failing $endpoint
    }
}
if {[llength $failing] > 0} {
    set listed $failing
} else {
    set listed {}
    foreach {endpoint slack} [lrange $ordered 0 [expr {2 * $closest_count - 1}]] {
        lappend listed $endpoint
    }
}
set check_rows {}
set violations 0
foreach endpoint $listed {
    set final_slack [dict get $final_slacks $endpoint]
    set row [list $endpoint [format %.1f $final_slack]]
    set hidden {}
    foreach stage {place cts grt} {
        set margin [stage_margin $stage setup]
        if {![dict exists $setup $stage $endpoint]} {
            lappend row {} {}
            if {$stage ne "grt"} {
                lappend hidden "not timed at $stage"
            }
            continue
        }
        set less_margin [expr {[dict get $setup $stage $endpoint] - $margin}]
        lappend row [format %.1f [dict get $setup $stage $endpoint]] [format %.1f $less_margin]
        if {$stage ne "grt" && $less_margin > 0} {
            lappend hidden "positive at $stage"
        }
    }
    if {$final_slack >= 0} {
        set verdict "passes at final"
    } elseif {[llength $hidden] > 0} {
        set verdict "FAIL [join $hidden {, }]"
        incr violations
    } else {
        set verdict "pass"
    }
    lappend check_rows [concat $row [list $verdict]]
}
write_table margin_check.csv {endpoint final_slack_ps place_slack_ps place_less_margin_ps cts_slack_ps \
    cts_less_margin_ps grt_slack_ps grt_less_margin_ps verdict} $check_rows
if {[llength $failing] == 0} {
    lappend summary "check: no endpoint fails at final; the $closest_count closest are listed in margin_check.csv"
} else {
    lappend summary "check: [llength $failing] endpoints fail at final, $violations of them showed positive slack less the margin at place or cts"
}
write_summary margins.txt $summary
if {$violations > 0} {
    figure_fail "$violations failing endpoints were hidden by an earlier stage's margin"
}
progress "pass"
