# Figure scripts, common set-up

foreach name {FIGURES_DB_DIR FIGURES_OUT FIGURES_BLOCKS_DIR} {
    if {![info exists ::env($name)]} {
        puts "figures: FAIL the environment must set $name (run make figures)"
        exit 2
    }
}
source flow/scripts/openroad.tcl
package require csv

set db_dir $::env(FIGURES_DB_DIR)
set out_dir $::env(FIGURES_OUT)
file mkdir $out_dir

proc progress {message} {
    puts "$::figure: $message"
}

proc figure_fail {message} {
    puts "$::figure: FAIL $message"
    exit 1
}

# Return the path of an input, which must exist and not be empty
proc input_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        figure_fail "$path is missing or empty"
    }
    return $path
}

proc stage_database {stage} {
    return [input_file [file join $::db_dir $stage.odb]]
}

# Return a limit, the specification's unless the environment overrides it
# An override is only for showing that a check fails; it is printed, so that it
# is never mistaken for a figure against the specification.
proc figure_limit {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $default
    }
    set value $::env($name)
    if {![string is double -strict $value]} {
        figure_fail "$name is not a number: $value"
    }
    progress "note: $name overrides the specification's $default with $value"
    return $value
}

proc write_table {name header rows} {
    set path [file join $::out_dir $name]
    set channel [open $path.partial w]
    puts $channel [csv::join $header]
    foreach row $rows {
        if {[llength $row] != [llength $header]} {
            close $channel
            figure_fail "a row of $name has [llength $row] fields for [llength $header] columns: $row"
        }
        puts $channel [csv::join $row]
    }
    close $channel
    file rename -force $path.partial $path
    progress "wrote $path ([llength $rows] rows)"
}

# Read a table written by write_table, as a header and a list of rows
proc read_table {path} {
    set channel [open [input_file $path]]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set header [csv::split [lindex $lines 0]]
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set row [csv::split $line]
        if {[llength $row] != [llength $header]} {
            figure_fail "$path line $number has [llength $row] fields for [llength $header] columns"
        }
        lappend rows $row
    }
    return [list $header $rows]
}

proc column {header name} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
        figure_fail "no column $name in a table with columns $header"
    }
    return $index
}

# Write the few lines that a run record quotes
proc write_summary {name lines} {
    set path [file join $::out_dir $name]
    set channel [open $path w]
    foreach line $lines {
        puts $channel $line
        progress $line
    }
    close $channel
}

# Kind of an instance for the figures: cell, physical, memory or block
proc instance_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[lsearch -exact $::tech(macros) [$master getName]] >= 0} {
            return memory
        }
        return block
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]]} {
        return physical
    }
    return cell
}

# Read the functional constraints as sign-off reads them
# The flow's read_constraints leaves scan_enable free for its repairs; here it
# is held at 0. A get_* that matches nothing is an error, as in the flow.
proc read_mode_constraints {} {
    global level
    if {[info commands ::sta::sta_warn_base] eq {}} {
        rename ::sta::sta_warn ::sta::sta_warn_base
        proc ::sta::sta_warn {id message} {
            if {[string match "*not found*" $message] || [string match "*matched no*" $message]} {
                ::sta::sta_error $id "constraint matches nothing: $message"
            }
            ::sta::sta_warn_base $id $message
        }
    }
    set ::scan_enable_free 0
    read_sdc constraints/$level(top).func.sdc
}

# Load a stage's database at one corner with the stage's clocks and parasitics
proc load_stage {stage corner} {
    set database [stage_database $stage]
    if {$stage eq "final"} {
        set spef [input_file [file join $::db_dir final.spef]]
    }
    progress "reading $database at $corner"
    read_views $corner
    read_db $database
    set_stage_layers
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_mode_constraints
    switch -exact $stage {
        place -
        cts {
            estimate_parasitics -placement
        }
        grt {
            if {![grt::have_routes]} {
                figure_fail "$database holds no global route"
            }
            estimate_parasitics -global_routing
        }
        final {
            read_spef $spef
            check_annotation $spef
        }
        default {
            figure_fail "unknown stage $stage"
        }
    }
}

# Fail on a driver of a loaded net that the SPEF leaves without parasitics
# Drivers of unloaded nets (spare outputs, the tree's dummy loads) have no
# extracted wire and are not counted.
proc check_annotation {spef} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set lines [split $text "\n"]
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
        figure_fail "report_parasitic_annotation printed no count of unannotated drivers"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        figure_fail "report_parasitic_annotation printed no count of partially unannotated drivers"
    }
    if {$partial > 0} {
        figure_fail "$partial drivers are partly without parasitics in $spef"
    }
    set loaded {}
    set block [ord::get_db_block]
    foreach line [lrange $lines 1 $listed] {
        set name [string trim $line]
        set driver [$block findITerm $name]
        if {$driver eq "NULL"} {
            set driver [$block findBTerm $name]
        }
        if {$driver eq "NULL"} {
            figure_fail "unannotated driver $name is neither a pin nor a port"
        }
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > 0} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] > 0} {
        figure_fail "[llength $loaded] drivers of loaded nets have no parasitics in $spef: [lrange $loaded 0 9]"
    }
    progress "every driver of a loaded net is annotated from $spef ($listed unloaded drivers left out)"
}
