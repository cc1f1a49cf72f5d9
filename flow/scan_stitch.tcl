# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place slow
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock gates
# to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops(clk)      {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    lappend flops($port) $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are taken in a serpentine over thin horizontal bands, so that each
# chain cut from the sequence is a compact patch. The stages of a
# synchronizer stay together in stage order, so that no chain ends on a
# first stage and every stage but the last feeds only the next one.
set band_count 48
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_height [expr {$die_height / $band_count}]

proc synchronizer_stage {inst} {
    if {[regexp {^(.*)sync_stage\\?\[(\d+)\\?\]} [$inst getName] -> group stage]} {
        return [list $group $stage]
    }
    return {}
}

proc serpentine_order {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * [[$inst getBlock] getDbUnitsPerMicron]))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain unit is a plain flop or a whole synchronizer in stage order.
proc chain_units {insts band_height} {
    set groups [dict create]
    set leaders {}
    foreach inst $insts {
        set stage [synchronizer_stage $inst]
        if {$stage eq ""} {
            lappend leaders $inst
        } else {
            lassign $stage group index
            dict set groups $group $index $inst
            if {$index == 0} {
                lappend leaders $inst
            }
        }
    }
    set units {}
    foreach inst [serpentine_order $leaders $band_height] {
        set stage [synchronizer_stage $inst]
        if {$stage eq ""} {
            lappend units [list $inst]
        } else {
            set members [dict get $groups [lindex $stage 0]]
            lappend units [lmap index [lsort -integer [dict keys $members]] { dict get $members $index }]
        }
    }
    return $units
}

# Units are cut into chains of nearly equal length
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

set core_chains [cut_chains [chain_units $flops(clk) $band_height] 16]
set ring_chains [cut_chains [chain_units $flops(ring_clk) $band_height] 1]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Each scan output is the last flop's output gated by scan_en, so that it
# stays low in functional operation, as the RTL ties it, and the chain ends
# on one gate input. The port buffer that synthesis left on the tie net, if
# any, is moved behind the gate; otherwise the port joins the gate.
set scan_enable [$block findNet scan_en]
set and_master  [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

proc drive_scan_out {name net index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set gate  [odb::dbInst_create $block $::and_master scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $::scan_enable
    [$gate findITerm Y] connect $gated

    # Placed at the last flop, for legalization to settle
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        }
    }

    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set input [[$iterm getInst] findITerm A]
                $input disconnect
                $input connect $gated
                return
            }
        }
        $bterm disconnect
    }
    $bterm connect $gated
}

set chain_report [open [file join $report_dir scan_chains.txt] w]
set index 0
foreach chain [concat $core_chains $ring_chains] {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }
    drive_scan_out "scan_out\[$index\]" $previous $index
    set clock [expr {$index < 16 ? "clk" : "ring_clk"}]
    puts $chain_report [format "%2d %-8s %6d %s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $chain_report

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

puts "scan_stitch: [llength $flops(clk)] core flops in 16 chains, [llength $flops(ring_clk)] ring flops in 1"

save_stage 3_2_scan_stitch
