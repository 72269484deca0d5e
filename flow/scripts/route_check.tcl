# Check each marker of the detailed router against the written database, in a
# process of its own
#
# The route stage and the routed ECO run this (checked_violations in
# flow/scripts/route_repair.tcl) when the detailed router ends with violations.
# The router counts them in its own state in memory, and that state can hold
# markers that the database it writes does not: the top's route TR7 ended with
# two shorts on M6 between a top net and a bank's obstruction, after two rounds
# of rerouting those nets, and the database that it wrote holds no M6 shape of
# either net at its marker. The router's checker, run afresh on that database
# in a 10 um box around each marker, found nothing there, and on the same
# database with one M4 wire added across a pin wire it found the short and the
# spacing (records: "Ninth pass", section "Route markers that the database does
# not hold").
#
# Each marker of ROUTE_CHECK_MARKERS (the router's report) is checked afresh on
# ROUTE_CHECK_DB in a box that reaches 5 um beyond it. Markers whose boxes fit
# together in a window of 40 um share one check, since each check costs about
# 7.6 s whatever its size. A marker stands when the fresh check finds a marker
# of the same type on the same layer that touches it. The
# markers that stand go to ROUTE_CHECK_REPORT in the router's format, and their
# number is printed on a line of its own. The whole die is not checked afresh
# here: a bare check of the router's tiles also reports markers at the tiles'
# edges that the router does not.

source flow/scripts/back_end.tcl
foreach name {ROUTE_CHECK_DB ROUTE_CHECK_MARKERS ROUTE_CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        fail "route_check.tcl needs $name"
    }
}
set path $::env(ROUTE_CHECK_DB)
set report $::env(ROUTE_CHECK_REPORT)
foreach file [list $path $::env(ROUTE_CHECK_MARKERS)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Markers of a report in the router's format, as {type sources layer x0 y0 x1 y1}
proc read_markers {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[llength $lines] == 1 && [lindex $lines 0] eq {}} {
        return {}
    }
    if {[llength $lines] % 3 != 0} {
        fail "$file has [llength $lines] lines, not three for each marker"
    }
    set markers {}
    foreach {type sources box} $lines {
        if {![regexp {^violation type: (.+)$} $type -> kind]
                || ![regexp {^\s+srcs: (.*)$} $sources -> names]
                || ![regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                    $box -> x0 y0 x1 y1 layer]} {
            fail "$file has a marker that cannot be read: $type / $sources / $box"
        }
        lappend markers [list $kind $names $layer $x0 $y0 $x1 $y1]
    }
    return $markers
}

set router_markers [read_markers $::env(ROUTE_CHECK_MARKERS)]
if {[llength $router_markers] == 0} {
    fail "$::env(ROUTE_CHECK_MARKERS) holds no marker"
}
read_db $path
set_stage_layers
set_routing_layers -signal $level(min_layer)-$level(max_layer) \
    -clock $level(min_clock_layer)-$level(max_layer)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set start [clock seconds]

# Group the markers into windows of at most 40 um a side
set window 40.0
set groups {}
foreach marker [lsort -real -index 3 $router_markers] {
    lassign $marker kind names layer x0 y0 x1 y1
    set bx0 [expr {$x0 - 5}]
    set by0 [expr {$y0 - 5}]
    set bx1 [expr {$x1 + 5}]
    set by1 [expr {$y1 + 5}]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx0 gy0 gx1 gy1 members
        set ux0 [expr {min($gx0, $bx0)}]
        set uy0 [expr {min($gy0, $by0)}]
        set ux1 [expr {max($gx1, $bx1)}]
        set uy1 [expr {max($gy1, $by1)}]
        if {$ux1 - $ux0 <= $window && $uy1 - $uy0 <= $window} {
            lappend members $marker
            lset groups $index [list $ux0 $uy0 $ux1 $uy1 $members]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list $bx0 $by0 $bx1 $by1 [list $marker]]
    }
}
puts "flow: [llength $router_markers] markers in [llength $groups] windows"

# Check each window afresh and keep the markers that the check finds again
set standing {}
set box_report $build_dir/reports/route_check_box.rpt
foreach group $groups {
    lassign $group gx0 gy0 gx1 gy1 members
    set box {}
    foreach value [list $gx0 $gy0 $gx1 $gy1] {
        lappend box [expr {round($value * $dbu)}]
    }
    file delete -force $box_report
    drt::check_drc -output_file $box_report -box $box
    if {![file exists $box_report]} {
        fail "the check of the window ($gx0, $gy0) - ($gx1, $gy1) wrote no report"
    }
    set fresh_markers [read_markers $box_report]
    foreach marker $members {
        lassign $marker kind names layer x0 y0 x1 y1
        set found 0
        foreach fresh $fresh_markers {
            lassign $fresh fresh_kind fresh_names fresh_layer fx0 fy0 fx1 fy1
            if {$fresh_kind eq $kind && $fresh_layer eq $layer
                    && $fx0 <= $x1 && $x0 <= $fx1 && $fy0 <= $y1 && $y0 <= $fy1} {
                set found 1
                break
            }
        }
        if {$found} {
            lappend standing $marker
        } else {
            puts "flow: not in the written database: $kind ($names) at ($x0, $y0) - ($x1, $y1) on $layer"
        }
    }
}
file delete -force $box_report
set channel [open $report w]
foreach marker $standing {
    lassign $marker kind names layer x0 y0 x1 y1
    puts $channel "violation type: $kind\n\tsrcs: $names\n\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
}
close $channel
puts "flow: [llength $standing] of the router's [llength $router_markers] markers stand in the written database, checked in [expr {[clock seconds] - $start}] s"
puts "route_check: violations [llength $standing]"
