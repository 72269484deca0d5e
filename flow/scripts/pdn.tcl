# Power grid

source flow/scripts/openroad.tcl
load_checkpoint floorplan

# Connect every supply pin, taps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/$level(top)/pdn.tcl
pdngen

# Check the grid
check_supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt]} {
        fail "the $net grid has unconnected parts ($build_dir/reports/power_grid_$net.rpt)"
    }
}
puts "flow: both grids are connected"

save_checkpoint pdn
