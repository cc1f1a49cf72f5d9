# ----------------------------------------------------------------------------
# vt_mix.tcl : threshold flavour shares of the final netlist
# ----------------------------------------------------------------------------

# Every standard-cell instance counts, by the flavour suffix of its cell
# (_SL, _L, _R). Macros, fill and decap cells and tap cells are left out,
# since they carry no logic.

set netlist_path [lindex $argv 0]
if {$netlist_path eq ""} {
    set netlist_path build/flow/6_final.v
}
set slvt_limit_pct 25.0
set excluded {FILLER* DECAP* TAPCELL*}

set count(SL) 0
set count(L)  0
set count(R)  0
set skipped   0
set file [open $netlist_path]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\s} $line -> cell flavour]} {
        continue
    }
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $cell]} {
            set skip 1
        }
    }
    if {$skip} {
        incr skipped
    } else {
        incr count($flavour)
    }
}
close $file

set total [expr {$count(SL) + $count(L) + $count(R)}]
if {$total == 0} {
    puts "vt_mix: FAIL, no standard cells found in $netlist_path"
    exit 1
}
proc share {flavour} {
    expr {100.0 * $::count($flavour) / $::total}
}

puts "netlist              $netlist_path"
puts [format "cells                %d (%d fill, decap and tap cells left out)" $total $skipped]
puts [format "lvt                  %6d  %5.1f%%" $count(L)  [share L]]
puts [format "rvt                  %6d  %5.1f%%" $count(R)  [share R]]
puts [format "slvt                 %6d  %5.1f%%" $count(SL) [share SL]]

set failed [expr {[share SL] > $slvt_limit_pct}]
puts [format "slvt_share_pct %.1f limit %.1f %s" [share SL] $slvt_limit_pct [expr {$failed ? "FAIL" : "pass"}]]
exit $failed
