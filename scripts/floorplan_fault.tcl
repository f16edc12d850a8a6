# Slice variant for the floorplan check: mantissa SRAM 0 upright, so that its
# pins face the die edge instead of lanes 0 to 7

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/reduction_slice/place/place.odb

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [string map {fakeram_256x128 ""} [$inst getName]]
    if {[regexp {(\d+)\D*$} $name -> group] && $group == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
    }
}

write_db $build/reduction_slice/fault/place.odb
