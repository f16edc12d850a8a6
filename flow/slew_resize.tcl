# Drivers of nets over the slew limit, sized up on the session's parasitics
#
# repair_design judges slew on wires that it estimates from placement again,
# whatever parasitics the session holds, so a long net that its estimate puts
# under the limit keeps its driver: on the top's routed wires, 57 pins stayed
# over 320 ps at SS after the ECO of run 023, most of them INVx2 drivers of
# deal nets 175 to 190 um long (up to 452 ps), and an SDFHx1 driving a scan
# chain net to a slice (521 ps at the gate in front of the slice's pin).
# Here the timer reads slew on the parasitics that the session holds (the
# global route's estimate, or the extraction of the routed wires), and the
# driver of each net with a pin over the limit less a margin takes the
# smallest larger size of its own cell that the drive ratio says is enough.
# The net's wires stay as they are, so the timer's figure after the swap
# holds for them, and a few rounds check it again. Clock nets, blocks,
# delay cells and cells held by dont_touch are left out.
#
# Sourced with the design, the constraints and the parasitics loaded.

# Drive size of an ASAP7 cell name: INVx2 2, NAND2xp5 0.5, BUFx12f 12,
# NAND2x1p5 1.5. Empty when the name does not follow the pattern.
proc slew_cell_size {name} {
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base size flavor vt]} {
        return {}
    }
    set value [string map {p .} $size]
    if {[string index $value 0] eq "."} {
        set value "0$value"
    }
    return [list $base $value $vt]
}

# Sizes of every loaded master, by base name and threshold flavour
proc slew_cell_families {} {
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set parsed [slew_cell_size $name]
            if {$parsed eq {}} continue
            lassign $parsed base value vt
            if {[sta::find_liberty_cell $name] eq "NULL" || [sta::find_liberty_cell $name] eq ""} continue
            dict lappend families [list $base $vt] [list $value $name]
        }
    }
    return $families
}

# The pins of a net with their worst slew at any corner, in seconds. A
# block's pins have no slew limit in its timing model and are left out.
proc slew_net_worst {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set pin [sta::find_pin [$iterm getName /]]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        set slew [sta::time_ui_sta $slew]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$iterm getName /]
        }
    }
    return [list $worst $worst_pin]
}

# limit in seconds, margin in percent under it. Returns the number of
# drivers resized; the names go to the session's log.
proc resize_slew_drivers {limit margin {rounds 3}} {
    set block [ord::get_db_block]
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    set families [slew_cell_families]
    set resized 0
    set skipped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        set over 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    break
                }
            }
            if {$driver eq ""} continue
            lassign [slew_net_worst $net] worst worst_pin
            if {$worst <= $target} continue
            incr over
            set inst [$driver getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || [$inst isDoNotTouch] || [string match HB* $name]} {
                dict set skipped [$net getName] "$name, [format %.1f [expr {$worst * 1e12}]] ps at $worst_pin"
                continue
            }
            set parsed [slew_cell_size $name]
            if {$parsed eq {}} {
                dict set skipped [$net getName] "$name, [format %.1f [expr {$worst * 1e12}]] ps at $worst_pin"
                continue
            }
            lassign $parsed base value vt
            # The driver's share of the slew falls with its size; the
            # wire's share does not, so the ratio is taken with some room.
            set wanted [expr {$value * $worst / $target * 1.2}]
            set choice ""
            set largest ""
            foreach entry [lsort -real -index 0 [dict get $families [list $base $vt]]] {
                lassign $entry size cell
                if {$size <= $value} continue
                set largest $cell
                if {$choice eq "" && $size >= $wanted} {
                    set choice $cell
                }
            }
            if {$choice eq ""} {
                set choice $largest
            }
            if {$choice eq ""} {
                dict set skipped [$net getName] "$name is the largest, [format %.1f [expr {$worst * 1e12}]] ps at $worst_pin"
                continue
            }
            puts [format "Slew resize: round %d, %s %s to %s, %.1f ps at %s" $round [$inst getName] \
                $name $choice [expr {$worst * 1e12}] $worst_pin]
            replace_cell [$inst getName] $choice
            incr changed
            incr resized
        }
        puts "Slew resize: round $round, $over nets over [format %.1f [expr {$target * 1e12}]] ps, $changed drivers resized"
        if {$changed == 0} break
    }
    dict for {net reason} $skipped {
        puts "Slew resize: $net left, $reason"
    }
    return $resized
}
