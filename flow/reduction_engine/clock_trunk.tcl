# Clock trunk of the top: the multiplexer at the west edge, a trunk east in
# the south band to a fork under the center column, the register tree from
# the fork and one branch to each slice's clock pin
#
# flow/cts.tcl calls trunk_before_tree ahead of the tree builder and
# trunk_after_tree once the register tree and the SRAM buffers stand.

# Pads and their delay at SS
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
set trunk_spacing 100.0
set trunk_mux_reach 10.0
set trunk_cluster_size 20
set trunk_cluster_span 30.0

# Location of an instance terminal or a block pin, in um
proc trunk_point {object} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[catch {$object getAvgXY} location]} {
        set location [$object getFirstPinLocation]
    }
    lassign $location valid x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A chain of trunk buffers from the start of a path of points to its end
# The buffers stand evenly along the path, at most trunk_spacing apart, the
# first one at its start. The last buffer's output net reaches the end, and
# the chain returns it.
proc trunk_chain {name input points} {
    global trunk_buffer trunk_spacing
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
    set count [expr {max(1, int(ceil($total / $trunk_spacing)))}]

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
        set net $output
    }
    return $net
}

# A slice branch pad: two inverters in series ahead of the given pins,
# which share a net, placed side by side at the index'th place of a row
# of pads from the location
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

# Order of two instance terminals from west to east
proc trunk_west_first {a b} {
    return [expr {[lindex [trunk_point $a] 0] < [lindex [trunk_point $b] 0] ? -1 : 1}]
}

# Clock arrival of a rising edge at a pin, midway between early and late
proc trunk_arrival {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            error "no clock arrives at $pin"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Before the tree: multiplexer, slices and feeder
# The builder moves the multiplexer to the middle of the registers, which
# left 360 um of unbuffered wire on the clk port, so it stays where
# placement put it, beside the pin, and is held there. The slices' clock
# pins leave the net, since their trees are balanced by the branches built
# after the tree rather than on the builder's macro tree. The feeder runs
# from the multiplexer down the west margin and east along the middle of
# the south band to the fork, under the midpoint of the slices' clock pins
# (in the center column), and every register and clock gate moves from the
# multiplexer's output to the feeder's end. The builder skips the feeder's
# nets, each of which has one sink, and grows the register tree from the
# fork.
proc trunk_before_tree {} {
    global trunk_mux trunk_slice_pins trunk_mux_reach trunk_fork trunk_fork_net trunk_y trunk_band_sinks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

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

    set trunk_slice_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "reduction_slice"} continue
        set iterm [$inst findITerm clk]
        lappend trunk_slice_pins $iterm
        $iterm disconnect
    }
    if {[llength $trunk_slice_pins] != 4} {
        error "found [llength $trunk_slice_pins] slices, not 4"
    }

    set slice_bottom Inf
    set fork_x 0.0
    foreach iterm $trunk_slice_pins {
        set slice_bottom [expr {min($slice_bottom, double([[[$iterm getInst] getBBox] yMin]) / $dbu)}]
        set fork_x [expr {$fork_x + [lindex [trunk_point $iterm] 0]}]
    }
    set fork_x [expr {$fork_x / [llength $trunk_slice_pins]}]
    set trunk_y [expr {(double([[$block getCoreArea] yMin]) / $dbu + $slice_bottom) / 2}]
    set trunk_fork [list $fork_x $trunk_y]

    # The registers in the west margin, beside the pins, and the ungated
    # registers in the bands outside the center column stay off the tree. The builder reached them from the middle of the strip over up
    # to 500 um of wire, through H-tree buffers that legalization had moved
    # into the north band, and clocked them up to 500 ps late.
    set west_edge Inf
    set center_left -Inf
    set center_right Inf
    foreach iterm $trunk_slice_pins {
        set box [[$iterm getInst] getBBox]
        set west_edge [expr {min($west_edge, double([$box xMin]) / $dbu)}]
        if {[lindex [trunk_point $iterm] 0] < $fork_x} {
            set center_left [expr {max($center_left, double([$box xMax]) / $dbu)}]
        } else {
            set center_right [expr {min($center_right, double([$box xMin]) / $dbu)}]
        }
    }
    set root [[$trunk_mux findITerm Y] getNet]
    set sinks {}
    set trunk_band_sinks {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set x [lindex [trunk_point $iterm] 0]
        set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
        if {$x < $west_edge || (!$gate && ($x < $center_left || $x > $center_right))} {
            lappend trunk_band_sinks $iterm
        } else {
            lappend sinks $iterm
        }
        $iterm disconnect
    }
    set trunk_fork_net [trunk_chain feeder $root [list [list $mux_x $mux_y] [list $mux_x $trunk_y] $trunk_fork]]
    foreach iterm $sinks {
        $iterm connect $trunk_fork_net
    }
}

# After the tree: slice branches
# Each side runs from the fork to the midpoint of its two slices' pins and
# splits there, so that every pin sits at the same length of trunk and
# number of buffers from the fork.
proc trunk_after_tree {} {
    global trunk_mux trunk_slice_pins trunk_fork trunk_fork_net trunk_y trunk_band_sinks \
        trunk_cluster_size trunk_cluster_span trunk_pad_delay trunk_max_pads
    $trunk_mux setPlacementStatus PLACED

    foreach side {west east} {
        set pins($side) {}
    }
    foreach iterm $trunk_slice_pins {
        set side [expr {[lindex [trunk_point $iterm] 0] < [lindex $trunk_fork 0] ? "west" : "east"}]
        lappend pins($side) $iterm
    }
    set heads {}
    foreach side {west east} {
        set middle_x 0.0
        foreach iterm $pins($side) {
            set middle_x [expr {$middle_x + [lindex [trunk_point $iterm] 0]}]
        }
        set middle [list [expr {$middle_x / [llength $pins($side)]}] $trunk_y]
        set side_net [trunk_chain $side $trunk_fork_net [list $trunk_fork $middle]]
        lappend heads clk_trunk_${side}_0/A
        foreach iterm $pins($side) {
            lassign [trunk_point $iterm] pin_x pin_y
            set slice [[$iterm getInst] getName]
            set pin_net [trunk_chain $slice $side_net [list $middle [list $pin_x $trunk_y] [list $pin_x $pin_y]]]
            $iterm connect $pin_net
        }
    }

    # Band registers
    # The registers kept off the tree are grouped along the strip, and each
    # group gets a chain from the fork to its middle.
    set group {}
    set groups {}
    foreach iterm [lsort -command trunk_west_first $trunk_band_sinks] {
        set x [lindex [trunk_point $iterm] 0]
        if {[llength $group] > 0 && ($x - $first > $trunk_cluster_span || [llength $group] >= $trunk_cluster_size)} {
            lappend groups $group
            set group {}
        }
        if {[llength $group] == 0} {
            set first $x
        }
        lappend group $iterm
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    set index 0
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [trunk_point $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set band_net [trunk_chain band_$index $trunk_fork_net \
            [list $trunk_fork [list [lindex $center 0] $trunk_y] $center]]
        foreach iterm $group {
            $iterm connect $band_net
        }
        incr index
    }

    # Gated groups
    # The builder leaves the registers behind different clock gates, and
    # those on its ungated tree, up to 280 ps apart, and signoff holds
    # every port register to within 5% of the period of the mean. Each
    # group's mean arrival is therefore brought up to that of the latest
    # group by pads ahead of its gate (the clock gate, or the first cell
    # below a trunk net), in three rounds, each for what the last left.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set groups [trunk_groups]
    set latest 0.0
    dict for {gate arrivals} $groups {
        set mean($gate) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set latest [expr {max($latest, $mean($gate))}]
    }
    set padded 0
    foreach round {1 2 3} {
        incr padded [trunk_pad_groups [expr {$round == 1 ? $groups : [trunk_groups]}] $latest]
        detailed_placement
        estimate_parasitics -placement
    }
    set spread {}
    dict for {gate arrivals} [trunk_groups] {
        lappend spread [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    puts [format "Clock trunk: %d groups, latest at %.1f ps, %d pads, group means now %.1f to %.1f ps" \
        [dict size $groups] $latest $padded [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

    # Balance
    # A slice's registers see its pin's arrival plus the slice's own tree.
    # That is held against the mean arrival at the top's registers, and the
    # earlier side gets pads at the fork, in three rounds, each for what the
    # last left once the pads are legalized. Pads piled on one spot and
    # legalized afterwards came out 95 ps slower than measured.
    set slice_tree [trunk_slice_tree]
    set register_roots {}
    foreach iterm [$trunk_fork_net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && $pin ni $heads} {
            lappend register_roots $pin
        }
    }
    set offset [trunk_offset $slice_tree 0]
    set pads 0
    foreach round {1 2 3} {
        set count [expr {min(round(abs($offset) / $trunk_pad_delay), $trunk_max_pads - $pads)}]
        for {set index 0} {$index < $count} {incr index} {
            trunk_pad [expr {$offset > 0 ? $heads : $register_roots}] $trunk_fork $pads
            incr pads
        }
        detailed_placement
        set offset [trunk_offset $slice_tree $pads]
    }
}

# Mean arrival at the top's registers less that at the slices' registers
proc trunk_offset {slice_tree pads} {
    global trunk_slice_pins
    estimate_parasitics -placement
    set registers [mean_clock_arrival clk]
    set slices 0.0
    foreach iterm $trunk_slice_pins {
        set pin [[$iterm getInst] getName]/clk
        set arrival [trunk_arrival $pin]
        puts [format "Clock trunk: %s at %.1f ps" $pin $arrival]
        set slices [expr {$slices + $arrival + $slice_tree}]
    }
    set slices [expr {$slices / [llength $trunk_slice_pins]}]
    puts [format "Clock trunk: %d pads, top registers at %.1f ps, slice registers at %.1f ps (%.1f inside)" \
        $pads $registers $slices $slice_tree]
    return [expr {$registers - $slices}]
}

# Clock arrival of each register, by the gate it hangs below
# The gate is the clock gate above the register, or else the first cell
# below a trunk net. The result maps the gate's clock input pin to the
# arrivals of its registers.
proc trunk_groups {} {
    sta::find_timing
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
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

# Pads ahead of each group's gate for the delay that brings the group's
# mean arrival to the target
proc trunk_pad_groups {groups target} {
    global trunk_group_pad trunk_group_pad_delay
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set trunk_group_pad_width [expr {double([[[ord::get_db] findMaster $trunk_group_pad] getWidth]) / $dbu}]
    set padded 0
    dict for {gate arrivals} $groups {
        set count [expr {round(($target - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]) / $trunk_group_pad_delay)}]
        set load [sta::find_pin $gate]
        lassign [trunk_point [sta::sta_to_db_pin $load]] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $trunk_group_pad -load_pins [list $load] \
                -location [list [expr {$x - ($index + 1) * $trunk_group_pad_width}] $y] \
                -buffer_name clk_group_pad -net_name clk_group_pad_net
            incr padded
        }
    }
    return $padded
}
