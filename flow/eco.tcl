# ECO on the routed database: timing repair on extracted parasitics

set ::clock_tree_built 1
set stage_input route/route.odb
source flow/common.tcl
set reports $build/$level/eco
file mkdir $reports
set block [ord::get_db_block]
read_constraints func

# A level's own ECO settings
set eco_hold_margin 8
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

# A level's own netlist changes, and long clock leaves split
# They are made before the parasitics are read, so that the new nets are
# estimated from placement and the rest extracted, as for the repairs' own
# changes (made after the extraction, they stopped the repair with EST-0104).
# Their cells are legalized before any repair, so that the repairs time
# them where they stay (run 036: a scan-input gate placed over slice 1
# went 59 um north in the legalization after the repairs).
set dbu [$block getDbUnitsPerMicron]
set hook_file [file join flow $level eco_netlist.tcl]
if {[file exists $hook_file]} {
    source $hook_file
}
if {[info exists eco_split_clock_leaves] && $eco_split_clock_leaves} {
    source flow/eco_clock.tcl
}
legalize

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

# Slew
# A routed net can go over its slew limit where the estimate stayed under
# it (a placement buffer driving 99 loads reached 350 ps at SS against 320).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set design_options {}
if {[info exists eco_slew_margin]} {
    lappend design_options -slew_margin $eco_slew_margin
}
if {[info exists eco_max_wire_length]} {
    lappend design_options -max_wire_length $eco_max_wire_length
}
repair_design {*}$design_options
# The estimate from placement that repair_design works on missed the routed
# deal nets, so a level that asks for it has its drivers sized again on the
# extracted wires (flow/slew_resize.tcl). The limit is the Liberty's
# default_max_transition, 320 ps.
if {[info exists slew_resize_margin]} {
    source flow/slew_resize.tcl
    resize_slew_drivers 320e-12 $slew_resize_margin
}
# The cut is for the electrical repair alone: the hold repair below times
# the scan enable's paths into the SE pins, as the shift sign-off does.
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]

# Hold on paths from input ports
# A level's ECO settings can ask for more hold margin on paths that start
# at an input port, with the delay cell and the delay it gives at the fast
# corner. flow/port_hold.tcl has listed, one corner a session, each
# endpoint short of that margin, and each gets enough delay cells in series
# in front of it for its largest deficit. They are kept from the setup
# repair, and the hold repair that follows sees them.
if {[info exists eco_port_hold_margin]} {
    set dbu [$block getDbUnitsPerMicron]
    set deficits {}
    foreach view_corner {slow fast} {
        set channel [open $reports/port_hold_$view_corner.txt]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line eq ""} continue
            lassign $line inst_name mterm_name deficit
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
                error "port hold listing names $inst_name/$mterm_name, which is not in the block"
            }
            set key [list $inst_name $mterm_name]
            if {![dict exists $deficits $key] || [dict get $deficits $key] < $deficit} {
                dict set deficits $key $deficit
            }
        }
        close $channel
    }
    set inserted 0
    set eco_port_cells {}
    dict for {key deficit} $deficits {
        lassign $key inst_name mterm_name
        set iterm [[$block findInst $inst_name] findITerm $mterm_name]
        set pin [sta::find_pin $inst_name/$mterm_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "port hold: STA finds no pin $inst_name/$mterm_name"
        }
        set name [get_full_name $pin]
        # Whole cells of the longest delay, then the shortest that covers
        # what is left
        lassign [lindex $eco_port_delay_cells end] longest_cell longest_delay
        set cells {}
        set left $deficit
        while {$left > $longest_delay} {
            lappend cells $longest_cell
            set left [expr {$left - $longest_delay}]
        }
        foreach entry $eco_port_delay_cells {
            lassign $entry cell delay
            if {$delay >= $left} {
                lappend cells $cell
                break
            }
        }
        set steps [llength $cells]
        lassign [$iterm getAvgXY] valid x y
        foreach cell $cells {
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_port_hold_$inserted -net_name eco_port_hold_net_$inserted
            # The new cell drives the endpoint now, whatever name it got
            foreach driver [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    [$driver getInst] setDoNotTouch 1
                    lappend eco_port_cells [$driver getInst]
                }
            }
            incr inserted
        }
        puts [format "ECO port hold: %s %.1f ps short, %s" $name $deficit $cells]
    }
    puts "ECO port hold: $inserted delay cells at [dict size $deficits] endpoints"
}

# Hold at FF
# The scan enable is free, so that the shift paths from each QN to the next
# SI and from the scan enable into each SE pin are repaired with the
# functional ones.
unset_case_analysis [get_ports scan_en]
source flow/hold_cells.tcl
repair_hold_beside_loads $eco_hold_margin

# Slew on the nets that the hold repair made
# The repair above put delay cells on nets that the first electrical repair
# never saw (run 035: an HB4xp67 of the hold repair drove the input buffer
# of in_data[196] 51 um away at 329.6 ps at SS).
set_false_path -from [get_ports scan_en]
repair_design {*}$design_options
if {[info exists slew_resize_margin]} {
    resize_slew_drivers 320e-12 $slew_resize_margin
}
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Delay on port paths that miss setup
# Every hold repair since the clock tree adds whole delay cells for its
# own parasitics, so a port path can carry more delay at FF than its hold
# needs and miss setup at SS (four HB4xp67 on in_data[105] at global
# route, -13.4 ps). The setup repair would take such a cell out whole. Instead, each delay cell with one load on a port path short of the
# level's setup margin is swapped for the next smaller one while the
# endpoint keeps the hold margin at FF.
if {[info exists eco_port_setup_margin]} {
    proc endpoint_slack {pin check scene} {
        set ends [find_timing_paths -to $pin -path_delay $check -scenes $scene]
        return [get_property [lindex $ends 0] slack]
    }
    # Endpoints and cells are listed first, since a path found before a
    # swap is not valid after it.
    set port_paths {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                     -endpoint_path_count 1 -slack_max $eco_port_setup_margin] {
        if {![[get_property $end startpoint] is_top_level_port]} continue
        set delay_cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^HB[234]xp67_} [get_property $cell ref_name]]} continue
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
            if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] != 1} continue
            lappend delay_cells [get_full_name $cell]
        }
        lappend port_paths [get_full_name [get_property $end endpoint]] $delay_cells
    }
    set trimmed 0
    foreach {end_name delay_cells} $port_paths {
        set end_pin [get_pins $end_name]
        foreach name $delay_cells {
            set cell [get_cells $name]
            while {[endpoint_slack $end_pin max slow] < $eco_port_setup_margin &&
                   [regexp {^HB([234])xp67_(.*)$} [get_property $cell ref_name] -> size flavor]} {
                set master [get_property $cell ref_name]
                replace_cell $name HB[expr {$size - 1}]xp67_$flavor
                if {[endpoint_slack $end_pin min fast] < $eco_hold_margin} {
                    replace_cell $name $master
                    break
                }
                incr trimmed
            }
        }
        puts [format "ECO port setup: %s %.1f ps at SS, %.1f ps hold at FF" $end_name \
                  [endpoint_slack $end_pin max slow] [endpoint_slack $end_pin min fast]]
    }
    puts "ECO port setup: $trimmed delay cells made one size smaller"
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
# The global router routes in an incremental round only the nets that
# change after it starts. Started before the repairs, it stopped the setup
# repair on the top (GRT-0703, a pin with no segment); started after them,
# it left every new net without a guide and the detailed router left them
# without wires (run 019: 682 nets). So the round starts now, and each
# changed net is made again under its own name, with its type and rule,
# which the router sees as a new net.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental
foreach net $rerouted {
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach term [concat $iterms $bterms] {
        $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    foreach term [concat $iterms $bterms] {
        $term connect $net
    }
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
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unwired
    }
}
puts "ECO route: $unwired nets of two pins or more without wires"
write_db $build/$level/eco/eco.odb

# Timing of the routed ECO
read_extraction $reports/eco.spef
report_corners $reports eco

# Shift hold at the last corner, the fast one
set hold_corner [lindex $corners end]
unset_case_analysis [get_ports scan_en]
tee -variable slack -quiet [list report_checks -scenes $hold_corner -path_delay min -format slack_only -digits 1]
puts "eco $hold_corner shift hold: [join [string trim $slack] { }]"
