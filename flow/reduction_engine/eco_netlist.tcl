# Reduction engine: the slices' scan inputs gated by the scan enable
#
# In the RTL each slice's scan_in is tied to 0, and the stitched chains
# drive it from the top's segment before it. Sign-off compares the slices'
# inputs with the RTL in functional mode (scan_en at 0), where the stitched
# inputs toggle with the functional data (run 018: 32 of 1756 slice inputs
# differ from the RTL). Inside a slice scan_in reaches only the SI pin of
# its segment's first flop, so nothing observable changed, but the inputs
# did. Each slice scan input now comes through an AND2 with the slice's own
# scan_en net, so that it is 0 whenever scan_en is, as in the RTL, and the
# chain passes through it in shift. In functional mode it also stops the
# chain's toggling at the slices' pins.
#
# Sourced by flow/eco.tcl with the block loaded, before the parasitics are
# read. Each gate is placed halfway between the chain's driver and the slice
# pin (at the pin, the chain net from the slice before it reached 521 ps of
# slew at SS in run 023) and legalized with the ECO's other new cells.

set eco_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$eco_gate_master eq "NULL"} {
    error "eco_netlist: AND2x2_ASAP7_75t_R is not in the loaded libraries"
}
set eco_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "reduction_slice"} continue
    set enable [[$inst findITerm scan_en] getNet]
    if {$enable eq "NULL"} {
        error "eco_netlist: [$inst getName]/scan_en is not connected"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {scan_in*} $pin]} continue
        set chain [$iterm getNet]
        if {$chain eq "NULL"} {
            error "eco_netlist: [$inst getName]/$pin is not connected"
        }
        set name [string map {\\ "" [ _ ] ""} "[$inst getName]_${pin}_gate"]
        set gate [odb::dbInst_create $block $eco_gate_master $name]
        set gated [odb::dbNet_create $block ${name}_net]
        [$gate findITerm A] connect $chain
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $gated
        # The gate goes halfway between the chain's driver and the slice's
        # pin, so that neither wire is longer than half the old one.
        set driver_xy {}
        foreach other [$chain getITerms] {
            if {[$other isOutputSignal]} {
                lassign [$other getAvgXY] valid dx dy
                set driver_xy [list $dx $dy]
            }
        }
        foreach port [$chain getBTerms] {
            set box [$port getBBox]
            set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lassign [$iterm getAvgXY] valid x y
        if {[llength $driver_xy] == 2} {
            lassign $driver_xy dx dy
            set x [expr {($x + $dx) / 2}]
            set y [expr {($y + $dy) / 2}]
        }
        $iterm disconnect
        $iterm connect $gated
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr eco_gates
    }
}
if {$eco_gates != 32} {
    error "eco_netlist: $eco_gates slice scan inputs gated, where four slices have 32"
}
puts "ECO netlist: $eco_gates slice scan inputs gated by scan_en"
