# Grid stage: supply connections, straps and their check

set stage_input floorplan/floorplan.odb
source flow/common.tcl
file mkdir $build/$level/pdn

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps
source flow/$level/pdn.tcl
pdngen

# Check
# check_power_grid stops the run on a supply pin or strap that does not
# reach the grid's pins.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/$level/pdn/$net.rpt
}

write_db $build/$level/pdn/pdn.odb
