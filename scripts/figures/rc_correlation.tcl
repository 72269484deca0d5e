# Pre-route wire capacitance against extraction

set figure rc_correlation
source scripts/figures/figures.tcl

set median_limit [figure_limit FIGURES_RC_MEDIAN_PCT 5]
set tail_limit [figure_limit FIGURES_RC_P95_PCT 15]
set shortest_um 20.0
set dominant_share 0.8
set fewest_nets 10

# Read the pre-route layer table, as set_stage_layers reads it
set table_path flow/tech/layer_rc.csv
set channel [open [input_file $table_path]]
set number 0
set table_capacitance [dict create]
foreach line [split [read $channel] "\n"] {
    incr number
    if {$line eq {} || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line ,]
    lassign $fields layer resistance capacitance
    if {[llength $fields] < 4 || ![regexp {^[MV][0-9]+$} $layer] || ![string is double -strict $resistance]} {
        figure_fail "$table_path line $number is not understood: $line"
    }
    if {[string match M* $layer]} {
        if {![string is double -strict $capacitance]} {
            figure_fail "$table_path line $number has no capacitance: $line"
        }
        dict set table_capacitance $layer $capacitance
    }
}
close $channel
progress "pre-route capacitance of [dict size $table_capacitance] layers from $table_path"

# Judge the level's own routing layers
read_db [stage_database final]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db_tech]
set first_level [[$tech_db findLayer $level(min_layer)] getRoutingLevel]
set last_level [[$tech_db findLayer $level(max_layer)] getRoutingLevel]
set judged_layers {}
foreach layer [$tech_db getLayers] {
    set routing_level [$layer getRoutingLevel]
    if {$routing_level >= $first_level && $routing_level <= $last_level} {
        lappend judged_layers [$layer getName]
    }
}

# Measure a routed wire's centre-line length on each layer, in database units
# Vias and the router's patches add no length.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
proc wire_lengths {wire} {
    global wire_paths wire_path wire_shape
    set lengths [dict create]
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        set point [$wire_path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$wire_paths getNextShape $wire_shape]} {
            if {![[$wire_shape cget -shape] isSegment]} {
                continue
            }
            set end [$wire_shape cget -point]
            set end_x [$end getX]
            set end_y [$end getY]
            dict incr lengths [[$wire_shape cget -layer] getName] [expr {abs($end_x - $x) + abs($end_y - $y)}]
            set x $end_x
            set y $end_y
        }
    }
    return $lengths
}

# Drop the escapes that the database or the SPEF put in a name
proc plain_name {name} {
    return [regsub -all {\\(.)} $name {\1}]
}

# Collect the routed nets over the shortest length
progress "measuring routed wires in final.odb"
set net_lengths [dict create]
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set lengths [wire_lengths $wire]
    set total 0
    dict for {layer length} $lengths {
        incr total $length
    }
    if {$total > $shortest_um * $dbu} {
        dict set net_lengths [plain_name [$net getName]] $lengths
    }
}
progress "[dict size $net_lengths] of $routed routed nets are longer than $shortest_um um"
if {[dict size $net_lengths] == 0} {
    figure_fail "no routed net is longer than $shortest_um um"
}

# Read the total capacitance of each net from the SPEF
set spef [input_file [file join $db_dir final.spef]]
progress "reading $spef"
set channel [open $spef]
set names [dict create]
set extracted [dict create]
set unit {}
set section header
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string match {\*D_NET *} $line]} {
        if {![regexp {^\*D_NET (\S+) ([-+0-9.eE]+)\s*$} $line -> name total]} {
            figure_fail "$spef line $number is not understood: $line"
        }
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        dict set extracted [plain_name $name] $total
        set section net
        continue
    }
    switch -exact $section {
        header {
            if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale unit_name]} {
                set unit [expr {$scale * [dict get {PF 1000.0 FF 1.0} [string toupper $unit_name]]}]
            } elseif {$line eq "*NAME_MAP"} {
                set section name_map
            }
        }
        name_map {
            if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
                dict set names *$index $name
            } elseif {$line ne {}} {
                if {![string match {\*PORTS*} $line] && ![string match {\*POWER_NETS*} $line] &&
                    ![string match {\*GROUND_NETS*} $line]} {
                    figure_fail "$spef line $number is not understood: $line"
                }
                set section ports
            }
        }
    }
}
close $channel
if {$unit eq {}} {
    figure_fail "$spef gives no *C_UNIT in PF or FF"
}
progress "[dict size $extracted] nets extracted in $spef"

# Predict each net's wire capacitance from the table
set missing {}
set samples {}
dict for {name lengths} $net_lengths {
    if {![dict exists $extracted $name]} {
        lappend missing $name
        continue
    }
    set measured [expr {[dict get $extracted $name] * $unit}]
    if {$measured <= 0} {
        figure_fail "net $name has no extracted capacitance"
    }
    set microns [dict create]
    set total 0.0
    dict for {layer length} $lengths {
        if {![dict exists $table_capacitance $layer]} {
            figure_fail "net $name is routed on $layer, which $table_path does not list"
        }
        dict set microns $layer [expr {double($length) / $dbu}]
        set total [expr {$total + double($length) / $dbu}]
    }
    lappend samples [list $name $total $microns $measured]
}
if {[llength $missing] > 0} {
    figure_fail "[llength $missing] routed nets are not in $spef: [lrange $missing 0 4]"
}

proc predicted {microns capacitance} {
    set sum 0.0
    dict for {layer length} $microns {
        set sum [expr {$sum + $length * [dict get $capacitance $layer]}]
    }
    return $sum
}

proc dominant_layer {total microns} {
    dict for {layer length} $microns {
        if {$length >= $::dominant_share * $total} {
            return $layer
        }
    }
    return {}
}

# Median and 95th percentile of absolute values, nearest rank
proc error_figures {errors} {
    set count [llength $errors]
    if {$count == 0} {
        return {{} {}}
    }
    set sorted [lsort -real $errors]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        set median [lindex $sorted $middle]
    } else {
        set median [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
    }
    set magnitudes [lsort -real [lmap value $errors {expr {abs($value)}}]]
    set rank [expr {int(ceil(0.95 * $count)) - 1}]
    return [list $median [lindex $magnitudes $rank]]
}

proc percent {value} {
    if {$value eq {}} {
        return {}
    }
    return [format %.1f $value]
}

# Sort each net's error by its dominant layer
proc errors_by_layer {capacitance} {
    set errors [dict create]
    foreach sample $::samples {
        lassign $sample name total microns measured
        set layer [dominant_layer $total $microns]
        if {$layer eq {}} {
            set layer mixed
        }
        set error [expr {100.0 * ([predicted $microns $capacitance] - $measured) / $measured}]
        dict lappend errors $layer $error
        dict lappend errors all $error
    }
    return $errors
}

# Fit each layer's capacitance to the extraction
# Least squares on the relative error of every net, so that short and long
# nets weigh alike. The fit absorbs via and pin-shape capacitance, which the
# table has no place for.
set routed_layers {}
foreach sample $samples {
    foreach layer [dict keys [lindex $sample 2]] {
        if {[lsearch -exact $routed_layers $layer] < 0} {
            lappend routed_layers $layer
        }
    }
}
set routed_layers [lsort -dictionary $routed_layers]

proc fit_capacitance {fit_layers} {
    global samples
    set size [llength $fit_layers]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach sample $samples {
        lassign $sample name total microns measured
        set weight [expr {1.0 / ($measured * $measured)}]
        set row [lmap layer $fit_layers {expr {[dict exists $microns $layer] ? [dict get $microns $layer] : 0.0}}]
        for {set i 0} {$i < $size} {incr i} {
            set row_i [lindex $row $i]
            if {$row_i == 0} {
                continue
            }
            lset vector $i [expr {[lindex $vector $i] + $weight * $row_i * $measured}]
            for {set j 0} {$j < $size} {incr j} {
                lset matrix $i $j [expr {[lindex $matrix $i $j] + $weight * $row_i * [lindex $row $j]}]
            }
        }
    }

    # Solve by elimination with partial pivoting
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} {
                set pivot $k
            }
        }
        if {abs([lindex $matrix $pivot $i]) < 1e-12} {
            figure_fail "the fit is singular at layer [lindex $fit_layers $i]"
        }
        if {$pivot != $i} {
            set swap [lindex $matrix $i]
            lset matrix $i [lindex $matrix $pivot]
            lset matrix $pivot $swap
            set swap [lindex $vector $i]
            lset vector $i [lindex $vector $pivot]
            lset vector $pivot $swap
        }
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
            for {set j $i} {$j < $size} {incr j} {
                lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
            }
            lset vector $k [expr {[lindex $vector $k] - $factor * [lindex $vector $i]}]
        }
    }
    set solution [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum [lindex $vector $i]
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - [lindex $matrix $i $j] * [lindex $solution $j]}]
        }
        lset solution $i [expr {$sum / [lindex $matrix $i $i]}]
    }
    return $solution
}

set fitted_capacitance $table_capacitance
set fit_layers {}
if {[llength $samples] >= $fewest_nets * [llength $routed_layers]} {
    set fit_layers $routed_layers
    foreach layer $fit_layers value [fit_capacitance $fit_layers] {
        dict set fitted_capacitance $layer $value
    }
} else {
    progress "note: [llength $samples] nets are too few to fit [llength $routed_layers] layers"
}

# Judge each layer with the table, and show the fitted values beside it
set table_errors [errors_by_layer $table_capacitance]
set fitted_errors [dict create]
if {[llength $fit_layers] > 0} {
    set fitted_errors [errors_by_layer $fitted_capacitance]
}
set layer_length [dict create]
set all_length 0.0
foreach sample $samples {
    dict for {layer length} [lindex $sample 2] {
        dict set layer_length $layer [expr {([dict exists $layer_length $layer] ? [dict get $layer_length $layer] : 0.0) + $length}]
        set all_length [expr {$all_length + $length}]
    }
}
set rows {}
set summary {}
set failures 0
set shown [lsort -unique -dictionary [concat $judged_layers $routed_layers]]
foreach layer [concat $shown mixed all] {
    set judged [expr {[lsearch -exact $judged_layers $layer] >= 0}]
    set errors [expr {[dict exists $table_errors $layer] ? [dict get $table_errors $layer] : {}}]
    set refits [expr {[dict exists $fitted_errors $layer] ? [dict get $fitted_errors $layer] : {}}]
    lassign [error_figures $errors] median tail
    lassign [error_figures $refits] fitted_median fitted_tail
    set verdict {}
    if {$judged} {
        if {[llength $errors] < $fewest_nets} {
            set verdict "FAIL too few nets"
        } elseif {abs($median) <= $median_limit && $tail <= $tail_limit} {
            set verdict pass
        } else {
            set verdict FAIL
        }
        if {$verdict ne "pass"} {
            incr failures
        }
    }
    set table_value [expr {[dict exists $table_capacitance $layer] ? [dict get $table_capacitance $layer] : {}}]
    set fitted_value [expr {[lsearch -exact $fit_layers $layer] >= 0 ? [format %.5f [dict get $fitted_capacitance $layer]] : {}}]
    set share [expr {[dict exists $layer_length $layer] ? [format %.1f [expr {100.0 * [dict get $layer_length $layer] / $all_length}]] : {}}]
    lappend rows [list $layer [expr {$judged ? "yes" : "no"}] $share $table_value [llength $errors] \
        [percent $median] [percent $tail] $verdict $fitted_value \
        [percent $fitted_median] [percent $fitted_tail]]
    if {$judged || $layer eq "all"} {
        set line "$layer: [llength $errors] nets"
        if {[llength $errors] > 0} {
            append line [format ", median %s%%, 95th percentile %s%%" [percent $median] [percent $tail]]
        }
        if {$verdict ne {}} {
            append line " $verdict"
        }
        if {$fitted_value ne {}} {
            append line "; fitted $fitted_value fF/um (table $table_value)"
            if {[llength $refits] > 0} {
                append line [format " gives %s%% and %s%%" [percent $fitted_median] [percent $fitted_tail]]
            }
        } elseif {[llength $refits] > 0} {
            append line [format "; with the fitted values %s%% and %s%%" [percent $fitted_median] [percent $fitted_tail]]
        }
        lappend summary $line
    }
}
write_table rc_correlation.csv {layer judged length_share_pct table_ff_per_um nets median_error_pct \
    p95_abs_error_pct verdict fitted_ff_per_um fitted_median_error_pct fitted_p95_abs_error_pct} $rows

# Keep each net's figures for a closer look
set net_rows {}
foreach sample $samples {
    lassign $sample name total microns measured
    set layer [dominant_layer $total $microns]
    set prediction [predicted $microns $table_capacitance]
    set row [list $name [format %.2f $total] $layer]
    foreach routed_layer $routed_layers {
        lappend row [expr {[dict exists $microns $routed_layer] ? [format %.2f [dict get $microns $routed_layer]] : 0}]
    }
    lappend row [format %.3f $prediction] [format %.3f $measured] \
        [format %.1f [expr {100.0 * ($prediction - $measured) / $measured}]]
    lappend net_rows $row
}
write_table rc_nets.csv [concat {net length_um dominant_layer} [lmap layer $routed_layers {string cat $layer _um}] \
    {predicted_ff extracted_ff error_pct}] $net_rows

lappend summary "a net counts for a layer when $dominant_share of its routed length is on it; limits median $median_limit%, 95th percentile $tail_limit%"
write_summary rc_correlation.txt $summary
if {$failures > 0} {
    figure_fail "$failures of the level's routing layers miss the limits"
}
progress "pass"
