# Release 1.2 ECO: the per-slot abort, patched into release 1.1's routed top
#
# The logic that eco/abort/rtl.patch adds is built here from library cells,
# on nets found by the names of the registers and SRAM pins that release 1.1
# already has. ABC's gates and nets carry synthesis numbers, so every tap is
# taken at a register's QN or at an SRAM pin, never on an inner gate. The
# equivalence check proves the result against the patched RTL resynthesized.
# No released cell is moved, resized or removed, and only fill cells give
# way to the new ones.

set ::clock_tree_built 1
set stage_input start/final.odb
source flow/common.tcl
set reports $build/$level/patch
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release 1.1's cells and the pins of its nets, for the routing stage and
# the record
set channel [open $reports/released_cells.txt w]
foreach inst [$block getInsts] {
    set released([$inst getName]) 1
    puts $channel [list [$inst getName]]
}
close $channel
set channel [open $reports/released_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $channel [concat [list [$net getName]] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]]
}
close $channel

# Cells
set new_cells {}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name in the loaded libraries"
    }
    return $master
}

proc released_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: release 1.1 has no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[released_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# A cell with its pins on the given nets, and its output on a new net of
# the cell's name unless the output is listed
proc cell {name master_name pins {output Y}} {
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::new_cells $inst
    if {$output eq ""} {
        return $inst
    }
    set net [new_net ${name}_net]
    [$inst findITerm $output] connect $net
    return $net
}

# A released register's output, true and inverted
proc inverted {register} {
    return [pin_net $register QN]
}

proc true_output {register} {
    global true_outputs
    if {![info exists true_outputs($register)]} {
        set name eco_q_[regsub -all {[^A-Za-z0-9]+} $register _]
        set true_outputs($register) [cell $name INVx1_ASAP7_75t_R [list A [inverted $register]]]
    }
    return $true_outputs($register)
}

# Registers that the decode reads
set input_valid u_ingress.input_valid_reg
set ready_seen u_ingress.ready_seen_reg
set input_sop u_ingress.input_sop_reg
set type_bits [lmap bit {0 1 2 3} {format {u_ingress.input_data\[%d\]_reg} $bit}]
set address_bits [lmap bit {0 1 2 3 4 5 6 7} {format {register_address\[%d\]_reg} $bit}]
set value_bits [lmap bit {0 1 2 3 4 5 6} {format {register_value\[%d\]_reg} $bit}]
set core_reset core_rst_n_reg
set sweep_busy sweep_busy_reg

# Header decode
# A header in the input register: valid, taken while in_ready was high, and
# marked as a packet's first flit.
set header [cell eco_header AND3x1_ASAP7_75t_R [list A [true_output $input_valid] \
    B [true_output $ready_seen] C [true_output $input_sop]]]
set type_write [cell eco_type_write AND4x1_ASAP7_75t_R [list A [inverted [lindex $type_bits 0]] \
    B [true_output [lindex $type_bits 1]] C [inverted [lindex $type_bits 2]] D [inverted [lindex $type_bits 3]]]]
set type_read [cell eco_type_read AND4x1_ASAP7_75t_R [list A [true_output [lindex $type_bits 0]] \
    B [true_output [lindex $type_bits 1]] C [inverted [lindex $type_bits 2]] D [inverted [lindex $type_bits 3]]]]
set address_top_low [cell eco_address_top_low AND3x1_ASAP7_75t_R [list A [inverted [lindex $address_bits 5]] \
    B [inverted [lindex $address_bits 6]] C [inverted [lindex $address_bits 7]]]]
set address_low [cell eco_address_low AND4x1_ASAP7_75t_R [list A $address_top_low \
    B [inverted [lindex $address_bits 2]] C [inverted [lindex $address_bits 3]] D [inverted [lindex $address_bits 4]]]]

# SLOT_ABORT (0x02) and COUNTER_CLEAR (0x01) writes, and ABORTS (0x18) reads
set write_low [cell eco_write_low AND3x1_ASAP7_75t_R [list A $header B $type_write C $address_low]]
set abort_request [cell eco_abort_request AND3x1_ASAP7_75t_R [list A $write_low \
    B [true_output [lindex $address_bits 1]] C [inverted [lindex $address_bits 0]]]]
set counter_clear [cell eco_counter_clear AND3x1_ASAP7_75t_R [list A $write_low \
    B [inverted [lindex $address_bits 1]] C [true_output [lindex $address_bits 0]]]]
set address_aborts [cell eco_address_aborts AND5x1_ASAP7_75t_R [list A $address_top_low \
    B [true_output [lindex $address_bits 3]] C [true_output [lindex $address_bits 4]] \
    D [inverted [lindex $address_bits 2]] E [inverted [lindex $address_bits 1]]]]
set read_aborts [cell eco_read_aborts AND4x1_ASAP7_75t_R [list A $header B $type_read \
    C $address_aborts D [inverted [lindex $address_bits 0]]]]

# Clocks and scan enables
# A new register takes the clock leaf and scan enable net of a released
# register beside it in the same module.
set slot_clock [pin_net u_slot_controller.write_back_reg CLK]
set slot_scan_enable [pin_net u_slot_controller.write_back_reg SE]
set counter_gate {u_config_counters.g_counter\[7\].u_counter_gate.u_icg}
set counter_root_clock [pin_net $counter_gate CLK]
set counter_scan_enable [pin_net $counter_gate SE]
set scan_tie [$block findNet scan_tie_low]

proc flop {name d clock scan_enable} {
    set inst [cell $name SDFHx1_ASAP7_75t_R [list D $d CLK $clock SE $scan_enable] ""]
    set qn [new_net ${name}_qn]
    [$inst findITerm QN] connect $qn
    return $inst
}

# Abort registers in the slot controller
set core_running [true_output $core_reset]
set pending_d [cell eco_abort_pending_d AND2x2_ASAP7_75t_R [list A $abort_request B $core_running]]
set pending [flop u_slot_controller.abort_pending_reg $pending_d $slot_clock $slot_scan_enable]
set slot_flops {}
foreach register $value_bits bit {0 1 2 3 4 5 6} {
    lappend slot_flops [flop [format {u_slot_controller.abort_slot\[%d\]_reg} $bit] [true_output $register] \
        $slot_clock $slot_scan_enable]
}

# Bitmap SRAM
# In the cycle after an abort, outside a sweep, the slot's bitmap is
# written with zero. The SRAM's released pin nets are kept as the inputs of
# the new gates in front of the pins.
set pending_q [cell eco_abort_pending_q INVx1_ASAP7_75t_R [list A [[$pending findITerm QN] getNet]]]
set abort_write [cell eco_abort_write AND2x2_ASAP7_75t_R [list A $pending_q B [inverted $sweep_busy]]]
set abort_idle [cell eco_abort_idle INVx1_ASAP7_75t_R [list A $abort_write]]
set sram [released_inst u_slot_controller.u_bitmap_sram.u_ram]

proc sram_input {pin master_name pins} {
    global sram
    set iterm [$sram findITerm $pin]
    set name eco_[regsub -all {[^A-Za-z0-9]+} $pin _]
    set net [cell $name $master_name [concat [list A [$iterm getNet]] $pins]]
    $iterm disconnect
    $iterm connect $net
}

sram_input ce_in OR2x2_ASAP7_75t_R [list B $abort_write]
sram_input we_in OR2x2_ASAP7_75t_R [list B $abort_write]
# The SRAM's pins need 50 ps of hold, and the slot's path from its own
# register is two gates short of that at FF (6.6 ps in the first trial), so
# each bit goes through a delay cell. The hold repair does not mend it,
# since a cell at the pin would delay the released address path too.
for {set bit 0} {$bit < 7} {incr bit} {
    set slot_bit [cell eco_abort_slot_q_$bit INVx1_ASAP7_75t_R \
        [list A [[[lindex $slot_flops $bit] findITerm QN] getNet]]]
    set slot_bit [cell eco_abort_slot_delay_$bit HB2xp67_ASAP7_75t_R [list A $slot_bit]]
    set iterm [$sram findITerm "addr_in\[$bit\]"]
    set net [cell eco_addr_in_$bit AO22x1_ASAP7_75t_R \
        [list A1 [$iterm getNet] A2 $abort_idle B1 $slot_bit B2 $abort_write]]
    $iterm disconnect
    $iterm connect $net
}
for {set bit 0} {$bit < 64} {incr bit} {
    sram_input "wd_in\[$bit\]" AND2x2_ASAP7_75t_R [list B $abort_idle]
}

# ABORTS counter
# Like the released counters it is clocked only when it counts, clears or
# resets. With the clock on, a count that is not cleared goes up by one.
# The gate takes the padded clock branch of counter 7's gate and drives its
# registers through a root and four leaf buffers, as the tree builder gave
# the released counters. Without the buffers the new registers were clocked
# 90 ps ahead of their neighbours at FF, and with the gate on a register
# leaf instead, 207 ps behind them at SS, so that six scan hops into them
# missed hold by up to 24.5 ps after routing (first trials).
set counter_load [cell eco_abort_load OR3x1_ASAP7_75t_R [list A [inverted $core_reset] \
    B $counter_clear C $abort_request]]
set gated_clock [new_net u_config_counters.abort_clk]
cell u_config_counters.u_abort_gate.u_icg ICGx2_ASAP7_75t_R [list CLK $counter_root_clock ENA $counter_load \
    SE $counter_scan_enable GCLK $gated_clock] ""
set clock_root [cell eco_abort_clkbuf_root BUFx12_ASAP7_75t_L [list A $gated_clock]]
for {set leaf 0} {$leaf < 4} {incr leaf} {
    set counter_leaf($leaf) [cell eco_abort_clkbuf_leaf_$leaf BUFx12_ASAP7_75t_L [list A $clock_root]]
}
set clear_idle [cell eco_clear_idle INVx1_ASAP7_75t_R [list A $counter_clear]]
set counter_keep [cell eco_abort_keep AND2x2_ASAP7_75t_R [list A $core_running B $clear_idle]]

set count_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    set name [format {u_config_counters.abort_count\[%d\]_reg} $bit]
    set inst [cell $name SDFHx1_ASAP7_75t_R [list CLK $counter_leaf([expr {$bit / 8}]) SE $counter_scan_enable] ""]
    set qn [new_net ${name}_qn]
    [$inst findITerm QN] connect $qn
    lappend count_flops $inst
    set count_inverted($bit) $qn
    set count($bit) [cell eco_abort_count_q_$bit INVx1_ASAP7_75t_R [list A $qn]]
}

# Carries in groups of four bits: a group's carry is the AND of every
# lower group, and a bit's the AND of its group's carry and the lower bits
# in its group.
for {set group 0} {$group < 8} {incr group} {
    set base [expr {4 * $group}]
    set group_all($group) [cell eco_abort_group_$group AND4x1_ASAP7_75t_R [list A $count($base) \
        B $count([expr {$base + 1}]) C $count([expr {$base + 2}]) D $count([expr {$base + 3}])]]
}
set group_carry(1) $group_all(0)
for {set group 2} {$group < 8} {incr group} {
    set group_carry($group) [cell eco_abort_group_carry_$group AND2x2_ASAP7_75t_R \
        [list A $group_carry([expr {$group - 1}]) B $group_all([expr {$group - 1}])]]
}
for {set bit 0} {$bit < 32} {incr bit} {
    set group [expr {$bit / 4}]
    set base [expr {4 * $group}]
    set lower {}
    for {set other $base} {$other < $bit} {incr other} {
        lappend lower $count($other)
    }
    if {$group > 0} {
        set lower [linsert $lower 0 $group_carry($group)]
    }
    set flop [lindex $count_flops $bit]
    if {[llength $lower] == 0} {
        set next $count_inverted($bit)
    } else {
        switch [llength $lower] {
            1 {set carry [lindex $lower 0]}
            2 {set carry [cell eco_abort_carry_$bit AND2x2_ASAP7_75t_R [list A [lindex $lower 0] B [lindex $lower 1]]]}
            3 {set carry [cell eco_abort_carry_$bit AND3x1_ASAP7_75t_R [list A [lindex $lower 0] B [lindex $lower 1] \
                C [lindex $lower 2]]]}
            4 {set carry [cell eco_abort_carry_$bit AND4x1_ASAP7_75t_R [list A [lindex $lower 0] B [lindex $lower 1] \
                C [lindex $lower 2] D [lindex $lower 3]]]}
        }
        # q xor carry, from the inverted output
        set next [cell eco_abort_sum_$bit XNOR2x1_ASAP7_75t_R [list A $count_inverted($bit) B $carry]]
    }
    set d [cell eco_abort_next_$bit AND2x2_ASAP7_75t_R [list A $next B $counter_keep]]
    [$flop findITerm D] connect $d
}

# Read value
# Release 1.1 reads 0x18 as 0, so the count is ORed into each bit of the
# response value register in front of its released D net. The count's
# registers are clocked up to 90 ps ahead of the response register at FF,
# so each bit comes through a delay cell (+5.6 ps of hold on placement
# estimates without it, -2.8 ps in a first trial).
for {set bit 0} {$bit < 32} {incr bit} {
    set register [released_inst [format {response_value\[%d\]_reg} $bit]]
    set iterm [$register findITerm D]
    set count_delayed [cell eco_response_delay_$bit HB1xp67_ASAP7_75t_R [list A $count($bit)]]
    set net [cell eco_response_value_$bit AO21x1_ASAP7_75t_R [list A1 $read_aborts A2 $count_delayed B [$iterm getNet]]]
    $iterm disconnect
    $iterm connect $net
}

# Every new cell is a power consumer on the released rails
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            $iterm setSpecial
        }
    }
}
global_connect
puts "ECO: [llength $new_cells] cells added by the netlist patch"

# Scan
# Each new register goes into the chain in front of the released chain
# register nearest to it, which then takes its scan input from the new
# one. The new register keeps the released hop, hold buffers and all,
# behind a delay cell of its own. The released hop's net stays closed to
# the hold repair, and the delay cell's new net is open to it (the new
# registers are clocked up to 60 ps after their chain neighbours). The chain
# record follows.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Initial places: each new cell at the mean of the released pins it
# reaches, directly or through other new cells, in a few rounds.
proc place_new_cells {} {
    global new_cells released
    set placed {}
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $new_cells {
            if {[dict exists $placed [$inst getName]]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set name [$other_inst getName]
                    if {[info exists released($name)] || [dict exists $placed $name]} {
                        lassign [centre $other_inst] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] == 0} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
    foreach inst $new_cells {
        if {![dict exists $placed [$inst getName]]} {
            error "eco: no place found for [$inst getName]"
        }
    }
}
place_new_cells

set channel [open $::env(RELEASE_CHAINS)]
set record [split [string trim [read $channel]] \n]
close $channel
set chain_members {}
foreach line $record {
    if {[regexp {^flop (\S+)$} $line -> name]} {
        dict set chain_members $name 1
    }
}
set new_flops [concat [list $pending] $slot_flops $count_flops]
set taken {}
set insert_before {}
foreach flop $new_flops {
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    dict for {name unused} $chain_members {
        if {[dict exists $taken $name]} continue
        set member [$block findInst $name]
        if {$member eq "NULL"} {
            error "eco: chain register $name of the release's chain record is not in the block"
        }
        lassign [centre $member] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    dict set taken $best 1
    dict set insert_before $best [$flop getName]
    set member_si [[$block findInst $best] findITerm SI]
    set hop [$member_si getNet]
    $member_si disconnect
    set hop_name eco_scan_hop_[llength [dict keys $taken]]
    set hop_delay [cell $hop_name HB1xp67_ASAP7_75t_R [list A $hop]]
    set hop_cell [$block findInst $hop_name]
    $hop_cell setLocation $x $y
    $hop_cell setPlacementStatus PLACED
    [$flop findITerm SI] connect $hop_delay
    $member_si connect [[$flop findITerm QN] getNet]
    puts [format "ECO scan: %s in front of %s, %.1f um apart" [$flop getName] $best \
        [expr {double($best_distance) / $dbu}]]
}

# Chain record, with the new registers in their places
set chains {}
set chain -1
foreach line $record {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chains $chain {}
        continue
    }
    if {$chain < 0} continue
    if {[regexp {^flop (\S+)$} $line -> name] && [dict exists $insert_before $name]} {
        dict lappend chains $chain "flop [dict get $insert_before $name]"
    }
    dict lappend chains $chain $line
}
file mkdir $build/$level/stitch
set channel [open $build/$level/stitch/chains.txt w]
puts $channel "# Generated by eco/abort/patch.tcl: scan chains of $level from scan_in to scan_out,\
    release 1.1's with the ECO's registers"
dict for {chain lines} $chains {
    set parity 0
    set length 0
    foreach line $lines {
        switch [lindex $line 0] {
            flop {
                set parity [expr {$parity ^ 1}]
                incr length
            }
            segment {
                set parity [expr {$parity ^ [lindex $line 3]}]
                incr length [lindex $line 2]
            }
            default {
                error "eco: chain record line '$line' is not understood"
            }
        }
    }
    puts $channel "chain $chain length $length parity $parity"
    puts $channel [join $lines \n]
    puts "ECO scan: chain $chain, $length registers, parity $parity"
}
close $channel

# Fill
# The fill cells are taken out for the legalization and the routing, and
# the final stage puts back every one that no new cell overlaps, under its
# own name and in its own place.
set channel [open $reports/fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    puts $channel [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill_count
}
close $channel
puts "ECO: $fill_count fill cells taken out"

# Legalization
# Every released cell is locked, so that only the new cells move.
proc legalize {} {
    global block released
    set held {}
    foreach inst [$block getInsts] {
        if {![info exists released([$inst getName])]} continue
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}
legalize

# Repair of the new logic
# Released cells and nets are kept from the repair, so that it buffers and
# sizes only what the patch added. Released nets take release 1.1's
# extracted parasitics, and the new ones are estimated from placement.
foreach inst [$block getInsts] {
    if {[info exists released([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set new_net 1
    foreach iterm [$net getITerms] {
        if {[info exists released([[$iterm getInst] getName])] && [$iterm isOutputSignal]} {
            set new_net 0
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        set new_net 0
    }
    if {!$new_net} {
        $net setDoNotTouch 1
    }
}
read_constraints func
estimate_parasitics -placement
foreach view_corner $corners {
    read_spef -corner $view_corner $::env(RELEASE_SPEF)
}
report_corners $reports patched

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
# The hold repair inserts delay cells only, on new nets: the released
# cells are freed for it, so that it may put a cell in front of a released
# register's scan input that a new register now drives.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 25
set_case_analysis 0 [get_ports scan_en]
legalize
check_placement -verbose
estimate_parasitics -placement
foreach view_corner $corners {
    read_spef -corner $view_corner $::env(RELEASE_SPEF)
}
report_corners $reports repaired

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set channel [open $reports/new_cells.txt w]
set added 0
foreach inst [$block getInsts] {
    if {[info exists released([$inst getName])]} continue
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    incr added
}
close $channel
puts "ECO: $added cells added, with the repair's buffers"
write_db $build/$level/patch/patch.odb
