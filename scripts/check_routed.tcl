# Floorplan, routing and Vt targets of a level's final routed database (openroad; LEVEL and ODB set)

set misses 0
proc result {item ok message} {
    global misses
    if {$ok} {
        puts "check_routed: ok   $item: $message"
    } else {
        puts "check_routed: MISS $item: $message"
        incr misses
    }
}

proc examples {names} {
    return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Inputs
# A missing file or an unread setting stops the check, which then fails.
set level $::env(LEVEL)
set odb $::env(ODB)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
foreach file [list $odb flow/$level/settings.tcl signoff/$level.limits.toml $build/cells/cells.tcl] {
    if {![file readable $file]} {
        error "check_routed: cannot read $file"
    }
}
source flow/$level/settings.tcl
source $build/cells/cells.tcl
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_routed: $odb holds no design"
}
set limits [read [open signoff/$level.limits.toml]]
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limits -> limit_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(M\d)"} $limits -> limit_supply_layer]} {
    error "check_routed: no \[routing\] layers in signoff/$level.limits.toml"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] in $fill_cells} {
        incr fill
    } else {
        lappend cells $inst
    }
}

# Utilization
# Cells with taps, and macros, over the core, as OpenROAD counts it before
# fill. The slice is sized for 53% on this database, within one point.
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set figures [format "%.2f%% (%.0f um2 of %.0f um2, %d fill cells left out)" $utilization $used $core_area $fill]
if {$level eq "reduction_slice"} {
    result utilization [expr {abs($utilization - $target_utilization) <= 1.0}] \
        [format "%s, target %.1f%% within one point" $figures $target_utilization]
} else {
    result utilization 1 $figures
}

# Strip outline and channels
# The top is five times as wide as it is tall within a grid step, as the
# floorplan check holds the placed top, and the plain channels between
# slices 0 and 2 and between 1 and 3 are at most 12 um.
if {$level eq "reduction_engine"} {
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    result aspect [expr {abs($width - $strip_aspect * $height) <= 0.005}] \
        [format "die %.3f x %.3f um, %.4f to 1, target %.1f to 1" $width $height \
            [expr {$width / $height}] $strip_aspect]
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "reduction_slice"
            && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
            set slice($index) [$inst getBBox]
        }
    }
    if {[lsort -integer [array names slice]] ne {0 1 2 3}} {
        result channels 0 "slices 0 to 3 not found"
    } else {
        foreach {west east} {0 2 1 3} {
            set gap [microns [expr {[$slice($east) xMin] - [$slice($west) xMax]}]]
            result channels [expr {$gap >= 0 && $gap <= $max_channel_width}] \
                [format "slices %d and %d %.2f um apart, at most %.1f" $west $east $gap $max_channel_width]
        }
    }
}

# Pin sides
# Ingress on the north edge and egress on the south one. At the top the
# clock, reset, test and scan pins are on the west edge, and at the slice
# every pin but the inputs is on the south edge.
proc side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    if {[string match in_* $name]} {
        set expected north
    } elseif {[string match out_* $name] || $level eq "reduction_slice"} {
        set expected south
    } else {
        set expected west
    }
    set actual [side $bterm]
    if {$actual ne $expected} {
        lappend wrong "$name $actual"
    }
    incr count
}
result pin-sides [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count signal pins, [llength $wrong] on the wrong edge[examples $wrong]"

# Routing layers
# The wires are read, not the router's settings. Signal nets, the clock
# among them, stay at or below the level's top layer, and only the supply
# nets may go above it, up to the supply layer.
set tech [ord::get_db_tech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set highest_signal 0
set highest_supply 0
set high {}
set routed 0
set unrouted {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set levels {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lappend levels [[$via getTopLayer] getRoutingLevel]
            } else {
                lappend levels [[$box getTechLayer] getRoutingLevel]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT \
                                      $odb::dbWireDecoder_RECT]} {
                lappend levels [[$decoder getLayer] getRoutingLevel]
            }
        }
    }
    set top [tcl::mathfunc::max 0 {*}$levels]
    if {$supply} {
        set highest_supply [expr {max($highest_supply, $top)}]
        continue
    }
    if {$top > 0} {
        incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
    set highest_signal [expr {max($highest_signal, $top)}]
    if {$top > $limit_level} {
        lappend high [$net getName]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
}
result signal-layers [expr {$routed > 0 && [llength $unrouted] == 0 && [llength $high] == 0
                             && $max_routing_layer eq $limit_layer}] \
    "$routed routed signal nets up to [expr {$routed ? "M$highest_signal" : "no layer"}]\
        (limit $limit_layer, flow $max_routing_layer),\
        [llength $unrouted] unrouted[examples $unrouted], [llength $high] above the limit[examples $high]"
result supply-layers [expr {$highest_supply == $supply_level}] \
    "supply nets up to M$highest_supply, limit $limit_supply_layer"

# Vt mix
# The Vt script prints the table and stops the run on any SLVT instance.
puts "check_routed: Vt mix of $odb"
source scripts/vt_mix.tcl

puts "check_routed: $level [expr {$misses ? "$misses misses" : "meets every target"}]"
if {$misses} {
    exit 1
}
