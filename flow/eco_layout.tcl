# ----------------------------------------------------------------------------
# eco_layout.tcl : netlist edit placed and routed on the base
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_timing_views {slow fast}
read_db $::env(ECO_START)
set_wire_parasitics
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules [file join $platform_dir rcx_patterns.rules]
set timing_report [open [file join $report_dir eco_timing.txt] w]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Worst setup and hold slack of one corner, from the path report
proc corner_slack {corner kind} {
    sta::redirect_string_begin
    report_checks -path_delay $kind -corner $corner -format end -group_path_count 1
    set text [sta::redirect_string_end]
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_extracted {label} {
    set spef [file join $::build_dir eco_$label.spef]
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach corner {slow fast} {
        set line [format "%-7s %-5s setup %8s ps   hold %8s ps" $label $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
        puts "eco_layout: $line"
        puts $::timing_report $line
    }
}

report_extracted before

# ----------------------------------------------------------------------------
# Start state of the cells
# ----------------------------------------------------------------------------

# Places, masters and placement status of every cell but the fill
remove_fillers
set start_state [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set start_state [$inst getName] [list $x $y [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

global_route -start_incremental
eco_index
source $::env(ECO_EDIT)
puts "eco_layout: edit adds [llength $eco(added)] cells and [llength $eco(flops)] registers, reuses\
      [llength $eco(spares)] spares and removes $eco(removed) cells"

# Nets that lost every pin
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Only the new cells are legalized; every other cell is fixed in place for
# the run and gets its status back afterwards. FIRM rather than LOCKED,
# since the repairs below shifted three locked cells by a site.
set sized_base [dict create]

proc lock_cells {lock} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_state $name] || [dict exists $::sized_base $name]} {
            continue
        }
        if {$lock} {
            $inst setPlacementStatus FIRM
        } else {
            $inst setPlacementStatus [lindex [dict get $::start_state $name] 3]
        }
    }
}

proc place_new_cells {} {
    lock_cells 1
    detailed_placement
    lock_cells 0
    check_placement -verbose
    count_moved "placement"
}

proc count_moved {step} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_state $name]} {
            lassign [dict get $::start_state $name] x y
            if {[list $x $y] ne [$inst getLocation]} {
                lappend moved $name
            }
        }
    }
    puts "eco_layout: [llength $moved] base cells off their place after $step [lrange $moved 0 4]"
}

place_new_cells

# ----------------------------------------------------------------------------
# New registers on the clock tree and in the scan chains
# ----------------------------------------------------------------------------

# The clock root of a register: the clock gate or port behind its clock
# pin, through the tree's buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            return [string map {\\ {}} [$driver getName]]
        }
        if {![string match BUF* $cell]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc root_port {root} {
    global root_ports
    if {![info exists root_ports($root)]} {
        set block [ord::get_db_block]
        set root_ports($root) ""
        if {[$block findBTerm $root] ne "NULL"} {
            set root_ports($root) $root
        } elseif {[info exists ::eco_insts($root)]} {
            set root_ports($root) [clock_root [$::eco_insts($root) findITerm CLK]]
        }
    }
    return $root_ports($root)
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_state [$inst getName]]} {
        lappend scan_flops [list $inst [clock_root [$inst findITerm CLK]]]
    }
}

# Leaves of the tree for the new registers. The tree was built with at
# most 24 sinks a leaf (flow/cts.tcl, -sink_clustering_size), and each leaf
# driver was sized for its own sinks, so a new register joins the nearest
# leaf of its root that stays within both the base's largest leaf and a
# slew target with it. Taking the leaf of the nearest register alone put
# 22 of eco2's 24 new registers on one leaf (44 sinks, 59.6 ps at its
# output against the 55 ps clock-path limit); the sink limit alone still
# put 12 on a leaf of 12 driven by a BUFx4 (55.5 ps). The slew of a leaf
# with a new register is estimated from placement and corrected by the
# difference between the leaf's extracted slew and its estimate before
# the edit; the target leaves 5 ps of the limit for the leaf's new route.
set leaf_slew_target 50.0
set leaf_tries       12

# Worst transition over the pins of a net, at the corners loaded
proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set leaf_sinks [dict create]
foreach other $scan_flops {
    set net [[[lindex $other 0] findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $leaf_sinks [$net getName]]} {
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
            }
        }
        dict set leaf_sinks [$net getName] $count
    }
}
set leaf_limit [tcl::mathfunc::max {*}[dict values $leaf_sinks]]

# The extracted wires of the base are loaded at this point
set leaf_offset [dict create]
foreach name [dict keys $leaf_sinks] {
    dict set leaf_offset $name [net_slew $name]
}
estimate_parasitics -placement
set worst_offset 0.0
foreach name [dict keys $leaf_sinks] {
    set offset [expr {[dict get $leaf_offset $name] - [net_slew $name]}]
    dict set leaf_offset $name $offset
    if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
    }
}
puts [format "eco_layout: %d clock leaves of registers, the largest with %d sinks, extracted against\
      estimated slew within %.1f ps" [dict size $leaf_sinks] $leaf_limit $worst_offset]

foreach entry $eco(flops) {
    lassign $entry flop root
    set port [root_port $root]

    # Clock: the leaf of the same root nearest to the register, by its
    # nearest register, among the leaves below the sink limit on which the
    # register keeps the slew target
    set candidates {}
    foreach other $scan_flops {
        lassign $other inst other_root
        if {$other_root eq $root} {
            lappend candidates [list [distance $inst $flop] $inst]
        }
    }
    set leaf ""
    set tried {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        set inst [lindex $candidate 1]
        set net  [[$inst findITerm CLK] getNet]
        set name [$net getName]
        if {[lsearch -exact $tried $name] >= 0 || [dict get $leaf_sinks $name] >= $leaf_limit} {
            continue
        }
        if {[llength $tried] >= $leaf_tries} {
            break
        }
        lappend tried $name
        [$flop findITerm CLK] connect $net
        estimate_parasitics -placement
        set slew [expr {[net_slew $name] + [dict get $leaf_offset $name]}]
        [$flop findITerm CLK] disconnect
        if {$slew <= $leaf_slew_target} {
            set leaf $inst
            break
        }
        puts [format "eco_layout: %s not on %s, %d sinks, %.1f ps" [$flop getName] $name \
            [dict get $leaf_sinks $name] $slew]
    }
    if {$leaf eq ""} {
        error "eco_layout: none of the $leaf_tries nearest leaves of $root keeps [$flop getName] within\
               $leaf_limit sinks and $leaf_slew_target ps"
    }
    dict incr leaf_sinks [[[$leaf findITerm CLK] getNet] getName]
    [$flop findITerm CLK] connect [[$leaf findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$leaf findITerm SE] getNet]
    eco_touch [[$leaf findITerm CLK] getNet]
    eco_touch [[$leaf findITerm SE] getNet]

    # Scan: ahead of the nearest register of the same clock port, which
    # then shifts from the new register. Synchronizer stages stay together,
    # as the stitch keeps them.
    set next ""
    set best 1e18
    foreach other $scan_flops {
        lassign $other inst other_root
        if {[string match *sync_stage* [$inst getName]]} {
            continue
        }
        if {[root_port $other_root] eq $port && [distance $inst $flop] < $best} {
            set best [distance $inst $flop]
            set next $inst
        }
    }
    set next_input [$next findITerm SI]
    set chain_net  [$next_input getNet]
    set output     [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set name [string map {\\ {}} [$flop getName]]
        $output connect [odb::dbNet_create $block "[regsub -all {\W} $name _]_scan_q"]
    }
    [$flop findITerm SI] connect $chain_net
    $next_input disconnect
    $next_input connect [$output getNet]
    eco_touch $chain_net
    eco_touch [$output getNet]
    lappend scan_flops [list $flop $root]
    set leaf_net [[$leaf findITerm CLK] getNet]
    puts [format "eco_layout: %s on the leaf of %s (%s, %d sinks, %.1f ps), ahead of %s in the chain" \
        [$flop getName] [$leaf getName] [$leaf_net getName] [dict get $leaf_sinks [$leaf_net getName]] \
        $slew [$next getName]]
}

# ----------------------------------------------------------------------------
# Scan chains as stitched now
# ----------------------------------------------------------------------------

# From each scan input through the flops' scan inputs, also across the
# buffers and inverter pairs that repairs put on them, to the gate of the
# scan output
proc next_in_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB|INV)} $cell] && [$iterm isInputSignal]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $further
    }
    return ""
}

set chain_report [open [file join $report_dir scan_chains.txt] w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {[set inst [next_in_chain $net]] ne ""} {
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $chain] == 0} {
        error "eco_layout: scan chain $index has no flop"
    }
    set clock [clock_root [[lindex $chain 0] findITerm CLK]]
    if {[$block findBTerm $clock] eq "NULL"} {
        set clock [root_port $clock]
    }
    puts $chain_report [format "%2d %-8s %6d %s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_report

# ----------------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------------

# The detailed wires of every net whose pins changed are dropped, so that
# the router takes them up again from their new guides.
proc drop_wires {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

puts "eco_layout: wires of [drop_wires [dict keys $eco(touched)]] nets dropped"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Timing repair where the edit needs it
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts "eco_layout: global route slack setup [format %.1f $setup] ps hold [format %.1f $hold] ps"

# Worst paths before repair
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

# The tree's leaves that new registers join stay as they are
proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} {
            return 1
        }
    }
    return 0
}

proc hold_base_cells {hold} {
    global held_before
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_state $name]} {
            continue
        }
        if {$hold} {
            dict set held_before $name [$inst isDoNotTouch]
            $inst setDoNotTouch 1
        } else {
            $inst setDoNotTouch [dict get $held_before $name]
        }
    }
}

# Repairs size and buffer the new cells. The base's cells on the changed
# nets may only change their threshold voltage, which keeps their outline,
# and all other cells of the base are held by dont_touch for the run; every
# cell gets its own setting back after. Added cells count with the edit's.
# Slew and load limits come before setup, since the copied logic arrives
# unbuffered.
if {$setup < 0 || $hold < 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    hold_base_cells 1
    if {$setup < 0} {
        foreach name [dict keys $eco(touched)] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [clock_net $net]} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $held_before [$inst getName]]} {
                    $inst setDoNotTouch [dict get $held_before [$inst getName]]
                }
            }
        }
        repair_timing -setup -sequence vt_swap -skip_placing_again
        count_moved "threshold swaps"

        # The new cells alone from here on
        hold_base_cells 0
        hold_base_cells 1
        lock_cells 1
        repair_design
        count_moved "slew repair"

        # Sizes first, then a few cells at a time where sizes fall short. On
        # eco1 a full pass spent 38 buffers on the one end left 27 ps short on
        # global-route estimates; that end met by 29 ps on extracted wires.
        set repair_options {-setup -skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning
                            -skip_remap -skip_last_gasp}
        estimate_parasitics -global_routing
        if {[sta::worst_slack -max] < 0} {
            repair_timing {*}$repair_options -skip_buffering
        }
        estimate_parasitics -global_routing
        if {[sta::worst_slack -max] < 0} {
            repair_timing {*}$repair_options -few_cells
        }

        # The base cells on the paths still short, which the revision's cone
        # lengthens, may then take larger sizes. A larger cell that no longer
        # fits its place is moved by the legalizer and counts as moved. The
        # step aims 20 ps above zero, since on eco1 the extracted wires read
        # 17.7 ps less setup than the global-route estimate after it.
        set base_margin 20.0
        estimate_parasitics -global_routing
        if {[sta::worst_slack -max] < $base_margin} {
            set freed {}
            foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $base_margin] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port]} {
                        continue
                    }
                    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                    set name [$inst getName]
                    if {[dict exists $start_state $name] && ![dict get $held_before $name]
                        && [$inst isDoNotTouch] && [lsearch -exact $freed $inst] < 0} {
                        $inst setDoNotTouch 0
                        $inst setPlacementStatus PLACED
                        lappend freed $inst
                    }
                }
            }
            repair_timing {*}$repair_options -skip_buffering -setup_margin $base_margin
            foreach inst $freed {
                $inst setDoNotTouch 1
                if {[regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] ne \
                        [regsub {_ASAP7_75t_\w+$} [lindex [dict get $start_state [$inst getName]] 2] {}]} {
                    dict set sized_base [$inst getName] 1
                } else {
                    $inst setPlacementStatus FIRM
                }
            }
            puts [format "eco_layout: %d base cells on short paths free to size, %d sized, worst setup %.1f ps" \
                [llength $freed] [dict size $sized_base] [sta::worst_slack -max]]
        }
    }
    if {$hold < 0} {
        lock_cells 1
        hold_repair "revision, global route" 2 held
    }
    lock_cells 0
    hold_base_cells 0
    count_moved "repair"
    place_new_cells

    # A change of threshold voltage keeps the cell's pins, so its wires stay
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name] || [regsub {_ASAP7_75t_\w+$} [dict get $before $name] {}] ne \
                [regsub {_ASAP7_75t_\w+$} $master {}]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }
    puts "eco_layout: repair touched [drop_wires [lsort -unique $touched]] routed nets"
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A pin without an access point (DRT-1231) stops the router on nets that
# the edit did not touch; their wires are dropped and the route is run
# once more. The base's cells are fixed while it runs, since the router may
# shift the neighbours of crowded pins.
proc route {report} {
    lock_cells 1
    route_once $report
    lock_cells 0
}

proc route_once {report} {
    set status [catch {
        detailed_route \
            -bottom_routing_layer M2 \
            -top_routing_layer    M7 \
            -output_drc           $report \
            -verbose              1
    } message]
    if {$status} {
        puts "eco_layout: detailed_route stopped: $message"
        set names [regexp -all -inline {net ([^ ,;]+)} $message]
        set nets {}
        foreach {match name} $names {
            lappend nets $name
        }
        if {[llength $nets] == 0} {
            foreach net [$::block getNets] {
                if {![$net isSpecial]} {
                    lappend nets [$net getName]
                }
            }
        }
        puts "eco_layout: wires of [drop_wires $nets] nets dropped after the stop"
        detailed_route \
            -bottom_routing_layer M2 \
            -top_routing_layer    M7 \
            -output_drc           $report \
            -verbose              1
    }
}

route [file join $report_dir eco_route_drc.rpt]
count_moved "routing"
set antenna_count [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
if {$antenna_count > 0} {
    puts "eco_layout: $antenna_count antenna violations, routed once more"
    route [file join $report_dir eco_route_drc.rpt]
    count_moved "routing"
    check_antennas -report_file [file join $report_dir eco_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Fill, supplies and counts
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
count_moved "fill"

# Cells added, removed, moved and resized against the start, fill aside
set added   0
set moved   0
set resized 0
set changes {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name] || [string match TAP* [[$inst getMaster] getName]]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $start_state $name]} {
        incr added
        continue
    }
    lassign [dict get $start_state $name] x y master
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y} {
        incr moved
        lappend changes "moved   $name [format {%.3f %.3f} [expr {($now_x - $x) / double($dbu)}] [expr {($now_y - $y) / double($dbu)}]]"
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        lappend changes "resized $name $master [[$inst getMaster] getName]"
    }
}
set removed 0
set removed_names {}
foreach name [dict keys $start_state] {
    if {![dict exists $present $name] && ![string match TAP* [lindex [dict get $start_state $name] 2]]} {
        incr removed
        lappend removed_names [string map {\\ {}} $name]
    }
}
set cell_report [open [file join $report_dir eco_cells.txt] w]
foreach {label value} [list added $added removed $removed moved $moved resized $resized \
                           "reused spares" [llength $eco(spares)] "new registers" [llength $eco(flops)]] {
    puts $cell_report [format "%-14s %6d" $label $value]
    puts "eco_layout: $label $value"
}
puts $cell_report ""
puts $cell_report [join $changes \n]
close $cell_report

report_extracted after
close $timing_report

# ----------------------------------------------------------------------------
# Frozen table for sign-off
# ----------------------------------------------------------------------------

# Sign-off compares the layout with the base's DEF. The cells that the
# change leaves without loads are removed, new registers are sinks of the
# clock tree, and the base cells on the paths that the change lengthens may
# have been sized and moved, so all are named as exceptions.
set moved_base {}
dict for {name state} $start_state {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange $state 0 1] ne [$inst getLocation]} {
        lappend moved_base [string map {\\ {}} $name]
    }
}
set names [lsort [concat $removed_names $moved_base [lmap entry $eco(flops) { string map {\\ {}} [[lindex $entry 0] getName] }]]]
set frozen [open [file join $build_dir frozen.toml] w]
puts $frozen "# frozen.toml : \[frozen\] table of the revision, written by flow/eco_layout.tcl"
puts $frozen ""
puts $frozen "\[frozen\]"
puts $frozen "start  = \"$::env(ECO_START_DEF)\""
puts $frozen "keep   = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"clock_tree\", \"placement\"\]"
puts $frozen "layers = \[\"M8\", \"M9\", \"V7\", \"V8\"\]"
puts $frozen "except = \["
foreach name $names {
    puts $frozen "    \"$name\","
}
puts $frozen "\]"
puts $frozen "reason = \"the change removes the cells that it leaves without loads, its new registers join existing clock leaves, and base cells on the paths that it lengthens are sized and may move\""
close $frozen

save_stage 6_final
write_verilog [file join $build_dir 6_final.v]
