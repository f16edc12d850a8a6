# Release 1.2 ECO: routing of the patched top

set ::clock_tree_built 1
set stage_input patch/patch.odb
source flow/common.tcl
set reports $build/$level/route
file mkdir $reports
set block [ord::get_db_block]

foreach line [split [string trim [exec cat $build/$level/patch/released_cells.txt]] \n] {
    set released([lindex $line 0]) 1
}

# Nets that the patch touched
# A net is touched when a new cell is on it, or when its pins differ from
# release 1.1's (a released pin moved to a new gate).
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
set channel [open $build/$level/patch/released_nets.txt]
while {[gets $channel line] >= 0} {
    set released_pins([lindex $line 0]) [lrange $line 1 end]
}
close $channel
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![info exists released_pins($name)] || $released_pins($name) ne $pins}]
    foreach pin $pins {
        if {![info exists released([lindex $pin 0])]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend touched $net
    }
}
puts "ECO route: [llength $touched] nets touched by the patch"

# Global routes of the touched nets
# The global router routes in an incremental round only the nets that
# change after it starts, so each touched net is made again under its own
# name, with its type and rule, which the router sees as a new net.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental
set touched_names {}
foreach net $touched {
    set name [$net getName]
    lappend touched_names $name
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set terms [concat [$net getITerms] [$net getBTerms]]
    foreach term $terms {
        $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    foreach term $terms {
        $term connect $net
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Detailed route
# The detailed router lays track assignments and new wires for every net
# that has a guide, beside any wires the net keeps. In the whole reroute
# every signal wire is taken off and the router routes the block again on
# the guides (release 1.1's for untouched nets).
set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "whole"}]
if {$mode eq "whole"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
} else {
    error "eco route: unknown mode $mode"
}
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

set channel [open $reports/drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "ECO route: $markers violations"
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unwired
    }
}
puts "ECO route: $unwired nets of two pins or more without wires"
write_db $build/$level/route/route.odb
if {$markers > 0 || $unwired > 0} {
    error "the ECO's routing left $markers violations and $unwired unwired nets (see $reports/drc.rpt)"
}
