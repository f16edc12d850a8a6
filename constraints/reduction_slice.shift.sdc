# Reduction slice, scan shift mode (ps, fF)

# Clock
# The top's clock multiplexer drives the shift clock onto the clock pin.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the derate.
foreach macro {fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set signoff_command [lindex [auto_execok signoff] 0]
if {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
set outside [at_mean_arrival scan_clk]

# Ingress from the deal register
set_input_delay {*}$outside -max 700 [get_ports {in_valid in_entry* in_first in_last in_block*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_entry* in_first in_last in_block*}]

# Egress to the round stage
set_output_delay {*}$outside -max 600 [get_ports {out_valid out_lanes* out_exponent* out_saturated}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_lanes* out_exponent* out_saturated}]

# Reset and scan
set_input_delay {*}$outside -max 600 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
