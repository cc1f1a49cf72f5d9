# ----------------------------------------------------------------------------
# spares.tcl : spare gate groups for the functional ECOs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch slow
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# The slot-table groups hold the kinds that synthesis uses most in the merge
# and allocate logic, in RVT like the synthesized gates. The write-enable
# groups hold the gates that gate one enable or add a term to it.
set slot_kinds {
    INVx1   6
    AND2x2  6
    OR2x2   5
    AO21x1  4
    AO221x1 3
    AO32x1  3
    OA332x1 3
    NOR2x1  3
    NAND2x1 3
    XOR2x2  2
}
set enable_kinds {
    AND2x2  2
    OR2x2   1
    INVx1   1
    NOR2x1  1
    AO21x1  1
}

# One tie cell serves at most this many spare gates
set tie_share 8

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

proc centre_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    if {$count == 0} {
        error "spares: empty anchor"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Cells on the kept merge nets of the slot table
proc merge_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^u_slot_table\.slot_(region_match|page_match|guest_past_level2_net)} [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            lappend cells [$iterm getInst]
        }
    }
    return [lsort -unique $cells]
}

# Registers of the allocation: free-slot one-hots and slot valid bits
proc allocate_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_slot_table\.(first_onehot_q|second_onehot_q|valid_q|any_free_q|second_found_q)} [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# The gate that drives a macro's write enable, behind any buffers
proc enable_driver {macro} {
    set net [[$macro findITerm we_in] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "spares: no driver on [$net getName]"
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    error "spares: buffer chain on [$macro getName]"
}

set groups {}
lappend groups [list slot_merge    [centre_of [merge_cells]]    $slot_kinds]
lappend groups [list slot_allocate [centre_of [allocate_cells]] $slot_kinds]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} [string map {u_ "" .u_macro ""} [$macro getName]] _ label
    lappend groups [list we_$label [centre_of [list [enable_driver $macro]]] $enable_kinds]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Spares start in a tight block at the anchor, four to a row, and
# legalization spreads them into the nearest free sites. Every input is
# tied low, outputs are left open, and the gates are marked do-not-touch
# so that repair leaves them alone until an ECO takes one.
set row_height [expr {round(0.27 * $dbu)}]
set pitch      [expr {round(1.5 * $dbu)}]
set total 0
set tie_nets {}
set spare_report [open [file join $report_dir spares.txt] w]
foreach group $groups {
    lassign $group name anchor kinds
    lassign $anchor anchor_x anchor_y
    set index 0
    set tie_net ""
    foreach {kind count} $kinds {
        set master [$db findMaster ${kind}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "spares: no cell $kind"
        }
        for {set n 0} {$n < $count} {incr n} {
            if {$index % $tie_share == 0} {
                set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${name}_tie[expr {$index / $tie_share}]]
                set tie_net [odb::dbNet_create $block spare_${name}_low[expr {$index / $tie_share}]]
                [$tie findITerm L] connect $tie_net
                $tie setLocation [expr {$anchor_x - $pitch}] [expr {$anchor_y + ($index / $tie_share) * $row_height}]
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
                lappend tie_nets $tie_net
            }
            set inst [odb::dbInst_create $block $master spare_${name}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            $inst setLocation [expr {$anchor_x + ($index % 4) * $pitch}] [expr {$anchor_y + ($index / 4) * $row_height}]
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr index
        }
    }
    incr total $index
    puts $spare_report [format "%-24s %4d gates at (%.1f, %.1f) um" $name $index \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}
close $spare_report
puts "spares: $total gates in [llength $groups] groups"

# Tie nets are marked once all their loads are on
foreach net $tie_nets {
    $net setDoNotTouch 1
}

global_connect
save_stage 3_2_spares
