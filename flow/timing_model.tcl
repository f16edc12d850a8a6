# Parasitics and timing model of a level at one corner

set ::clock_tree_built 1
set stage_input final/final.odb
source flow/common.tcl
file mkdir $build/$level/views

# Constraints
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps on this kit), which would make hold at the top look better
# than it is. The SDC is therefore read with set_driving_cell ignored.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints func

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level/views/${level}_$corner.spef
read_spef $build/$level/views/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level \
    $build/$level/views/${level}_$corner.lib
