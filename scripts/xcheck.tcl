# Four-state reset simulation of the top's netlist in Icarus, and its fault copy

proc fail {message} {
    puts stderr "xcheck: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

proc read_file {path} {
    need $path
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Simulation
# The run is held to ten minutes, and a run that ends otherwise than with a
# PASS line fails.
proc simulate {models work top slice} {
    foreach path [list $models $top $slice] {
        need $path
    }
    file mkdir $work
    set command [list iverilog -g2012 -s xcheck_bench -o $work/xcheck.vvp \
        $models {*}[glob sim/*.v] $top $slice scripts/xcheck.sv]
    if {[catch {exec {*}$command > $work/build.log 2>@1} message]} {
        fail "Icarus could not build the bench (see $work/build.log): $message"
    }
    set status [catch {exec timeout 600 vvp -n $work/xcheck.vvp > $work/run.log 2>@1} message]
    set log [read_file $work/run.log]
    puts -nonewline $log
    if {$status != 0 || ![regexp -line {^xcheck: PASS} $log]} {
        fail "simulation of $top failed (see $work/run.log)"
    }
}

# Fault copy
# The out_valid register loses its reset: its D input takes its own output,
# so it keeps the unknown state it starts in.
proc break_reset {netlist output} {
    set text [read_file $netlist]
    set start [string first " out_valid_reg (" $text]
    if {$start < 0} {
        fail "no out_valid_reg in $netlist"
    }
    set end [string first ";" $text $start]
    set instance [string range $text $start $end]
    if {![regexp {\.QN\(([^()]*)\)} $instance -> state]
        || [regsub {\.D\([^()]*\)} $instance ".D($state)" broken] != 1} {
        fail "out_valid_reg in $netlist has no D and QN connections"
    }
    set file [open $output w]
    puts -nonewline $file [string replace $text $start $end $broken]
    close $file
    puts "xcheck: out_valid_reg in $output holds its own state"
}

# Commands
set usage {usage: tclsh scripts/xcheck.tcl run MODELS_V WORK_DIR TOP_NETLIST SLICE_NETLIST
       tclsh scripts/xcheck.tcl break NETLIST BROKEN_NETLIST}
switch -- [lindex $argv 0] {
    run {
        if {[llength $argv] != 5} {
            fail $usage
        }
        simulate {*}[lrange $argv 1 end]
    }
    break {
        if {[llength $argv] != 3} {
            fail $usage
        }
        break_reset {*}[lrange $argv 1 end]
    }
    default {
        fail $usage
    }
}
