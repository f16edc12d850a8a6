# Abstract of a hardened level for the level above

set stage_input place/place.odb
source flow/common.tcl
file mkdir $build/$level/views

write_abstract_lef -bloat_occupied_layers $build/$level/views/$level.lef
