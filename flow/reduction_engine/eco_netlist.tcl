# Reduction engine: the slices' scan inputs gated by the scan enable
#
# In the RTL each slice's scan_in is tied to 0, and the stitched chains
# drive it from the top's segment before it. Sign-off compares the slices'
# inputs with the RTL in functional mode (scan_en at 0), where the stitched
# inputs toggle with the functional data (run 018: 32 of 1756 slice inputs
# differ from the RTL). Inside a slice scan_in reaches only the SI pin of
# its segment's first flop, so nothing observable changed, but the inputs
# did. Each slice scan input now comes through an AND2 with the slice's
# scan enable, so that it is 0 whenever scan_en is, as in the RTL, and the
# chain passes through it in shift. In functional mode it also stops the
# chain's toggling at the slices' pins.
#
# Sourced by flow/eco.tcl with the block loaded, before the parasitics are
# read. Each gate is placed halfway between the chain's driver and the slice
# pin (at the pin, the chain net from the slice before it reached 521 ps of
# slew at SS in run 023) and legalized with the ECO's other new cells.
# Halfway can fall on a slice, and the legalizer then moves the gate to
# the nearest free row. Where the gate's free spot is more than the flow's
# 200 um repeater spacing from the driver, a buffer goes halfway along that
# wire too (run 027: 338 ps at SS on a gate 232 um from its driver).
#
# The gates' enables are a net of their own, driven by a buffer beside the
# slice's scan_en pin. Hung on the slice's scan_en net, a gate that the
# legalizer had put north of slice 1 added 230 um of wire there, and the
# ECO's repair could not see it, because that net's extracted wires end at
# the slice pin (run 036: 369.5 ps at SS on u_slice3_scan_in_7_gate/B).
# The new net has no wires, so the repair estimates it from placement.

set eco_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$eco_gate_master eq "NULL"} {
    error "eco_netlist: AND2x2_ASAP7_75t_R is not in the loaded libraries"
}

# Macro outlines, with the halo
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nearest point outside every macro, as the legalizer finds it
proc free_spot {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best {}
        foreach spot [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                          [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
            lassign $spot sx sy
            set move [expr {abs($sx - $x) + abs($sy - $y)}]
            if {[llength $best] == 0 || $move < [lindex $best 0]} {
                set best [list $move $sx $sy]
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

set eco_repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$eco_repeater_master eq "NULL"} {
    error "eco_netlist: BUFx4_ASAP7_75t_R is not in the loaded libraries"
}
set repeater_limit [expr {$max_wire_length * $dbu}]
set eco_repeaters 0

set eco_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "reduction_slice"} continue
    set slice_enable [$inst findITerm scan_en]
    if {[$slice_enable getNet] eq "NULL"} {
        error "eco_netlist: [$inst getName]/scan_en is not connected"
    }

    # Enable buffer of the slice's gates
    set name [string map {\\ "" [ _ ] ""} "[$inst getName]_scan_en_gates"]
    set enable_buffer [odb::dbInst_create $block $eco_repeater_master ${name}_buffer]
    set enable [odb::dbNet_create $block $name]
    [$enable_buffer findITerm A] connect [$slice_enable getNet]
    [$enable_buffer findITerm Y] connect $enable
    lassign [$slice_enable getAvgXY] valid x y
    lassign [free_spot $x $y] x y
    $enable_buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $enable_buffer setPlacementStatus PLACED

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {scan_in*} $pin]} continue
        set chain [$iterm getNet]
        if {$chain eq "NULL"} {
            error "eco_netlist: [$inst getName]/$pin is not connected"
        }
        set name [string map {\\ "" [ _ ] ""} "[$inst getName]_${pin}_gate"]
        set gate [odb::dbInst_create $block $eco_gate_master $name]
        set gated [odb::dbNet_create $block ${name}_net]
        [$gate findITerm A] connect $chain
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $gated
        # The gate goes halfway between the chain's driver and the slice's
        # pin, so that neither wire is longer than half the old one.
        set driver_xy {}
        foreach other [$chain getITerms] {
            if {[$other isOutputSignal]} {
                lassign [$other getAvgXY] valid dx dy
                set driver_xy [list $dx $dy]
            }
        }
        foreach port [$chain getBTerms] {
            set box [$port getBBox]
            set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lassign [$iterm getAvgXY] valid x y
        if {[llength $driver_xy] == 2} {
            lassign $driver_xy dx dy
            set x [expr {($x + $dx) / 2}]
            set y [expr {($y + $dy) / 2}]
            # Repeater on a chain wire longer than the repeater spacing
            lassign [free_spot $x $y] fx fy
            if {abs($fx - $dx) + abs($fy - $dy) > $repeater_limit} {
                set repeater [odb::dbInst_create $block $eco_repeater_master ${name}_repeater]
                set repeated [odb::dbNet_create $block ${name}_repeater_net]
                [$repeater findITerm A] connect $chain
                [$repeater findITerm Y] connect $repeated
                [$gate findITerm A] disconnect
                [$gate findITerm A] connect $repeated
                lassign [free_spot [expr {($fx + $dx) / 2}] [expr {($fy + $dy) / 2}]] rx ry
                $repeater setLocation [expr {round($rx)}] [expr {round($ry)}]
                $repeater setPlacementStatus PLACED
                incr eco_repeaters
            }
        }
        $iterm disconnect
        $iterm connect $gated
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr eco_gates
    }
}
if {$eco_gates != 32} {
    error "eco_netlist: $eco_gates slice scan inputs gated, where four slices have 32"
}
puts "ECO netlist: $eco_gates slice scan inputs gated by scan_en, $eco_repeaters chain repeaters"

# Clock leaf buffers far from their registers
# The tree places a leaf buffer at a branch point, which can lie well away
# from its registers. Run 027's top had 22 clock pins over 60 ps at TT
# (65.0 ps worst), all on two leaves of the merge gate whose buffers sat 35
# and 38 um from the centre of registers that lie within 12 um of each
# other. A leaf buffer more than the cluster diameter from its registers'
# centre is moved there, with its dummy loads, and legalized as a changed
# cell. Leaves whose registers spread wider are split by flow/eco_clock.tcl.
set reach_limit [expr {$clock_cluster_diameter * $dbu}]
set split_limit [expr {2 * $clock_cluster_diameter * $dbu}]
set leaf_buffers_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set registers {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set role dummy
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set role [expr {[[$pin getNet] getSigType] eq "CLOCK" ? "clock" : "register"}]
            }
        }
        if {$role eq "register"} {
            lappend registers $inst
        } elseif {$role eq "dummy"} {
            lappend dummies $inst
        }
    }
    if {$driver eq "" || [llength $registers] == 0} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set xs [lmap inst $registers {lindex [eco_centre $inst] 0}]
    set ys [lmap inst $registers {lindex [eco_centre $inst] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $split_limit} continue
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [eco_centre $driver] bx by
    if {abs($cx - $bx) + abs($cy - $by) <= $reach_limit} continue
    set shift_x [expr {round($cx - $bx)}]
    set shift_y [expr {round($cy - $by)}]
    foreach inst [concat [list $driver] $dummies] {
        lassign [$inst getLocation] ix iy
        $inst setLocation [expr {$ix + $shift_x}] [expr {$iy + $shift_y}]
        $inst setPlacementStatus PLACED
        # A moved cell of the same master is otherwise held in place by the
        # legalization in flow/eco.tcl.
        lset cell_before([$inst getName]) 0 moved
    }
    incr leaf_buffers_moved
}
puts "ECO netlist: $leaf_buffers_moved clock leaf buffers moved to their registers"
