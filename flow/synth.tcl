# Synthesis of one level to the SLVT-free ASAP7 cells at the slow corner
yosys -import
package require json

set level $::env(LEVEL)
set out $::env(OUT)
source [file join $::env(CELLS) cells.tcl]

set channel [open $::env(DESIGN)]
set design [json::json2dict [read $channel]]
close $channel

proc count {selection} {
    return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

# Cell and SRAM views
foreach path $lib_files(slow) {
    read_liberty -lib $path
}
# A hardened level among the macros is read as a black box below, not from the kit.
foreach macro [dict get $design macros] {
    if {$macro in $::env(BLACKBOXES)} {
        continue
    }
    read_liberty -lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM $macro.lib]
}

# RTL
# Hardened blocks below this level keep only their ports.
set slang_args [list --threads $::env(THREADS) --top $level --ignore-assertions]
foreach block $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $level

# read_slang copies the genvars of a black box's body onto its instances as
# parameters. We drop them, so that the netlist instantiates the plain block.
foreach block $::env(BLACKBOXES) {
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$block]] {
        setparam -unset $name t:$block
    }
}

# Generic synthesis
# Adders take the platform's Kogge-Stone carry map instead of the kit's full adders.
synth -top $level -flatten -noabc -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
opt -purge

# Registers named after their outputs, for the equivalence check
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flip-flops
# Both flavours of a flop have the same area, so we name the RVT view alone rather
# than leave the choice to the order of the libraries.
set dont_use_args [concat {*}[lmap cell $dont_use_synthesis {list -dont_use $cell}]]
set seq_files [lsearch -all -inline -regexp $lib_files(slow) {_SEQ_RVT_}]
dfflibmap {*}[concat {*}[lmap path $seq_files {list -liberty $path}]] {*}$dont_use_args
opt

# Logic for delay at the slow corner
# ABC's default script keeps long OR chains (the slot controller's count mask) as
# they are. Rounds of SOP balancing (&if -g) shorten them for about 7% more area.
set constraints [file join $out abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

set target 1111
set script [file join $out abc.script]
set channel [open $script w]
puts $channel "&get -n\n&st\n&dch\n&nf -D $target"
foreach round {1 2 3} {
    puts $channel "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf -D $target"
}
puts $channel "&put\nbuffer -c\ntopo\nstime -c\nupsize -c -D $target\ndnsize -c -D $target\nstime -p"
close $channel

set liberty_args [concat {*}[lmap path $lib_files(slow) {list -liberty $path}]]
setundef -zero
abc -script $script -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Reports
tee -q -o [file join $out stat.txt] stat {*}$liberty_args
set cells [count {t:*_ASAP7_75t_*}]
set buffers [count {t:BUFx*_ASAP7_75t_* t:HB*_ASAP7_75t_*}]
set ties [count {t:TIE*_ASAP7_75t_*}]
set channel [open [file join $out cells.txt] w]
puts $channel "cells $cells"
puts $channel "logic_cells [expr {$cells - $buffers - $ties}]"
puts $channel "flops [count {t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*}]"
puts $channel "clock_gates [count {t:ICG*_ASAP7_75t_*}]"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "macros [expr {[count {t:*}] - $cells}]"
close $channel

write_verilog -noattr -noexpr -nohex -nodec [file join $out synth.v]
