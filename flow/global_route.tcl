# Global route stage: guides, timing on routed parasitics and a round of repair

set ::clock_tree_built 1
set stage_input cts/cts.odb
source flow/common.tcl
set reports $build/$level/grt
file mkdir $reports
read_constraints func

# Guides
# Overflow stops the run here, ahead of detailed routing.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports grt

# Clock balance on these wires, at a level with its own trunk
set clock_trunk flow/$level/clock_trunk.tcl
if {[file exists $clock_trunk]} {
    source $clock_trunk
    trunk_rebalance
    estimate_parasitics -global_routing
    report_corners $reports balanced
}

# Repair on routed parasitics
# The moved and added cells are rerouted incrementally.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set repair_options {}
if {[info exists grt_slew_margin]} {
    lappend repair_options -slew_margin $grt_slew_margin
}
repair_design {*}$repair_options
# repair_design judges slew on its own estimate from placement; a level
# that asks for it has its drivers sized on the global route's wires too.
if {[info exists slew_resize_margin]} {
    source flow/slew_resize.tcl
    resize_slew_drivers 320e-12 $slew_resize_margin
}
# The cut ends with the electrical repair.
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
source flow/hold_cells.tcl
repair_hold_beside_loads $hold_margin

# Electrical repair of the nets that the hold repair made
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design {*}$repair_options
if {[info exists slew_resize_margin]} {
    resize_slew_drivers 320e-12 $slew_resize_margin
}
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]
detailed_placement
check_placement -verbose

# A level whose guides come from a stage of its own (flow/guides.tcl) is
# written before the incremental round ends. That round lays the repairs'
# nets another way from run to run (run 032), so its guides stay out of the
# database, and the guides stage routes every net again.
set database $build/$level/grt/grt.odb
if {[info exists guides_stage] && $guides_stage} {
    write_db $database
}
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
report_design_area
if {![info exists guides_stage] || !$guides_stage} {
    write_db $database
}

estimate_parasitics -global_routing
report_corners $reports repaired
report_clock_skew
