# Repair after the clock tree, at the slow and fast corners

# The SDC is read with the tree built, so the port budgets count from the
# tree's mean arrival and the clocks are propagated.
set ::clock_tree_built 1
set stage_input cts/tree.odb
source flow/common.tcl
set reports $build/$level/cts
read_constraints func
estimate_parasitics -placement

# Electrical repair
# The scan enable is freed and its paths cut, as in placement, so that its
# tree gets slew repair too. The cut is for this repair alone.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]

# Setup at SS, then hold at FF
# The hold repair's delay cells go beside their loads (flow/hold_cells.tcl).
source flow/hold_cells.tcl
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_beside_loads $hold_margin

# Shift paths
# A stitched chain runs from each QN straight to the next SI, which only a
# free scan enable times. Hold is repaired once more with it free, on those
# paths and on the scan enable's own paths into every SE pin, which the
# shift sign-off times from the port with a minimum input delay of 0.
unset_case_analysis [get_ports scan_en]
repair_hold_beside_loads $hold_margin

# Electrical repair of the nets that the hold repairs made
set_false_path -from [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
write_db $build/$level/cts/cts.odb

# Timing at both corners
estimate_parasitics -placement
report_corners $reports cts
tee -quiet -file $reports/skew_repaired.rpt {report_clock_skew}
