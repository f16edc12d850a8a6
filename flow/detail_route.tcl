# Detailed route stage

set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "grt/grt.odb"}]
source flow/common.tcl
set reports $build/$level/route
file mkdir $reports

# Routing
# The router takes its guides from the database, and its thread count from
# the session's.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
detailed_route \
    -output_drc $reports/drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# Violations
# Any marker left after the last iteration stops the flow here.
set channel [open $reports/drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "Detailed route: $markers violations"
write_db $build/$level/route/route.odb
if {$markers > 0} {
    error "detailed routing left $markers violations (see $reports/drc.rpt)"
}
