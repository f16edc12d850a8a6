# Floorplan and scan targets of a placed level (openroad, LEVEL and ODB set)

set misses 0
proc result {item ok message} {
    global misses
    if {$ok} {
        puts "check_floorplan: ok   $item: $message"
    } else {
        puts "check_floorplan: MISS $item: $message"
        incr misses
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Inputs
# A missing file or an unread setting stops the check, which then fails.
set level $::env(LEVEL)
set odb $::env(ODB)
foreach file [list $odb flow/$level/settings.tcl signoff/$level.limits.toml] {
    if {![file readable $file]} {
        error "check_floorplan: cannot read $file"
    }
}
source flow/$level/settings.tcl
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_floorplan: $odb holds no design"
}
set limits [read [open signoff/$level.limits.toml]]
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limits -> limit_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(M\d)"} $limits -> limit_supply_layer]} {
    error "check_floorplan: no \[routing\] layers in signoff/$level.limits.toml"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Utilization
# Cells with taps, and macros, over the core, as OpenROAD counts it. The
# slice's target is judged on the routed database, where cells have grown,
# so a placed slice above it can only miss.
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "reduction_slice"} {
    result utilization [expr {$target_utilization == 53.0 && $utilization <= 54.0}] \
        [format "%.1f%% placed, flow target %.1f%% (53%% within one point once routed)" \
            $utilization $target_utilization]
} else {
    result utilization 1 [format "%.1f%% placed" $utilization]
}

# Keep-outs
# Each macro has its halo, no row runs into it and no cell sits in it.
foreach inst $macros {
    set halo [$inst getHalo]
    set name [$inst getName]
    if {$halo eq "NULL"} {
        result keep-out 0 "$name has no halo"
        continue
    }
    set width [expr {min([microns [$halo xMin]], [microns [$halo yMin]],
                         [microns [$halo xMax]], [microns [$halo yMax]])}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    set intruders {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            lappend intruders [$row getName]
        }
    }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            lappend intruders [$cell getName]
        }
    }
    result keep-out [expr {$width >= $macro_halo && [llength $intruders] == 0}] \
        [format "%s halo %.2f um, %d rows or cells inside%s" $name $width [llength $intruders] \
            [expr {[llength $intruders] ? " ([lindex $intruders 0] ...)" : ""}]]
}

# Pin sides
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
result pin-sides [expr {[llength $wrong] == 0}] \
    "$count signal pins, [llength $wrong] on the wrong edge [lrange $wrong 0 3]"

# Macro orientation
# At the slice, mantissa SRAMs 0 and 1 face each other across lanes 0 to 15,
# and SRAMs 2 and 3 across lanes 16 to 31: the west SRAM of a pair mirrored
# (pins east), the east one upright (pins west). Nothing is rotated.
foreach inst $macros {
    set orient [$inst getOrient]
    result upright [expr {$orient in {R0 MY}}] "[$inst getName] $orient"
}
if {$level eq "reduction_slice"} {
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set name [string map {fakeram_256x128 ""} [$inst getName]]
        if {[regexp {(\d+)\D*$} $name -> group]} {
            set sram($group) $inst
        }
    }
    if {[lsort -integer [array names sram]] ne {0 1 2 3}} {
        result orientation 0 "mantissa SRAMs 0 to 3 not found"
    } else {
        foreach {west east} {0 1 2 3} {
            set west_x [[$sram($west) getBBox] xMin]
            set east_x [[$sram($east) getBBox] xMin]
            set faced [expr {$west_x < $east_x && [$sram($west) getOrient] eq "MY"
                             && [$sram($east) getOrient] eq "R0"}]
            result orientation $faced \
                "SRAM $west [$sram($west) getOrient] and SRAM $east [$sram($east) getOrient] face lanes [expr {$west * 8}] to [expr {$east * 8 + 7}]"
        }

        # Lane pins
        # The center of each of lane group g's block and result pins lies
        # between the outer edge of SRAM g and the middle of its lane channel.
        foreach {west east} {0 1 2 3} {
            set middle [expr {([[$sram($west) getBBox] xMax] + [[$sram($east) getBBox] xMin]) / 2}]
            set span($west) [list [[$sram($west) getBBox] xMin] $middle]
            set span($east) [list $middle [[$sram($east) getBBox] xMax]]
        }
        set astray {}
        set lane_pins 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[regexp {^in_block\[(\d+)\]$} $name -> bit] && $bit < 256} {
                set group [expr {$bit / 64}]
            } elseif {[regexp {^out_lanes\[(\d+)\]$} $name -> bit]} {
                set group [expr {$bit / 128}]
            } else {
                continue
            }
            incr lane_pins
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            lassign $span($group) x0 x1
            if {$x < $x0 || $x > $x1} {
                lappend astray $name
            }
        }
        result lane-pins [expr {$lane_pins == 768 && [llength $astray] == 0}] \
            "$lane_pins lane pins, [llength $astray] outside their lane group [lrange $astray 0 3]"
    }
}

# Routing layers
set tech [ord::get_db_tech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
result routing-layers [expr {$max_routing_layer eq $limit_layer && [llength $high] == 0}] \
    "flow $min_routing_layer to $max_routing_layer, limit $limit_layer, [llength $high] pins above"
result supply-layer [expr {$supply_pin_layer eq $limit_supply_layer}] \
    "supply pins on $supply_pin_layer, limit $limit_supply_layer"

# Strip outline and channels
# The top is five times as wide as it is tall within a grid step, and the
# plain channels between slices 0 and 2 and between 1 and 3 are at most 12 um.
if {$level eq "reduction_engine"} {
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    result aspect [expr {abs($width - 5.0 * $height) <= 0.005}] \
        [format "die %.3f x %.3f um, %.4f to 1" $width $height [expr {$width / $height}]]
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "reduction_slice"
            && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
            set slice($index) [$inst getBBox]
        }
    }
    if {[lsort -integer [array names slice]] ne {0 1 2 3}} {
        result channels 0 "slices 0 to 3 not found"
    } else {
        set order [expr {[$slice(0) xMax] <= [$slice(2) xMin] && [$slice(2) xMax] <= [$slice(1) xMin]
                         && [$slice(1) xMax] <= [$slice(3) xMin]}]
        result slice-order $order "west to east: slices 0, 2, center column, 1, 3"
        foreach {west east} {0 2 1 3} {
            set gap [microns [expr {[$slice($east) xMin] - [$slice($west) xMax]}]]
            result channels [expr {$gap >= 0 && $gap <= 12.0}] \
                [format "slices %d and %d %.2f um apart" $west $east $gap]
        }
    }
}

# Scan flops
# Every flop is an SDFH whose scan enable comes from scan_en, through the
# repair buffers at most. The chains are stitched later.
proc from_scan_enable {net} {
    global enable_source
    set name [$net getName]
    if {[info exists enable_source($name)]} {
        return $enable_source($name)
    }
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en" && [$bterm getIoType] eq "INPUT"} {
            set found 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"
            && [$input getNet] ne "NULL"} {
            set found [from_scan_enable [$input getNet]]
        }
    }
    set enable_source($name) $found
    return $found
}
set plain 0
set loose 0
set scan 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* $master]} {
        incr scan
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![from_scan_enable $net]} {
            incr loose
        }
    } elseif {[regexp {^(DFF|SDFL)} $master]} {
        incr plain
    }
}
result scan-flops [expr {$plain == 0 && $loose == 0 && $scan > 0}] \
    "$scan SDFH flops, $plain other flops, $loose with the scan enable from elsewhere"

# Spare cells
# Every region of the level's spare grid holds one cluster of the planned
# mix, fixed inside the region, with every input on one of its own tie
# cells and every output open.
if {![info exists spare_pitch] || ![info exists spare_min_free] || ![info exists spare_mix]} {
    error "check_floorplan: flow/$level/settings.tcl has no spare cell settings"
}
set planned {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
foreach {kind cell count tie} $spare_mix {
    lappend planned {*}[lrepeat $count $cell]
}
set planned [lsort $planned]
foreach inst $cells {
    if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> r c]} {
        lappend cluster($r,$c) $inst
    }
}
source flow/spare_grid.tcl
set regions [spare_regions $spare_pitch $spare_min_free]
set expected {}
set faults {}
foreach region [dict get $regions regions] {
    lassign $region r c x0 y0 x1 y1
    dict set expected $r,$c 1
    if {![info exists cluster($r,$c)]} {
        lappend faults "region $r $c has no cluster"
        continue
    }
    set masters [lsort [lmap inst $cluster($r,$c) {[$inst getMaster] getName}]]
    if {$masters ne $planned} {
        lappend faults "cluster $r $c holds [llength $masters] cells, not the planned mix"
    }
    foreach inst $cluster($r,$c) {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 || [$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "[$inst getName] is not fixed inside its region"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
                    lappend faults "[$inst getName] drives [$net getName]"
                }
            } elseif {[$iterm isInputSignal]} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [string match spare_${r}_${c}_tie_* [[$other getInst] getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on its cluster's tie"
                }
            }
        }
    }
}
foreach key [array names cluster] {
    if {![dict exists $expected $key]} {
        lappend faults "cluster [string map {, " "} $key] lies outside the grid's regions"
    }
}
result spare-cells [expr {[dict size $expected] > 0 && [llength $faults] == 0}] \
    [format "%d regions of %s um, %d clusters of %d cells%s" [dict size $expected] $spare_pitch \
        [array size cluster] [llength $planned] [expr {[llength $faults] ? ", [join [lrange $faults 0 3] {; }]" : ""}]]

puts "check_floorplan: $level [expr {$misses ? "$misses misses" : "meets every target"}]"
if {$misses} {
    exit 1
}
