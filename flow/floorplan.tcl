# Floorplan stage: outline, macros, pins, halos and taps

source flow/common.tcl
file mkdir $build/$level/floorplan

# Outline, macros, pins and blockages
source flow/$level/floorplan.tcl

# Taps
# Rows narrower than the minimum beside a macro would get no tap, so
# tapcell removes them.
if {$tap_master ni $tap_cells} {
    error "$tap_master is not an allowed tap cell"
}
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $min_row_width

# Macro legality
# Every macro lies on the site grid, inside the core and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set site [[lindex [$block getRows] 0] getSite]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro $name is not placed"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
        || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
        error "macro $name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

report_design_area
write_db $build/$level/floorplan/floorplan.odb
