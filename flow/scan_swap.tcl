# Scan stage: every DFFHQN becomes the SDFH flop of its drive and flavour

set stage_input pdn/pdn.odb
source flow/common.tcl
file mkdir $build/$level/scan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in $level"
}

# Scan input tie
# Every SI is held low until the chains are stitched after placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $scan_tie_net

# Flop swap
# The new flop takes the old one's name, so that equivalence and the chain
# stitching find it again.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_([LR])$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|SDF)} $master_name]} {
            error "[$inst getName] is a $master_name, but only DFFHQN flops are swapped"
        }
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_tie_net
    incr swapped
}
if {$swapped == 0} {
    error "no DFFHQN flop found in $level"
}
puts "Scan: $swapped flops swapped to SDFH"

# Tie cells
# Each tie input gets a tie cell of its own, so that no repair buffers a tie
# net across the die (at the top, 10,000 SI pins on one net kept repair busy
# for over 20 minutes). The ties are left unplaced, because repair_tie_fanout
# puts them where the still unplaced loads sit, and global placement places
# them beside their loads.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}
global_connect

write_db $build/$level/scan/scan.odb
