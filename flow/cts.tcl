# Clock tree stage: scan enable tree, then the register tree with the SRAMs on it

set stage_input $::env(STAGE_INPUT)
source flow/common.tcl
source flow/fanout_tree.tcl
set reports $build/$level/cts
file mkdir $reports
set block [ord::get_db_block]

read_constraints func
estimate_parasitics -placement

# Scan enable
# Repair buffered scan_en as a chain along its Steiner tree. A tree of
# buffers by place gives every SE pin about the same delay.
build_fanout_tree scan_en $fanout_buffer $fanout_limit

# Scan outputs
# The stitching ends each chain in a lockup latch beside its pin, after
# placement gave every port its buffer, so each scan output gets its port
# buffer here.
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] ""} [$bterm getName]]_buffer
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] valid x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setPlacementStatus PLACED
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before the registers. Their clock pins leave the net
# here and go onto the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# Own clock trunk
# A level with flow/LEVEL/clock_trunk.tcl takes its hardened blocks off the
# clock net here, and joins them and the register tree to its own trunk once
# the tree stands.
set clock_trunk flow/$level/clock_trunk.tcl
if {[file exists $clock_trunk]} {
    source $clock_trunk
    trunk_before_tree
}

# Tree
# The tree is built in a session with the slow corner alone: with the fast
# corner loaded too, the builder found no layout for its dummy load cell
# (CTS-0118).
# A level with its own trunk names the nets that the builder grows trees
# from, since it would otherwise buffer the trunk again.
set tree_options {}
if {[file exists $clock_trunk]} {
    lappend tree_options -clk_nets [trunk_tree_nets]
}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels \
    {*}$tree_options

# Loads of a clock net
# Buffers and clock gates drive clock nets and registers drive signals. A
# load with an open output is one of the tree's dummy loads and is left out.
proc clock_loads {net} {
    set buffers {}
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [output_net [$inst getName]]
        if {$output eq "NULL"} continue
        if {[$output getSigType] ne "CLOCK"} {
            lappend registers $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } else {
            lappend gates $inst
        }
    }
    return [list $buffers $gates $registers]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Branch points
# The H-tree puts the branch points of each gated tree over SRAMs 1 and 2,
# and the builder moves them off into the middle column. Each then reached
# its leaves in a lane channel through a star of 50 to 80 um of wire, with
# 230 ps of slew at the leaf inputs and 110 ps between the registers'
# arrivals at SS. Every buffer that drives two or more buffers and no clock
# gate goes to the centre of its loads, from the leaves up, and is
# legalized below.
set dbu [$block getDbUnitsPerMicron]
set branches {}
set strays {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] eq "CLOCK"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        lassign [clock_loads $net] buffers gates registers
        foreach inst [concat $buffers $gates] {
            lappend next [output_net [$inst getName]]
        }
        if {[llength $buffers] == 0} continue
        foreach iterm $registers {
            lappend strays [list $iterm $net]
        }
        if {[llength $buffers] >= 2 && [llength $gates] == 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                lappend branches [list $driver $buffers]
            }
        }
    }
    set nets $next
}

# A centre over a macro goes to the nearest side of it that lies in the
# core, clear of the halo, since the legalizer searches only about 27 um
# around a cell.
proc off_macros {x y} {
    global block dbu macro_halo
    set core [$block getCoreArea]
    set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $clearance}]
        set y0 [expr {[$box yMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        set y1 [expr {[$box yMax] + $clearance}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set sides {}
        foreach {distance side_x side_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                                               [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
            if {$side_x >= [$core xMin] && $side_x <= [$core xMax] &&
                $side_y >= [$core yMin] && $side_y <= [$core yMax]} {
                lappend sides [list $distance $side_x $side_y]
            }
        }
        if {[llength $sides] > 0} {
            lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
        }
    }
    return [list $x $y]
}

# A level with its own trunk keeps its branch buffers and registers where
# the trunk script put them.
if {[file exists $clock_trunk]} {
    set branches {}
    set strays {}
}

set longest 0.0
foreach entry [lreverse $branches] {
    lassign $entry driver buffers
    set x 0
    set y 0
    foreach inst $buffers {
        lassign [centre $inst] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $buffers]}]
    set y [expr {$y / [llength $buffers]}]
    lassign [off_macros $x $y] x y
    lassign [centre $driver] old_x old_y
    set longest [expr {max($longest, double(abs($x - $old_x) + abs($y - $old_y)) / $dbu)}]
    set master [$driver getMaster]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
puts [format "Clock branches: %d buffers moved to the centres of their loads, at most %.1f um" \
    [llength $branches] $longest]

# Sinks beside their own leaf buffer
# A sink gets a buffer of its own, of the same cell as the leaf buffer
# nearest it and fed from that leaf's input, so it is clocked with the
# registers around it. Only leaves below the net that the sink was on are
# taken, so a gated clock stays gated.
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            lassign [clock_loads $current] buffers gates registers
            foreach inst $buffers {
                set output [output_net [$inst getName]]
                lassign [clock_loads $output] - - loads
                foreach load $loads {
                    if {![[[$load getInst] getMaster] isBlock]} {
                        lappend leaves $inst $current
                        break
                    }
                }
                lappend next $output
            }
        }
        set nets $next
    }
    return $leaves
}

proc own_leaf_buffer {iterm net x y} {
    global block dbu
    set sink [$iterm getInst]
    set leaf ""
    foreach {buffer input} [leaf_buffers $net] {
        lassign [centre $buffer] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf eq "" || $distance < $best_distance} {
            set leaf $buffer
            set feed $input
            set best_distance $distance
        }
    }
    if {$leaf eq ""} {
        return ""
    }
    set name [string map {\\ "" [ "" ] "" . _} [$sink getName]]_clkbuf
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set sink_net [odb::dbNet_create $block ${name}_net]
    $sink_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $sink_net
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $sink_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [format "%s on %s, fed from %s beside leaf %s, %.1f um away" [$sink getName] $name \
        [$feed getName] [$leaf getName] [expr {double($best_distance) / $dbu}]]
}

# Registers left on a branch
# The builder hangs a register that it clusters alone straight on a branch
# net. A lockup latch so placed ran 74 ps ahead of the mean arrival, and two
# flops far from their branch buffer saw 78 ps of clock slew at TT.
foreach entry $strays {
    lassign $entry iterm net
    lassign [centre [$iterm getInst]] x y
    set placed [own_leaf_buffer $iterm $net $x $y]
    if {$placed eq ""} {
        puts "Clock register: [[$iterm getInst] getName] stays on [$net getName], which has no leaf below"
    } else {
        puts "Clock register: $placed"
    }
}

# SRAMs onto the register tree
# Hung on a leaf net itself, an SRAM pin tens of um away slowed the leaf's
# registers by 70 ps and its clock slew to 196 ps, so each SRAM gets its own
# buffer beside its clock pin. A net that clocked only SRAMs got no tree,
# and its SRAMs go back onto it.
foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    set sram [$iterm getInst]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock net $net_name of [$sram getName] is gone after the tree"
    }
    lassign [$iterm getAvgXY] valid x y
    set sram_box [$sram getBBox]
    set side [expr {$x - [$sram_box xMin] < [$sram_box xMax] - $x ? -1 : 1}]
    set placed [own_leaf_buffer $iterm $net [expr {int($x + $side * ($macro_halo + 1.0) * $dbu)}] $y]
    if {$placed eq ""} {
        $iterm connect $net
        puts "SRAM clock: [$sram getName] back on $net_name, which has no tree"
    } else {
        puts "SRAM clock: $placed"
    }
}
if {[file exists $clock_trunk]} {
    trunk_after_tree
}
global_connect

# Legalization
detailed_placement
check_placement -verbose
write_db $build/$level/cts/tree.odb

# Tree report
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
tee -quiet -file $reports/skew.rpt {report_clock_skew}
