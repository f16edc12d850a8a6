# Allowed cells, dont-use lists and Liberty files of the SLVT-free ASAP7 set

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [encoding convertfrom iso8859-1 [read $channel]]
    close $channel
    return $text
}

proc write_lines {path items} {
    set channel [open $path w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

# The flavour of a cell, from the suffix of its name
proc flavour {cell} {
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> suffix]} {
        fail "cannot classify cell $cell"
    }
    return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
}

if {[llength $argv] != 1} {
    fail "usage: tclsh scripts/cell_list.tcl OUTPUT_FOLDER"
}
set output [lindex $argv 0]
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set liberty_folder [file join $platform lib NLDM]
set lef_folder [file join $platform lef]

# Liberty files by family, flavour and corner
set corner_names {SS slow TT typical FF fast}
set kept {}
set skipped {}
foreach path [lsort [glob -nocomplain -directory $liberty_folder *.lib *.lib.gz]] {
    set name [file tail $path]
    if {[regexp {^fake(ram|regfile)} $name]} {
        continue
    }
    if {![regexp {^asap7sc7p5t_([A-Z0-9]+)_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_nldm_([0-9A-Z]+)\.lib(\.gz)?$} $name -> family vt corner stamp]} {
        fail "cannot classify Liberty file $name"
    }
    if {$vt ni {LVT RVT}} {
        dict lappend skipped $vt $name
        continue
    }

    # The multi-bit flops are single-corner models with no scan twin.
    if {$stamp eq "FAKE"} {
        dict lappend skipped multi-bit $name
        continue
    }
    dict lappend kept [list $family $vt [dict get $corner_names $corner]] $path
}
if {![dict size $kept]} {
    fail "no LVT or RVT Liberty file in $liberty_folder"
}

# One file per family, flavour and corner
# The kit links some old file names to newer files, so the same view can appear twice.
set lib_files {}
set families {}
dict for {key paths} $kept {
    set real {}
    foreach path $paths {
        set target $path
        while {[file type $target] eq "link"} {
            set target [file join [file dirname $target] [file readlink $target]]
        }
        dict set real [file normalize $target] $path
    }
    if {[dict size $real] > 1} {
        fail "two different views for [join $key { }]: [join $paths {, }]"
    }
    lassign $key family vt corner
    dict lappend lib_files $corner [lindex [dict keys $real] 0]
    dict set families $family 1
}

# Cells of each view
set cells {}
dict for {corner paths} $lib_files {
    foreach path $paths {
        regexp {_(LVT|RVT)_} [file tail $path] -> file_vt
        set found [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)} [read_text $path]]
        if {![llength $found]} {
            fail "no cell in $path"
        }
        foreach {match cell} $found {
            if {[flavour $cell] ne $file_vt} {
                fail "cell $cell in the $file_vt file [file tail $path]"
            }
            dict set cells $corner $cell 1
        }
    }
}
foreach corner {slow typical fast} {
    if {![dict exists $lib_files $corner]} {
        fail "no Liberty file for the $corner corner"
    }
    if {[llength [dict get $lib_files $corner]] != 2 * [dict size $families]} {
        fail "the $corner corner lacks a family or a flavour: [dict get $lib_files $corner]"
    }
}
set logic_cells [lsort [dict keys [dict get $cells slow]]]
foreach corner {typical fast} {
    if {[lsort [dict keys [dict get $cells $corner]]] ne $logic_cells} {
        fail "the $corner corner has other cells than the slow one"
    }
}

# Physical-only cells from the LEF views
set lef_files {}
set physical_cells {}
set fill_cells {}
set tap_cells {}
foreach vt {LVT RVT} tag {L R} {
    set matches [glob -nocomplain -directory $lef_folder asap7sc7p5t_28_${tag}_1x_*.lef]
    if {[llength $matches] != 1} {
        fail "expected one $vt cell LEF in $lef_folder, found [llength $matches]"
    }
    set path [lindex $matches 0]
    lappend lef_files $path
    set text [read_text $path]
    set found [regexp -all -inline -line {^MACRO\s+(\S+)\s*\n\s*CLASS\s+([A-Z ]+?)\s*;} $text]
    if {[llength $found] != 3 * [regexp -all -line {^MACRO\s} $text]} {
        fail "a MACRO of [file tail $path] has no CLASS on its next line"
    }
    foreach {match cell class} $found {
        if {[flavour $cell] ne $vt} {
            fail "cell $cell in the $vt LEF [file tail $path]"
        }
        if {$cell in $logic_cells} {
            continue
        }
        switch -- $class {
            "CORE SPACER" { lappend fill_cells $cell }
            "CORE WELLTAP" { lappend tap_cells $cell }
            default { fail "cell $cell of class $class has no Liberty view" }
        }
        lappend physical_cells $cell
    }
}
set allowed_cells [lsort [concat $logic_cells $physical_cells]]

# Cells barred in every step
# DFFHQx4 and DFFLQx4 have Q where the scan flops have only QN, so a scan swap can't take them.
# The set-reset flop has no scan twin either, and the design's reset is synchronous.
# The xp and x1p sizes are the platform's bar against pin congestion, except the
# HB delay cells, which hold repair needs.
set dont_use {}
foreach cell $logic_cells {
    if {[regexp {^(DFFHQx4|DFFLQx4|DFFASRHQNx1)_} $cell]} {
        lappend dont_use $cell
    } elseif {[regexp {^[A-Z0-9]+x(p|1p)[0-9]} $cell] && ![regexp {^HB[0-9]} $cell]} {
        lappend dont_use $cell
    }
}

# Cells barred in synthesis only
# Scan flops are swapped in after placement, and the RTL instantiates its own clock gates.
# Latches, delay cells and clock inverters belong to scan, hold repair and the clock tree.
set dont_use_synthesis $dont_use
foreach cell $logic_cells {
    if {[regexp {^(SDF|ICG|DHL|DLL|HB[0-9]|CKINVDC|FAx1)} $cell] && $cell ni $dont_use} {
        lappend dont_use_synthesis $cell
    }
}

# Output
file mkdir $output
foreach corner {slow typical fast} {
    write_lines [file join $output $corner.txt] [dict get $lib_files $corner]
}
write_lines [file join $output lef.txt] $lef_files
write_lines [file join $output allowed.txt] $allowed_cells
write_lines [file join $output dont_use.txt] [lsort $dont_use]
write_lines [file join $output dont_use_synthesis.txt] [lsort $dont_use_synthesis]
write_lines [file join $output fill.txt] [lsort $fill_cells]
write_lines [file join $output tap.txt] [lsort $tap_cells]

set channel [open [file join $output cells.tcl] w]
puts $channel "# Generated by scripts/cell_list.tcl from the installed ASAP7 Liberty and LEF views"
foreach corner {slow typical fast} {
    puts $channel [list set lib_files($corner) [dict get $lib_files $corner]]
}
puts $channel [list set lef_files $lef_files]
puts $channel [list set allowed_cells $allowed_cells]
puts $channel [list set dont_use_cells [lsort $dont_use]]
puts $channel [list set dont_use_synthesis [lsort $dont_use_synthesis]]
puts $channel [list set fill_cells [lsort $fill_cells]]
puts $channel [list set tap_cells [lsort $tap_cells]]
close $channel

# Summary
set counts {LVT 0 RVT 0}
foreach cell $allowed_cells {
    dict incr counts [flavour $cell]
}
puts "cell_list: [llength $allowed_cells] cells allowed ([dict get $counts LVT] LVT, [dict get $counts RVT] RVT)"
puts "cell_list: [llength $dont_use] barred in every step, [llength $dont_use_synthesis] in synthesis"
dict for {vt names} $skipped {
    puts "cell_list: [llength $names] $vt Liberty files left out"
}
puts "cell_list: written to $output"
