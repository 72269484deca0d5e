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

# Endpoints whose setup slack after extraction is below this are near-critical
set window_ps 100

# Name of an endpoint among an earlier stage's endpoints, or {}
# The top's tree copies a clock gate for each far group of its registers and
# names the copy after the gate with _copyN, so before the tree the copy's
# enable is the gate's own.
proc earlier_name {endpoint known} {
    if {[dict exists $known $endpoint]} {
        return $endpoint
    }
    if {[regexp {^(.*)_copy[0-9]+(/[^/]+)$} $endpoint -> gate pin] && [dict exists $known $gate$pin]} {
        return $gate$pin
    }
    return {}
}

# Record the clock arrivals of each near-critical endpoint's worst path
# They are read from the path report: the launch is the clock network delay
# to the register that starts the path, or for a port to the register that
# its budget counts from, and the capture is the one to the capturing pin with
# the reconvergence credit. Both are zero with the ideal clocks of placement.
if {$::env(FIGURES_STEP) eq "skew"} {
    set stage $::env(FIGURES_MARGIN_STAGE)
    if {$stage ni $stages} {
        figure_fail "no stage $stage"
    }
    lassign [read_table [file join $out_dir margins_final_SS.csv]] header final_rows
    set near [dict create]
    foreach row $final_rows {
        if {[lindex $row 1] < $window_ps} {
            dict set near [lindex $row 0] [lindex $row 1]
        }
    }
    if {[dict size $near] == 0} {
        figure_fail "no endpoint has less than $window_ps ps of setup slack at final"
    }
    load_stage $stage SS
    set known [dict create]
    foreach pin [sta::endpoints] {
        dict set known [get_full_name $pin] $pin
    }
    set rows {}
    set copies 0
    foreach name [dict keys $near] {
        set found [earlier_name $name $known]
        if {$found eq {}} {
            continue
        }
        if {$found ne $name} {
            incr copies
        }
        set pin [dict get $known $found]
        sta::redirect_string_begin
        report_checks -to [list $pin] -path_delay max -format full -digits 2
        set report [sta::redirect_string_end]
        set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $report]
        if {[llength $latencies] != 4 || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack] ||
            ![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> pessimism]} {
            figure_fail "the path report to $name at $stage gives no launch and capture clock and slack:\n$report"
        }
        lappend rows [list $name $slack [lindex $latencies 1] [format %.2f [expr {[lindex $latencies 3] + $pessimism}]]]
    }
    if {[llength $rows] != [dict size $near]} {
        figure_fail "[dict size $near] near-critical endpoints at final, [llength $rows] found at $stage"
    }
    write_table margins_skew_$stage.csv {endpoint slack_ps launch_clock_ps capture_clock_ps} $rows
    progress "$stage: clock arrivals of [llength $rows] endpoints under $window_ps ps at final, $copies of them read at the gate that a clock-gate copy was made from"
    exit
}

if {$::env(FIGURES_STEP) ne "check"} {
    figure_fail "FIGURES_STEP must be time, skew or check, not $::env(FIGURES_STEP)"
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

# Read one stage's clock arrivals at the near-critical endpoints
proc endpoint_clocks {stage} {
    lassign [read_table [file join $::out_dir margins_skew_$stage.csv]] header rows
    set clocks [dict create]
    foreach row $rows {
        lassign $row endpoint slack launch capture
        foreach value [list $slack $launch $capture] {
            if {![string is double -strict $value]} {
                figure_fail "margins_skew_$stage.csv has a figure that is not a number: $row"
            }
        }
        dict set clocks $endpoint [list $slack [expr {$capture - $launch}]]
    }
    return $clocks
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(ceil($fraction * [llength $sorted])) - 1}]]
}

# Derive each stage's setup margin from the shift to the extracted result
# Each near-critical endpoint's shift, its slack at the stage less its slack
# at final, splits into the change of its path's clock skew and the rest,
# which is the data path: estimated wires and the repairs of later stages. The
# margin is the 95th percentile of the data shifts, rounded up to 5 ps. The
# clock shift is reported beside it, since no margin on the data can stand in
# for a tree whose skew moves between the stage and the end.
set final_clocks [endpoint_clocks final]
set derivation_rows {}
foreach stage {place cts grt} {
    set clocks [endpoint_clocks $stage]
    set shifts {}
    set clock_shifts {}
    set data_shifts {}
    dict for {endpoint values} $final_clocks {
        if {![dict exists $clocks $endpoint]} {
            figure_fail "endpoint $endpoint has no clock arrivals at $stage"
        }
        lassign $values final_slack final_skew
        lassign [dict get $clocks $endpoint] slack skew
        set clock_shift [expr {$skew - $final_skew}]
        lappend shifts [expr {$slack - $final_slack}]
        lappend clock_shifts $clock_shift
        lappend data_shifts [expr {$slack - $final_slack - $clock_shift}]
    }
    set data_tail [percentile $data_shifts 0.95]
    set derived [expr {max(0, int(ceil($data_tail / 5.0)) * 5)}]
    set row [list $stage [llength $shifts]]
    foreach values [list $shifts $clock_shifts $data_shifts] {
        foreach fraction {0.5 0.95 1.0} {
            lappend row [format %.1f [percentile $values $fraction]]
        }
    }
    lappend row $derived [stage_margin $stage setup]
    lappend derivation_rows $row
    progress [format "%s: %d endpoints under %s ps at final; shift median %+.1f, 95th percentile %+.1f, largest %+.1f ps; clock part %+.1f, %+.1f, %+.1f ps; data part %+.1f, %+.1f, %+.1f ps, so a setup margin of %d ps (table %s)" \
        $stage [llength $shifts] $window_ps \
        [percentile $shifts 0.5] [percentile $shifts 0.95] [percentile $shifts 1.0] \
        [percentile $clock_shifts 0.5] [percentile $clock_shifts 0.95] [percentile $clock_shifts 1.0] \
        [percentile $data_shifts 0.5] $data_tail [percentile $data_shifts 1.0] $derived [stage_margin $stage setup]]
}
write_table margin_derivation.csv {stage endpoints shift_median_ps shift_p95_ps shift_max_ps \
    clock_shift_median_ps clock_shift_p95_ps clock_shift_max_ps data_shift_median_ps data_shift_p95_ps \
    data_shift_max_ps derived_setup_margin_ps table_setup_margin_ps} $derivation_rows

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
        set found [earlier_name $endpoint [dict get $setup $stage]]
        if {$found eq {}} {
            lappend row {} {}
            if {$stage ne "grt"} {
                lappend hidden "not timed at $stage"
            }
            continue
        }
        set less_margin [expr {[dict get $setup $stage $found] - $margin}]
        lappend row [format %.1f [dict get $setup $stage $found]] [format %.1f $less_margin]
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
