# Unpack the kit's Liberty files

set out_dir [lindex $argv 0]
source flow/tech/libraries.tcl

set paths {}
foreach corner {SS TT FF} {
    lappend paths {*}$tech(libs,$corner)
}
foreach path [lsort -unique $paths] {
    set name [file tail $path]
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $name]} {
        set data [zlib gunzip $data]
        set name [file rootname $name]
    }
    set channel [open [file join $out_dir $name] wb]
    puts -nonewline $channel $data
    close $channel
}
puts "unpack_liberty: [llength [lsort -unique $paths]] Liberty files in $out_dir"
