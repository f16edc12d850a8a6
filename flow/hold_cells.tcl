# Hold repair with its delay cells beside the pins that they drive
#
# repair_timing puts each delay cell halfway between the driver and its
# loads, where the cell drives half of the wire on a weak output. On the
# top's ingress port nets, whose input buffers stand up to 85 um from the
# pins, two HB4xp67 drove 5.0 and 6.7 fF and took 350 ps at SS where two on
# short wires take about 230 ps (run 035: -15.7 ps into
# u_ingress.input_data[105]_reg). Here every cell that the repair added is
# moved onto the middle of its loads, so that the driver ahead of it keeps
# the long wire. The move shortens the path at FF too, so the repair runs
# once more for what it took. A chain of cells ends up at its last load,
# and the stage's legalization sets them side by side.
#
# Sourced with the design, the constraints and the parasitics loaded.

proc hold_instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Moves each instance not named in $before to the middle of its loads and
# estimates its nets again. Returns the count of instances moved.
proc place_hold_cells {before} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }

    # A chain moves from its last cell back, one cell a pass
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $added {
            set output NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] valid x y
                if {!$valid} continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [[$output getNet] getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
            if {$count == 0} continue
            set master [$inst getMaster]
            $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
                [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
        }
    }

    # Moving a cell through the database leaves its nets' parasitics and
    # delays as they were, so both are made again.
    set nets {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set pin [sta::find_pin [$iterm getName /]]
            if {$pin eq "" || $pin eq "NULL"} {
                error "hold cells: STA finds no pin [$iterm getName /]"
            }
            set sta_net [get_nets -of_objects $pin]
            dict set nets [get_full_name $sta_net] $sta_net
        }
    }
    foreach sta_net [dict values $nets] {
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    return [llength $added]
}

# The second round covers what the move took, which is often a few
# picoseconds. It takes the smallest delay cell, since an HB4xp67 there
# (about 40 ps at FF, 115 ps at SS) put a fourth one on ingress port paths
# that then missed setup at SS by 18 ps at global route.
proc repair_hold_beside_loads {margin} {
    set before [hold_instance_names]
    repair_timing -hold -hold_margin $margin
    place_hold_cells $before
    set larger_cells [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    set_dont_use $larger_cells
    repair_timing -hold -hold_margin $margin
    unset_dont_use $larger_cells
    set moved [place_hold_cells $before]
    puts "Hold repair: $moved delay cells moved beside their loads"
}
