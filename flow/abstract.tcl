# Abstract and netlist of a level for the level above

set stage_input final/final.odb
source flow/common.tcl
file mkdir $build/$level/views

# Abstract
# Every layer that the level occupies (M1 to M6 at the slice) is blocked
# over the whole outline, and the layers above stay free, so the top routes
# over a slice on M7 alone.
write_abstract_lef -bloat_occupied_layers $build/$level/views/$level.lef

# Netlist
# Fill and taps carry no logic and are left out.
set physical_only [lsort -unique [concat $fill_cells $tap_cells]]
write_verilog -remove_cells $physical_only $build/$level/views/$level.v
