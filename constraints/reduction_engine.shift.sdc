# Reduction engine, scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the derate.
foreach macro {fakeram7_128x64 fakeram7_64x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Mode
# The scan enable is left free, so that shift and capture are both timed.
# The clock multiplexer passes scan_clk while test_mode is high, and clk is idle.
set_case_analysis 1 [get_ports test_mode]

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

# Ingress from the packet buffer
set_input_delay {*}$outside -max 445 [get_ports {in_valid in_sop in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_sop in_data*}]
set_output_delay {*}$outside -max 445 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress to the egress scheduler
set_output_delay {*}$outside -max 500 [get_ports {out_valid out_sop out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_sop out_data*}]
set_input_delay {*}$outside -max 500 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Reset, test and scan
set_input_delay {*}$outside -max 555 [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
