# Scan description of a level against its chain record and the scan shift simulation

set misses 0
proc result {item ok message} {
    global misses
    if {$ok} {
        puts "check_scan: ok   $item: $message"
    } else {
        puts "check_scan: MISS $item: $message"
        incr misses
    }
}

proc fail {message} {
    puts "check_scan: FAIL $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc bare {name} {
    return [string map {\\ ""} $name]
}

# Description
# Members are compared by kind and name. A slice entry is named by its
# instance and the slice pin that the chain enters.
source [file join [file dirname [info script]] read_stil.tcl]

proc read_description {path} {
    if {[catch {read_stil_chains $path} chains]} {
        fail $chains
    }
    set described [dict create]
    dict for {k chain} $chains {
        if {![regexp {^\d+$} $k]} {
            fail "$path: chain $k is not numbered"
        }
        set members {}
        foreach member [dict get $chain members] {
            lassign $member kind name pin
            lappend members [list $kind [expr {$kind eq "segment" ? "$name $pin" : $name}]]
        }
        dict set chain members $members
        dict set described $k $chain
    }
    return $described
}

# Chain record
# The stitching's record, which the simulation reads, gives the same
# members. A slice segment is taken from the slice's own record, the
# chain of the same number.
proc read_record {path} {
    set chains [dict create]
    set k ""
    foreach line [split [read_file $path] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^chain (\d+) length (\d+) parity ([01])$} $line -> k length parity]} {
            dict set chains $k [dict create length $length parity $parity members {}]
        } elseif {$k ne "" && [regexp {^(flop|latch) (\S+)$} $line -> kind name]} {
            dict with chains $k {
                lappend members [list $kind [bare $name]]
            }
        } elseif {$k ne "" && [regexp {^segment (\S+) \d+ [01]$} $line -> instance]} {
            dict with chains $k {
                lappend members [list segment [bare $instance]]
            }
        } else {
            fail "$path: cannot read the line '$line'"
        }
    }
    return $chains
}

proc expand {record k slice_record} {
    set members {}
    foreach member [dict get $record $k members] {
        lassign $member kind name
        if {$kind ne "segment"} {
            lappend members $member
            continue
        }
        if {![dict exists $slice_record $k]} {
            fail "the slice's record has no chain $k"
        }
        lappend members [list segment "$name scan_in\[$k\]"]
        foreach inner [dict get $slice_record $k members] {
            lappend members [list [lindex $inner 0] "$name/[lindex $inner 1]"]
        }
    }
    return $members
}

# Simulation log
# The bench prints the length and parity that it shifted each chain with,
# and a PASS line when every bit came out as expected.
proc read_simulation {path} {
    set text [read_file $path]
    if {![regexp -line {^scan_sim: PASS} $text]} {
        fail "$path has no PASS line"
    }
    set shifted [dict create]
    foreach {match k length parity} [regexp -all -inline -line \
            {^scan_sim: chain (\d+) shifted through (\d+) flops, parity ([01])$} $text] {
        dict set shifted $k [list $length $parity]
    }
    return $shifted
}

# Inputs
if {[llength $argv] < 4 || [llength $argv] > 5} {
    fail "usage: tclsh scripts/check_scan_description.tcl LEVEL DESCRIPTION CHAINS_TXT SIMULATION_LOG \[SLICE_CHAINS_TXT\]"
}
lassign $argv level description_path record_path simulation_path slice_record_path
set description [read_description $description_path]
set record [read_record $record_path]
set shifted [read_simulation $simulation_path]
set slice_record {}
if {$slice_record_path ne ""} {
    set slice_record [read_record $slice_record_path]
}

set chain_count 8
foreach {name chains} [list "$description_path" $description "$record_path" $record "$simulation_path" $shifted] {
    if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
        fail "$name gives chains [lsort [dict keys $chains]], not 0 to 7"
    }
}

# Chains
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [dict get $description $k]
    set members [dict get $chain members]
    set flops [llength [lsearch -all -index 0 $members flop]]
    set length [dict get $chain ScanLength]
    set inversion [dict get $chain ScanInversion]
    lassign [dict get $shifted $k] shifted_length shifted_parity
    set problems {}

    if {[dict get $chain ScanIn] ne "scan_in\[$k\]" || [dict get $chain ScanOut] ne "scan_out\[$k\]"} {
        lappend problems "runs from [dict get $chain ScanIn] to [dict get $chain ScanOut]"
    }
    if {$flops != $length || $length != [dict get $record $k length] || $length != $shifted_length} {
        lappend problems "length $length described ($flops listed), [dict get $record $k length] recorded,\
            $shifted_length shifted"
    }
    if {$inversion != [dict get $record $k parity] || $inversion != $shifted_parity} {
        lappend problems "inversion $inversion described, [dict get $record $k parity] recorded,\
            $shifted_parity shifted"
    }

    set expected [expand $record $k $slice_record]
    set position 0
    foreach member $members other $expected {
        if {$member ne $other} {
            lappend problems "member [expr {$position + 1}] is [join $member], the record has [join $other]"
            break
        }
        incr position
    }

    set latches [llength [lsearch -all -index 0 $members latch]]
    set segments [llength [lsearch -all -index 0 $members segment]]
    if {[llength $problems] == 0} {
        result "chain $k" 1 "[dict get $chain ScanIn] to [dict get $chain ScanOut], $length flops and inversion\
            $inversion as recorded and shifted, in recorded order (lockup latches $latches, slice segments $segments)"
    } else {
        result "chain $k" 0 [join $problems "; "]
    }
}

puts "check_scan: $level [expr {$misses ? "chains missed: $misses" : "description agrees with its record and simulation"}]"
if {$misses} {
    exit 1
}
