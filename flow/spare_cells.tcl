# Spare cell clusters on the level's grid, fixed on free sites and tied

source flow/spare_grid.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [spare_regions $spare_pitch $spare_min_free]
# Rows are searched in the block's own order, since an array's order
# follows the handles' addresses and broke ties differently from run to run.
set row_order {}
foreach {row intervals} [dict get $grid rows] {
    set free($row) $intervals
    lappend row_order $row
}

# Cells of one cluster, widest first
set tie_cells {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set cluster {}
foreach {kind cell count tie} $spare_mix {
    if {$cell ni $allowed_cells} {
        error "spare cell $cell is not an allowed cell"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend cluster [list [expr {$count > 1 ? "${kind}_$i" : $kind}] [$db findMaster $cell] $tie ""]
    }
}
dict for {tie cell} $tie_cells {
    lappend cluster [list tie_$tie [$db findMaster $cell] "" $tie]
}
set cluster [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cluster]

# Free site nearest a target, inside a region
# Returns the row, the x of the site and the distance, or an empty list.
proc nearest_site {master x0 y0 x1 y1 target_x target_y} {
    global free row_order
    set width [$master getWidth]
    set best {}
    foreach row $row_order {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $y0 || $y >= $y1} continue
        set site [$row getSpacing]
        set origin [$box xMin]
        foreach interval $free($row) {
            lassign $interval a b
            set low [expr {$origin + int(ceil(double(max($a, $x0) - $origin) / $site)) * $site}]
            set high [expr {$origin + int(floor(double(min($b, $x1) - $width - $origin) / $site)) * $site}]
            if {$low > $high} continue
            set x [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $row $x $distance]
            }
        }
    }
    return $best
}

# Clusters
set spares {}
set clusters 0
set spare_area 0.0
set longest 0
foreach region [dict get $grid regions] {
    lassign $region r c x0 y0 x1 y1 target_x target_y
    set nets [dict create]
    dict for {tie cell} $tie_cells {
        dict set nets $tie [odb::dbNet_create $block spare_${r}_${c}_$tie]
    }
    foreach entry $cluster {
        lassign $entry kind master tie drives
        set found [nearest_site $master $x0 $y0 $x1 $y1 $target_x $target_y]
        if {$found eq ""} {
            error "no free site for spare_${r}_${c}_$kind in region $r $c"
        }
        lassign $found row x distance
        set longest [expr {max($longest, $distance)}]

        set inst [odb::dbInst_create $block $master spare_${r}_${c}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

        set cut {}
        foreach interval $free($row) {
            lassign $interval a b
            if {$x + [$master getWidth] <= $a || $x >= $b} {
                lappend cut $interval
                continue
            }
            if {$a < $x} {
                lappend cut [list $a $x]
            }
            if {$x + [$master getWidth] < $b} {
                lappend cut [list [expr {$x + [$master getWidth]}] $b]
            }
        }
        set free($row) $cut

        # Ties
        if {$drives ne ""} {
            [$inst findITerm [expr {$drives eq "low" ? "L" : "H"}]] connect [dict get $nets $drives]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets $tie]
                }
            }
        }
        lappend spares $inst
    }
    incr clusters
}

# Supplies and dont_touch
# global_connect skips a dont_touch cell (ODB-0383), so the supplies come
# first. The flop stays free of dont_touch, since the tree builder stops on
# such a flop (ODB-0370), and its tied clock keeps it off the tree.
global_connect
foreach inst $spares {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [format "Spare cells: %d clusters of %d cells on a grid of %d x %d regions, %.1f um2, farthest cell %.1f um from its centre" \
    $clusters [llength $cluster] [dict get $grid grid_rows] [dict get $grid columns] $spare_area \
    [expr {double($longest) / $dbu}]]
if {$clusters == 0} {
    error "no region of the spare cell grid has free rows"
}
