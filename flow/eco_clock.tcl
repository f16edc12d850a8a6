# Clock leaves split in the ECO on the routed database
#
# At the top, the gated trees in the bands came out with leaves whose
# registers lie in a row up to 155 um long, since a band is only 16 to 22
# um high. On the routed database such a leaf gave its far registers up to
# 102.7 ps of clock slew at TT, against the limit of 60 (run 018, 118 pins);
# the leaves over 60 ps all spanned 90 um or more, and none under 60 um came
# near it. In the slice, a leaf of the control registers reached
# out_valid_reg beside the south edge, 74 um from its buffer, at 69.2 ps
# (run 020). Each leaf whose registers span more than twice the tree's
# cluster diameter (the sum of the x and y spans) is cut along its longer
# side into groups that span at most 40 um. The group nearest the leaf
# buffer stays on it, and every other group gets a buffer of the same cell,
# fed from the leaf buffer's input and placed at the group's centre, so
# that its registers are clocked as the leaf's were, without the long wire.
# A leaf driven by a clock gate keeps the gate's output as the feed, since
# a copy fed from the gate's input would bypass the gate.
#
# Sourced by flow/eco.tcl with the block loaded, before the parasitics are
# read, where the level's ECO settings ask for it.

proc eco_clock_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins of a net: inputs of instances whose output is no clock
set eco_clock_split_limit [expr {round(2 * $clock_cluster_diameter * $dbu)}]
set eco_clock_group_limit [expr {round(40.0 * $dbu)}]
set eco_clock_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock_output 0
        set has_output 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set has_output 1
                if {[[$pin getNet] getSigType] eq "CLOCK"} {
                    set clock_output 1
                }
            }
        }
        if {$has_output && !$clock_output} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    set xs [lmap iterm $sinks {lindex [eco_clock_centre [$iterm getInst]] 0}]
    set ys [lmap iterm $sinks {lindex [eco_clock_centre [$iterm getInst]] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $eco_clock_split_limit} {
        lappend eco_clock_leaves [list $net $driver $sinks]
    }
}

set eco_clock_buffers 0
set eco_clock_moved 0
foreach leaf $eco_clock_leaves {
    lassign $leaf net driver sinks
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set feed $net
    if {[string match BUF* [$driver_master getName]]} {
        foreach pin [$driver_inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set feed [$pin getNet]
            }
        }
    }
    # Groups along the leaf's longer side, each within the group limit
    set xs [lmap iterm $sinks {lindex [eco_clock_centre [$iterm getInst]] 0}]
    set ys [lmap iterm $sinks {lindex [eco_clock_centre [$iterm getInst]] 1}]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set across [expr {3 - $along}]
    set ordered [lsort -integer -index $along [lmap iterm $sinks {
        concat [list $iterm] [eco_clock_centre [$iterm getInst]]
    }]]
    set groups {}
    set group {}
    foreach entry $ordered {
        set position [lindex $entry $along]
        if {[llength $group] > 0} {
            set first [tcl::mathfunc::min {*}[lmap e $group {lindex $e $along}]]
            set others [lmap e [concat $group [list $entry]] {lindex $e $across}]
            set span [expr {$position - $first +
                            [tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others]}]
            if {$span > $eco_clock_group_limit} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $entry
    }
    lappend groups $group
    if {[llength $groups] < 2} continue
    # The group nearest the driver stays
    lassign [eco_clock_centre $driver_inst] dx dy
    set keep -1
    set index 0
    foreach group $groups {
        set cx [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 1}]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 2}]] / [llength $group]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$keep < 0 || $distance < $best} {
            set keep $index
            set best $distance
        }
        incr index
    }
    set index 0
    foreach group $groups {
        if {$index == $keep} {
            incr index
            continue
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 1}]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 2}]] / [llength $group]}]
        set name "[string map {\\ "" [ "" ] "" . _} [$net getName]]_split_$index"
        set buffer [odb::dbInst_create $block $driver_master $name]
        set split_net [odb::dbNet_create $block ${name}_net]
        $split_net setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $feed
            } elseif {[$pin isOutputSignal]} {
                $pin connect $split_net
            }
        }
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $split_net
            incr eco_clock_moved
        }
        $buffer setLocation [expr {$cx - [$driver_master getWidth] / 2}] \
            [expr {$cy - [$driver_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        incr eco_clock_buffers
        incr index
    }
}
puts [format "ECO clock: %d leaves over %.0f um split, %d buffers added, %d registers moved" \
    [llength $eco_clock_leaves] [expr {double($eco_clock_split_limit) / $dbu}] \
    $eco_clock_buffers $eco_clock_moved]
