# Bump feed points of the top's grid for the drop analysis, written as a [power] table to OUT
# Usage: ODB=... OUT=... openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# Bumps
# Each rail's bumps stand on a 50 um pitch, VSS offset by half a pitch in
# both directions from VDD. A bump feeds the grid through its 16 um pad, so
# it becomes three points along every M9 strap of its rail under the pad.
set bump_pitch 50.0
set pad_size 16.0
set first_bump {VDD {25.0 25.0} VSS {50.0 50.0}}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half_pad [expr {$pad_size / 2}]

# M9 straps of each rail, as x ranges with their y extent
proc straps {block net_name} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                               [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {[llength $found] == 0} {
        error "no M9 straps on $net_name"
    }
    return $found
}

set channel [open $::env(OUT) w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
    lassign [dict get $first_bump $net] x0 y0
    set points {}
    set bumps 0
    for {set y $y0} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $x0} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            set under 0
            foreach strap [straps $block $net] {
                lassign $strap left right bottom top
                if {$right < $x - $half_pad || $left > $x + $half_pad} continue
                set centre [expr {($left + $right) / 2}]
                foreach offset {-6.0 0.0 6.0} {
                    set point_y [expr {$y + $offset}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
                    incr under
                }
            }
            if {$under == 0} {
                error [format "bump of %s at %.1f, %.1f has no M9 strap under its pad" $net $x $y]
            }
            incr bumps
        }
    }
    puts $channel "# $net: $bumps bumps, [llength $points] points"
    puts $channel "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $channel
