# Flat timing across the top and its banks

# Read the settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne {}} {
        return $::env($name)
    }
    return $default
}
set corner [setting FLAT_CORNER {}]
set mode [setting FLAT_MODE func]
set view [setting FLAT_VIEW flat]
set top_netlist [setting FLAT_TOP_NETLIST build/arc_top/final.v]
set bank_netlist [setting FLAT_BANK_NETLIST build/arc_bank/final.v]
set top_spef [setting FLAT_TOP_SPEF build/arc_top/final.spef]
set bank_spef [setting FLAT_BANK_SPEF build/arc_bank/final.spef]
set bank_lib [setting FLAT_BANK_LIB build/arc_bank/views/arc_bank_$corner.lib]
set skew_limit [setting FLAT_SKEW_LIMIT_PS 15]
set run_name ${mode}_$corner[expr {$view eq "abstract" ? "_abstract" : ""}]
set out_dir [setting FLAT_OUT build/flat/$run_name]
set compare_file [setting FLAT_COMPARE [file dirname $out_dir]/${mode}_${corner}_abstract/edges.txt]
set start_time [clock seconds]

# Print progress with the time taken so far
proc progress {message} {
    puts [format "flat: %4d s  %s" [expr {[clock seconds] - $::start_time}] $message]
}

# Stop on a fault of the inputs, with the reason as the verdict
proc fail_input {message} {
    puts "flat: ERROR: $message"
    if {[file isdirectory $::out_dir]} {
        set channel [open $::out_dir/summary.txt a]
        puts $channel "\nFLAT TIMING ERROR: $message"
        close $channel
    }
    puts "FLAT TIMING ERROR: $message"
    exit 2
}

# Check the settings
if {$corner ni {SS FF}} {
    fail_input "FLAT_CORNER must be SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
    fail_input "FLAT_MODE must be func or shift, not '$mode'"
}
if {$view ni {flat abstract}} {
    fail_input "FLAT_VIEW must be flat or abstract, not '$view'"
}
if {![string is double -strict $skew_limit] || $skew_limit < 0} {
    fail_input "FLAT_SKEW_LIMIT_PS must be a number of ps, not '$skew_limit'"
}
file delete -force $out_dir
file mkdir $out_dir
progress "$view timing of arc_top, mode $mode, corner $corner, into $out_dir"

# Check that every input is there
if {![info exists ::env(FLOW_HOME)]} {
    fail_input "FLOW_HOME is not set, so the kit's Liberty cannot be found"
}
source flow/tech/libraries.tcl
set sdc constraints/arc_top.$mode.sdc
set inputs [concat $tech(libs,$corner) [lmap macro $tech(macros) {set tech(macro_lib,$macro)}] \
    [list $sdc $top_netlist]]
if {$view eq "flat"} {
    lappend inputs $bank_netlist
} else {
    lappend inputs $bank_lib
}
set parasitics [expr {$top_spef ne "none" && ($view eq "abstract" || $bank_spef ne "none")}]
if {$top_spef ne "none"} {
    lappend inputs $top_spef
}
if {$view eq "flat" && $bank_spef ne "none"} {
    lappend inputs $bank_spef
}
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        fail_input "$path is missing or empty"
    }
}

# Read the kit's Liberty at this corner
# The memories have one typical view, read at every corner.
progress "reading the $corner Liberty"
foreach path $tech(libs,$corner) {
    read_liberty $path
}
foreach macro $tech(macros) {
    read_liberty $tech(macro_lib,$macro)
}
if {$view eq "abstract"} {
    read_liberty $bank_lib
}

# Read and link the netlists
progress "reading $top_netlist"
read_verilog $top_netlist
if {$view eq "flat"} {
    progress "reading $bank_netlist"
    read_verilog $bank_netlist
}
# A module or cell that is not found leaves only a warning and no network.
if {[catch {link_design -no_black_boxes arc_top} message] || [catch {get_cells *} message]} {
    fail_input "arc_top does not link, see the warnings above: $message"
}

# Find the banks
set banks [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == arc_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 8} {
    fail_input "arc_top holds [llength $banks] instances of arc_bank, not 8"
}
foreach bank $banks {
    set hierarchical [get_property [get_cells $bank] is_hierarchical]
    if {$view eq "flat" && !$hierarchical} {
        fail_input "$bank is linked to a Liberty cell, not to the netlist of arc_bank"
    }
    if {$view eq "abstract" && $hierarchical} {
        fail_input "$bank is linked to a netlist, not to the Liberty view $bank_lib"
    }
}
set leaf_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
progress "linked arc_top with [llength $banks] banks, $leaf_count leaf cells"

# Read the parasitics, the top's own and one copy of the bank's for each bank
if {$top_spef ne "none"} {
    progress "reading $top_spef"
    if {[catch {read_spef $top_spef} message]} {
        fail_input "read_spef $top_spef failed: $message"
    }
}
if {$view eq "flat" && $bank_spef ne "none"} {
    foreach bank $banks {
        progress "reading $bank_spef at $bank"
        if {[catch {read_spef -path $bank $bank_spef} message]} {
            fail_input "read_spef -path $bank $bank_spef failed: $message"
        }
    }
}

# Count the drivers that no SPEF annotates, by level and bank
# A driver without a load has no net in the SPEF (unread macro outputs such as
# the tag words' zero bits), so only loaded drivers count. Above 10,000 the
# loads are not traced, because a SPEF that misses that many is wrong anyway
# and the tracing would take half an hour.
proc load_count {pin} {
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $iterator finish
    return $loads
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set scopes [concat top $banks]
foreach scope $scopes {
    set unannotated($scope) 0
}
set unloaded 0
set partial -1
set unannotated_total -1
set channel [open $out_dir/annotation.rpt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set unannotated_total $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> driver] && $partial >= 0} {
        continue
    } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
        if {![regexp {^([^/]+)/} $driver -> head]} {
            set head top
        }
        set scope [expr {$head in $banks ? $head : "top"}]
        if {$parasitics && [string first / $driver] > 0 && $unannotated_total <= 10000} {
            set pin [get_pins -quiet $driver]
            if {$pin eq {}} {
                fail_input "report_parasitic_annotation names $driver, which this script cannot find"
            }
            if {[load_count $pin] == 0} {
                incr unloaded
                continue
            }
        }
        incr unannotated($scope)
    } elseif {[string trim $line] ne {}} {
        fail_input "report_parasitic_annotation gave a line that this script cannot read: $line"
    }
}
close $channel
if {$unannotated_total < 0 || $partial < 0} {
    fail_input "report_parasitic_annotation gave no counts that this script can read ($out_dir/annotation.rpt)"
}
set loaded_unannotated [expr {$unannotated_total - $unloaded}]
progress "unannotated drivers: $loaded_unannotated loaded, $unloaded without a load, partially unannotated: $partial"
if {$parasitics} {
    if {$loaded_unannotated > 0 || $partial > 0} {
        set faults {}
        foreach scope $scopes {
            if {$unannotated($scope) > 0} {
                lappend faults "$scope $unannotated($scope)"
            }
        }
        fail_input "the SPEF files leave $loaded_unannotated loaded drivers unannotated\
            ([join $faults {, }]) and $partial partly annotated, see $out_dir/annotation.rpt"
    }
} else {
    progress "NOTE: no parasitics were read, so every net is timed without wires"
}

# Read the top's constraints with the tree built, so that clocks propagate
# from clk and ring_clk through the top's tree into every bank
progress "reading $sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail_input "$sdc does not read: $message"
}

# Derate the banks' memories as the bank's own constraints do, because their
# views are typical only and the top's constraints hold no memory
if {$view eq "flat"} {
    set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_128x64}]
    set_timing_derate -cell_delay -early 0.90 $memories
    set_timing_derate -cell_delay -late 1.10 $memories
}

# Check that every endpoint is constrained
check_setup -verbose > $out_dir/check_setup.rpt
set channel [open $out_dir/check_setup.rpt]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne {}} {
    fail_input "check_setup found unconstrained or unclocked items, see $out_dir/check_setup.rpt"
}
progress "check_setup is clean"

# Time the whole design
progress "timing"
set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    dict set figures $check [list $worst $total $failing]
    progress [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $failing]
    report_checks -path_delay $side -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > $out_dir/$check.rpt
}
report_clock_skew -setup -digits 1 > $out_dir/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/clock_skew.rpt

# Find the worst path into and out of each bank
proc worst_end {side from_to pins} {
    set ends [find_timing_paths $from_to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach path_end $ends {
        if {$worst eq {} || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}
progress "timing each bank edge"
set edge_lines {}
set edge_table {}
file delete $out_dir/edges.rpt
foreach bank $banks {
    set pins_in {}
    set pins_out {}
    foreach pin [get_pins $bank/*] {
        if {[regsub {^.*/} [get_full_name $pin] {}] in {clk ring_clk}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend pins_in $pin
        } else {
            lappend pins_out $pin
        }
    }

    # Reach the inputs of a bank's Liberty view with -to, because they are
    # endpoints there and -through matches no path that ends on them
    set into [expr {$view eq "abstract" ? "-to" : "-through"}]
    foreach {direction from_to pins} [list into $into $pins_in out -through $pins_out] {
        foreach {check side} {setup max hold min} {
            set path_end [worst_end $side $from_to $pins]
            if {$path_end eq {}} {
                fail_input "no timed path $direction $bank for $check"
            }
            set slack [sta::time_sta_ui [$path_end slack]]
            set path [$path_end path]
            set startpoint [get_full_name [[$path start_path] pin]]
            set endpoint [get_full_name [$path pin]]
            dict set edge_table $bank $direction $check $slack
            lappend edge_lines [join [list $bank $direction $check [format %.1f $slack] $startpoint $endpoint] "\t"]
            set channel [open $out_dir/edges.rpt a]
            puts $channel "\n$bank $direction, worst $check"
            close $channel
            report_checks $from_to $pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 1 >> $out_dir/edges.rpt
        }
    }
}
set channel [open $out_dir/edges.txt w]
puts $channel [join [concat [list "bank\tdirection\tcheck\tslack_ps\tstartpoint\tendpoint"] $edge_lines] "\n"]
close $channel

# Pair the port registers on both sides of every bank pin
# clk and ring_clk are pins of the tree, and scan_enable reaches only clock
# gates and scan multiplexers and is held constant in both modes.
set pair_lines {}
set unpaired {}
set port_pins {}
if {$view eq "flat"} {
    progress "pairing the port registers of each bank edge"

    # Give the clock pin that a capture point is checked against, from its
    # setup or hold arc, so that clock gates and memories pair like flip-flops
    proc capture_clock_pin {pin} {
        set found {}
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] in {setup hold}} {
                    set found [$edge from_pin]
                }
            }
            $edges finish
        }
        return $found
    }

    # Give the mean of the early and late clock arrival at a clock pin, which
    # leaves out the derates, or {} where no clock arrives
    proc clock_arrival {pin} {
        set name [get_full_name $pin]
        if {![info exists ::arrival($name)]} {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            set clocks [get_property $pin clocks]
            if {![string is double -strict $late] || ![string is double -strict $early] || [llength $clocks] != 1} {
                return {}
            }
            set ::arrival($name) [expr {($late + $early) / 2.0}]
            set ::clock_name($name) [get_name $clocks]
        }
        return $::arrival($name)
    }

    # Give a pin's slack in ps, or "-" where nothing is timed
    proc pin_slack {pin property} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e9} {
            return -
        }
        return [format %.1f $value]
    }

    # Name the level that holds a pin
    proc level_of {name} {
        if {[regexp {^([^/]+)/} $name -> head] && $head in $::banks} {
            return $head
        }
        return top
    }

    foreach bank $banks {
        set pair_count($bank,into) 0
        set pair_count($bank,out) 0
        foreach pin [get_pins $bank/*] {
            set pin_name [get_full_name $pin]
            if {[regsub {^.*/} $pin_name {}] in {clk ring_clk scan_enable}} {
                continue
            }
            set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out"}]
            set launches [get_fanin -to $pin -flat -startpoints_only]
            set captures [get_fanout -from $pin -flat -endpoints_only]

            # Set aside a pin that a top port drives or reads
            set ports {}
            foreach item [concat $launches $captures] {
                if {[string first / [get_full_name $item]] < 0} {
                    lappend ports [get_full_name $item]
                }
            }
            if {[llength $ports]} {
                lappend port_pins "$pin_name ([join $ports {, }])"
                continue
            }
            if {![llength $launches] || ![llength $captures]} {
                lappend unpaired "$pin_name: [llength $launches] launch and [llength $captures] capture points"
                continue
            }
            foreach launch $launches {
                if {[clock_arrival $launch] eq {}} {
                    lappend unpaired "$pin_name: launched from [get_full_name $launch], which no one clock reaches"
                    continue
                }
                foreach capture_pin $captures {
                    set capture [capture_clock_pin $capture_pin]
                    if {$capture eq {} || [clock_arrival $capture] eq {}} {
                        lappend unpaired "$pin_name: captured at [get_full_name $capture_pin], with no clocked check"
                        continue
                    }

                    # Measure the skew of the pair and the slack at its capture pin
                    # The capture pin's slack is its worst over every path that
                    # ends there, which for most boundary registers is only this one.
                    set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
                    set launch_name [get_full_name $launch]
                    set capture_name [get_full_name $capture]
                    set setup_slack [pin_slack $capture_pin slack_max]
                    set hold_slack [pin_slack $capture_pin slack_min]
                    set clocks [lsort -unique [list $clock_name($launch_name) $clock_name($capture_name)]]
                    set levels [lsort -unique [list [level_of $launch_name] [level_of $capture_name]]]
                    set judged [expr {$clocks eq "clk" && "top" in $levels}]
                    incr pair_count($bank,$direction)
                    lappend pair_lines [join [list $bank $direction $pin_name $launch_name [get_full_name $capture_pin] \
                        [join $clocks ,] [format %.1f $arrival($launch_name)] [format %.1f $arrival($capture_name)] \
                        [format %.1f $skew] $setup_slack $hold_slack [expr {$judged ? "yes" : "no"}]] "\t"]
                }
            }
        }
        progress "$bank: $pair_count($bank,into) pairs into, $pair_count($bank,out) out"
    }

    # Average the clock arrival of every register by level
    foreach pin [all_registers -clock_pins] {
        set instance [regsub {/[^/]+$} [get_full_name $pin] {}]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            continue
        }
        set key [level_of $instance],[get_name [get_property $pin clocks]]
        if {![info exists level_sum($key)]} {
            set level_sum($key) 0.0
            set level_count($key) 0
        }
        set level_sum($key) [expr {$level_sum($key) + ($late + $early) / 2.0}]
        incr level_count($key)
    }

    set channel [open $out_dir/pairs.txt w]
    puts $channel [join [concat [list [join {bank direction pin launch_clock_pin capture_pin clocks launch_clock_ps \
        capture_clock_ps skew_ps capture_setup_ps capture_hold_ps judged} "\t"]] $pair_lines] "\n"]
    close $channel
}

# Write the summary
set lines {}
lappend lines "Flat timing of arc_top, mode $mode, corner $corner, $view view"
lappend lines ""
lappend lines "top netlist       $top_netlist"
if {$view eq "flat"} {
    lappend lines "bank netlist      $bank_netlist"
} else {
    lappend lines "bank view         $bank_lib"
}
lappend lines "top parasitics    $top_spef"
if {$view eq "flat"} {
    lappend lines "bank parasitics   $bank_spef, read at [join $banks {, }]"
}
lappend lines "constraints       $sdc, with ::clock_tree_built set"
lappend lines "leaf cells        $leaf_count"
lappend lines "unannotated       $loaded_unannotated loaded drivers, $partial partly, $unloaded without a load"
if {!$parasitics} {
    lappend lines "NOTE: no parasitics were read, so every net is timed without wires and"
    lappend lines "no figure below is a sign-off figure."
}

lappend lines ""
lappend lines "Whole design (ps)"
lappend lines [format "%-6s %10s %14s %10s" check WNS TNS failing]
foreach check {setup hold} {
    lassign [dict get $figures $check] worst total failing
    lappend lines [format "%-6s %10.1f %14.1f %10d" $check $worst $total $failing]
}

lappend lines ""
lappend lines "Worst slack at each bank edge (ps), paths in edges.rpt"
lappend lines [format "%-8s %11s %11s %11s %11s" bank "into setup" "into hold" "out setup" "out hold"]
foreach bank $banks {
    lappend lines [format "%-8s %11.1f %11.1f %11.1f %11.1f" $bank \
        [dict get $edge_table $bank into setup] [dict get $edge_table $bank into hold] \
        [dict get $edge_table $bank out setup] [dict get $edge_table $bank out hold]]
}

# Judge the skew of the pairs between a bank and the top's strip on clk
set skew_failures 0
if {$view eq "flat"} {
    foreach line $pair_lines {
        lassign [split $line "\t"] bank direction pin launch capture clocks launch_ps capture_ps skew_ps setup_ps hold_ps judged
        set key $bank,$direction,$judged
        if {![info exists worst_skew($key)] || abs($skew_ps) > abs($worst_skew($key))} {
            set worst_skew($key) $skew_ps
        }
        incr pair_number($key)
        if {$judged eq "yes" && abs($skew_ps) > $skew_limit} {
            incr over_limit($bank,$direction)
            incr skew_failures
        }
        if {$judged eq "yes" && $hold_ps ne "-" && (![info exists worst_hold($key)] || $hold_ps < $worst_hold($key))} {
            set worst_hold($key) $hold_ps
        }
    }
    lappend lines ""
    lappend lines "Boundary skew, capture minus launch clock arrival (ps), limit $skew_limit"
    lappend lines "Judged: pairs on clk between the top and the bank. Other: ring_clk and bank to bank."
    lappend lines [format "%-8s %-5s %7s %8s %6s %8s %7s %8s" bank edge pairs worst over hold other worst]
    foreach bank $banks {
        foreach direction {into out} {
            set cells [list $bank $direction]
            foreach judged {yes no} {
                set key $bank,$direction,$judged
                lappend cells [expr {[info exists pair_number($key)] ? $pair_number($key) : 0}]
                lappend cells [expr {[info exists worst_skew($key)] ? $worst_skew($key) : "-"}]
                if {$judged eq "yes"} {
                    lappend cells [expr {[info exists over_limit($bank,$direction)] ? $over_limit($bank,$direction) : 0}]
                    lappend cells [expr {[info exists worst_hold($key)] ? $worst_hold($key) : "-"}]
                }
            }
            lappend lines [format "%-8s %-5s %7s %8s %6s %8s %7s %8s" {*}$cells]
        }
    }
    lappend lines ""
    lappend lines "Mean clock arrival at the registers of each level (ps)"
    lappend lines [format "%-8s %9s %9s %9s %9s" level clk registers ring_clk registers]
    foreach level [concat top $banks] {
        set cells [list $level]
        foreach clock {clk ring_clk} {
            if {[info exists level_count($level,$clock)]} {
                lappend cells [format %.1f [expr {$level_sum($level,$clock) / $level_count($level,$clock)}]] \
                    $level_count($level,$clock)
            } else {
                lappend cells - 0
            }
        }
        lappend lines [format "%-8s %9s %9s %9s %9s" {*}$cells]
    }
    lappend lines ""
    lappend lines "Pins that a top port drives or reads, not paired: [llength $port_pins]"
    foreach item $port_pins {
        lappend lines "  $item"
    }
    lappend lines "Pins without a register on each side: [llength $unpaired]"
    foreach item [lrange $unpaired 0 19] {
        lappend lines "  $item"
    }
}

# Compare the bank edges with the top's timing through the bank's Liberty view
if {$view eq "flat"} {
    lappend lines ""
    if {[file isfile $compare_file]} {
        set channel [open $compare_file]
        set reference {}
        foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
            lassign [split $line "\t"] bank direction check slack_ps
            dict set reference $bank $direction $check $slack_ps
        }
        close $channel
        lappend lines "Bank edges, flat against the top's timing through the bank's Liberty view (ps)"
        lappend lines "from $compare_file"
        lappend lines [format "%-8s %-5s %-6s %9s %9s %11s" bank edge check flat view difference]
        foreach bank $banks {
            foreach direction {into out} {
                foreach check {setup hold} {
                    set flat [dict get $edge_table $bank $direction $check]
                    if {![dict exists $reference $bank $direction $check]} {
                        fail_input "$compare_file has no $check slack for $bank $direction"
                    }
                    set abstract [dict get $reference $bank $direction $check]
                    lappend lines [format "%-8s %-5s %-6s %9.1f %9.1f %11.1f" $bank $direction $check \
                        $flat $abstract [expr {$flat - $abstract}]]
                }
            }
        }
    } else {
        lappend lines "No timing through the bank's Liberty view at $compare_file, so no comparison."
    }
}

# Give the verdict
set failures {}
if {$view eq "flat"} {
    foreach check {setup hold} {
        lassign [dict get $figures $check] worst total failing
        if {$worst < 0} {
            lappend failures [format "%s WNS %.1f ps with %d failing endpoints" $check $worst $failing]
        }
    }
    if {$skew_failures > 0} {
        lappend failures "$skew_failures boundary pairs over the skew limit of $skew_limit ps"
    }
    if {[llength $unpaired] > 0} {
        lappend failures "[llength $unpaired] bank pins without a register on each side"
    }
}
lappend lines ""
if {[llength $failures]} {
    set verdict "FLAT TIMING FAIL: [join $failures {; }]"
    set status 1
} elseif {!$parasitics} {
    set verdict "FLAT TIMING INCOMPLETE: no parasitics were read"
    set status 3
} elseif {$view eq "abstract"} {
    set verdict "FLAT TIMING REFERENCE: the bank's Liberty view, not judged"
    set status 0
} else {
    set verdict "FLAT TIMING PASS"
    set status 0
}
if {$status != 0 && !$parasitics && [llength $failures]} {
    append verdict " (no parasitics were read)"
}
lappend lines $verdict
set channel [open $out_dir/summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
progress "wrote $out_dir/summary.txt"
exit $status
