# Scan chains of a STIL description written by flow/scan_description.tcl

# Chains by number, each with its ScanIn, ScanOut, ScanLength and
# ScanInversion and its members in shift order: {flop NAME INVERTED},
# {latch NAME 0} and {segment INSTANCE PIN}. Any line inside a chain that
# is not of that form stops the reading with an error.
proc read_stil_chains {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines 0] ne "STIL 1.0;"} {
        error "$path is not STIL 1.0"
    }

    set chains [dict create]
    set k ""
    set in_cells 0
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$k eq ""} {
            regexp {^ScanChain "chain(\d+)" \{$} $line -> k
            continue
        }
        if {$in_cells} {
            if {$line eq ";"} {
                set in_cells 0
            } elseif {[regexp {^(!\s*)?"([^"]+)"$} $line -> bang name]} {
                dict with chains $k {
                    lappend members [list flop $name [expr {$bang ne ""}]]
                }
            } elseif {[regexp {^// lockup latch "([^"]+)"$} $line -> name]} {
                dict with chains $k {
                    lappend members [list latch $name 0]
                }
            } elseif {[regexp {^// slice "([^"]+)" from (\S+)$} $line -> name pin]} {
                dict with chains $k {
                    lappend members [list segment $name $pin]
                }
            } else {
                error "$path, line $number: cannot read '$line'"
            }
            continue
        }
        if {[regexp {^(ScanLength|ScanInversion) (\d+);$} $line -> key value]
            || [regexp {^(ScanIn|ScanOut|ScanMasterClock) "([^"]+)";$} $line -> key value]} {
            dict set chains $k $key $value
        } elseif {$line eq "ScanCells"} {
            set in_cells 1
            dict set chains $k members {}
        } elseif {$line eq "\}"} {
            foreach key {ScanIn ScanOut ScanLength ScanInversion members} {
                if {![dict exists $chains $k $key]} {
                    error "$path: chain $k has no $key"
                }
            }
            set k ""
        } else {
            error "$path, line $number: cannot read '$line'"
        }
    }
    if {$k ne ""} {
        error "$path: chain $k does not end"
    }
    return $chains
}
