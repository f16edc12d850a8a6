# Outline and pin shapes of a LEF abstract, one sorted line each (tclsh)
# Usage: tclsh scripts/abstract_pins.tcl LEF [MACRO]

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh scripts/abstract_pins.tcl LEF \[MACRO\]"
    exit 2
}
set path [lindex $argv 0]
set wanted [lindex $argv 1]
if {![file readable $path]} {
    puts stderr "abstract_pins: cannot read $path"
    exit 1
}
set channel [open $path]
set text [read $channel]
close $channel

# Statements
# LEF statements end at a semicolon, and END lines and the openers of a
# section stand alone.
set lines {}
set macro ""
set pin ""
set in_port 0
set layer ""
set size ""
set pins 0
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    if {[llength $words] == 0} continue
    set keyword [lindex $words 0]
    if {$macro eq ""} {
        if {$keyword eq "MACRO" && [llength $words] == 2 && ($wanted eq "" || [lindex $words 1] eq $wanted)} {
            set macro [lindex $words 1]
        }
        continue
    }
    switch -- $keyword {
        SIZE {
            set size [format "%.4f %.4f" [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set pin [lindex $words 1]
            set direction ""
            set use ""
            incr pins
        }
        DIRECTION {
            if {$pin ne ""} {
                set direction [lindex $words 1]
            }
        }
        USE {
            if {$pin ne ""} {
                set use [lindex $words 1]
            }
        }
        PORT {
            set in_port 1
        }
        LAYER {
            if {$in_port} {
                set layer [lindex $words 1]
            }
        }
        RECT {
            if {$in_port} {
                set box [lmap value [lrange $words 1 4] {format %.4f $value}]
                lappend lines [list pin $pin $direction $use $layer {*}$box]
            }
        }
        END {
            set what [lindex $words 1]
            if {$what eq "" && $in_port} {
                set in_port 0
            } elseif {$pin ne "" && $what eq $pin} {
                set pin ""
            } elseif {$what eq $macro} {
                break
            }
        }
    }
}

# Result
if {$macro eq ""} {
    puts stderr "abstract_pins: no macro [expr {$wanted eq "" ? "" : "$wanted "}]in $path"
    exit 1
}
if {$size eq "" || $pins == 0} {
    puts stderr "abstract_pins: $macro in $path has no SIZE or no pins"
    exit 1
}
puts "macro $macro"
puts "size $size"
foreach line [lsort -dictionary $lines] {
    puts [join $line " "]
}
