# Guides stage: one full global route of the repaired database

# The global route stage's incremental round lays the nets that its repairs
# make another way from run to run (run 032), and the detailed router takes
# whatever guides the database holds. This stage reads the repaired
# database in a process of its own and routes every net again from the
# database's own order, so that the guides follow from the netlist and
# placement alone.
set ::clock_tree_built 1
set stage_input grt/grt.odb
source flow/common.tcl
set reports $build/$level/guides
file mkdir $reports
if {![info exists guides_stage] || !$guides_stage} {
    error "flow/$level/settings.tcl does not ask for a guides stage (guides_stage)"
}
read_constraints func

# Guides
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
global_route -congestion_report_file $reports/congestion.rpt -verbose
write_db $build/$level/guides/guides.odb

# Timing on the new guides
estimate_parasitics -global_routing
report_corners $reports guides
