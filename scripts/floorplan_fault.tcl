# Slice variants for the floorplan check: mantissa SRAM 0 upright, so that
# its pins face the die edge instead of lanes 0 to 7, or one spare cell
# cluster taken out

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/reduction_slice/place/place.odb
set block [ord::get_db_block]

switch $::env(FAULT) {
    orientation {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
            set name [string map {fakeram_256x128 ""} [$inst getName]]
            if {[regexp {(\d+)\D*$} $name -> group] && $group == 0} {
                $inst setPlacementStatus PLACED
                $inst setOrient R0
                $inst setPlacementStatus LOCKED
            }
        }
        write_db $build/reduction_slice/fault/place.odb
    }
    spare {
        # The first cluster by name goes, with its tie nets. Its gates are
        # freed of dont_touch first, which refuses their removal (ODB-0362).
        set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]
        if {![regexp {^spare_(\d+)_(\d+)_} [[lindex $spares 0] getName] -> r c]} {
            error "no spare cell cluster in the placed slice"
        }
        foreach inst $spares {
            if {[string match spare_${r}_${c}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
        foreach tie {low high} {
            odb::dbNet_destroy [$block findNet spare_${r}_${c}_$tie]
        }
        puts "floorplan_fault: spare cell cluster $r $c removed"
        write_db $build/reduction_slice/fault/spare.odb
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
