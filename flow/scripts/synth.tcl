# Synthesis

source flow/scripts/setup.tcl
package require json
set top $level(top)
file mkdir $build_dir/reports

# Read cells and macros as black boxes
set cell_libraries [lmap path $tech(libs,SS) {unpacked_liberty $path}]
set macro_libraries [lmap macro $tech(macros) {set tech(macro_lib,$macro)}]
foreach path [concat $cell_libraries $macro_libraries] {
    yosys read_liberty -lib -overwrite $path
}

# Read the RTL, keeping arrays as registers because each entry has its own clock gate
set slang_args [list -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $top]
foreach module $level(blackboxes) {
    lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$level(rtl_files)
yosys hierarchy -check -top $top

# Keep every bit of the level's per-bank registers on its own flop
# Synthesis merges flops with equal inputs, which would leave one flop driving
# a signal to all eight banks across the die. Bit-level flops marked keep are
# not merged.
if {[llength $level(kept_registers)] > 0} {
    yosys proc
    foreach register $level(kept_registers) {
        yosys select -assert-any w:$register %ci1:+\$dff\[Q\] w:$register %d
        yosys techmap w:$register %ci1:+\$dff\[Q\] w:$register %d
        yosys setattr -set keep 1 w:$register %ci1:+\$_DFF_P_\[Q\] w:$register %d
    }
}

# Elaborate and flatten, leaving adders and all other logic to ABC, since the
# kit's full and half adder cells are slow at 1 GHz
yosys synth -top $top -flatten -noabc
yosys opt -purge

# Name each flop after the register it holds, so equivalence can match them
yosys splitnets
yosys rename -wire t:*DFF*

# Map flops to LVT, without DFFHQx4
set lvt_libraries [lsearch -all -inline $cell_libraries *_LVT_*]
set slvt_libraries [lsearch -all -inline $cell_libraries *_SLVT_*]
set sequential_lvt [lsearch -inline $lvt_libraries *SEQ_LVT*]
set dont_use_args {}
foreach cell $tech(dont_use,synthesis) {
    lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $sequential_lvt {*}$dont_use_args
yosys opt

# Map logic for delay against the 1,000 ps clock, LVT first and then SLVT
set abc_libraries {}
foreach path [concat $lvt_libraries $slvt_libraries] {
    lappend abc_libraries -liberty $path
}
yosys abc -D 1000 {*}$abc_libraries {*}$dont_use_args

# Tie constants
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys check -assert -mapped

# Write the netlist
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.partial

# Drop the parameters that the hardened blocks' instances carry, which the
# back end's Verilog reader cannot take, and write the netlist again
if {$level(blackboxes) ne {}} {
    set channel [open $build_dir/synth.v.partial]
    set text [read $channel]
    close $channel
    foreach module $level(blackboxes) {
        set names {}
        set inside 0
        foreach line [split $text "\n"] {
            if {[regexp "^\\s*$module #\\(\$" $line]} {
                set inside 1
            } elseif {$inside && [regexp {^\s*\.(\w+)\(} $line -> name]} {
                lappend names $name
            } else {
                set inside 0
            }
        }
        foreach name [lsort -unique $names] {
            yosys setparam -unset $name t:$module
        }
    }
    yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.partial
}
file rename -force $build_dir/synth.v.partial $build_dir/synth.v

# Report cells and area
set stat_args {}
foreach path [concat $cell_libraries $macro_libraries] {
    lappend stat_args -liberty $path
}
yosys tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
set stat [json::json2dict [yosys tee -q -s result.string stat -json {*}$stat_args]]
set module [dict get $stat design]
set cell_types [dict get $module num_cells_by_type]
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 LVT 0 SLVT 0 RVT 0 other 0]
foreach {type count} $cell_types {
    dict incr counts total $count
    if {[lsearch -exact $tech(macros) $type] >= 0 || [lsearch -exact $level(blackboxes) $type] >= 0} {
        dict incr counts macros $count
        continue
    }
    if {[string match DFF* $type]} {
        dict incr counts flops $count
    }
    if {[string match ICG* $type]} {
        dict incr counts clock_gates $count
    }
    switch -glob $type {
        *_ASAP7_75t_L {dict incr counts LVT $count}
        *_ASAP7_75t_SL {dict incr counts SLVT $count}
        *_ASAP7_75t_R {dict incr counts RVT $count}
        default {dict incr counts other $count}
    }
}
set standard_cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set channel [open $build_dir/reports/synth_cells.txt w]
puts $channel "level $top"
puts $channel "cells $standard_cells"
foreach key {flops clock_gates macros LVT SLVT RVT other} {
    puts $channel "$key [dict get $counts $key]"
}
puts $channel "slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, $standard_cells)}]]"
puts $channel "chip_area_um2 [dict get $module area]"
close $channel
puts [exec cat $build_dir/reports/synth_cells.txt]
