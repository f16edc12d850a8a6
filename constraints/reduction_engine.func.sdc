# Reduction engine, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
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
# The clock multiplexer passes clk while test_mode is low, and scan_clk is idle.
set_case_analysis 0 [get_ports test_mode]
# Shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set signoff_command [lindex [auto_execok signoff] 0]
if {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
set outside [at_mean_arrival clk]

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

# Scan connections of the slices
# With scan_en held low no data crosses a slice's scan pins: its scan_in
# reaches only the SI pin of the first flop of its segment, and its
# scan_out comes from the segment's lockup latch and reaches only SI pins
# and the chain's end flop, whose output goes only to the scan_out port.
# The lockup latch launches on the falling edge, so a slice that follows
# another in a chain would be held to half a cycle here. Setup on these
# paths gets one more cycle and hold stays where it was; the shift mode
# times them at 10 ns on the same clock tree.
set_multicycle_path 2 -setup -through [get_pins {u_slice*/scan_in* u_slice*/scan_out*}]
set_multicycle_path 1 -hold -through [get_pins {u_slice*/scan_in* u_slice*/scan_out*}]
