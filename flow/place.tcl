# Placement stage: timing-driven global placement, repair and legalization

set stage_input scan/scan.odb
source flow/common.tcl
set reports $build/$level/place
file mkdir $reports

# Constraints
# Placement is timed in func. The shift SDC is checked in a session of its
# own ahead of this one.
read_constraints func

# Supplies
# New tie and scan cells need their supply pins connected before the check.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/$net.rpt
}

# Buffers
# Synthesis buffers go, so that timing-driven placement buffers the nets it
# has placed, and every port gets a buffer of its own beside its pin.
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Global placement
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set options [list -timing_driven -density $place_density]
if {$place_routability} {
    lappend options -routability_driven
}
global_placement {*}$options

# Scan enable
# The func SDC holds scan_en low, and repair leaves a constant net alone, so
# its thousands of SE pins would stay on one wire. Once the cells are placed
# the port is freed and its paths cut for the electrical repair alone:
# repair then buffers the net for slew and load. The port is held low again
# for the func reports, and the cut is taken off, so that no later report
# or hold repair loses the scan enable's paths. Timing-driven placement must not see it
# free, since its rebuffering stops on that net at the top (RSZ-2008, wire
# step options empty).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repair
estimate_parasitics -placement
set repair_options {}
if {[info exists max_wire_length]} {
    lappend repair_options -max_wire_length $max_wire_length
}
repair_design {*}$repair_options
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]

# Spare cells
# They are fixed ahead of legalization, which makes room around them.
source flow/spare_cells.tcl
report_design_area

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/$level/place/place.odb

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# Picture
# The supply nets are left out, or the straps would hide the cells. At the
# picture's own width the viewer leaves out cells smaller than a pixel, so
# it is drawn three times as wide and scaled down for the documents.
save_image -width [expr {3 * $picture_width}] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $reports/placed.png
