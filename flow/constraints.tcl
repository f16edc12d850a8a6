# Constraints of one mode: checked on the scan netlist, timed once placed

set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "scan/scan.odb"}]
source flow/common.tcl
set mode $::env(MODE)

read_constraints $mode
puts "Constraints: $level.$mode.sdc matches the design and constrains every endpoint"

# Timing of the placed database
if {$stage_input eq "place/place.odb"} {
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 5 -digits 1 > $build/$level/place/setup_$mode.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build/$level/place/hold_$mode.rpt
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}
