# Instances by Vt flavour in a netlist, or in the database loaded in openroad

namespace eval vt_mix {
    variable classes {LVT RVT SLVT macro other}
    variable keywords {input output inout wire reg tri wand wor supply0 supply1 assign parameter localparam defparam genvar integer}

    proc fail {message} {
        puts stderr "vt_mix: $message"
        exit 1
    }

    # Standard cells by their flavour suffix
    proc classify {cell is_macro} {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
            return [dict get {R RVT L LVT SL SLVT} $suffix]
        }
        return [expr {$is_macro ? "macro" : "other"}]
    }

    # {module {cell count}} for every module of a structural netlist
    proc parse {path} {
        variable keywords
        if {[catch {open $path rb} channel]} {
            fail "can't read $path"
        }
        if {[file extension $path] eq ".gz"} {
            zlib push gunzip $channel
        }
        set text [read $channel]
        close $channel

        regsub -all {/\*.*?\*/} $text " " text
        regsub -all {\(\*.*?\*\)} $text " " text
        regsub -all -line {//.*$} $text " " text

        set modules {}
        regsub -all {\mendmodule\M} $text "\x01" text
        foreach chunk [lrange [split $text "\x01"] 0 end-1] {
            if {![regexp {\mmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*)$} $chunk -> name body]} {
                fail "unparsed module in $path: [string range [string trim $chunk] 0 79]"
            }
            set counts {}
            set statements [lrange [split $body ";"] 1 end]
            foreach statement $statements {
                set statement [string trim $statement]
                if {$statement eq "" || [lindex [split $statement " \t\n("] 0] in $keywords} {
                    continue
                }
                if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> cell instance]} {
                    fail "unparsed statement in module $name of $path: [string range $statement 0 79]"
                }
                dict incr counts $cell
            }
            dict set modules $name $counts
        }
        if {![dict size $modules]} {
            fail "no module in $path"
        }
        return $modules
    }

    # Leaf cell counts below a module
    proc flatten {modules name} {
        set leaves {}
        dict for {cell count} [dict get $modules $name] {
            if {[dict exists $modules $cell]} {
                dict for {leaf number} [flatten $modules $cell] {
                    dict incr leaves $leaf [expr {$count * $number}]
                }
            } else {
                dict incr leaves $cell $count
            }
        }
        return $leaves
    }

    proc netlist_counts {path top} {
        set modules [parse $path]
        if {$top eq ""} {
            set used {}
            dict for {name counts} $modules {
                foreach cell [dict keys $counts] {
                    dict set used $cell 1
                }
            }
            set tops {}
            foreach name [dict keys $modules] {
                if {![dict exists $used $name]} {
                    lappend tops $name
                }
            }
            if {[llength $tops] != 1} {
                fail "name the top module of $path, one of: $tops"
            }
            set top [lindex $tops 0]
        }
        if {![dict exists $modules $top]} {
            fail "no module $top in $path"
        }
        set counts [flatten $modules $top]
        set macros {}
        foreach cell [dict keys $counts] {
            if {![regexp {_ASAP7_75t_} $cell]} {
                dict set macros $cell 1
            }
        }
        return [list $top $counts $macros]
    }

    proc database_counts {} {
        set block [[ord::get_db] getChip]
        if {$block eq "NULL"} {
            fail "no database loaded: openroad -exit -db DATABASE.odb scripts/vt_mix.tcl"
        }
        set block [$block getBlock]
        set counts {}
        set macros {}
        foreach instance [$block getInsts] {
            set master [$instance getMaster]
            dict incr counts [$master getName]
            if {[$master isBlock]} {
                dict set macros [$master getName] 1
            }
        }
        return [list [$block getName] $counts $macros]
    }

    proc report {design counts macros} {
        variable classes
        set totals {}
        foreach class $classes {
            dict set totals $class 0
        }
        set examples {}
        dict for {cell count} $counts {
            set class [classify $cell [dict exists $macros $cell]]
            dict incr totals $class $count
            dict lappend examples $class $cell
        }
        set cells [expr {[dict get $totals LVT] + [dict get $totals RVT] + [dict get $totals SLVT] + [dict get $totals other]}]
        if {$cells + [dict get $totals macro] == 0} {
            fail "no instance in $design"
        }

        puts [format "%-18s %10s %7s" $design instances share]
        foreach class $classes {
            set count [dict get $totals $class]
            set share [expr {$class eq "macro" || $cells == 0 ? "" : [format "%.1f%%" [expr {100.0 * $count / $cells}]]}]
            puts [format "%-18s %10d %7s" $class $count $share]
        }
        puts [format "%-18s %10d" total [expr {$cells + [dict get $totals macro]}]]

        if {[dict get $totals SLVT]} {
            fail "[dict get $totals SLVT] SLVT instances in $design ([join [lsort [dict get $examples SLVT]] {, }])"
        }
    }
}

if {[info commands ::ord::get_db] ne ""} {
    vt_mix::report {*}[vt_mix::database_counts]
} else {
    if {[llength $argv] < 1 || [llength $argv] > 2} {
        vt_mix::fail "usage: tclsh scripts/vt_mix.tcl NETLIST.v \[TOP\]"
    }
    vt_mix::report {*}[vt_mix::netlist_counts [lindex $argv 0] [lindex $argv 1]]
}
