# Picture of a level's routed database, for the documents
# The supply nets are left out, or the straps would hide the routing. As in
# the placement picture, it is drawn three times as wide as it is shown.
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/$level/settings.tcl
read_db $build/$level/final/final.odb
save_image -width [expr {3 * $picture_width}] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/$level/final/routed.png
