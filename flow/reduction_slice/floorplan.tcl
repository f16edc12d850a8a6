# Reduction slice: outline, SRAMs and pins

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas
# Every DFFHQN is counted as the SDFH flop that replaces it before placement.
set cell_area 0.0
set macro_area 0.0
set mantissa_srams {}
set state_srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch $name {
            fakeram_256x128 { lappend mantissa_srams $inst }
            fakeram7_256x32 { lappend state_srams $inst }
            default { error "unexpected macro $name in [$inst getName]" }
        }
        continue
    }
    if {[regsub {^DFFHQN(x\d+_ASAP7_75t_[LR])$} $name {SDFH\1} scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $mantissa_srams] != 4 || [llength $state_srams] != 1} {
    error "expected four mantissa SRAMs and one state SRAM"
}

# Mantissa SRAM of each lane group
# The group index is the last number in the instance name once the master's
# own name is taken out (g_mantissa[2].u_mantissa_sram.u_ram is group 2).
foreach inst $mantissa_srams {
    set name [string map {fakeram_256x128 ""} [$inst getName]]
    if {![regexp {(\d+)\D*$} $name -> group]} {
        error "no lane group index in [$inst getName]"
    }
    set mantissa_sram($group) $inst
}
if {[lsort -integer [array names mantissa_sram]] ne {0 1 2 3}} {
    error "mantissa SRAM group indices are [array names mantissa_sram], not 0 to 3"
}
set state_sram [lindex $state_srams 0]

# Outline
# The core is sized for the target utilization once the cells have grown.
# Its height is then solved so that four slices, two channels, the center
# column and the west margin fill a strip of the top's aspect ratio.
interp create top_settings
top_settings eval [list source flow/reduction_engine/settings.tcl]
foreach name {strip_aspect west_margin channel_width center_width north_band south_band core_margin_x} {
    set top_$name [top_settings eval [list set $name]]
}
interp delete top_settings
set core_area [expr {($cell_area * (1.0 + $cell_growth) + $macro_area)
                     / ($target_utilization / 100.0 - $tap_allowance)}]
set fixed_width [expr {$top_west_margin + $top_core_margin_x + 2 * $top_channel_width
                       + $top_center_width + 8 * $core_margin_x}]
set fixed_height [expr {2 * $core_margin_y + $top_north_band + $top_south_band}]
set b [expr {$top_strip_aspect * $fixed_height - $fixed_width}]
set core_height [expr {(-$b + sqrt($b * $b + 16 * $top_strip_aspect * $core_area))
                       / (2 * $top_strip_aspect)}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Outline: cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# SRAM columns
# West to east: SRAM 0, lanes 0 to 15, SRAM 1, the state SRAM against the
# back of SRAM 1, the middle logic, SRAM 2, lanes 16 to 31, SRAM 3. Each
# mantissa SRAM turns its pins (west edge, M4) toward the lanes it holds.
set sram_width [expr {double([[$mantissa_sram(0) getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$mantissa_sram(0) getMaster] getHeight]) / $dbu}]
set state_width [expr {double([[$state_sram getMaster] getWidth]) / $dbu}]
set state_height [expr {double([[$state_sram getMaster] getHeight]) / $dbu}]
set middle_width [expr {$state_width + 2 * $macro_halo + $middle_logic_width}]
set lane_width [expr {($core_width - 4 * $sram_width - $middle_width) / 2}]
if {$lane_width < $min_row_width + 2 * $macro_halo} {
    error [format "lane channels of %.1f um are too narrow" $lane_width]
}

# SRAM rows start on multiples of 2.16 um, where the site rows and the M4
# tracks under the SRAM pins coincide.
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
set left $core_margin_x
set bottom [snap [expr {$core_margin_y + ($core_height - $sram_height) / 2}] 2.16]
set sram_x(0) $left
set sram_x(1) [expr {$left + [snap [expr {$sram_width + $lane_width}] 0.054]}]
set state_x [expr {$sram_x(1) + ceil($sram_width / 0.054) * 0.054}]
set sram_x(3) [expr {$left + floor(($core_width - $sram_width) / 0.054) * 0.054}]
set sram_x(2) [expr {$sram_x(3) - [snap [expr {$sram_width + $lane_width}] 0.054]}]
foreach group {0 1 2 3} {
    place_macro \
        -macro_name [$mantissa_sram($group) getName] \
        -location [list $sram_x($group) $bottom] \
        -orientation [dict get $sram_orientation $group]
}
place_macro \
    -macro_name [$state_sram getName] \
    -location [list $state_x [expr {floor(($bottom + $sram_height - $state_height) / 2.16) * 2.16}]] \
    -orientation $state_sram_orientation
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $mantissa_srams $state_sram] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Pins
# Lane group g spans from the outer edge of its SRAM to the middle of its
# lane channel, and each lane takes an eighth of that. Inputs enter on the
# north edge and everything else leaves on the south edge, each lane's bits
# over or under its own lane; the rest sits over the middle.
set channel_a [expr {($sram_x(0) + $sram_width + $sram_x(1)) / 2}]
set channel_b [expr {($sram_x(2) + $sram_width + $sram_x(3)) / 2}]
set group_span(0) [list $sram_x(0) $channel_a]
set group_span(1) [list $channel_a [expr {$sram_x(1) + $sram_width}]]
set group_span(2) [list $sram_x(2) $channel_b]
set group_span(3) [list $channel_b [expr {$sram_x(3) + $sram_width}]]
set middle_span [list [expr {$sram_x(1) + $sram_width}] $sram_x(2)]

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    set side [expr {[string match in_* $name] ? "top" : "bottom"}]
    set span $middle_span
    if {[regexp {^in_block\[(\d+)\]$} $name -> bit] && $bit < 256} {
        set lane [expr {$bit / 8}]
    } elseif {[regexp {^out_lanes\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 16}]
    } else {
        set lane ""
    }
    if {$lane ne ""} {
        lassign $group_span([expr {$lane / 8}]) x0 x1
        set step [expr {($x1 - $x0) / 8}]
        set x0 [expr {$x0 + ($lane % 8) * $step}]
        set span [list $x0 [expr {$x0 + $step}]]
    }
    lappend pins([list $side {*}$span]) $name
}
foreach key [array names pins] {
    lassign $key side x0 x1
    set_io_pin_constraint -pin_names $pins($key) \
        -region [format "%s:%.3f-%.3f" $side $x0 $x1]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
