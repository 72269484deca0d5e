# Cell models for the reset simulation

set lib_dir $::env(RESET_LIB_DIR)
set out_file $::env(RESET_CELL_MODELS)
source flow/tech/libraries.tcl

# Read the typical corner, since the function is the same at every corner
set lib_files {}
foreach path $tech(libs,TT) {
    set name [file tail $path]
    if {[string match *.gz $name]} {
        set name [file rootname $name]
    }
    set lib_file [file join $lib_dir $name]
    if {![file exists $lib_file]} {
        puts "cell_models: missing $lib_file"
        exit 1
    }
    lappend lib_files $lib_file
}

# Model every cell with a function from its Liberty
# The clock gates have a state table instead, which read_liberty leaves out, so
# they are modelled below.
foreach lib_file $lib_files {
    yosys read_liberty -ignore_miss_func $lib_file
}
yosys write_verilog -noattr $out_file.partial

# Model the clock gates as a latch open while CLK is low
set gate_names {}
foreach lib_file $lib_files {
    set channel [open $lib_file r]
    set text [read $channel]
    close $channel
    foreach {match name kind} [regexp -all -inline {cell\s*\(\s*(ICG\w+)\s*\)\s*\{[^\}]*?clock_gating_integrated_cell\s*:\s*"?(\w+)} $text] {
        if {$kind ne "latch_posedge_precontrol"} {
            puts "cell_models: $name is a $kind clock gate, which has no model here"
            exit 1
        }
        lappend gate_names $name
    }
}
if {[llength $gate_names] == 0} {
    puts "cell_models: no clock gate found in the Liberty files"
    exit 1
}

set channel [open $out_file.partial a]
foreach name [lsort -unique $gate_names] {
    puts $channel "
module $name (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule"
}
close $channel
file rename -force $out_file.partial $out_file
puts "cell_models: [llength $lib_files] Liberty files and [llength [lsort -unique $gate_names]] clock gates in $out_file"
