# Release 1.2 ECO: fill, the final database, its DEF and parasitics

set ::clock_tree_built 1
set stage_input route/route.odb
source flow/common.tcl
set reports $build/$level/final
file mkdir $reports
set block [ord::get_db_block]

# Released fill
# Every fill cell that the patch took out goes back under its own name and
# in its own place, unless a new cell overlaps it. The gaps that are left
# are filled as in the release, under names of their own.
set new_boxes {}
foreach line [split [string trim [exec cat $build/$level/patch/new_cells.txt]] \n] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "eco final: new cell [lindex $line 0] is not in the block"
    }
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
set channel [open $build/$level/patch/fill.txt]
while {[gets $channel line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel
puts "ECO final: $restored released fill cells back in place, $dropped left out under new cells"
filler_placement -prefix ECO_FILLER_ [lsearch -all -inline -glob $fill_cells FILLER*]
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/$net.rpt
}

write_db $build/$level/final/final.odb
write_def $build/$level/final/final.def
read_constraints func
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
foreach view_corner $corners {
    read_spef -corner $view_corner $reports/final.spef
}
report_corners $reports final
report_clock_skew
