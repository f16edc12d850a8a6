# Reroute of the nets that the ECO left without wires
#
# The global router routes in an incremental round only the nets that
# change after 'global_route -start_incremental'. Nets created by the ECO's
# repairs before that call got no guides, and the detailed router left them
# without a wire and without a violation (run 019: 682 nets, every one of
# them new). Here each signal net that connects two pins or more and has
# no wire is made again under its own name once the incremental round has
# started, so that the global router routes it, and the detailed router then
# routes the block with every other wire in place. A block with no such net
# passes through unchanged.

set ::clock_tree_built 1
set stage_input eco/eco.odb
source flow/common.tcl
set reports $build/$level/reroute
file mkdir $reports
set block [ord::get_db_block]

proc unrouted_nets {} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}

set unrouted [unrouted_nets]
puts "Reroute: [llength $unrouted] nets without wires"
if {[llength $unrouted] > 0} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    global_route -start_incremental
    foreach net $unrouted {
        set name [$net getName]
        set type [$net getSigType]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        foreach bterm $bterms {
            $bterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms {
            $iterm connect $net
        }
        foreach bterm $bterms {
            $bterm connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

    set channel [open $reports/drc.rpt]
    set markers [regexp -all {violation type:} [read $channel]]
    close $channel
    puts "Reroute: $markers violations"
    if {$markers > 0} {
        error "the reroute left $markers violations (see $reports/drc.rpt)"
    }
    set left [unrouted_nets]
    if {[llength $left] > 0} {
        error "the reroute left [llength $left] nets without wires: [lrange [lmap net $left {$net getName}] 0 9]"
    }
}
write_db $build/$level/reroute/reroute.odb
