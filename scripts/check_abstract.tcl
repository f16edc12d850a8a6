# Abstract and timing models of a level against its final database (openroad; LEVEL set)

set misses 0
proc result {item ok message} {
    global misses
    if {$ok} {
        puts "check_abstract: ok   $item: $message"
    } else {
        puts "check_abstract: MISS $item: $message"
        incr misses
    }
}

proc fail {message} {
    puts "check_abstract: FAIL $message"
    exit 1
}

proc examples {names} {
    return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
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

# Inputs
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/$level/final/final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/$level/views"}]
set lef_path $views/$level.lef
foreach file [list $odb flow/$level/settings.tcl signoff/$level.toml constraints/$level.func.sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
source flow/$level/settings.tcl
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {1.0 / $dbu}]

proc microns {value origin} {
    global dbu
    return [expr {double($value - $origin) / $dbu}]
}

# Abstract
# The abstract is read line by line, and a line of any other form than
# write_abstract_lef writes stops the check.
proc read_lef {path} {
    set lef [dict create pins {}]
    set context {}
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        set line [string trim $line]
        set scope [lindex $context end]
        if {$line in {"" "END LIBRARY"}
            || [regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|ORIGIN|SYMMETRY) } $line]} {
            continue
        }
        if {$line eq "UNITS"} {
            lappend context units
        } elseif {[regexp {^MACRO (\S+)$} $line -> name]} {
            dict set lef macro $name
            lappend context macro
        } elseif {$scope eq "macro" && [regexp {^CLASS (.+) ;$} $line -> class]} {
            dict set lef class $class
        } elseif {$scope eq "macro" && [regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
            dict set lef size [list $width $height]
        } elseif {$scope eq "macro" && [regexp {^PIN (\S+)$} $line -> pin]} {
            dict set lef pins $pin [dict create direction "" use "" rects {}]
            lappend context pin
        } elseif {$scope eq "pin" && [regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
            dict set lef pins $pin direction $direction
        } elseif {$scope eq "pin" && [regexp {^USE (\S+) ;$} $line -> use]} {
            dict set lef pins $pin use $use
        } elseif {$scope eq "pin" && $line eq "PORT"} {
            lappend context port
        } elseif {$scope eq "macro" && $line eq "OBS"} {
            lappend context obstruction
        } elseif {$scope in {port obstruction} && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
            continue
        } elseif {$scope in {port obstruction}
                  && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
            if {$scope eq "port"} {
                dict with lef pins $pin {
                    lappend rects [list $layer $x1 $y1 $x2 $y2]
                }
            }
        } elseif {[regexp {^END( (\S+))?$} $line -> - name] && [llength $context] > 0} {
            set context [lrange $context 0 end-1]
        } else {
            fail "$path, line $number: cannot read '$line'"
        }
    }
    foreach key {macro class size} {
        if {![dict exists $lef $key]} {
            fail "$path has no $key"
        }
    }
    return $lef
}
set lef [read_lef $lef_path]

# Outline
set width [microns [$die xMax] [$die xMin]]
set height [microns [$die yMax] [$die yMin]]
lassign [dict get $lef size] lef_width lef_height
result outline [expr {[dict get $lef macro] eq $level && [dict get $lef class] eq "BLOCK"
                      && abs($lef_width - $width) <= $tolerance && abs($lef_height - $height) <= $tolerance}] \
    [format "MACRO %s, CLASS %s, SIZE %s BY %s um; die %.3f x %.3f um" [dict get $lef macro] \
        [dict get $lef class] $lef_width $lef_height $width $height]

# Pins
# Every block pin shape is in the abstract on the same layer and place,
# within one database unit, with the same direction and use, and the
# abstract has no pin of its own. Edges are counted for the report.
proc edge {x1 y1 x2 y2 width height} {
    global tolerance
    if {$y2 >= $height - $tolerance} { return north }
    if {$y1 <= $tolerance} { return south }
    if {$x1 <= $tolerance} { return west }
    if {$x2 >= $width - $tolerance} { return east }
    return inside
}

set wrong {}
set edges {}
set shapes 0
set pins [dict get $lef pins]
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {![dict exists $pins $name]} {
        lappend wrong "$name missing"
        continue
    }
    set lef_pin [dict get $pins $name]
    dict unset pins $name
    if {[dict get $lef_pin direction] ne [$bterm getIoType] || [dict get $lef_pin use] ne [$bterm getSigType]} {
        lappend wrong "$name [dict get $lef_pin direction] [dict get $lef_pin use],\
            not [$bterm getIoType] [$bterm getSigType]"
    }
    set rects [dict get $lef_pin rects]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set shape [list [microns [$box xMin] [$die xMin]] [microns [$box yMin] [$die yMin]] \
                           [microns [$box xMax] [$die xMin]] [microns [$box yMax] [$die yMin]]]
            set found -1
            for {set i 0} {$i < [llength $rects]} {incr i} {
                lassign [lindex $rects $i] lef_layer x1 y1 x2 y2
                if {$lef_layer ne $layer} {
                    continue
                }
                set offsets {}
                foreach a [list $x1 $y1 $x2 $y2] b $shape {
                    lappend offsets [expr {abs($a - $b)}]
                }
                if {[tcl::mathfunc::max {*}$offsets] <= $tolerance} {
                    set found $i
                    break
                }
            }
            if {$found < 0} {
                lappend wrong [format "%s on %s at %.3f %.3f %.3f %.3f not in the abstract" $name $layer {*}$shape]
                continue
            }
            set match [lindex $rects $found]
            set rects [lreplace $rects $found $found]
            if {[$bterm getSigType] ni {POWER GROUND}} {
                set side [edge {*}$shape $width $height]
                set lef_side [edge {*}[lrange $match 1 4] $lef_width $lef_height]
                if {$side ne $lef_side} {
                    lappend wrong "$name on the $side edge, $lef_side in the abstract"
                }
                dict incr edges "$side $layer"
            }
        }
    }
    if {[llength $rects] > 0} {
        lappend wrong "$name has [llength $rects] shapes in the abstract that the database lacks"
    }
}
foreach name [dict keys $pins] {
    lappend wrong "$name only in the abstract"
}
set counts {}
foreach key [lsort [dict keys $edges]] {
    lappend counts "[dict get $edges $key] $key"
}
set message "[llength [$block getBTerms]] pins with $shapes shapes as in the database,\
    signal pins by edge and layer: [join $counts {, }]"
if {[llength $wrong] > 0} {
    set message "[llength $wrong] differences[examples $wrong]"
}
result pins [expr {$shapes > 0 && [llength $wrong] == 0}] $message

# Supply pins
# The supply pins are straps on the level's pin layer that run across the
# core, so that the next level's straps cross every one of them. The top's
# drop analysis feeds the grid at bump points, and each of those must lie
# on a pin of its net.
set problems {}
set straps {}
foreach net {VDD VSS} use {POWER GROUND} {
    dict set straps $net {}
    if {![dict exists $lef pins $net]} {
        lappend problems "$net has no pin"
        continue
    }
    set lef_pin [dict get $lef pins $net]
    if {[dict get $lef_pin use] ne $use || [llength [dict get $lef_pin rects]] == 0} {
        lappend problems "$net has no $use pin"
        continue
    }
    set core_x1 [microns [$core xMin] [$die xMin]]
    set core_y1 [microns [$core yMin] [$die yMin]]
    set core_x2 [microns [$core xMax] [$die xMin]]
    set core_y2 [microns [$core yMax] [$die yMin]]
    foreach rect [dict get $lef_pin rects] {
        lassign $rect layer x1 y1 x2 y2
        set across [expr {($x1 <= $core_x1 + $tolerance && $x2 >= $core_x2 - $tolerance)
                          || ($y1 <= $core_y1 + $tolerance && $y2 >= $core_y2 - $tolerance)}]
        if {$layer ne $supply_pin_layer || !$across} {
            lappend problems "$net strap on $layer at $x1 $y1 $x2 $y2"
        }
    }
    dict set straps $net [dict get $lef_pin rects]
}
set points 0
set in_sources 0
foreach line [split [read_file signoff/$level.toml] \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> source_net]} {
        set in_sources 1
    } elseif {$in_sources && [regexp {^\s*\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\],?$} $line -> layer x y]} {
        incr points
        set on 0
        if {![dict exists $straps $source_net]} {
            fail "signoff/$level.toml feeds $source_net, which is no supply net of $level"
        }
        foreach rect [dict get $straps $source_net] {
            lassign $rect strap_layer x1 y1 x2 y2
            if {$strap_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set on 1
                break
            }
        }
        if {!$on} {
            lappend problems "$source_net bump point at $x $y on $layer is on no pin"
        }
    } elseif {$in_sources && [regexp {^\s*\]$} $line]} {
        set in_sources 0
    } elseif {$in_sources} {
        fail "signoff/$level.toml: cannot read the source line '$line'"
    }
}
set message "[llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps on\
    $supply_pin_layer"
if {[llength $problems] == 0} {
    append message " across the core"
}
if {$points > 0} {
    append message ", $points bump points of the drop analysis checked"
}
if {[llength $problems] > 0} {
    append message "; [join [lrange $problems 0 3] {; }]"
}
result supply [expr {[llength $problems] == 0}] $message

# Timing models
# Each corner's Liberty is read line by line into groups and attributes.
# The clock port of the function mode must carry the insertion delay of
# the level's tree (the minimum and maximum clock tree paths, in that
# order), and every input of the abstract a capacitance.
proc read_liberty {path} {
    set stack {}
    set number 0
    set current {}
    foreach line [split [read_file $path] \n] {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind name]} {
            lappend stack [list $kind [string trim $name {" }] $current]
            set current [dict create]
        } elseif {$line eq "\}"} {
            if {[llength $stack] == 0} {
                fail "$path, line $number: unmatched brace"
            }
            lassign [lindex $stack end] kind name parent
            set stack [lrange $stack 0 end-1]
            dict lappend parent groups [list $kind $name $current]
            set current $parent
        } elseif {[regexp {^(\w+)\s*:\s*(.*)$} $line -> key value]} {
            dict set current $key [string trim [string trimright $value "; "] {" }]
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            dict set current $key [string trim $value {" }]
        } else {
            fail "$path, line $number: cannot read '$line'"
        }
    }
    if {[llength $stack] > 0} {
        fail "$path ends inside a group"
    }
    return $current
}

proc groups {parent kind} {
    set found {}
    if {[dict exists $parent groups]} {
        foreach group [dict get $parent groups] {
            if {[lindex $group 0] eq $kind} {
                lappend found $group
            }
        }
    }
    return $found
}

proc scalar {timing} {
    foreach group [groups $timing cell_rise] {
        set values [dict get [lindex $group 2] values]
        if {[string is double -strict $values]} {
            return $values
        }
    }
    return ""
}

if {![regexp -line {^create_clock\s.*\[get_ports\s+(\w+)\]} [read_file constraints/$level.func.sdc] -> clock_port]} {
    fail "no clock in constraints/$level.func.sdc"
}
set inputs {}
dict for {name lef_pin} [dict get $lef pins] {
    if {[dict get $lef_pin direction] eq "INPUT" && [dict get $lef_pin use] in {SIGNAL CLOCK}} {
        lappend inputs $name
    }
}
foreach corner {slow typical fast} {
    set library [read_liberty $views/${level}_$corner.lib]
    set problems {}
    set library_group [lindex [groups $library library] 0]
    set cell [lindex [groups [lindex $library_group 2] cell] 0]
    if {[lindex $library_group 1] ne "${level}_$corner" || [lindex $cell 1] ne $level} {
        result models/$corner 0 "library [lindex $library_group 1] and cell [lindex $cell 1],\
            not ${level}_$corner and $level"
        continue
    }
    set pins {}
    foreach bus [groups [lindex $cell 2] bus] {
        foreach pin [groups [lindex $bus 2] pin] {
            dict set pins [lindex $pin 1] [lindex $pin 2]
        }
    }
    foreach pin [groups [lindex $cell 2] pin] {
        dict set pins [lindex $pin 1] [lindex $pin 2]
    }

    set insertion {}
    if {![dict exists $pins $clock_port] || ![dict exists $pins $clock_port clock]
        || [dict get $pins $clock_port clock] ne "true"} {
        lappend problems "no clock pin $clock_port"
    } else {
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set value ""
            foreach timing [groups [dict get $pins $clock_port] timing] {
                if {[dict exists [lindex $timing 2] timing_type]
                    && [dict get [lindex $timing 2] timing_type] eq $type} {
                    set value [scalar [lindex $timing 2]]
                }
            }
            if {$value eq "" || $value <= 0} {
                lappend problems "$clock_port has no $type above zero"
            } else {
                lappend insertion [format %.1f $value]
            }
        }
        if {[llength $insertion] == 2 && [lindex $insertion 0] > [lindex $insertion 1]} {
            lappend problems "$clock_port min_clock_tree_path [lindex $insertion 0] ps above its max_clock_tree_path [lindex $insertion 1] ps"
        }
    }

    set capacitances {}
    foreach name $inputs {
        if {![dict exists $pins $name capacitance]
            || ![string is double -strict [dict get $pins $name capacitance]]
            || [dict get $pins $name capacitance] <= 0} {
            lappend problems "$name has no capacitance"
        } else {
            lappend capacitances [dict get $pins $name capacitance]
        }
    }
    set message "[llength $capacitances] of [llength $inputs] inputs with capacitance"
    if {[llength $capacitances] > 0} {
        append message [format " (%.2f to %.2f fF)" [tcl::mathfunc::min {*}$capacitances] \
                            [tcl::mathfunc::max {*}$capacitances]]
    }
    if {[llength $insertion] == 2} {
        set message "$clock_port insertion [join $insertion { to }] ps (minimum and maximum clock tree path), $message"
    }
    if {[llength $problems] > 0} {
        append message "; [join [lrange $problems 0 3] {; }]"
    }
    result models/$corner [expr {[llength $problems] == 0}] $message
}

puts "check_abstract: $level [expr {$misses ? "items missed: $misses" : "abstract and timing models agree with the database"}]"
if {$misses} {
    exit 1
}
