# Reduction engine: strip outline, slices, center column SRAMs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices and SRAMs
# Slice k is u_slice<k>. The two result FIFO SRAMs are told apart by their
# names, half A (west) sorting first.
set fifo_srams {}
set bitmap_srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        reduction_slice {
            if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
                error "no slice index in [$inst getName]"
            }
            set slice($index) $inst
        }
        fakeram7_64x256 { lappend fifo_srams $inst }
        fakeram7_128x64 { lappend bitmap_srams $inst }
        default {
            if {[$master isBlock]} {
                error "unexpected macro [$master getName] in [$inst getName]"
            }
        }
    }
}
if {[lsort -integer [array names slice]] ne {0 1 2 3}} {
    error "slice indices are [array names slice], not 0 to 3"
}
if {[llength $fifo_srams] != 2 || [llength $bitmap_srams] != 1} {
    error "expected two result FIFO SRAMs and one bitmap SRAM"
}
set fifo_srams [lsort -command {apply {{a b} {
    string compare [$a getName] [$b getName]
}}} $fifo_srams]
set bitmap_sram [lindex $bitmap_srams 0]

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Outline
# The strip is the slice's height plus the two bands, and five times as wide.
# The center column takes what the slices, channels and west margin leave,
# and slice 3 ends on the east edge of the core.
lassign [size_of $slice(0)] slice_width slice_height
set core_height [expr {ceil(($slice_height + $north_band + $south_band
                             - 2 * $core_margin_y) / 0.54) * 0.54}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [expr {$strip_aspect * $die_height}]
set center [expr {$die_width - $west_margin - $core_margin_x - 4 * $slice_width - 2 * $channel_width}]
if {$channel_width > $max_channel_width} {
    error "channel of $channel_width um exceeds $max_channel_width um"
}
if {$center < $min_center_width} {
    error [format "center column of %.1f um is below %.1f um: the slice is too wide for the strip" \
        $center $min_center_width]
}
puts [format "Outline: die %.3f x %.3f um, slices %.3f x %.3f um, center column %.2f um" \
    $die_width $die_height $slice_width $slice_height $center]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Slices
# West to east: slice 0, slice 2, the center column, slice 1, slice 3, so
# that half A (slices 0 and 2) stays west and half B east. Positions sit on
# the site grid and on the M5 pitch, so the slices' pins stay on track, and
# every macro's foot sits on a multiple of 2.16 um, where the site rows and
# the M4 tracks under the SRAM pins coincide.
set slice_bottom [snap $south_band 2.16]
set pitch 0.432
set slice_x(0) [expr {ceil($west_margin / $pitch) * $pitch}]
set slice_x(2) [expr {$slice_x(0) + floor(($slice_width + $channel_width) / $pitch) * $pitch}]
set slice_x(3) [expr {floor(($die_width - $core_margin_x - $slice_width) / $pitch) * $pitch}]
set slice_x(1) [expr {$slice_x(3) - floor(($slice_width + $channel_width) / $pitch) * $pitch}]
set center_left [expr {$slice_x(2) + $slice_width}]
set center_right $slice_x(1)
foreach index {0 1 2 3} {
    place_macro -macro_name [$slice($index) getName] \
        -location [list $slice_x($index) $slice_bottom] -orientation R0
}

# Channels
# Nothing is placed between the slices, so the rows there are blocked.
set slice_top [expr {$slice_bottom + $slice_height}]
foreach {west east} {0 2 1 3} {
    create_blockage -region [list [expr {$slice_x($west) + $slice_width}] $slice_bottom \
                                  $slice_x($east) $slice_top]
}

# Center column SRAMs
# The result FIFO SRAMs stand at the foot of the column with their pins
# facing each other across the merge and output registers. The bitmap SRAM
# stands at the head of the column, pins west toward the slot controller.
lassign [size_of [lindex $fifo_srams 0]] fifo_width fifo_height
lassign [size_of $bitmap_sram] bitmap_width bitmap_height
set fifo_x(0) [expr {$center_left + [snap $macro_halo 0.054]}]
set fifo_x(1) [expr {$center_right - [snap [expr {$macro_halo + $fifo_width}] 0.054]}]
foreach half {0 1} {
    place_macro -macro_name [[lindex $fifo_srams $half] getName] \
        -location [list $fifo_x($half) $slice_bottom] \
        -orientation [dict get $fifo_orientation $half]
}
place_macro -macro_name [$bitmap_sram getName] \
    -location [list [expr {$center_right - [snap [expr {$macro_halo + $bitmap_width}] 0.054]}] \
                    [expr {floor(($slice_top - $bitmap_height) / 2.16) * 2.16}]] \
    -orientation $bitmap_orientation
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $slice(0) $slice(1) $slice(2) $slice(3) $fifo_srams $bitmap_sram] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Pins
# Ingress on the north edge and egress on the south edge, both over the
# center column; clock, reset, test and scan pins on the west edge.
set span [format "%.3f-%.3f" $center_left $center_right]
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    if {[string match in_* $name]} {
        lappend north $name
    } elseif {[string match out_* $name]} {
        lappend south $name
    } else {
        lappend west $name
    }
}
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
