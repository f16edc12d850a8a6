# Clock trunk of the top: the multiplexer at the west edge, a feeder east in
# the south band to a fork under the center column, and branches from the
# fork to a tap in each zone of registers and to each slice's clock pin
#
# flow/cts.tcl calls trunk_before_tree ahead of the tree builder and
# trunk_after_tree once the zones' trees and the SRAM buffers stand.

# Trunk and pads
# The registers' groups are padded with the tree's own kind of LVT buffer,
# which scales with it between corners (a delay cell, HB4xp67, left the
# padded groups 167 ps early at FF). The slice branches are padded with
# pairs of inverters instead: with buffers there (3 to 4 ps slower to fall
# than to rise at SS), the falling edge reached the slice pins 238 ps after
# the rising one, and the slices' lockup latches launch on it.
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_group_pad BUFx4_ASAP7_75t_L
set trunk_group_pad_delay 24.0
set trunk_pad_inverter INVx4_ASAP7_75t_L
set trunk_pad_delay 13.5
set trunk_max_pads 40
set trunk_spacing 120.0
set trunk_mux_reach 10.0

# Clock wires as the balance on the global route measures them
# The global route's estimate gives every wire the capacitance of a wire at
# normal spacing, and the trunk runs at double spacing. On run 023c's routed
# top a 131 um trunk stage had 22.6 fF on the estimate and 11.8 fF
# extracted, and the registers' arrivals at SS came out 89 to 184 ps later
# on the estimate than extracted, the more the farther from the fork. With
# the capacitance of the clock layers (M4 to M7) taken at 0.7 of the
# platform's figure for the measurement, the same registers came out 8 to
# 56 ps late, and the main regions' means within 22 ps of each other (58 at
# the platform's figure; 39 at 0.52, the trunk's own ratio, which makes
# the zones' trees at normal spacing too fast). The balance measures on
# these wires, and every repair after it on the platform's.
set trunk_clock_layers {M4 M5 M6 M7}
set trunk_clock_cap_scale 0.7

# Location of an instance terminal or a block pin, in um
proc trunk_point {object} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[catch {$object getAvgXY} location]} {
        set location [$object getFirstPinLocation]
    }
    lassign $location valid x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A chain of trunk buffers along a path of points
# The buffers stand evenly along the path, the first one at its start, at
# most trunk_spacing apart or exactly count of them if a count is given.
# The last buffer's output net reaches the end, and the chain returns it.
proc trunk_chain {name input points {count 0}} {
    global trunk_buffer trunk_spacing trunk_nets
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $trunk_buffer]

    set lengths {}
    set total 0.0
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    if {$count == 0} {
        set count [expr {max(1, int(ceil($total / $trunk_spacing)))}]
    }

    set net $input
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {$total * $index / $count}]
        foreach start [lrange $points 0 end-1] end [lrange $points 1 end] length $lengths {
            if {$distance <= $length} break
            set distance [expr {$distance - $length}]
        }
        set share [expr {$length > 0 ? $distance / $length : 0.0}]
        set x [expr {[lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0])}]
        set y [expr {[lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1])}]

        set buffer [odb::dbInst_create $block $master clk_trunk_${name}_$index]
        set output [odb::dbNet_create $block clk_trunk_${name}_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend trunk_nets [$output getName]
        set net $output
    }
    return $net
}

# Number of trunk buffers that a path needs at the trunk spacing
proc trunk_count {points} {
    global trunk_spacing
    set total 0.0
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        set total [expr {$total + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    return [expr {max(1, int(ceil($total / $trunk_spacing)))}]
}

# A pad of two inverters in series ahead of the given pins, which share a
# net, placed side by side at the index'th place of a row from the location
proc trunk_pad {pins location index} {
    global trunk_pad_inverter trunk_pad_count
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $trunk_pad_inverter]
    set iterms [lmap pin $pins {sta::sta_to_db_pin [sta::find_pin $pin]}]
    set net [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        $iterm disconnect
    }
    set x [expr {round([lindex $location 0] * $dbu) + 2 * $index * [$master getWidth]}]
    foreach half {a b} {
        set name clk_pad_${trunk_pad_count}_$half
        set inverter [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $output
        $inverter setLocation $x [expr {round([lindex $location 1] * $dbu)}]
        $inverter setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        set net $output
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    incr trunk_pad_count
}
set trunk_pad_count 0

# Latency of the slice's own tree at the session's corner
# The timing model gives the shortest and longest clock tree path, and the
# slice's registers are taken at the middle of the two.
proc trunk_slice_tree {} {
    global build corner
    set file $build/reduction_slice/views/reduction_slice_$corner.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    foreach {match kind latency} [regexp -all -inline $pattern $text] {
        set path($kind) $latency
    }
    if {![info exists path(min)] || ![info exists path(max)]} {
        error "$file gives no clock tree path"
    }
    return [expr {($path(min) + $path(max)) / 2}]
}

# Clock arrival of a rising edge at a pin, midway between early and late
# With the slow and fast corners loaded, a pin has a path of each corner,
# and the slow corner's are the later ones, so the latest early and the
# latest late arrival are both the slow corner's.
proc trunk_arrival {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set latest ""
        set iterator [$vertex path_iterator rise $side]
        while {[$iterator has_next]} {
            set time [sta::time_sta_ui [[$iterator next] arrival]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $iterator finish
        if {$latest eq ""} {
            error "no clock arrives at $pin"
        }
        lappend times $latest
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Zone of a point
# The strip is cut at the slices' edges (channels at their middle) and at
# the slices' mid-height. Zones are west, center_south, center_north, and
# south_NAME and north_NAME for each slice.
proc trunk_zone {x y} {
    global trunk_slices trunk_west_edge trunk_center trunk_middle_y
    if {$x < $trunk_west_edge} {
        return west
    }
    set half [expr {$y < $trunk_middle_y ? "south" : "north"}]
    if {$x >= [lindex $trunk_center 0] && $x <= [lindex $trunk_center 1]} {
        return center_$half
    }
    foreach entry $trunk_slices {
        lassign $entry name left right
        if {$x <= $right} {
            return ${half}_$name
        }
    }
    return ${half}_$name
}

# Middle of a list of instance terminals
proc trunk_middle {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [trunk_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Before the tree: multiplexer, zones, gate copies and trunk
# The builder moves the multiplexer to the middle of the registers, which
# left 360 um of unbuffered wire on the clk port, so it stays where
# placement put it, beside the pin, and is held there. The slices' clock
# pins leave the net, since their trees are balanced by the branches built
# after the tree rather than on the builder's macro tree.
proc trunk_before_tree {} {
    global trunk_mux trunk_slice_pins trunk_mux_reach trunk_fork trunk_y trunk_north_y trunk_nets \
        trunk_slices trunk_west_edge trunk_center trunk_middle_y trunk_tap_nets trunk_gate_nets \
        trunk_zone_taps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set trunk_nets {}

    set clk [$block findBTerm clk]
    set trunk_mux ""
    foreach iterm [[$clk getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set trunk_mux [$iterm getInst]
        }
    }
    if {$trunk_mux eq ""} {
        error "clk drives no clock multiplexer"
    }
    lassign [trunk_point $clk] pin_x pin_y
    lassign [trunk_point [$trunk_mux findITerm Y]] mux_x mux_y
    set reach [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]
    if {$reach > $trunk_mux_reach} {
        error [format "clock multiplexer %s stands %.1f um from the clk pin" [$trunk_mux getName] $reach]
    }
    $trunk_mux setPlacementStatus FIRM

    # Slices, west to east
    set trunk_slice_pins {}
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "reduction_slice"} continue
        set iterm [$inst findITerm clk]
        lappend trunk_slice_pins $iterm
        $iterm disconnect
        set box [$inst getBBox]
        lappend slices [list [$inst getName] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box yMax]) / $dbu}] $iterm]
    }
    if {[llength $slices] != 4} {
        error "found [llength $slices] slices, not 4"
    }
    set slices [lsort -real -index 1 $slices]

    # Zone edges
    # Each slice's zone reaches to the middle of its channels, and the
    # center column lies between the second and third slices.
    set trunk_west_edge [lindex $slices 0 1]
    set trunk_center [list [lindex $slices 1 2] [lindex $slices 2 1]]
    set slice_bottom [tcl::mathfunc::min {*}[lmap entry $slices {lindex $entry 3}]]
    set slice_top [tcl::mathfunc::max {*}[lmap entry $slices {lindex $entry 4}]]
    set trunk_middle_y [expr {($slice_bottom + $slice_top) / 2}]
    set trunk_y [expr {(double([[$block getCoreArea] yMin]) / $dbu + $slice_bottom) / 2}]
    set trunk_north_y [expr {(double([[$block getCoreArea] yMax]) / $dbu + $slice_top) / 2}]
    set trunk_slices {}
    foreach entry $slices next [concat [lrange $slices 1 end] [list {}]] {
        if {$next ne "" && [lindex $next 1] - [lindex $entry 2] < 20.0} {
            set right [expr {([lindex $entry 2] + [lindex $next 1]) / 2}]
        } else {
            set right [lindex $entry 2]
        }
        lappend trunk_slices [list [lindex $entry 0] [lindex $entry 1] $right]
    }
    set west_channel [expr {([lindex $slices 0 2] + [lindex $slices 1 1]) / 2}]
    set east_channel [expr {([lindex $slices 2 2] + [lindex $slices 3 1]) / 2}]
    set fork_x [expr {([lindex $trunk_center 0] + [lindex $trunk_center 1]) / 2}]
    set trunk_fork [list $fork_x $trunk_y]

    set root [[$trunk_mux findITerm Y] getNet]

    # Gate copies
    # A clock gate whose registers lie in several zones keeps the zone with
    # most of them, and a copy of it, on the same enable and test enable,
    # takes each other zone's registers. Each gate then goes to the middle
    # of its registers, and the sinks are sorted into zones once more.
    set copies 0
    set gates {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set parts {}
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            dict lappend parts [trunk_zone {*}[trunk_point $load]] $load
        }
        set kept ""
        dict for {part loads} $parts {
            if {$kept eq "" || [llength $loads] > [llength [dict get $parts $kept]]} {
                set kept $part
            }
        }
        dict for {part loads} $parts {
            set target $gate
            if {$part ne $kept} {
                set name [string map {\\ "" [ _ ] "" . _ / _} [$gate getName]]_$part
                set target [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin [$gate getITerms] {
                    set pin_name [[$pin getMTerm] getName]
                    if {![$pin isInputSignal] || $pin_name eq "CLK" || [$pin getNet] eq "NULL"} continue
                    [$target findITerm $pin_name] connect [$pin getNet]
                }
                [$target findITerm CLK] connect $root
                set copy_net [odb::dbNet_create $block ${name}_gclk]
                $copy_net setSigType CLOCK
                [$target findITerm GCLK] connect $copy_net
                foreach load $loads {
                    $load disconnect
                    $load connect $copy_net
                }
                incr copies
            }
            lassign [trunk_middle $loads] x y
            set master [$target getMaster]
            $target setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                [expr {round($y * $dbu - [$master getHeight] / 2)}]
            $target setPlacementStatus PLACED
        }
    }
    puts [format "Clock trunk: %d clock gates, %d copies for registers in other zones" [llength $gates] $copies]
    set zones {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend zones [trunk_zone {*}[trunk_point $iterm]] $iterm
    }
    puts "Clock trunk: [join [lmap {zone sinks} $zones {format "%s %d" $zone [llength $sinks]}] {, }] sinks"

    # Paths from the fork
    # The side branches end at the foot of the channels between the outer
    # and inner slices. The north taps climb their channel and the center
    # column's north tap the column. Each tap takes the buffers that its
    # path needs and no more, since the latest zone or the slices set the
    # arrival that every group is padded to.
    set west_foot [list $west_channel $trunk_y]
    set east_foot [list $east_channel $trunk_y]
    set paths {}
    dict for {zone sinks} $zones {
        lassign [trunk_middle $sinks] x y
        if {$zone eq "west"} {
            set path [list $west_foot [list $x $trunk_y] [list $x $y]]
        } elseif {[string match center_* $zone]} {
            set path [list $trunk_fork [list $fork_x $y] [list $x $y]]
        } else {
            regexp {^(south|north)_(.*)$} $zone - half slice
            set side [expr {$x < $fork_x ? $west_foot : $east_foot}]
            if {$half eq "south"} {
                set path [list $side [list $x $trunk_y] [list $x $y]]
            } else {
                set path [list $side [list [lindex $side 0] $trunk_north_y] [list $x $trunk_north_y] [list $x $y]]
            }
        }
        dict set paths $zone $path
    }
    set side_count [trunk_count [list $trunk_fork $west_foot]]
    # Feeder and side branches
    set fork_net [trunk_chain feeder $root [list [list $mux_x $mux_y] [list $mux_x $trunk_y] $trunk_fork]]
    set west_net [trunk_chain west $fork_net [list $trunk_fork $west_foot] $side_count]
    set east_net [trunk_chain east $fork_net [list $trunk_fork $east_foot] $side_count]

    # Zone taps
    set trunk_tap_nets {}
    set trunk_zone_taps {}
    set longest 0
    dict for {zone path} $paths {
        if {[string match center_* $zone]} {
            set from $fork_net
        } else {
            set from [expr {[lindex $path 0] eq $west_foot ? $west_net : $east_net}]
        }
        set count [trunk_count $path]
        set longest [expr {max($longest, $count + ($from eq $fork_net ? 0 : $side_count))}]
        set tap [trunk_chain tap_$zone $from $path]
        foreach iterm [dict get $zones $zone] {
            $iterm disconnect
            $iterm connect $tap
        }
        lappend trunk_tap_nets [$tap getName]
        dict set trunk_zone_taps $zone [$tap getName]
    }

    # Slice branches
    # Each slice pin hangs on its side branch by a chain of its own, which
    # takes the pads that balance it after the tree.
    foreach entry $slices {
        set iterm [lindex $entry 5]
        lassign [trunk_point $iterm] x y
        set side [expr {$x < $fork_x ? $west_foot : $east_foot}]
        set from [expr {$side eq $west_foot ? $west_net : $east_net}]
        set name [lindex $entry 0]
        set pin_net [trunk_chain $name $from [list $side [list $x $trunk_y] [list $x $y]]]
        $iterm connect $pin_net
    }

    # Non-default rule on the trunk nets, the tap nets among them
    # Double spacing only. At double width the router left 69 Rect Only and
    # 12 spacing violations on M2, M4 and M5 that eight more iterations did
    # not reduce (run 023).
    create_ndr -name clock_trunk -spacing {*2}
    foreach name [concat $trunk_nets [list [$root getName]]] {
        assign_ndr -ndr clock_trunk -net $name
    }

    # Gated nets for the builder
    set trunk_gate_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend trunk_gate_nets [$net getName]
        }
    }
    puts [format "Clock trunk: %d zones, up to %d buffers below the fork to a tap, fork at %.1f um" \
        [dict size $zones] $longest $fork_x]
}

# Nets that the builder grows trees from
# The builder splits the names at spaces itself, so they are joined without
# the braces that a Tcl list puts around names with brackets.
proc trunk_tree_nets {} {
    global trunk_tap_nets trunk_gate_nets
    return [join [concat $trunk_tap_nets $trunk_gate_nets] " "]
}

# After the tree: balance
# Each group of registers (those below one clock gate, or below one first
# buffer of a zone's tree) is brought to the target arrival, which is the
# mean arrival of the slices' registers or the latest group's mean if that
# is later. The part that a zone's groups share goes ahead of the zone's
# last tap buffer, and each group's rest ahead of its gate. The slices are
# padded at their branch heads only if a group is later than they are. Each
# round is legalized before the next one measures, in three rounds.
proc trunk_after_tree {} {
    global trunk_mux trunk_slice_pins trunk_fork trunk_zone_taps \
        trunk_group_pad_delay trunk_pad_delay trunk_max_pads
    $trunk_mux setPlacementStatus PLACED

    # Long leaves
    # Leaves whose registers span more than twice the cluster diameter are
    # split here as in the ECO, so that clock slew holds before routing.
    uplevel #0 {source flow/eco_clock.tcl}

    # The target is set once, from the arrivals before any pad, since pads
    # that overshoot by half a pad would otherwise raise it round by round
    # (run 023: from 714.6 to 744.1 ps in three rounds).
    set_propagated_clock [all_clocks]
    set slice_tree [trunk_slice_tree]
    set zone_pads 0
    set group_pads 0
    set slice_pads 0
    estimate_parasitics -placement
    set groups [trunk_groups]
    set slices [trunk_slice_arrivals $slice_tree]
    set latest [tcl::mathfunc::max {*}[lmap {gate arrivals} $groups {trunk_mean $arrivals}]]
    set target [expr {max($latest, [trunk_mean [dict values $slices]])}]
    puts [format "Clock trunk: target %.1f ps, latest group %.1f ps, group means from %.1f ps, slice registers %s" \
        $target $latest [tcl::mathfunc::min {*}[lmap {gate arrivals} $groups {trunk_mean $arrivals}]] \
        [join [lmap {pin time} $slices {format %.1f $time}] " "]]
    set placed {}
    foreach round {1 2 3} {
        if {$round > 1} {
            estimate_parasitics -placement
            set groups [trunk_groups]
        }

        # Zones' shared part
        dict for {zone tap} $trunk_zone_taps {
            set zone_latest -Inf
            dict for {gate arrivals} $groups {
                if {[trunk_gate_tap $gate] eq $tap} {
                    set zone_latest [expr {max($zone_latest, [trunk_mean $arrivals])}]
                }
            }
            if {$zone_latest == -Inf} continue
            set count [expr {int(($target - $zone_latest) / $trunk_group_pad_delay)}]
            set driver [trunk_net_driver $tap]
            incr zone_pads [trunk_pad_pin [$driver getName]/A $count]
        }
        detailed_placement
        estimate_parasitics -placement

        # Groups' rest
        dict for {gate arrivals} [trunk_groups] {
            set count [expr {round(($target - [trunk_mean $arrivals]) / $trunk_group_pad_delay)}]
            incr group_pads [trunk_pad_pin $gate $count]
        }

        # Slices
        # Each slice's pads continue its row, so that no two stand on one
        # spot. The first pair ahead of a branch took about 35 ps at SS
        # against 13.5 for each one after it (run 023), so the count is
        # rounded down and the rounds close in from below.
        dict for {feed arrival} [trunk_slice_arrivals $slice_tree] {
            set count [expr {min(int(($target - $arrival) / $trunk_pad_delay), $trunk_max_pads)}]
            if {![dict exists $placed $feed]} {
                dict set placed $feed [list [trunk_point [sta::sta_to_db_pin [sta::find_pin $feed]]] 0]
            }
            lassign [dict get $placed $feed] location index
            for {set pad 0} {$pad < $count} {incr pad} {
                trunk_pad [list $feed] $location $index
                incr index
                incr slice_pads
            }
            dict set placed $feed [list $location $index]
        }
        detailed_placement
        puts [format "Clock trunk: round %d, %d zone pads, %d group pads, %d slice pads so far" \
            $round $zone_pads $group_pads $slice_pads]
    }

    estimate_parasitics -placement
    set means [lmap {gate arrivals} [trunk_groups] {trunk_mean $arrivals}]
    set slices [trunk_slice_arrivals $slice_tree]
    puts [format "Clock trunk: %d groups, %d zone pads, %d group pads, %d slice pads" \
        [llength $means] $zone_pads $group_pads $slice_pads]
    puts [format "Clock trunk: group means %.1f to %.1f ps, top registers at %.1f ps, slice registers %s (%.1f inside)" \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean_clock_arrival clk] \
        [join [lmap {pin time} $slices {format %.1f $time}] " "] $slice_tree]
}

proc trunk_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Driver instance of a net, by name
proc trunk_net_driver {name} {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock net $name has no driver"
}

# Tap net above a group's gate pin
proc trunk_gate_tap {gate} {
    set iterm [sta::sta_to_db_pin [sta::find_pin $gate]]
    while {1} {
        set net [$iterm getNet]
        if {[string match clk_trunk_* [$net getName]]} {
            return [$net getName]
        }
        set driver [trunk_net_driver [$net getName]]
        set iterm ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                set iterm $pin
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
}

# Pads ahead of a pin, in a row west of it
proc trunk_pad_pin {pin count} {
    global trunk_group_pad
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([[[ord::get_db] findMaster $trunk_group_pad] getWidth]) / $dbu}]
    set left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
    lassign [trunk_point [sta::sta_to_db_pin [sta::find_pin $pin]]] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $trunk_group_pad -load_pins [list [sta::find_pin $pin]] \
            -location [list [expr {max($left, $x - ($index + 1) * $width)}] $y] \
            -buffer_name clk_group_pad -net_name clk_group_pad_net
    }
    return [expr {max(0, $count)}]
}

# Arrival at each slice's registers, by its branch head
proc trunk_slice_arrivals {slice_tree} {
    global trunk_slice_pins
    set arrivals {}
    foreach iterm $trunk_slice_pins {
        set slice [[$iterm getInst] getName]
        dict set arrivals clk_trunk_${slice}_0/A [expr {[trunk_arrival $slice/clk] + $slice_tree}]
    }
    return $arrivals
}

# Clock arrival of each register, by the gate it hangs below
# The gate is the clock gate above the register, or else the first cell
# below a trunk net. The result maps the gate's clock input pin to the
# arrivals of its registers.
proc trunk_groups {} {
    sta::find_timing
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        # Spare flops have their clock tied, off every tree
        if {[string match spare_* [$inst getName]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set gate ""
        while {$gate eq ""} {
            set net [$iterm getNet]
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                error "no clock driver above [sta::get_full_name $pin]"
            }
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set gate [$driver getName]/CLK
                continue
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                error "clock of [sta::get_full_name $pin] comes from $master [$driver getName]"
            }
            if {[string match clk_trunk_* [[$input getNet] getName]]} {
                set gate [$driver getName]/A
            }
            set iterm $input
        }
        dict lappend groups $gate [trunk_arrival [sta::get_full_name $pin]]
    }
    return $groups
}

# Pads directly ahead of a pin: the chain of pad buffers of the given
# name pattern whose outputs feed only the next one, nearest first
proc trunk_own_pads {pin pattern} {
    set pads {}
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    while {1} {
        set net [$iterm getNet]
        set sinks 0
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            } elseif {[$candidate isInputSignal]} {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks != 1 || ![string match $pattern [$driver getName]]} {
            return $pads
        }
        lappend pads $driver
        set iterm [$driver findITerm A]
    }
}

# A pad buffer taken out: its loads go back onto its input net
proc trunk_remove_pad {pad} {
    set block [ord::get_db_block]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

# Nets that a round of edits changed: their pins, or a cell on them that is
# new or has moved
proc trunk_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [$inst getLocation]
    }
    return $cells
}

proc trunk_changed_nets {cells pins} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [$inst getLocation]} {
            dict set moved $name 1
        }
    }
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $terms}]
        foreach term $terms {
            if {[dict exists $moved [lindex $term 0]]} {
                set touched 1
            }
        }
        if {$touched} {
            lappend changed $net
        }
    }
    return $changed
}

proc trunk_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $pins
}

# Global routes of changed nets
# Each is made again under its own name, type and rule inside an
# incremental round, which the router takes for a new net, as in the ECO.
proc trunk_reroute {cells pins {doomed {}}} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach pad $doomed {
        trunk_remove_pad $pad
    }
    foreach net [trunk_changed_nets $cells $pins] {
        set name [$net getName]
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
    global_route -end_incremental

    # Pads taken out by odb leave the estimator's state behind, and the next
    # round's first insert_buffer then stopped with EST-0104 (run 033, a
    # round that took 104 pads out and put none in). An estimate from
    # placement sets it up again, and the next measure takes the global
    # route's.
    estimate_parasitics -placement
}

# Layer capacitance of the clock layers, scaled from the platform's
proc trunk_clock_layer_rc {scale} {
    global platform trunk_clock_layers
    set channel [open $platform/setRC.tcl]
    set text [read $channel]
    close $channel
    set found 0
    foreach line [split $text \n] {
        if {![regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} continue
        if {$layer ni $trunk_clock_layers} continue
        set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr found
    }
    if {$found != [llength $trunk_clock_layers]} {
        error "trunk_clock_layer_rc: $platform/setRC.tcl gives $found of the layers $trunk_clock_layers"
    }
}

# Global route's estimate with the clock layers at the balance's capacitance
proc trunk_estimate_clock {} {
    global trunk_clock_cap_scale
    trunk_clock_layer_rc $trunk_clock_cap_scale
    estimate_parasitics -global_routing
}

# Balance again on the global route's wires
# The tree stage pads on wires estimated from placement. On the global
# route's wires the trunk came out 7 to 10% slower and the zones' own trees
# slower still, and group means that were within 30 ps at the tree stage
# spread over 125 ps at SS (run 023c). Each group is brought back to the
# mean arrival of the slices' registers, first by the pads that its zone
# shares and then by its own, taking pads out where a group is late and
# putting them in where it is early. Each round's changed nets are routed
# again before the next one measures, in an incremental round opened once
# the edits are made, as in the ECO (a round open during edits stopped the
# ECO's setup repair with GRT-0703 in run 020).
proc trunk_rebalance {} {
    global trunk_slice_pins trunk_group_pad_delay trunk_pad_delay
    set block [ord::get_db_block]
    set trunk_slice_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "reduction_slice"} {
            lappend trunk_slice_pins [$inst findITerm clk]
        }
    }
    set taps {}
    foreach net [$block getNets] {
        if {[regexp {^clk_trunk_tap_(.*)_([0-9]+)_net$} [$net getName] - zone index]} {
            if {![dict exists $taps $zone] || [lindex [dict get $taps $zone] 0] < $index} {
                dict set taps $zone [list $index [$net getName]]
            }
        }
    }
    set slice_tree [trunk_slice_tree]
    set delay $trunk_group_pad_delay

    # The legalizer that insert_buffer calls is set up by a first, empty
    # legalization: without it the session stopped with a floating-point
    # exception in the first insertion (run 023c's tree database).
    detailed_placement
    foreach round {1 2} {
        set_propagated_clock [all_clocks]
        trunk_estimate_clock
        set cells [trunk_snapshot]
        set pins [trunk_net_pins]
        set groups [trunk_groups]
        set means [lmap {gate arrivals} $groups {trunk_mean $arrivals}]
        set target [trunk_mean [dict values [trunk_slice_arrivals $slice_tree]]]
        puts [format "Clock balance: round %d, target %.1f ps, group means %.1f to %.1f ps" $round $target \
            [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
        set added 0
        set removed 0
        set doomed {}

        # Zones
        set shift {}
        dict for {zone entry} $taps {
            set tap [lindex $entry 1]
            set excess {}
            dict for {gate arrivals} $groups {
                if {[trunk_gate_tap $gate] eq $tap} {
                    lappend excess [expr {[trunk_mean $arrivals] - $target}]
                }
            }
            if {[llength $excess] == 0} continue
            set head [[trunk_net_driver $tap] getName]/A
            set earliest [tcl::mathfunc::min {*}$excess]
            set latest [tcl::mathfunc::max {*}$excess]
            if {$earliest > $delay / 2} {
                set pads [trunk_own_pads $head clk_group_pad*]
                set count 0
                foreach pad [lrange $pads 0 [expr {min([llength $pads], round($earliest / $delay)) - 1}]] {
                    lappend doomed $pad
                    incr count
                }
                dict set shift $tap [expr {-$count * $delay}]
            } elseif {$latest < -$delay / 2} {
                set count [trunk_pad_pin $head [expr {int(-$latest / $delay)}]]
                incr added $count
                dict set shift $tap [expr {$count * $delay}]
            }
        }

        # Groups
        # Measured before the zones' pads changed, less what those took or
        # gave, at one pad delay each.
        dict for {gate arrivals} $groups {
            set tap [trunk_gate_tap $gate]
            set moved [expr {[dict exists $shift $tap] ? [dict get $shift $tap] : 0.0}]
            set excess [expr {[trunk_mean $arrivals] + $moved - $target}]
            if {$excess > $delay / 2} {
                set pads [trunk_own_pads $gate clk_group_pad*]
                foreach pad [lrange $pads 0 [expr {min([llength $pads], round($excess / $delay)) - 1}]] {
                    lappend doomed $pad
                }
            } elseif {$excess < -$delay / 2} {
                incr added [trunk_pad_pin $gate [expr {round(-$excess / $delay)}]]
            }
        }
        # Pads come out once every insertion is made, inside the global
        # router's incremental round: a pad taken out of the database ahead
        # of the next insert_buffer stopped the resizer with EST-0104, and
        # one taken out outside the round left the router a route of the
        # deleted net, on which the next estimate crashed (run 024, on its
        # own tree).
        detailed_placement
        # Pads go out in the order of their names. A list of handles sorts
        # by address, which differed between two builds, and so did the
        # ids that the later repairs' nets took (run 033).
        set doomed [lmap name [lsort -unique [lmap pad $doomed {$pad getName}]] {$block findInst $name}]
        set removed [llength $doomed]
        trunk_reroute $cells $pins $doomed
        puts [format "Clock balance: round %d, %d pads in, %d out" $round $added $removed]
    }
    trunk_estimate_clock
    set means [lmap {gate arrivals} [trunk_groups] {trunk_mean $arrivals}]
    puts [format "Clock balance: group means %.1f to %.1f ps, slice registers %s" \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
        [join [lmap {pin time} [trunk_slice_arrivals $slice_tree] {format %.1f $time}] " "]]
    # The repairs that follow take the platform's figures again.
    trunk_clock_layer_rc 1.0
    estimate_parasitics -global_routing
}
