# Grid of spare cell regions over a level's free rows

# Returns a dict: rows, each row with its free intervals, and regions, each
# {row column x0 y0 x1 y1 centre_x centre_y free_share} in database units.
# Free rows are rows less macros with their halos, placement blockages and
# fixed cells, spares aside. A region joins the grid when its free share is
# at least min_free, and its centre is the centroid of its free rows.
proc spare_regions {pitch min_free} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Obstructions by row
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lassign $corners x0 y0 x1 y1
                set corners [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                                  [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
            }
        } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [string match spare_* [$inst getName]]} {
            continue
        }
        lappend boxes $corners
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first [expr {($y0 - [$core yMin]) / $row_height}]
        set last [expr {($y1 - 1 - [$core yMin]) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            lappend obstructions($index) $box
        }
    }

    # Free intervals of each row
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set intervals [list [list [$box xMin] [$box xMax]]]
        set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
        if {[info exists obstructions($index)]} {
            foreach obstruction $obstructions($index) {
                lassign $obstruction x0 y0 x1 y1
                set cut {}
                foreach interval $intervals {
                    lassign $interval a b
                    if {$x1 <= $a || $x0 >= $b} {
                        lappend cut $interval
                        continue
                    }
                    if {$a < $x0} {
                        lappend cut [list $a $x0]
                    }
                    if {$x1 < $b} {
                        lappend cut [list $x1 $b]
                    }
                }
                set intervals $cut
            }
        }
        lappend rows $row $intervals
    }

    # Regions
    set columns [expr {int(ceil(double([$core dx]) / ($pitch * $dbu)))}]
    set grid_rows [expr {int(ceil(double([$core dy]) / ($pitch * $dbu)))}]
    set width [expr {double([$core dx]) / $columns}]
    set height [expr {double([$core dy]) / $grid_rows}]
    foreach {row intervals} $rows {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set r [expr {min(int(($y - [$core yMin]) / $height), $grid_rows - 1)}]
        foreach interval $intervals {
            lassign $interval a b
            set first [expr {int(($a - [$core xMin]) / $width)}]
            set last [expr {min(int(($b - 1 - [$core xMin]) / $width), $columns - 1)}]
            for {set c $first} {$c <= $last} {incr c} {
                set x0 [expr {max($a, [$core xMin] + $c * $width)}]
                set x1 [expr {min($b, [$core xMin] + ($c + 1) * $width)}]
                set length [expr {$x1 - $x0}]
                set key $r,$c
                if {![info exists area($key)]} {
                    set area($key) 0.0
                    set moment_x($key) 0.0
                    set moment_y($key) 0.0
                }
                set area($key) [expr {$area($key) + $length * [$box dy]}]
                set moment_x($key) [expr {$moment_x($key) + $length * [$box dy] * ($x0 + $x1) / 2.0}]
                set moment_y($key) [expr {$moment_y($key) + $length * [$box dy] * $y}]
            }
        }
    }
    set regions {}
    for {set r 0} {$r < $grid_rows} {incr r} {
        for {set c 0} {$c < $columns} {incr c} {
            set key $r,$c
            if {![info exists area($key)]} continue
            set share [expr {$area($key) / ($width * $height)}]
            if {$share < $min_free} continue
            lappend regions [list $r $c \
                [expr {round([$core xMin] + $c * $width)}] [expr {round([$core yMin] + $r * $height)}] \
                [expr {round([$core xMin] + ($c + 1) * $width)}] [expr {round([$core yMin] + ($r + 1) * $height)}] \
                [expr {round($moment_x($key) / $area($key))}] [expr {round($moment_y($key) / $area($key))}] $share]
        }
    }
    return [dict create rows $rows regions $regions columns $columns grid_rows $grid_rows]
}
