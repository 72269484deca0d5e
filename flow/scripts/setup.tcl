# Flow settings shared by every stage

foreach name {LEVEL BUILD_DIR TECH_DIR THREADS} {
    if {![info exists ::env($name)]} {
        error "flow: the environment must set $name (run the flow through make)"
    }
}
set level_name $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set tech_dir $::env(TECH_DIR)

# Technology and level data
source flow/tech/libraries.tcl
source flow/tech/dont_use.tcl
source flow/tech/clock_cells.tcl
source flow/$level_name/config.tcl

# Find the unpacked copy of a kit Liberty file
proc unpacked_liberty {path} {
    set name [file tail $path]
    if {[string match *.gz $name]} {
        set name [file rootname $name]
    }
    set copy [file join $::tech_dir lib $name]
    if {![file exists $copy]} {
        error "flow: $copy is missing (make unpacks the Liberty files first)"
    }
    return $copy
}

# Read the margin table
proc stage_margin {stage kind} {
    set channel [open flow/tech/margins.csv]
    set lines [split [read $channel] "\n"]
    close $channel
    set columns [split [lindex $lines 1] ,]
    set column [lsearch -exact $columns ${kind}_ps]
    foreach line [lrange $lines 2 end] {
        set fields [split $line ,]
        if {[lindex $fields 0] eq $stage} {
            return [lindex $fields $column]
        }
    }
    error "flow: flow/tech/margins.csv has no $kind margin for $stage"
}
