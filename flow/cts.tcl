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
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, of the same cell
# as the leaf buffer nearest the pin and fed from that leaf's input, so it
# is clocked with the registers around it. Hung on a leaf net itself, an
# SRAM pin tens of um away slowed the leaf's registers by 70 ps and its
# clock slew to 196 ps. Only leaves below the net that the SRAM was on are
# taken, so a gated clock stays gated, and the tree's dummy loads, whose
# outputs are open, are passed over. A net that clocked only SRAMs got no
# tree, and its SRAMs go back onto it.
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [output_net [$inst getName]]
                if {$output eq "NULL"} continue
                set drives_register 0
                foreach load [$output getITerms] {
                    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                        set drives_register 1
                    }
                }
                if {$drives_register} {
                    lappend leaves $inst $current
                }
                lappend next $output
            }
        }
        set nets $next
    }
    return $leaves
}
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    set sram [$iterm getInst]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock net $net_name of [$sram getName] is gone after the tree"
    }
    lassign [$iterm getAvgXY] valid x y
    set leaf ""
    foreach {buffer input} [leaf_buffers $net] {
        set box [$buffer getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$leaf eq "" || $distance < $best_distance} {
            set leaf $buffer
            set feed $input
            set best_distance $distance
        }
    }
    if {$leaf eq ""} {
        $iterm connect $net
        puts "SRAM clock: [$sram getName] back on $net_name, which has no tree"
        continue
    }
    set name [string map {\\ "" [ "" ] "" . _} [$sram getName]]_clkbuf
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set sram_net [odb::dbNet_create $block ${name}_net]
    $sram_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $sram_net
        }
    }
    $iterm connect $sram_net
    set sram_box [$sram getBBox]
    set side [expr {$x - [$sram_box xMin] < [$sram_box xMax] - $x ? -1 : 1}]
    $buffer setLocation [expr {int($x + $side * ($macro_halo + 1.0) * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s on %s, fed from %s beside leaf %s, %.1f um away" [$sram getName] \
        $name [$feed getName] [$leaf getName] [expr {double($best_distance) / $dbu}]]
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
