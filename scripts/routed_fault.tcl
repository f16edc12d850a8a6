# Faulty copy of a level's final database for the routed check (openroad; LEVEL and FAULT set)

set level $::env(LEVEL)
set fault $::env(FAULT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/$level/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $fault {
    layer {
        # Wire of in_valid on the layer above the level's top layer
        set limits [read [open signoff/$level.limits.toml]]
        regexp -line {^top_layer\s*=\s*"M(\d)"} $limits -> top
        set tech [ord::get_db_tech]
        set net [[$block findBTerm in_valid] getNet]
        set box [[$block findBTerm in_valid] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] - 5 * $dbu}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [$tech findLayer M[expr {$top + 1}]] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y - 10 * $dbu}]
        $encoder end
        puts "routed_fault: [$net getName] has a wire on M[expr {$top + 1}]"
    }
    slvt {
        # First buffer turned into its SLVT twin
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        foreach inst [$block getInsts] {
            if {[regexp {^(BUFx\d+f?)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> cell]} {
                $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
                puts "routed_fault: [$inst getName] is now [[$inst getMaster] getName]"
                break
            }
        }
    }
    channel {
        # Slice 2 moved east until its channel to slice 0 is 2 um over the limit
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "reduction_slice"
                && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
                set slice($index) $inst
            }
        }
        source flow/$level/settings.tcl
        set gap [expr {[[$slice(2) getBBox] xMin] - [[$slice(0) getBBox] xMax]}]
        set shift [expr {round(($max_channel_width + 2.0) * $dbu) - $gap}]
        lassign [$slice(2) getLocation] x y
        $slice(2) setPlacementStatus PLACED
        $slice(2) setLocation [expr {$x + $shift}] $y
        puts "routed_fault: [$slice(2) getName] moved [expr {double($shift) / $dbu}] um east"
    }
    default {
        error "routed_fault: FAULT must be layer, slvt or channel"
    }
}

file mkdir $build/$level/fault
write_db $build/$level/fault/routed_$fault.odb
