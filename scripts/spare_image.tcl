# Picture of a level's spare cell clusters, for the documents
# The viewer can only highlight in its window, so a scratch session takes
# out every cell but the spares, the macros and the hardened blocks, and
# draws what is left without wires. Nothing is written back.
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/$level/final/final.odb"}]
set output [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/$level/final/spares.png"}]
source flow/$level/settings.tcl
read_db $database
set block [ord::get_db_block]

set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
if {$spares == 0} {
    error "no spare cells in $database"
}
puts "Spare picture: $spares spare cells"
save_image -width [expr {3 * $picture_width}] \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $output
