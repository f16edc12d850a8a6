# Hold on paths from input ports, timed at one corner alone
#
# The ECO's own session loads the slow and fast corners together, and there
# the fast corner's hold on paths from input ports came out 22 ps or more
# better than sign-off's, which times one corner a session (run 018: rst_n
# into pin_rst_n_reg at -8.7 ps in the flow, -30.9 in sign-off). This
# session times the routed database at the corner in CORNER alone and lists
# each endpoint of such a path that is short of the ECO's target, with the
# delay it lacks. flow/eco.tcl puts delay cells in front of them.

set ::clock_tree_built 1
set stage_input route/route.odb
source flow/common.tcl
set reports $build/$level/eco
file mkdir $reports
set block [ord::get_db_block]
read_constraints func

set eco_hold_margin 8
set eco_settings [file join flow $level eco_settings.tcl]
if {[file exists $eco_settings]} {
    source $eco_settings
}

set listing [open $reports/port_hold_$corner.txt w]
if {![info exists eco_port_hold_margin]} {
    puts "Port hold: no margin set for $level"
    close $listing
    exit
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/port_hold_$corner.spef
read_spef $reports/port_hold_$corner.spef
file delete $reports/port_hold_$corner.spef

# Shift paths count too, so scan_en is free: the shift sign-off times its
# paths into the SE pins with a minimum input delay of 0. test_mode is held
# by case analysis in both sign-off modes, so its paths are cut.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports test_mode]

set target [expr {$eco_hold_margin + $eco_port_hold_margin}]
set listed 0
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $target] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} continue
    set pin [sta::sta_to_db_pin [get_property $end endpoint]]
    if {$pin eq "NULL"} {
        puts "Port hold $corner: [get_full_name [get_property $end endpoint]] is a port, left to the hold repair"
        continue
    }
    set deficit [expr {$target - [get_property $end slack]}]
    puts $listing [list [[$pin getInst] getName] [[$pin getMTerm] getName] [format %.1f $deficit] \
        [get_full_name $start]]
    puts [format "Port hold %s: %s/%s from %s, %.1f ps short of %.1f" $corner [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [get_full_name $start] $deficit $target]
    incr listed
}
close $listing
puts "Port hold $corner: $listed endpoints short of $target ps"
