# Clock arrival and port slack of the top at one corner
#
# Usage: LEVEL=reduction_engine STAGE_INPUT=grt/grt.odb CORNER=fast [MODE=shift] openroad -exit scripts/clock_report.tcl
# Wires are extracted on a routed database, estimated from the global
# route where the database has one, else from placement.

set ::clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source flow/common.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_constraints $mode
set_propagated_clock [all_clocks]
if {[string match final/* $stage_input]} {
    # Extraction alone leaves the timer without the wires: they are read
    # back from the SPEF, as in the final stage.
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires extracted
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set wires placement
} else {
    set wires "global route"
}
source flow/reduction_engine/clock_trunk.tcl
sta::find_timing

proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

# Top registers
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
    lappend arrivals [trunk_arrival [sta::get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
    error "no register has a clock"
}
puts [format "clock_report: %s, %s wires, %s, %s" $stage_input $wires $corner $mode]
puts [format "top registers: %d, mean %.1f ps, 1%% %.1f, 99%% %.1f, earliest %.1f, latest %.1f" \
    [llength $arrivals] [trunk_mean $arrivals] [percentile $arrivals 0.01] [percentile $arrivals 0.99] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Groups below each gate
set means [lmap {gate times} [trunk_groups] {trunk_mean $times}]
puts [format "groups: %d, means %.1f to %.1f ps" [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Slices
set slice_tree [trunk_slice_tree]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq "reduction_slice" ? [$inst getName] : [continue]}}]] {
    set vertex [lindex [[sta::find_pin $inst/clk] vertices] 0]
    set edges {}
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path eq "NULL"} {
            error "no clock arrives at $inst/clk"
        }
        lappend edges [sta::time_sta_ui [$path arrival]]
    }
    puts [format "slice %s: pin rise %.1f ps, fall %.1f ps, registers %.1f ps (%.1f inside)" \
        $inst {*}$edges [expr {[lindex $edges 0] + $slice_tree}] $slice_tree]
}

# Port paths
if {$mode ne "func"} {
    exit
}
foreach {name ports} {
    ingress {in_valid in_sop in_data*}
    out_ready out_ready
    reset_test_scan {rst_n scan_in*}
} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_ports $ports] -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
        puts [format "ports %s %s: %s ps" $name $check $slack]
    }
}
foreach {name ports} {
    egress {out_valid out_sop out_data*}
    in_ready in_ready
    scan_out scan_out*
} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to [get_ports $ports] -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
        puts [format "ports %s %s: %s ps" $name $check $slack]
    }
}
