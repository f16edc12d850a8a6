# Timing model of a hardened level at one corner

set stage_input place/place.odb
source flow/common.tcl
file mkdir $build/$level/views

# Constraints
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps on this kit), which would make hold at the top look better
# than it is. The SDC is therefore read with set_driving_cell ignored.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints func

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $build/$level/views/${level}_$corner.lib
