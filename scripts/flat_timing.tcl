# Flat timing of the top with its four slices, at one corner and in one mode (sta; CORNER and MODE set)

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "flat"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/flat_timing"}]/${scope}_${mode}_$corner
file mkdir $out
set summary [open $out/summary.txt w]

proc note {line} {
    global summary
    puts "flat_timing: $line"
    puts $summary $line
    flush $summary
}

proc stop {message} {
    note "FAIL $message"
    exit 1
}

set misses 0
proc result {item ok message} {
    global misses
    note "[expr {$ok ? "ok  " : "MISS"}] $item: $message"
    if {!$ok} {
        incr misses
    }
}

# Output of a command as a string, warnings included
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Inputs
# Setup and hold are both judged at each corner. Besides the flat design,
# each level can be timed alone (SCOPE set to the level) with the same
# files, to give the figures that the flat ones are set against.
if {$corner ni {slow fast} || $mode ni {func shift}
    || $scope ni {flat reduction_engine reduction_slice}} {
    stop "CORNER must be slow or fast, MODE func or shift, SCOPE flat or a level"
}
set label "$mode [dict get {slow SS fast FF} $corner]"
set top_netlist $build/reduction_engine/views/reduction_engine.v
set slice_netlist $build/reduction_slice/views/reduction_slice.v
set top_spef $build/reduction_engine/views/reduction_engine_$corner.spef
set slice_spef $build/reduction_slice/views/reduction_slice_$corner.spef
set slice_model $build/reduction_slice/views/reduction_slice_$corner.lib
set level [expr {$scope eq "flat" ? "reduction_engine" : $scope}]
set sdc $constraints/$level.$mode.sdc
set inputs [dict get [list \
    flat [list $top_netlist $slice_netlist $top_spef $slice_spef] \
    reduction_engine [list $top_netlist $slice_model $top_spef] \
    reduction_slice [list $slice_netlist $slice_spef]] $scope]
foreach file [concat $build/cells/cells.tcl flow/reduction_engine/settings.tcl \
                  flow/reduction_slice/settings.tcl $sdc $inputs] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}
note "inputs of $label, $scope: [join $inputs {, }], $sdc"

# Libraries
# The kit's Liberty files put timing groups on some output pins, which
# OpenSTA reports once for every cell (message 1212).
source $build/cells/cells.tcl
suppress_msg 1212
foreach file $lib_files($corner) {
    read_liberty $file
}
foreach settings_level {reduction_engine reduction_slice} {
    interp create settings
    settings eval [list source flow/$settings_level/settings.tcl]
    foreach master [settings eval {set sram_masters}] {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    interp delete settings
}
if {$scope eq "reduction_engine"} {
    read_liberty $slice_model
}

# Netlists and parasitics
# In the flat design the slices are netlists, not timing models, and each
# copy takes the slice's SPEF at its own path.
if {$scope ne "reduction_engine"} {
    read_verilog $slice_netlist
}
if {$scope ne "reduction_slice"} {
    read_verilog $top_netlist
}
link_design $level

set slices {}
if {$scope eq "flat"} {
    foreach cell [get_cells -filter "ref_name == reduction_slice" *] {
        lappend slices [get_full_name $cell]
    }
    set slices [lsort $slices]
    if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
        stop "slice copies are {$slices}, not u_slice0 to u_slice3"
    }
}
if {$scope eq "reduction_slice"} {
    read_spef $slice_spef
} else {
    read_spef $top_spef
}
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# Constraints
# The top's SDC constrains the flat design. The slices' SRAMs have only a
# typical view, so they take the same doubled derate as in the slice's own
# SDC, which the top's doesn't name.
set ::clock_tree_built 1
set messages [captured [list read_sdc $sdc]]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
if {[llength $unmatched]} {
    stop "$sdc names objects that do not exist: [lindex $unmatched 0]"
}
if {$scope eq "flat"} {
    foreach macro {fakeram_256x128 fakeram7_256x32} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    }
}

# Annotation
# Every driver with a load must take its parasitics from a SPEF. Drivers
# with nothing connected (the clock tree's dummy loads, unused SRAM
# outputs) have no wire and are passed over.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report
if {![regexp -line {^Found \d+ unannotated drivers} $annotation]} {
    stop "no summary from report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ([$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net]]] < 2)} {
        continue
    }
    lappend unannotated $name
}
result parasitics [expr {[llength $unannotated] == 0}] \
    "$label, $scope: [llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 3]"

# Constraint coverage
set findings [captured {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
set report [open $out/check_setup.rpt w]
puts $report $findings
close $report
# The spare flops' clocks are tied low, so the timer counts them as
# unclocked registers. Such a finding is dropped when it names spare flops
# alone, at either level.
if {[regexp {Warning: There are \d+ unclocked register/latch pins\.\n((?:[ \t]+\S+\n?)+)} $findings block pins]
    && [llength [lsearch -all -inline -not -glob $pins *spare_*_flop/CLK]] == 0} {
    set findings [string map [list $block ""] $findings]
    note "$label, $scope: [llength $pins] spare flops with their clock tied"
}
set findings [string trim $findings]
result constrained [expr {$findings eq ""}] "$label, $scope: [expr {$findings eq ""
    ? "every endpoint constrained" : [lindex [split $findings \n] 0]}]"

# Slack
# Setup and hold at this corner, each with the same reports
foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set check_label "$label $check"
    report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $out/$check.rpt
    set worst [sta::worst_slack_cmd $delay]
    set total [ps [sta::total_negative_slack_cmd $delay]]
    set failing [sta::endpoint_violation_count $delay]
    set figures "WNS [ps $worst] ps, TNS $total ps, $failing failing endpoints"
    if {$scope eq "flat"} {
        result $check [expr {$worst >= 0}] "$check_label, flat: $figures"
    } else {
        note "$check_label, $scope alone: $figures"
    }

    # Endpoints by level
    # Each endpoint's worst slack is counted in the level that it lies in.
    if {$scope eq "flat"} {
        foreach part [concat top $slices] {
            set part_worst($part) ""
            set part_failing($part) 0
        }
        foreach pin [sta::endpoints] {
            set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $delay]
            if {$path eq "NULL"} continue
            set slack [ps [$path slack]]
            set part top
            regexp {^(u_slice\d)/} [get_full_name $pin] -> part
            if {$part_worst($part) eq "" || $slack < $part_worst($part)} {
                set part_worst($part) $slack
            }
            if {$slack < 0} {
                incr part_failing($part)
            }
        }
        foreach part [concat top $slices] {
            note "$check_label, flat, endpoints in [string map {top "the top"} $part]: WNS $part_worst($part) ps,\
                $part_failing($part) failing"
        }
    }

    # Paths across the slice pins
    # A path crosses when it reaches a load on the far side of a slice pin: a
    # cell inside the slice for an input, a cell of the top for an output.
    # With the clock's loads among them, -through ran for over half an hour, as
    # it did on the slice pins themselves, so they are left out.
    if {$scope eq "flat"} {
        set far_loads {}
        foreach slice $slices {
            foreach slice_pin [get_pins $slice/*] {
                set inward [expr {[get_property $slice_pin direction] eq "input"}]
                set connected [$slice_pin connected_pin_iterator]
                while {[$connected has_next]} {
                    set pin [$connected next]
                    if {[$pin is_leaf] && [$pin is_load] && ![sta::is_clock $pin]
                        && [string match $slice/* [get_full_name $pin]] == $inward} {
                        lappend far_loads $pin
                    }
                }
                $connected finish
            }
        }
        report_checks -path_delay $delay -through $far_loads -group_path_count 10 \
            -fields {slew cap fanout} -digits 1 > $out/crossing_$check.rpt
        set ends [find_timing_paths -path_delay $delay -through $far_loads -group_path_count 1]
        if {![llength $ends]} {
            stop "no path crosses a slice pin"
        }
        set end [lindex $ends 0]
        set start [[[$end path] start_path] pin]
        note "$check_label, flat, worst path across a slice pin: [ps [$end slack]] ps,\
            [get_full_name $start] to [get_full_name [$end pin]]"
    }
}

if {$scope eq "flat"} {
    note "$label, flat: [expr {$misses ? "$misses misses" : "meets every target"}]"
}
close $summary
if {$misses} {
    exit 1
}
