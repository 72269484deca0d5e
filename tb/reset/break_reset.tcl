# Copy of a netlist with one flip-flop left out of the reset
# Usage: tclsh tb/reset/break_reset.tcl INPUT OUTPUT REGISTER

lassign $argv input_file output_file register

proc fail {message} {
    puts "break_reset: $message"
    exit 1
}

if {![file readable $input_file]} {
    fail "cannot read $input_file"
}
set channel [open $input_file r]
set text [read $channel]
close $channel

# Find the one flip-flop instance of the register
set found {}
foreach {range cell identifier} [regexp -all -indices -inline {\n\s*((?:DFF|SDF)[A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(} $text] {
    set name [string map {\\ {}} [string range $text {*}$identifier]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    if {$name eq $register} {
        lappend found $range
    }
}
if {[llength $found] != 1} {
    fail "expected one flip-flop of $register in $input_file, found [llength $found]"
}

# Tie its clock pin low
# A clock gate without the reset in its enable leaves its flip-flops the same
# way (DR-9), so the flip-flop keeps its unknown power-up value.
set start [lindex $found 0 0]
set end [string first ";" $text $start]
set instance [string range $text $start $end]
set count [regsub {\.CLK\s*\(\s*(?:\\\S+\s|[^()\s]+)\s*\)} $instance {.CLK(1'b0)} broken]
if {$count != 1} {
    fail "no clock pin on the flip-flop of $register"
}
set text [string replace $text $start $end $broken]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "break_reset: clock of $register tied low in $output_file"
