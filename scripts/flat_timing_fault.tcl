# Faulty inputs for the flat timing check (tclsh scripts/flat_timing_fault.tcl BUILD OUT)

lassign $argv build out
set build [file normalize $build]
set out [file normalize $out]
file delete -force $out

# Build folder that takes every file from the real one, except the slice views named in skip
proc build_tree {root skip} {
    global build
    file mkdir $root/reduction_slice/views
    file link -symbolic $root/cells $build/cells
    file link -symbolic $root/reduction_engine $build/reduction_engine
    foreach file [glob -directory $build/reduction_slice/views *] {
        if {[file tail $file] ni $skip} {
            file link -symbolic $root/reduction_slice/views/[file tail $file] $file
        }
    }
}

proc rewrite {from to pattern replacement} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {![regsub $pattern $text $replacement text]} {
        error "flat_timing_fault: no match for $pattern in $from"
    }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}

# No SPEF of the slice at the fast corner
build_tree $out/missing/build reduction_slice_fast.spef

# A delay cell between the slice's valid input and its input register, with
# no parasitics for the net that it drives
build_tree $out/delay/build reduction_slice.v
rewrite $build/reduction_slice/views/reduction_slice.v $out/delay/build/reduction_slice/views/reduction_slice.v \
    {(\n\s*SDFH\w+ s0_valid_reg \([^;]*\.D\()([^)]+)\)} \
    "\n HB4xp67_ASAP7_75t_R fault_delay (.A(\\2),\n    .Y(fault_delay_net));\\1fault_delay_net)"
rewrite $out/delay/build/reduction_slice/views/reduction_slice.v $out/delay/build/reduction_slice/views/reduction_slice.v \
    {\n\s*wire } "\n wire fault_delay_net;\n wire "

# The functional clock at 700 ps instead of 1,111
file mkdir $out/period/constraints
file copy constraints/reduction_engine.shift.sdc $out/period/constraints
rewrite constraints/reduction_engine.func.sdc $out/period/constraints/reduction_engine.func.sdc \
    {create_clock -name clk -period 1111} "create_clock -name clk -period 700"

# No output delay on the egress ports
file mkdir $out/unconstrained/constraints
file copy constraints/reduction_engine.shift.sdc $out/unconstrained/constraints
rewrite constraints/reduction_engine.func.sdc $out/unconstrained/constraints/reduction_engine.func.sdc \
    {(\nset_output_delay[^\n]*out_valid out_sop out_data[^\n]*){2}} ""

# A hold uncertainty of 300 ps instead of 8, which no path meets; timed at
# the slow corner, where only the hold check can refuse it
file mkdir $out/hold/constraints
file copy constraints/reduction_engine.shift.sdc $out/hold/constraints
rewrite constraints/reduction_engine.func.sdc $out/hold/constraints/reduction_engine.func.sdc \
    {set_clock_uncertainty -hold 8 } "set_clock_uncertainty -hold 300 "
