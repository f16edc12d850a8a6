# Final stage: fill, supplies, the final database and its timing

set ::clock_tree_built 1
set stage_input reroute/reroute.odb
source flow/common.tcl
set reports $build/$level/final
file mkdir $reports

# Routed area
# Utilization is read before fill, which would count as cells.
report_design_area

# Constraints, read once for the stage
read_constraints func

# Slew on the final wires
# Drivers within 2% of the limit on the routed wires take the LVT cell of
# the same size (flow/vt_swap.tcl), which moves no wire. The limit is the
# Liberty's default_max_transition, 320 ps. The wires are the ECO's
# extraction of the same routing, read from its SPEF: an extraction in
# this session, ahead of write_db, changed the database's wires, and the
# GDS streamed from it lost 12 wire pieces on M2 (run 024b).
foreach view_corner $corners {
    read_spef -corner $view_corner $build/$level/eco/eco.spef
}
source flow/slew_resize.tcl
source flow/vt_swap.tcl
swap_vt_slew_drivers 320e-12 2

# Fill
# Plain filler cells only, since a decap cell placed after routing can break
# the spacing to the wires beside it. Both flavours are given, so that a gap
# takes the implant of its neighbours.
filler_placement [lsearch -all -inline -glob $fill_cells FILLER*]
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/$net.rpt
}

write_db $build/$level/final/final.odb
write_def $build/$level/final/final.def

# Timing on extracted parasitics
# The SPEF is read once for each corner: read once for both, it left hold
# at the fast corner off sign-off's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
foreach view_corner $corners {
    read_spef -corner $view_corner $reports/final.spef
}
report_corners $reports final
report_clock_skew
