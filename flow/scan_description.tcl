# Scan chains of a level in STIL, traced from its final database

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/$level/final/final.odb"}]
set output [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/$level/views/$level.stil"}]
set chain_count 8

proc fail {message} {
    puts stderr "scan_description: $message"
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

if {![file readable $database]} {
    fail "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}

# Clocks
# Each mode's clock gives its port, and the shift mode's the period of a
# shift cycle.
foreach mode {func shift} {
    if {![regexp -line {^create_clock\s+-name\s+\S+\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]} \
              [read_file constraints/$level.$mode.sdc] -> period($mode) clock_port($mode)]} {
        fail "no clock in constraints/$level.$mode.sdc"
    }
}
set shift_clock $clock_port(shift)

# Chain elements
# A scan flop holds the value at its SI pin and drives the next one from
# QN. A lockup latch passes D to Q while the clock is low and holds no bit
# of its own. A hardened slice stands for its own chain of the same number.
proc element {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]} $name] && $pin eq "SI"} {
        return flop
    }
    if {[regexp {^DLL} $name] && $pin eq "D"} {
        return latch
    }
    if {[$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
        return segment
    }
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[regexp {^AND2} $name]} {
        return gate
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Next element of a chain from a net
# The net is followed through buffers, inverters and the AND gates that
# hold a slice's scan input in function mode. A flop's QN also feeds its
# function logic, and no scan element lies beyond that, so the search must
# find exactly one element. It gives the element, or the scan output port,
# and the inversions on the way. The search stops after 1,000 nets, far
# more than any hop of a chain takes, so that a wide function cone cannot
# hold it up.
proc next_element {net port} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]] || [dict size $seen] > 1000} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set kind [element $iterm]
            switch $kind {
                flop - latch - segment {
                    lappend found [list $kind $iterm $inverted]
                }
                buffer - inverter - gate {
                    set next [output_net [$iterm getInst]]
                    if {$next ne "NULL"} {
                        lappend queue [list $next [expr {$inverted ^ ($kind eq "inverter")}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        set names {}
        foreach item $found {
            set object [lindex $item 1]
            lappend names [expr {[lindex $item 0] eq "port" ? [$object getName]
                                 : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
        }
        fail "net [$net getName] leads to [llength $found] scan elements, not one: [join $names {, }]"
    }
    return [lindex $found 0]
}

# Slice chains
# The top reads each slice segment from the slice's own description,
# written before it from the slice's final database.
source scripts/read_stil.tcl

set slice_chains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "reduction_slice"} {
        if {[catch {read_stil_chains $build/reduction_slice/views/reduction_slice.stil} slice_description]} {
            fail $slice_description
        }
        dict for {k chain} $slice_description {
            dict set slice_chains [dict get $chain ScanIn] $chain
        }
        break
    }
}

# Tracing
# Each chain runs from scan_in[k] to scan_out[k]. A member is a flop or a
# latch, with a flag for the data being inverted since the flop before it.
# The flag of a slice's first flop adds the inversion up to the slice pin,
# and the slice's own inversion after its last flop is carried on.
proc bare {name} {
    return [string map {\\ ""} $name]
}

set chains {}
set chained {}
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in "scan_in\[$k\]"
    set scan_out "scan_out\[$k\]"
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $scan_in"
    }
    set net [$bterm getNet]
    set members {}
    set inverted 0
    set total 0
    while 1 {
        lassign [next_element $net $scan_out] kind object step
        set inverted [expr {$inverted ^ $step}]
        if {$kind eq "port"} {
            break
        }
        set inst [$object getInst]
        switch $kind {
            flop {
                lappend members [list flop [bare [$inst getName]] $inverted]
                lappend chained [$inst getName]
                set total [expr {$total ^ $inverted}]
                set inverted 1
                set net [output_net $inst]
            }
            latch {
                lappend members [list latch [bare [$inst getName]] 0]
                set net [output_net $inst]
            }
            segment {
                set pin [[$object getMTerm] getName]
                if {![dict exists $slice_chains $pin]} {
                    fail "no chain from $pin in the slice's description"
                }
                set slice_chain [dict get $slice_chains $pin]
                set slice_out [dict get $slice_chain ScanOut]
                set slice_inversion [dict get $slice_chain ScanInversion]
                set slice_members [dict get $slice_chain members]
                lappend members [list segment [bare [$inst getName]] $pin]
                set flags 0
                foreach member $slice_members {
                    lassign $member member_kind name slice_flag
                    set flag 0
                    if {$member_kind eq "flop"} {
                        set flag [expr {$slice_flag ^ $inverted}]
                        set inverted 0
                        set total [expr {$total ^ $flag}]
                        set flags [expr {$flags ^ $slice_flag}]
                    }
                    lappend members [list $member_kind "[bare [$inst getName]]/$name" $flag]
                }
                set inverted [expr {$inverted ^ $slice_inversion ^ $flags}]
                set exit [$inst findITerm $slice_out]
                if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
                    fail "[$inst getName]/$slice_out is not connected"
                }
                set net [$exit getNet]
            }
        }
        if {$net eq "NULL"} {
            fail "[$inst getName] in chain $k drives no net"
        }
        if {[llength $members] > 100000} {
            fail "chain $k does not reach $scan_out"
        }
    }
    set total [expr {$total ^ $inverted}]
    set length [llength [lsearch -all -index 0 $members flop]]
    dict set chains $k [list $scan_in $scan_out $length $total $members]
    puts "scan_description: chain $k from $scan_in to $scan_out, $length flops, inversion $total"
}

# Every scan flop of the level's own is in exactly one chain, and no spare
# flop is in any.
set flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {[lsearch -exact $chained [$inst getName]] >= 0} {
            fail "spare flop [$inst getName] is in a chain"
        }
        continue
    }
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {[llength $chained] != $flops || [llength [lsort -unique $chained]] != $flops} {
    fail "[llength $chained] places in chains for $flops scan flops of $level"
}

# Description
# STIL (IEEE 1450) signals, shift timing, scan structures and the load and
# setup procedures. The shift waveform is the one that the scan shift
# simulation drives: scan inputs change at the start of the cycle, the
# clock rises at 2 ns and falls at 7 ns, and scan outputs are strobed at
# 9 ns, after the slices' lockup latches have opened.
proc quoted {names} {
    set words {}
    foreach name $names {
        lappend words "\"$name\""
    }
    return [join $words " + "]
}

set period_ns [format %g [expr {$period(shift) / 1000.0}]]
set has_test_mode [expr {[$block findBTerm test_mode] ne "NULL"}]
set scan_ins {}
set scan_outs {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend scan_ins "scan_in\[$k\]"
    lappend scan_outs "scan_out\[$k\]"
}
set controls [lsort -unique [list $clock_port(func) $shift_clock]]
if {$has_test_mode} {
    lappend controls test_mode
}
lappend controls scan_en

file mkdir [file dirname $output]
set file [open $output w]
puts $file "STIL 1.0;"
puts $file ""
puts $file "// Generated by flow/scan_description.tcl from [file tail $database] of $level"
puts $file "Header {"
puts $file "    Title \"$level scan chains\";"
puts $file "}"
puts $file ""
puts $file "Signals {"
foreach name $controls {
    puts $file "    \"$name\" In;"
}
foreach name $scan_ins {
    puts $file "    \"$name\" In { ScanIn; }"
}
foreach name $scan_outs {
    puts $file "    \"$name\" Out { ScanOut; }"
}
puts $file "}"
puts $file ""
puts $file "SignalGroups {"
puts $file "    \"_si\" = '[quoted $scan_ins]' { ScanIn; }"
puts $file "    \"_so\" = '[quoted $scan_outs]' { ScanOut; }"
puts $file "}"
puts $file ""
puts $file "Timing {"
puts $file "    WaveformTable \"shift\" {"
puts $file "        Period '${period_ns}ns';"
puts $file "        Waveforms {"
puts $file "            \"$shift_clock\" { 0 { '0ns' D; } P { '0ns' D; '2ns' U; '7ns' D; } }"
foreach name $controls {
    if {$name ne $shift_clock} {
        puts $file "            \"$name\" { 01 { '0ns' D/U; } }"
    }
}
puts $file "            \"_si\" { 01 { '0ns' D/U; } }"
puts $file "            \"_so\" { LHX { '0ns' X; '9ns' L/H/X; } }"
puts $file "        }"
puts $file "    }"
puts $file "}"
puts $file ""
puts $file "ScanStructures {"
dict for {k chain} $chains {
    lassign $chain scan_in scan_out length inversion members
    puts $file "    ScanChain \"chain$k\" {"
    puts $file "        ScanLength $length;"
    puts $file "        ScanIn \"$scan_in\";"
    puts $file "        ScanOut \"$scan_out\";"
    puts $file "        ScanInversion $inversion;"
    puts $file "        ScanMasterClock \"$shift_clock\";"
    puts $file "        ScanCells"
    foreach member $members {
        lassign $member kind name
        switch $kind {
            flop {
                puts $file "            [expr {[lindex $member 2] ? "! " : ""}]\"$name\""
            }
            latch {
                puts $file "            // lockup latch \"$name\""
            }
            segment {
                puts $file "            // slice \"$name\" from [lindex $member 2]"
            }
        }
    }
    puts $file "        ;"
    puts $file "    }"
}
puts $file "}"
puts $file ""
puts $file "Procedures {"
puts $file "    \"load_unload\" {"
puts $file "        W \"shift\";"
puts $file "        V { \"$shift_clock\" = 0; \"scan_en\" = 1; }"
puts $file "        Shift { V { \"_si\" = #; \"_so\" = #; \"$shift_clock\" = P; } }"
puts $file "    }"
puts $file "}"
if {$has_test_mode} {
    puts $file ""
    puts $file "// test_mode changes only while both clocks are stopped."
    puts $file "MacroDefs {"
    puts $file "    \"test_setup\" {"
    puts $file "        W \"shift\";"
    puts $file "        V { \"$clock_port(func)\" = 0; \"$shift_clock\" = 0; \"test_mode\" = 0; \"scan_en\" = 0; }"
    puts $file "        V { \"$clock_port(func)\" = 0; \"$shift_clock\" = 0; \"test_mode\" = 1; \"scan_en\" = 0; }"
    puts $file "    }"
    puts $file "}"
}
close $file
puts "scan_description: $output written, [dict size $chains] chains"
