# Settings, libraries and parasitics of one level and corner

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
suppress_message STA 1212
# Every later global_connect warns once for each dont_touch spare gate,
# whose supplies were connected when it was made.
suppress_message ODB 383

source flow/$level/settings.tcl
source $build/cells/cells.tcl

# Corners
# A stage that repairs or reports at several corners names them in CORNERS,
# and the first of them is the one that reports without -corner take.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
foreach view_corner $corners {
    if {![info exists lib_files($view_corner)]} {
        error "no Liberty files for corner $view_corner in $build/cells/cells.tcl"
    }
}
set corner [lindex $corners 0]

# Physical views
# A stage reads its predecessor's database, and the first stage the LEF views
# and the netlist. Only the LVT and RVT cell views are read, so an SLVT cell
# cannot even be linked.
if {[info exists stage_input]} {
    read_db $build/$level/$stage_input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach file $lef_files {
        read_lef $file
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    if {$level eq "reduction_engine"} {
        read_lef $build/reduction_slice/views/reduction_slice.lef
    }
}

# Timing views
# The SRAMs have a typical view only, and it serves every corner.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach file $lib_files($view_corner) {
        read_liberty {*}$corner_option $file
    }
    foreach master $sram_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
    }
    if {$level eq "reduction_engine"} {
        read_liberty {*}$corner_option $build/reduction_slice/views/reduction_slice_$view_corner.lib
    }
}

# Netlist
if {![info exists stage_input]} {
    read_verilog $build/$level/synth/synth.v
    link_design $level
}
set_dont_use $dont_use_cells

# Parasitics
# Clock nets are estimated on M5, where the tree is routed, instead of the
# platform's blend of layers (51 ohm/um against 19 on M5). M8 and M9 get the
# extraction rules' resistance, which the platform leaves out.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Constraints
# An SDC name that matches nothing is only a warning in OpenSTA, so the
# output of read_sdc is held and any such warning stops the run, as does
# anything that check_setup finds (an unconstrained endpoint above all).
proc read_constraints {mode} {
    global constraints level
    set file $constraints/$level.$mode.sdc
    tee -variable messages -quiet [list read_sdc $file]
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
    if {[llength $unmatched] > 0} {
        error "$file names objects that do not exist:\n[join $unmatched \n]"
    }
    tee -variable findings -quiet {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
            -loops -generated_clocks
    }
    # A spare flop's clock is tied low, so the timer counts it as an
    # unclocked register. Such a finding is dropped when it names spare
    # flops alone.
    if {[regexp {Warning: There are \d+ unclocked register/latch pins\.\n((?:[ \t]+\S+\n?)+)} $findings block pins]
        && [llength [lsearch -all -inline -not -glob $pins spare_*_flop/CLK]] == 0} {
        set findings [string map [list $block ""] $findings]
        puts "Constraints: [llength $pins] spare flops with their clock tied"
    }
    if {[string trim $findings] ne ""} {
        error "$file leaves timing open:\n$findings"
    }

    # Setup into the slices, flow only
    # A level's settings can give the slices' clock pins a larger setup
    # uncertainty than the SDC's, so that repair leaves room for what the
    # slice's timing model reads too well. Sign-off reads the SDC alone.
    global slice_clock_setup_uncertainty
    if {$mode eq "func" && [info exists slice_clock_setup_uncertainty]} {
        set clock_pins {}
        foreach cell [get_cells -filter "ref_name == reduction_slice" *] {
            lappend clock_pins [get_pins [get_full_name $cell]/clk]
        }
        if {[llength $clock_pins] == 0} {
            error "no slice clock pins for the setup uncertainty"
        }
        set_clock_uncertainty -setup $slice_clock_setup_uncertainty $clock_pins
        puts "Constraints: setup uncertainty $slice_clock_setup_uncertainty ps at [llength $clock_pins] slice clock pins"
    }
}

# Timing at every corner of the session
# Setup and hold reports go to files, and the worst slack of each corner and
# the total negative slack to the log.
proc report_corners {reports stage} {
    global corners
    foreach view_corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -scenes $view_corner] : {}}]
        report_checks {*}$scene -path_delay max -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $reports/setup_$view_corner.rpt
        report_checks {*}$scene -path_delay min -group_path_count 10 -fields {slew cap} \
            -digits 1 > $reports/hold_$view_corner.rpt
        foreach {check delay} {setup max hold min} {
            tee -variable slack -quiet [list report_checks {*}$scene -path_delay $delay -format slack_only -digits 1]
            puts "$stage $view_corner $check: [join [string trim $slack] { }]"
        }
    }
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$stage.rpt
}
