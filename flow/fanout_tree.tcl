# Buffer tree for a net of thousands of loads (the scan enable)

# Groups of at most max points, by halving along the wider side
proc bisect {points max} {
    if {[llength $points] <= $max} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max] \
                   [bisect [lrange $sorted $half end] $max]]
}

# Net on the output of an instance, NULL where the output is open
proc output_net {inst_name} {
    foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "$inst_name has no output"
}

# Buffers that repair strung on a net, as instance names
proc downstream_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend found [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# The tree
# A port whose net drives only its own buffer keeps that buffer, and the
# tree hangs below it. Every other buffer below the port goes, and the
# loads are grouped by place into leaves of at most max_fanout pins. Each
# level of buffers is grouped the same way until the root drives at most
# max_fanout of them. The buffers are placed at their groups' centres and
# legalized later with the rest. insert_buffer appends a number to the
# names given, so a new buffer is found as the driver of its first load.
proc tree_root {block port} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [output_net [[lindex $loads 0] getName]]
    }
    return $net
}

proc build_fanout_tree {port buffer_cell max_fanout} {
    set block [ord::get_db_block]
    set old [downstream_buffers [tree_root $block $port]]
    if {[llength $old] > 0} {
        remove_buffers {*}$old
    }
    set net [tree_root $block $port]
    set dbu [$block getDbUnitsPerMicron]
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] valid x y
        if {!$valid} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set load_count [llength $points]
    set level 0
    set added 0
    while {[llength $points] > $max_fanout} {
        set next {}
        set index 0
        foreach group [bisect $points $max_fanout] {
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            set name ${port}_tree_${level}_$index
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                -load_pins [lmap point $group {sta::find_pin [lindex $point 2]}] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            set load [sta::sta_to_db_pin [sta::find_pin [lindex $group 0 2]]]
            set input ""
            foreach iterm [[$load getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                    set input "[$inst getName]/[[[$inst getMaster] findMTerm A] getName]"
                }
            }
            if {$input eq ""} {
                error "insert_buffer made no buffer for $name"
            }
            lappend next [list $x $y $input]
            incr index
            incr added
        }
        set points $next
        incr level
    }
    puts [format "Fanout tree: %s drives %d loads through %d buffers in %d levels (%d buffers removed)" \
        $port $load_count $added $level [llength $old]]
}
