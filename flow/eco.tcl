# ECO on the routed database: timing repair on extracted parasitics

set ::clock_tree_built 1
set stage_input route/route.odb
source flow/common.tcl
set reports $build/$level/eco
file mkdir $reports
set block [ord::get_db_block]
read_constraints func

# A level's own ECO settings
set eco_settings [file join flow $level eco_settings.tcl]
if {[file exists $eco_settings]} {
    source $eco_settings
}

# Cells and nets before the repair
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
}

# A level's own changes to its netlist and clock tree
# They are made before the parasitics are read, so that the new nets are
# estimated from placement and the rest extracted, as for the repairs' own
# changes (made after the extraction, they stopped the repair with EST-0104).
foreach hook {eco_netlist eco_clock} {
    set hook_file [file join flow $level $hook.tcl]
    if {[file exists $hook_file]} {
        set dbu [$block getDbUnitsPerMicron]
        source $hook_file
    }
}

# Parasitics
# Nets that the repair changes are estimated from placement, and every
# other net takes the extracted values, read once for each corner as in the
# final stage.
estimate_parasitics -placement
proc read_extraction {spef} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach view_corner $corners {
        read_spef -corner $view_corner $spef
    }
}
read_extraction $reports/routed.spef
report_corners $reports routed

# Legalization of the new and resized cells
# Every other cell is locked, so that only those move.
proc legalize {} {
    global block cell_before
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists cell_before($name)]} continue
        if {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} continue
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# Slew
# A routed net can go over its slew limit where the estimate stayed under
# it (a placement buffer driving 99 loads reached 350 ps at SS against 320).
# This repair runs first, since after the hold repair it stopped on a guide
# that misses pins (RSZ-0074).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
} else {
    repair_design
}
set_case_analysis 0 [get_ports scan_en]

# Hold at FF
# The scan enable is free, so that the shift paths from each QN to the next
# SI are repaired with the functional ones.
set eco_hold_margin 8
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]

# Hold on paths from input ports
# A level's ECO settings can ask for more hold margin on paths that start
# at an input port, with the delay cell and the delay it gives at the fast
# corner. Each endpoint short of that margin at some corner gets that many
# delay cells in series in front of it, kept from the setup repair.
if {[info exists eco_port_hold_margin]} {
    set dbu [$block getDbUnitsPerMicron]
    set target [expr {$eco_hold_margin + $eco_port_hold_margin}]
    set deficits {}
    foreach view_corner $corners {
        foreach end [find_timing_paths -path_delay min -scenes $view_corner -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $target] {
            set start [get_property $end startpoint]
            if {![$start is_top_level_port]} continue
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            set deficit [expr {$target - [get_property $end slack]}]
            puts [format "ECO port hold: %s from %s, %.1f ps at %s" $name [get_full_name $start] \
                [get_property $end slack] $view_corner]
            if {![dict exists $deficits $name] || [lindex [dict get $deficits $name] 0] < $deficit} {
                dict set deficits $name [list $deficit $pin]
            }
        }
    }
    set inserted 0
    set eco_port_cells {}
    dict for {name entry} $deficits {
        lassign $entry deficit pin
        set steps [expr {int(ceil($deficit / $eco_port_delay_step))}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -buffer_cell $eco_port_delay_cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_port_hold_$inserted -net_name eco_port_hold_net_$inserted
            # The new cell drives the endpoint now, whatever name it got
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getInst] setDoNotTouch 1
                    lappend eco_port_cells [$iterm getInst]
                }
            }
            incr inserted
        }
        puts [format "ECO port hold: %s %.1f ps short of %.1f, %d delay cells" $name $deficit $target $steps]
    }
    puts "ECO port hold: $inserted delay cells at [dict size $deficits] endpoints"
}

# Setup
# Whatever the hold buffers took is repaired with a small margin, since the
# parasitics are extracted ones.
set eco_setup_margin 5
repair_timing -setup -setup_margin $eco_setup_margin
if {[info exists eco_port_cells]} {
    foreach inst $eco_port_cells {
        $inst setDoNotTouch 0
    }
}
legalize
check_placement -verbose
report_design_area

# Nets to reroute
# A net is rerouted when its pins changed or a cell on it is new, resized
# or moved.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] ||
        $cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed_cells $name 1
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend rerouted $net
    }
}
puts "ECO: [dict size $changed_cells] cells new, resized or moved, [llength $rerouted] nets to reroute"

# Global routes of the changed nets
# The router marks a net for rerouting only on a change that it sees, so
# each changed net has one pin taken off and put back once it is started.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental
foreach net $rerouted {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Detailed route
# Every signal wire is taken off, and the router routes the block again on
# the guides. With the other wires left in place, its first pass counted
# over 300,000 violations among them, as many when only the changed nets
# had guides, and an incremental route can also stop at a pin left without
# an access point (DRT-1231).
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

# Violations
set channel [open $reports/drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "ECO route: $markers violations"
if {$markers > 0} {
    error "the ECO's detailed routing left $markers violations (see $reports/drc.rpt)"
}
write_db $build/$level/eco/eco.odb

# Timing of the routed ECO
read_extraction $reports/eco.spef
report_corners $reports eco

# Shift hold at the last corner, the fast one
set hold_corner [lindex $corners end]
unset_case_analysis [get_ports scan_en]
tee -variable slack -quiet [list report_checks -scenes $hold_corner -path_delay min -format slack_only -digits 1]
puts "eco $hold_corner shift hold: [join [string trim $slack] { }]"
