# Faulty copies of a level's hand-off inputs for the own checks (openroad; LEVEL, FAULT and OUT set)

set level $::env(LEVEL)
set fault $::env(FAULT)
set out $::env(OUT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/$level/final/final.odb"}]
set views $build/$level/views
file mkdir $out

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# A copy of the abstract and the three timing models, one of them changed
proc copy_views {} {
    global level views out
    foreach file [concat $level.lef [lmap corner {slow typical fast} {string cat ${level}_$corner.lib}]] {
        file copy -force $views/$file $out/$file
    }
}

switch $fault {
    chain {
        # Two neighbouring flops of chain 5 change places in the database:
        # a, b, c becomes b, a, c, so that only the order differs.
        read_db $odb
        set block [ord::get_db_block]
        set flops {}
        set k ""
        foreach line [split [read_file $build/$level/stitch/chains.txt] \n] {
            if {[regexp {^chain (\d+) } $line -> k]} {
                set flops {}
            } elseif {$k == 5 && [regexp {^flop (\S+)$} $line -> name]} {
                lappend flops $name
                if {[llength $flops] == 3} {
                    break
                }
            } elseif {$k == 5} {
                set flops {}
            }
        }
        if {[llength $flops] != 3} {
            error "handoff_fault: no three flops in a row in chain 5"
        }
        set pins {}
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "handoff_fault: no instance $name"
            }
            set iterm [$inst findITerm SI]
            lappend pins [list $iterm [$iterm getNet]]
        }
        lassign $pins a b c
        foreach {pin net} [list [lindex $b 0] [lindex $a 1] [lindex $a 0] [lindex $c 1] [lindex $c 0] [lindex $b 1]] {
            $pin disconnect
            $pin connect $net
        }
        write_db $out/chain.odb
        puts "handoff_fault: [lindex $flops 0] and [lindex $flops 1] of chain 5 swapped in $out/chain.odb"
    }
    pin {
        # in_valid on the layer below its own
        copy_views
        set text [read_file $out/$level.lef]
        set start [string first "PIN in_valid\n" $text]
        set end [string first "END in_valid\n" $text $start]
        if {$start < 0 || $end < 0 || ![regexp {LAYER M(\d) ;} [string range $text $start $end] -> layer]} {
            error "handoff_fault: no in_valid pin in $out/$level.lef"
        }
        set pin [string map [list "LAYER M$layer ;" "LAYER M[expr {$layer - 1}] ;"] [string range $text $start $end]]
        write_file $out/$level.lef [string replace $text $start $end $pin]
        puts "handoff_fault: in_valid moved from M$layer to M[expr {$layer - 1}] in $out/$level.lef"
    }
    supply {
        # The first VDD strap cut to half its length
        copy_views
        set text [read_file $out/$level.lef]
        set start [string first "PIN VDD\n" $text]
        if {$start < 0 || ![regexp -start $start -indices {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text rect]} {
            error "handoff_fault: no VDD strap in $out/$level.lef"
        }
        lassign [string range $text {*}$rect] - x1 y1 x2 y2
        if {$x2 - $x1 > $y2 - $y1} {
            set x2 [format %.3f [expr {($x1 + $x2) / 2.0}]]
        } else {
            set y2 [format %.3f [expr {($y1 + $y2) / 2.0}]]
        }
        write_file $out/$level.lef [string replace $text {*}$rect "RECT  $x1 $y1 $x2 $y2 ;"]
        puts "handoff_fault: first VDD strap cut to $x1 $y1 $x2 $y2 in $out/$level.lef"
    }
    insertion {
        # The fast model without its maximum clock tree path
        copy_views
        set path $out/${level}_fast.lib
        set text [read_file $path]
        set changed [string map {max_clock_tree_path min_clock_tree_path} $text]
        if {$changed eq $text} {
            error "handoff_fault: no max_clock_tree_path in $path"
        }
        write_file $path $changed
        puts "handoff_fault: max_clock_tree_path of $path turned into a second min_clock_tree_path"
    }
    order {
        # The fast model with its two clock tree paths swapped
        copy_views
        set path $out/${level}_fast.lib
        set text [read_file $path]
        set changed [string map {max_clock_tree_path min_clock_tree_path min_clock_tree_path max_clock_tree_path} $text]
        if {$changed eq $text} {
            error "handoff_fault: no clock tree path in $path"
        }
        write_file $path $changed
        puts "handoff_fault: min_clock_tree_path and max_clock_tree_path of $path swapped"
    }
    default {
        error "handoff_fault: FAULT must be chain, pin, supply, insertion or order"
    }
}
