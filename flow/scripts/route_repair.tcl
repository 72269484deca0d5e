# Procedures that the route stage and the routed ECO share

# Signal nets named in a detailed-route violation report
# A report that names no signal net, or a net that is not in the database,
# stops the stage.
proc violation_nets {drc_report} {
    set block [ord::get_db_block]
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name in {VDD VSS}} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [regsub -all {\\} $name {}]]
        }
        if {$net eq "NULL"} {
            fail "the violation report $drc_report names the net $name, which is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        fail "the violation report $drc_report names no signal net"
    }
    return $nets
}
