# Parasitics and timing model of a level at one corner

set ::clock_tree_built 1
set stage_input final/final.odb
source flow/common.tcl
file mkdir $build/$level/views

# Constraints
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps on this kit), which would make hold at the top look better
# than it is. The SDC is therefore read with set_driving_cell ignored.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints func

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level/views/${level}_$corner.spef
read_spef $build/$level/views/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level \
    $build/$level/views/${level}_$corner.lib

# Clock tree paths at the top
# write_timing_model ends a clock tree path at a slice's clock pin and
# leaves out the slice's own tree, so at the top its minimum and maximum
# did not follow the registers (run 028 at FF: 486.9 ps minimum, 394.8 ps
# maximum). We write them again from the arrivals at the registers, a
# slice's registers counting as its clock pin plus its own model's paths.
# SRAMs count at their clock pins. The SDC's derates apply, as they do to
# the model's port arcs.
proc clock_tree_values {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    foreach type {min max} {
        set start [lsearch -exact $lines "        timing_type : ${type}_clock_tree_path;"]
        if {$start < 0 || [lsearch -start [expr {$start + 1}] -exact $lines "        timing_type : ${type}_clock_tree_path;"] >= 0} {
            error "timing_model: not one ${type}_clock_tree_path in $path"
        }
        set rise [lsearch -start $start -regexp $lines {^\s*values\("[-0-9.e]+"\);$}]
        set fall [lsearch -start [expr {$rise + 1}] -regexp $lines {^\s*values\("[-0-9.e]+"\);$}]
        if {[string trim [lindex $lines [expr {$rise - 1}]]] ne "cell_rise(scalar) \{"
            || [string trim [lindex $lines [expr {$fall - 1}]]] ne "cell_fall(scalar) \{"} {
            error "timing_model: ${type}_clock_tree_path in $path is not a scalar rise and fall"
        }
        dict set found $type rise $rise
        dict set found $type fall $fall
    }
    return [list $lines $found]
}

set slices [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "reduction_slice" ? [$inst getName] : [continue]}
}]
if {[llength $slices] > 0} {
    lassign [clock_tree_values $build/reduction_slice/views/reduction_slice_$corner.lib] lines found
    foreach type {min max} {
        foreach edge {rise fall} {
            regexp {"([-0-9.e]+)"} [lindex $lines [dict get $found $type $edge]] -> inside($type,$edge)
            set tree($type,$edge) {}
        }
    }

    # Arrivals are read relative to the clock's own edge.
    set clocks [all_clocks]
    if {[llength $clocks] != 1} {
        error "timing_model: [llength $clocks] clocks in the func mode, one expected"
    }
    lassign [[lindex $clocks 0] waveform] edge_time(rise) edge_time(fall)

    sta::find_timing
    set seen {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[string match ICG* [$master getName]]} continue
        set vertex [lindex [$pin vertices] 0]
        foreach type {min max} {
            foreach edge {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $edge $type]
                if {$path eq "NULL"} continue
                set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time($edge)}]]
                if {[$master getName] eq "reduction_slice"} {
                    set arrival [expr {$arrival + $inside($type,$edge)}]
                }
                lappend tree($type,$edge) $arrival
            }
        }
        if {[$master getName] eq "reduction_slice"} {
            lappend seen [[sta::sta_to_db_inst [$pin instance]] getName]
        }
    }
    if {[lsort $seen] ne [lsort $slices]} {
        error "timing_model: clock arrives at slices [lsort $seen], not at every one of [lsort $slices]"
    }

    set model_file $build/$level/views/${level}_$corner.lib
    lassign [clock_tree_values $model_file] lines found
    foreach type {min max} {
        foreach edge {rise fall} {
            if {[llength $tree($type,$edge)] == 0} {
                error "timing_model: no $type $edge clock arrival at a register"
            }
            set value($edge) [tcl::mathfunc::$type {*}$tree($type,$edge)]
            set index [dict get $found $type $edge]
            set lines [lreplace $lines $index $index [regsub {"[-0-9.e]+"} [lindex $lines $index] [format {"%.5f"} $value($edge)]]]
        }
        puts [format "timing_model: %s_clock_tree_path at %s, rise %.1f ps, fall %.1f ps, over %d clock pins" \
            $type $corner $value(rise) $value(fall) [llength $tree($type,rise)]]
    }
    set channel [open $model_file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}
