# ----------------------------------------------------------------------------
# scan_order.tcl : chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_1_cts slow
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The chains were cut by location before the tree existed, so consecutive
# flops often sit on different leaves, and a capture flop whose leaf is
# later than its launch flop's needs hold delay on its scan input. The
# chains are cut again leaf by leaf, so that most scan inputs are fed from
# a flop of the same leaf. Chain count, ports and clocks stay.

# ----------------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------------

# The next flop on a scan net, behind any buffers
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $cell]} {
            set next [scan_successor [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc synchronizer_group {inst} {
    if {[regexp {^(.*)sync_stage\\?\[(\d+)\\?\]} [$inst getName] -> group stage]} {
        return $group
    }
    return ""
}

set chain_file [file join $report_dir scan_chains.txt]
set chain_lines [split [string trim [read [open $chain_file]]] "\n"]
set chains {}
foreach line $chain_lines {
    lassign $line index clock length
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    for {set inst [scan_successor $net]} {$inst ne ""} {set inst [scan_successor $net]} {
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $members] != $length} {
        error "scan_order: chain $index has [llength $members] flops, the report says $length"
    }
    lappend chains [list $index $clock $members]
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

# A unit is a plain flop or a whole synchronizer in its present order. The
# units of one clock are grouped by the clock net of their first flop.
# Leaves are visited in a serpentine over bands by their centres, and the
# flops of a leaf in a serpentine of their own, which keeps the chains'
# wire short. The sequence is then cut again into chains of nearly equal
# length, so each chain holds whole leaves but at its ends.
set band_height [expr {5.4 * $dbu}]

proc serpentine {items band_height} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set band [expr {int($y / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc units_of {members} {
    set units {}
    set unit {}
    set group ""
    foreach inst $members {
        set this [synchronizer_group $inst]
        if {$this ne "" && $this eq $group} {
            lappend unit $inst
            continue
        }
        if {[llength $unit] > 0} {
            lappend units $unit
        }
        set unit [list $inst]
        set group $this
    }
    lappend units $unit
    return $units
}

proc leaf_order {units band_height} {
    set leaves [dict create]
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $unit
    }
    set leaf_items {}
    dict for {leaf leaf_units} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set unit_items {}
        foreach unit $leaf_units {
            lassign [[lindex $unit 0] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend unit_items [list $x $y $unit]
        }
        set count [llength $leaf_units]
        set ordered [lmap item [serpentine $unit_items [expr {$band_height / 4}]] { lindex $item 2 }]
        lappend leaf_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $ordered]
    }
    set order {}
    foreach item [serpentine $leaf_items [expr {$band_height * 4}]] {
        set order [concat $order [lindex $item 2]]
    }
    return $order
}

proc cut_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain  {}
    set done   0
    foreach unit $units {
        set chain [concat $chain $unit]
        incr done [llength $unit]
        if {$done >= ([llength $chains] + 1) * $total / double($count) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

proc clock_crossings {chain} {
    set count 0
    for {set n 1} {$n < [llength $chain]} {incr n} {
        set a [[[lindex $chain [expr {$n - 1}]] findITerm CLK] getNet]
        set b [[[lindex $chain $n] findITerm CLK] getNet]
        if {$a ne $b} {
            incr count
        }
    }
    return $count
}

set crossings_before 0
set new_chains {}
foreach clock {clk ring_clk} {
    set indices {}
    set units {}
    foreach chain $chains {
        lassign $chain index chain_clock members
        if {$chain_clock ne $clock} {
            continue
        }
        lappend indices $index
        set units [concat $units [units_of $members]]
        incr crossings_before [clock_crossings $members]
    }
    foreach index $indices members [cut_chains [leaf_order $units $band_height] [llength $indices]] {
        lappend new_chains [list $index $clock $members]
    }
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

# Each scan-out gate moves to its chain's new last flop, and the next
# legalization settles it.
set chain_report [open $chain_file w]
set crossings_after 0
foreach chain $new_chains {
    lassign $chain index clock members
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set gate [$block findInst scan_out_gate_$index]
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $previous
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    incr crossings_after [clock_crossings $members]
    puts $chain_report [format "%2d %-8s %6d %s %s" $index $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_report
puts "scan_order: scan inputs fed from another clock net: $crossings_before before, $crossings_after after"

save_stage 4_1_scan_order
