# Scan stitching: eight chains through the placed flops, ahead of the clock tree

set stage_input place/place.odb
source flow/common.tcl
set stitch $build/$level/stitch
file mkdir $stitch

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name in [[ord::get_db_block] getName]"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pin edge
# Both levels have their scan pins on one edge. Every place is turned into
# a depth, the distance from that edge, and an offset along it.
set pin_x 0.0
set pin_y 0.0
for {set k 0} {$k < $chain_count} {incr k} {
    lassign [pin_center "scan_in\[$k\]"] x y
    set pin_x [expr {$pin_x + $x / double($chain_count)}]
    set pin_y [expr {$pin_y + $y / double($chain_count)}]
}
set die [$block getDieArea]
set edge_distance [dict create \
    west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
    south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
set edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]

proc depth_offset {x y} {
    global edge die
    switch $edge {
        west {list [expr {$x - [$die xMin]}] $y}
        east {list [expr {[$die xMax] - $x}] $y}
        south {list [expr {$y - [$die yMin]}] $x}
        north {list [expr {[$die yMax] - $y}] $x}
    }
}

# Legs
# A chain leaves the edge on the half of the core that holds the scan_in
# pins and comes back on the other half, so that it ends beside the
# scan_out pins. Each leg's flops are dealt to the chains as lanes by their
# distance from the middle line, so that the eight chains run side by side,
# and a chain takes its lane in stripes across the way, up one stripe and
# down the next. Stripes about one flop wide gave the shortest chains, a
# third of the wire that 10 um stripes took.
if {$edge in {west east}} {
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
} else {
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
}
lassign [depth_offset $pin_x $pin_y] -> pin_offset
set entry_side [expr {$pin_offset < $middle ? -1 : 1}]
set stripe_width [expr {1.5 * $microns}]

# Place key: leg, stripe in the direction of travel, step within the
# stripe, distance from the middle line
proc place_key {x y} {
    global middle entry_side stripe_width
    lassign [depth_offset $x $y] depth offset
    set leg [expr {($offset - $middle) * $entry_side >= 0 ? 0 : 1}]
    set stripe [expr {int($depth / $stripe_width)}]
    set distance [expr {abs($offset - $middle)}]
    set step [expr {$stripe % 2 == 0 ? $distance : -$distance}]
    if {$leg == 1} {
        set stripe [expr {-$stripe}]
    }
    list $leg $stripe $step $distance
}

# Chain elements
# Flops are dealt to one chain each. At the top, a slice is a stop of every
# chain, placed at its scan pins. Spare flops stay out of the chains.
set flops {}
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* [$master getName]]} {
        lappend flops [list $inst {*}[place_key {*}[center $inst]]]
    } elseif {[$master getName] eq "reduction_slice"} {
        set x 0.0
        set y 0.0
        foreach iterm [$inst getITerms] {
            if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
                lassign [$iterm getAvgXY] -> term_x term_y
                set x [expr {$x + $term_x / (2.0 * $chain_count)}]
                set y [expr {$y + $term_y / (2.0 * $chain_count)}]
            }
        }
        lappend slices [list $inst {*}[place_key $x $y]]
    }
}
if {[llength $flops] == 0} {
    error "no SDFH flop in $level"
}

# Dealing
# A leg of n flops gives each lane n/8 of them. The remainder goes to the
# lanes in turn across both legs, so that no chain is more than one flop
# ahead.
for {set k 0} {$k < $chain_count} {incr k} {
    set members($k) $slices
}
set turn 0
foreach leg {0 1} {
    set leg_flops [lsort -real -index 4 [lsearch -all -inline -index 1 $flops $leg]]
    set size [llength $leg_flops]
    set first 0
    for {set lane 0} {$lane < $chain_count} {incr lane} {
        set count [expr {$size / $chain_count}]
        if {($lane - $turn) % $chain_count < $size % $chain_count} {
            incr count
        }
        lappend members($lane) {*}[lrange $leg_flops $first [expr {$first + $count - 1}]]
        incr first $count
    }
    set turn [expr {($turn + $size) % $chain_count}]
}
for {set k 0} {$k < $chain_count} {incr k} {
    set members($k) [lsort -real -index 3 $members($k)]
    set members($k) [lsort -integer -index 2 $members($k)]
    set members($k) [lsort -integer -index 1 $members($k)]
}

# Slice segments
# The top counts each slice segment by the slice's own chain record.
set segment_length {}
set segment_parity {}
if {[llength $slices] > 0} {
    set record $build/reduction_slice/stitch/chains.txt
    set file [open $record]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+) parity (\d)} $line -> k length parity]} {
            dict set segment_length $k $length
            dict set segment_parity $k $parity
        }
    }
    close $file
    if {[dict size $segment_length] != $chain_count} {
        error "$record does not give $chain_count chains"
    }
}

# Connections
# A scan input that is moved from its tie leaves the tie without a load,
# and both go.
set ties_removed 0
proc move_input {iterm net} {
    global ties_removed
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set loads 0
    set ties {}
    foreach other [$old getITerms] {
        if {[string match TIELO* [[[$other getInst] getMaster] getName]]} {
            lappend ties [$other getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr ties_removed
        }
        odb::dbNet_destroy $old
    }
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] \
            "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# An output port loses its tie driver to the chain's last cell
proc drive_port {name iterm} {
    global ties_removed
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
            if {![string match TIELO* [[$driver getMaster] getName]]} {
                error "$name is driven by [$driver getName], not by a tie"
            }
            odb::dbInst_destroy $driver
            incr ties_removed
        }
    }
    $iterm connect $net
}

# The cell is put at the pin, inside the core, for legalization to place
proc place_at_pin {inst name} {
    global core
    lassign [pin_center $name] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Nearest flop to a pin, whose clock and scan enable a new cell takes
proc nearest_flop {name} {
    global flops
    lassign [pin_center $name] x y
    set best ""
    foreach flop $flops {
        lassign [center [lindex $flop 0]] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $flop 0]
            set best_distance $distance
        }
    }
    return $best
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set end_master [$db findMaster SDFHx1_ASAP7_75t_R]
set records {}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set lines {}
    set wire 0
    set longest_hop 0
    lassign [pin_center "scan_in\[$k\]"] last_x last_y
    foreach member $members($k) {
        set inst [lindex $member 0]
        if {[[$inst getMaster] getName] eq "reduction_slice"} {
            set input [$inst findITerm "scan_in\[$k\]"]
            set output [$inst findITerm "scan_out\[$k\]"]
            move_input $input $net
            set net [output_net $output]
            incr length [dict get $segment_length $k]
            lappend lines "segment [$inst getName] [dict get $segment_length $k] [dict get $segment_parity $k]"
            lassign [$input getAvgXY] -> x y
            lassign [$output getAvgXY] -> next_x next_y
        } else {
            move_input [$inst findITerm SI] $net
            set net [output_net [$inst findITerm QN]]
            incr length
            lappend lines "flop [$inst getName]"
            set clock [[$inst findITerm CLK] getNet]
            lassign [center $inst] x y
            lassign [list $x $y] next_x next_y
        }
        set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set wire [expr {$wire + $hop}]
        set longest_hop [expr {max($longest_hop, $hop)}]
        lassign [list $next_x $next_y] last_x last_y
    }

    # Chain end
    # A slice segment ends in a lockup latch that is open while the clock
    # is low, so the flop that follows in the top, on another branch of
    # the tree, takes the bit half a cycle after it was launched. A top chain
    # ends in a flop of its own beside the scan_out pin, so that the pin
    # meets its budget in func too.
    set port "scan_out\[$k\]"
    if {[llength $slices] == 0} {
        set end [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
        [$end findITerm D] connect $net
        [$end findITerm CLK] connect $clock
        drive_port $port [$end findITerm Q]
        lappend lines "latch scan_lockup_$k"
    } else {
        set end [odb::dbInst_create $block $end_master "scan_end_$k"]
        set neighbour [nearest_flop $port]
        [$end findITerm D] connect $net
        [$end findITerm SI] connect $net
        [$end findITerm SE] connect [[$neighbour findITerm SE] getNet]
        [$end findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
        drive_port $port [$end findITerm QN]
        incr length
        lappend lines "flop scan_end_$k"
    }
    place_at_pin $end $port
    lassign [pin_center $port] x y
    set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set wire [expr {$wire + $hop}]
    set longest_hop [expr {max($longest_hop, $hop)}]

    set parity 0
    foreach line $lines {
        switch [lindex $line 0] {
            flop {set parity [expr {$parity ^ 1}]}
            segment {set parity [expr {$parity ^ [lindex $line 3]}]}
        }
    }
    lappend lengths $length
    lappend records "chain $k length $length parity $parity" {*}$lines
    puts [format "Stitch: chain %d, %d flops, parity %d, %.0f um between cells, longest hop %.0f um" \
        $k $length $parity [expr {double($wire) / $microns}] [expr {double($longest_hop) / $microns}]]
}
puts "Stitch: $ties_removed tie cells removed"

# Checks
# Every flop but the spares is in exactly one chain, no scan input is left
# on a tie, and the chains are balanced within 5%. A spare flop's scan
# input stays on its cluster's tie.
set stitched 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        if {[lsearch -exact $records "flop [$inst getName]"] >= 0} {
            error "spare flop [$inst getName] is in a chain"
        }
        incr spare_flops
        continue
    }
    incr stitched
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no scan input"
    }
    foreach other [$net getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
            error "[$inst getName] still takes its scan input from a tie"
        }
    }
}
set chained [lsearch -all -inline -glob $records "flop *"]
if {[llength [lsort -unique $chained]] != $stitched || [llength $chained] != $stitched} {
    error "[llength $chained] places in chains for $stitched flops"
}
puts "Stitch: $spare_flops spare flops left out of the chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.05 * $longest} {
    error "chains of $shortest to $longest flops are more than 5% apart"
}

# Legalization
detailed_placement
check_placement -verbose
global_connect

# Outputs
# The chain record is read by the top's stitching and by the scan
# simulation.
set file [open $stitch/chains.txt w]
puts $file "# Generated by flow/scan_stitch.tcl: scan chains of $level from scan_in to scan_out"
puts $file [join $records \n]
close $file
write_db $stitch/stitch.odb
write_verilog $stitch/stitch.v
