# Drivers near the slew limit on the final wires, swapped to LVT in place
#
# The ECO sizes drivers on the extraction of the wires before it routes
# the block again, 10% under the limit, and the new wires moved a few past
# it: two placement repeaters reached 320.1 and 321.6 ps at SS in run 024.
# Here, on the extraction of the final wires, the driver of each net with a
# pin within the margin of the limit takes the LVT cell of its own name and
# size. The ASAP7 flavours share the cell's outline and pins, so no wire
# moves and the database stays routed; only the implant differs in the GDS.
# A driver that is already LVT, a block or a delay cell is listed and left.
#
# Sourced with the design, the constraints and the extracted parasitics
# loaded. Needs slew_net_worst from flow/slew_resize.tcl.

# limit in seconds, margin in percent under it. Returns the number of
# drivers swapped.
proc swap_vt_slew_drivers {limit margin} {
    set block [ord::get_db_block]
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    set swapped 0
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
        set name [[$inst getMaster] getName]
        set figure [format "%.1f ps at %s" [expr {$worst * 1e12}] $worst_pin]
        if {[[$inst getMaster] isBlock] || [string match HB* $name] || ![regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
            puts "Vt swap: [$net getName] left, $name, $figure"
            continue
        }
        set lvt ${stem}L
        if {[[ord::get_db] findMaster $lvt] eq "NULL"} {
            puts "Vt swap: [$net getName] left, no $lvt, $figure"
            continue
        }
        replace_cell [$inst getName] $lvt
        puts "Vt swap: [$inst getName] $name to $lvt, $figure"
        incr swapped
    }
    puts "Vt swap: $over nets over [format %.1f [expr {$target * 1e12}]] ps, $swapped drivers swapped to LVT"
    return $swapped
}
