# ----------------------------------------------------------------------------
# clock_repair.tcl : clock-path transition repair on the routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] kept_nets.tcl]

read_timing_views {slow fast}
read_db [file join $build_dir 6_final.odb]
set_wire_parasitics
set_dont_use $dont_use_cells
hold_free_delay_cells
hold_kept_nets 1
set ::clock_tree_built 1
read_flow_constraints
read_sdc constraints/clock_transition.sdc
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules [file join $platform_dir rcx_patterns.rules]

# Clock-path limit
# The stage aims 4 ps below the limit, since its own loads and reroutes
# move the pins around the ones that it changes.
set slew_limit  55.0
set slew_target [expr {$slew_limit - 4.0}]
set passes      8

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc cell_kind {inst} {
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    if {[regexp {^(BUF|INV|HB)} $cell]} {
        return buffer
    }
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match DHL* $cell]} {
        return register
    }
    return logic
}

# Nets of the tree from each clock port, with their level, through buffers
# and the clock pins of clock gates
proc trace_network {} {
    global block network
    set network [dict create]
    foreach port {clk ring_clk} {
        set frontier [list [[$block findBTerm $port] getNet]]
        for {set level 0} {[llength $frontier] > 0 && $level < 64} {incr level} {
            set next {}
            foreach net $frontier {
                if {[dict exists $network [$net getName]]} {
                    continue
                }
                dict set network [$net getName] [list $level $port]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set kind [cell_kind $inst]
                    set pin  [[$iterm getMTerm] getName]
                    if {$kind eq "buffer" || ($kind eq "gate" && $pin eq "CLK")} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend next [$out getNet]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Pin and wire load of a net at the slow corner, in fF
proc net_load {name} {
    sta::redirect_string_begin
    report_net -corner slow -digits 2 $name
    set text [sta::redirect_string_end]
    set pin_cap  0.0
    set wire_cap 0.0
    regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap
    regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap
    return [list $pin_cap $wire_cap]
}

# Every pin of the network with its slew, worst first
proc measure_network {} {
    global block network
    set pins {}
    dict for {name entry} $network {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            lappend pins [list [iterm_name $iterm] [pin_slew [iterm_name $iterm]] \
                              [cell_kind [$iterm getInst]] $name]
        }
    }
    return [lsort -real -decreasing -index 1 $pins]
}

# Pins over a slew, one line per net with its driver, load and level
proc trace_over {label threshold} {
    global block network report_dir
    set pins [measure_network]
    set over {}
    foreach entry $pins {
        if {[lindex $entry 1] > $threshold} {
            lappend over $entry
        }
    }
    set by_net [dict create]
    foreach entry $over {
        dict lappend by_net [lindex $entry 3] $entry
    }
    set file [open [file join $report_dir clock_repair_$label.txt] w]
    set counts [dict create]
    foreach entry $over {
        dict incr counts [lindex $entry 2]
    }
    set summary [format "%s: %d pins over %.1f ps on %d nets (%s), worst %s" $label [llength $over] $threshold \
        [dict size $by_net] [join [lmap {kind count} $counts { list $count $kind }] ", "] \
        [expr {[llength $pins] ? [format "%.1f ps %s" [lindex $pins 0 1] [lindex $pins 0 0]] : "none"}]]
    puts "clock_repair: $summary"
    puts $file $summary
    puts $file [format "%-36s %5s %-24s %-20s %6s %6s %6s %5s %s" net level driver cell "in ps" "pin fF" \
        "wire fF" over "kinds over"]
    dict for {name entries} $by_net {
        set net    [$block findNet $name]
        set driver [net_driver $net]
        lassign [net_load $name] pin_cap wire_cap
        set driver_name [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
        set driver_cell [expr {$driver eq "" ? "-" : [[[$driver getInst] getMaster] getName]}]
        set input_slew  "-"
        if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
            set input_slew [format %.1f [pin_slew "[[$driver getInst] getName]/A"]]
        } elseif {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL"} {
            set input_slew [format %.1f [pin_slew "[[$driver getInst] getName]/CLK"]]
        }
        set kinds [dict create]
        foreach entry $entries {
            dict incr kinds [lindex $entry 2]
        }
        puts $file [format "%-36s %5d %-24s %-20s %6s %6.1f %6.1f %5d %s" $name [lindex [dict get $network $name] 0] \
            $driver_name [regsub {_ASAP7_75t_\w+$} $driver_cell {}] $input_slew $pin_cap $wire_cap [llength $entries] \
            [join [lmap {kind count} $kinds { list $count $kind }] ", "]]
    }
    close $file
    return $by_net
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

proc extract {label} {
    set spef [file join $::build_dir clock_repair_$label.spef]
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}


# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set buffer_sizes     {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set gate_sizes       {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set gate_buffer_size BUFx16f_ASAP7_75t_L

# Larger cells of the same kind and flavour, smallest first
proc larger_cells {cell} {
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $cell -> size flavour]} {
        return {}
    }
    foreach ladder [list $::buffer_sizes $::gate_sizes] {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0} {
            return [lmap larger [lrange $ladder [expr {$index + 1}] end] { string cat $larger _ $flavour }]
        }
    }
    return {}
}

proc worst_on_net {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [pin_slew [iterm_name $iterm]])}]
    }
    return $worst
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Changes and their record
# ----------------------------------------------------------------------------

# Places, masters and placement status of every cell at the start, fill aside
remove_fillers
set start_state [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set start_state [$inst getName] [list $x $y [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set added   {}
set resized [dict create]
set touched [dict create]
set serial  0

proc touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
}

proc new_cell {master_name role x y} {
    global block serial
    incr serial
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master clock_repair_${role}_$serial]
    $inst setLocation [expr {max(0, $x)}] $y
    $inst setPlacementStatus PLACED
    lappend ::added [list [$inst getName] $master_name $role]
    dict set ::movable [$inst getName] 1
    return $inst
}

proc new_net {role} {
    global block serial
    incr serial
    set net [odb::dbNet_create $block clock_repair_${role}_net_$serial]
    $net setSigType CLOCK
    dict set ::touched [$net getName] 1
    return $net
}

proc resize_cell {inst cell} {
    set name [$inst getName]
    if {![dict exists $::resized $name]} {
        dict set ::resized $name [[$inst getMaster] getName]
    }
    replace_cell $name $cell
    dict set ::movable $name 1
    touch_inst $inst
}

# ----------------------------------------------------------------------------
# Macro clock pins on driver paths of their own
# ----------------------------------------------------------------------------

# Each macro leaves the net one level above its leaf for two buffers: the
# first beside that net's driver, fed from the level above, and a BUFx12f
# beside the macro's clock pin. The first is sized on the timer so that the
# macro keeps its arrival at the slow and fast corners, which sets its
# lead over its registers and its place in the skew.
set chain_first_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set chain_last_size   BUFx12f

proc pin_arrival {name} {
    set pin [get_pins $name]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc manhattan {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_report {}
set macro_chains {}
proc drive_macros {} {
    global block chain_first_sizes chain_last_size macro_report
    set flavour ASAP7_75t_L
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin    [$inst findITerm clk]
        set net    [$pin getNet]
        set driver [[net_driver $net] getInst]
        set parent [[clock_input $driver] getNet]
        set name   "[$inst getName]/clk"
        lassign [pin_arrival $name] slow_before fast_before

        # Last buffer beside the clock pin, on the side that the pin faces
        lassign [$pin getAvgXY] found pin_x pin_y
        set box  [$inst getBBox]
        set last_master [[ord::get_db] findMaster ${chain_last_size}_$flavour]
        if {[$inst getOrient] eq "MY"} {
            set x [expr {[$box xMax] + 200}]
        } else {
            set x [expr {[$box xMin] - [$last_master getWidth] - 200}]
        }
        set last  [new_cell ${chain_last_size}_$flavour macro $x $pin_y]
        lassign [$driver getLocation] driver_x driver_y
        set first [new_cell [lindex $chain_first_sizes 0]_$flavour macro $driver_x $driver_y]
        set middle_net [new_net macro]
        set pin_net    [new_net macro]
        dict set ::touched [$net getName] 1
        dict set ::touched [$parent getName] 1
        $pin disconnect
        [$first findITerm A] connect $parent
        [$first findITerm Y] connect $middle_net
        [$last findITerm A] connect $middle_net
        [$last findITerm Y] connect $pin_net
        $pin connect $pin_net

        # The new nets have no extracted wires until they are routed, and
        # the timer estimates them from the placement. A load set on them
        # would hide their extracted wires for the rest of the stage, which
        # read the macros' clock up to 25 ps early (run r30).
        set length [manhattan [list $driver_x $driver_y] [list $x $pin_y]]

        set best ""
        foreach size $chain_first_sizes {
            replace_cell [$first getName] ${size}_$flavour
            lassign [pin_arrival $name] slow fast
            set slew [pin_slew "[$last getName]/A"]
            set error [expr {max(abs($slow - $slow_before), abs($fast - $fast_before))}]
            if {$slew <= $::slew_target && ($best eq "" || $error < [lindex $best 1])} {
                set best [list $size $error $slow $fast]
            }
        }
        if {$best eq ""} {
            error "clock_repair: no first buffer size keeps [$inst getName] within the slew target"
        }
        replace_cell [$first getName] [lindex $best 0]_$flavour
        lset ::added end 1 [lindex $best 0]_$flavour
        lappend ::macro_chains [list $name [$first getName] $slow_before $fast_before]
        set line [format "%-32s %-24s %-8s %5.1f um  slow %6.1f -> %6.1f ps  fast %6.1f -> %6.1f ps" \
            [$inst getName] [$net getName] [lindex $best 0] $length $slow_before [lindex $best 2] \
            $fast_before [lindex $best 3]]
        puts "clock_repair: macro $line"
        lappend macro_report $line
    }
}

# Once the chains are routed, each first buffer is sized again on the
# extracted wires, which the placement estimate above only approximates,
# and again after each pass, whose changes above it move its input. A size
# changes only where it comes 2 ps closer to the arrival.
proc tune_macro_chains {} {
    global chain_first_sizes
    foreach chain $::macro_chains {
        lassign $chain name first slow_before fast_before
        set inst     [$::block findInst $first]
        set original [[$inst getMaster] getName]
        regexp {_(ASAP7_75t_\w+)$} $original -> flavour
        set best ""
        foreach size $chain_first_sizes {
            replace_cell $first ${size}_$flavour
            lassign [pin_arrival $name] slow fast
            set error [expr {max(abs($slow - $slow_before), abs($fast - $fast_before))}]
            if {[worst_on_net [[$inst findITerm Y] getNet]] <= $::slew_target && ($best eq "" || $error < [lindex $best 1])} {
                set best [list ${size}_$flavour $error $slow $fast]
            }
        }
        replace_cell $first $original
        lassign [pin_arrival $name] slow fast
        set present [expr {max(abs($slow - $slow_before), abs($fast - $fast_before))}]
        if {$best ne "" && [lindex $best 0] ne $original && [lindex $best 1] < $present - 2.0} {
            resize_cell $inst [lindex $best 0]
            puts [format "clock_repair: macro %s first buffer %s -> %s, slow %.1f ps fast %.1f ps against %.1f and %.1f" \
                $name $original [lindex $best 0] [lindex $best 2] [lindex $best 3] $slow_before $fast_before]
        }
    }
}

# ----------------------------------------------------------------------------
# Nets over the target
# ----------------------------------------------------------------------------

# The driver of a net over the target takes the smallest larger size that
# brings the net under it. Where none does, as on long nets whose far pins
# are slowed by the wire, half of the loads go to a copy of the driver
# placed among them. A driver whose own input is over waits for the net
# above it, since a larger cell would load that net further. A port's net
# has no driver to repair, so the root buffer below it does not wait. The
# root takes one copy at most, beside it, since each copy loads the port's
# net. The root's own net can take little more wire, so a copy of a driver
# on it, and a copy whose input wire puts the net above over the target,
# stands beside its driver too.
proc repair_net {name} {
    global block
    set net    [$block findNet $name]
    set iterm  [net_driver $net]
    if {$iterm eq ""} {
        return "port"
    }
    set driver [$iterm getInst]
    set input  [clock_input $driver]
    if {$input eq ""} {
        return "waits"
    }
    set root [expr {[net_driver [$input getNet]] eq ""}]
    if {[pin_slew [iterm_name $input]] > $::slew_target && !$root} {
        return "waits"
    }
    set original [[$driver getMaster] getName]
    foreach cell [larger_cells $original] {
        replace_cell [$driver getName] $cell
        if {[worst_on_net $net] <= $::slew_target} {
            replace_cell [$driver getName] $original
            resize_cell $driver $cell
            return "resized $original $cell"
        }
    }
    replace_cell [$driver getName] $original

    # The revisions are edited from the base's routed database, and a copied
    # clock gate has no counterpart in a revision's synthesis, so the base
    # keeps its gates whole. A buffer beside the gate takes over its loads
    # instead, and the later passes repair the buffer's net.
    if {[cell_kind $driver] eq "gate" && ![grade_setting clock_gate_copies 0]} {
        buffer_gate $net $driver
        return "gate buffered"
    }
    if {$root} {
        if {[llength [[$input getNet] getITerms]] > 1} {
            return "root"
        }
        set copy [split_net $net $driver]
        $copy setLocation {*}[$driver getLocation]
        return "split root"
    }
    set above      [net_driver [$input getNet]]
    set root_input [clock_input [$above getInst]]
    set near_root  [expr {$root_input ne "" && [net_driver [$root_input getNet]] eq ""}]
    set copy [split_net $net $driver]
    if {$near_root || [worst_on_net [$input getNet]] > $::slew_target} {
        $copy setLocation {*}[$driver getLocation]
        return "split beside"
    }
    return "split"
}

proc buffer_gate {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer  [new_cell $::gate_buffer_size gate_buffer {*}[$driver getLocation]]
    set new_net [new_net gate_buffer]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    dict set ::touched [$net getName] 1
    return $buffer
}

proc split_net {net driver} {
    global block
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
        }
    }

    # Two groups along the wider spread, the driver keeping the nearer one
    set xs [lmap entry $loads { lindex $entry 1 }]
    set ys [lmap entry $loads { lindex $entry 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half   [expr {[llength $sorted] / 2}]
    set low    [lrange $sorted 0 [expr {$half - 1}]]
    set high   [lrange $sorted $half end]
    set driver_position [lindex [inst_center $driver] [expr {$axis - 1}]]
    set low_end [lindex $low end $axis]
    set moving [expr {$driver_position <= $low_end ? $high : $low}]

    set x 0
    set y 0
    foreach entry $moving {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    set x [expr {$x / [llength $moving]}]
    set y [expr {$y / [llength $moving]}]
    set copy    [new_cell [[$driver getMaster] getName] split $x $y]
    set new_net [new_net split]
    foreach iterm [input_pins $driver] {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        dict set ::touched [[$iterm getNet] getName] 1
    }
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        }
    }
    foreach entry $moving {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $new_net
    }
    dict set ::touched [$net getName] 1
    return $copy
}

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# The cells of a pass are legalized on the free sites around them, with
# every other cell fixed for the run and given its status back afterwards
proc place_changes {movable} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The wires of every net that the pass changed are dropped, so that the
# router takes them up again from their new guides
proc route_changes {names label} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "clock_repair: $label drops the wires of $count nets"
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -output_drc           [file join $::report_dir clock_repair_drc.rpt] \
        -verbose              1
}

# ----------------------------------------------------------------------------
# Repair passes
# ----------------------------------------------------------------------------

extract start
trace_network
set by_net [trace_over trace $slew_limit]
set start_worst [lindex [measure_network] 0 1]
puts [format "clock_repair: start worst setup %.1f ps hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set all_touched [dict create]
for {set pass 1} {$pass <= $passes} {incr pass} {
    global_route -start_incremental
    set touched [dict create]
    set movable [dict create]
    if {$pass == 1} {
        drive_macros
    } else {
        tune_macro_chains
    }

    # Upper levels first, each net once a pass
    trace_network
    set over [trace_over pass_$pass $slew_target]
    set ordered [lsort -integer -index 1 [lmap name [dict keys $over] { list $name [lindex [dict get $network $name] 0] }]]
    set actions [dict create]
    foreach entry $ordered {
        set name [lindex $entry 0]
        if {[dict exists $touched $name]} {
            dict incr actions skipped
            continue
        }
        set action [repair_net $name]
        puts "clock_repair: pass $pass $name: $action"
        dict incr actions [lindex $action 0]
    }
    puts "clock_repair: pass $pass actions $actions"
    if {[dict size $touched] == 0} {
        global_route -end_incremental
        break
    }
    foreach name [dict keys $touched] {
        dict set all_touched $name 1
    }
    place_changes $movable
    route_changes [dict keys $touched] "pass $pass"
    extract pass_$pass
    puts [format "clock_repair: pass %d worst setup %.1f ps hold %.1f ps" $pass [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Setup recovery
# ----------------------------------------------------------------------------

# A leaf net whose slew the passes repaired clocks its registers earlier
# than before, and the delay cells that the earlier hold repairs put in
# front of those registers can then cost setup that hold no longer needs.
# On every path that misses setup, a delay cell is removed where the hold
# slack at its output, less its delay at the fast corner, stays above the
# hold margin. The later hold repair and the stage-end check judge hold
# again on the extracted wires.
proc hold_loss {inst} {
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
    return [expr {max($rise, $fall)}]
}

proc remove_delay_cell {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    dict set ::touched [$input getName] 1
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set removed {}
set recovery_margin 5.0
set setup_before [sta::worst_slack -max]
global_route -start_incremental
set touched [dict create]
for {set round 1} {$round <= 10 && [sta::worst_slack -max] < 0} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
                dict set candidates [$inst getName] $inst
            }
        }
    }
    set count 0
    foreach inst [dict values $candidates] {
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[$inst isDoNotTouch] || [$input isDoNotTouch] || [$output isDoNotTouch]
            || [llength [$output getBTerms]] > 0} {
            continue
        }
        set hold [get_property [get_pins [$inst getName]/Y] slack_min]
        if {$hold - [hold_loss $inst] >= $recovery_margin} {
            remove_delay_cell $inst
            incr count
        }
    }
    puts [format "clock_repair: setup recovery round %d removes %d of %d delay cells, worst setup %.1f ps" \
        $round $count [dict size $candidates] [sta::worst_slack -max]]
    if {$count == 0} {
        break
    }
}
puts [format "clock_repair: setup recovery removed %d delay cells, worst setup %.1f ps before, %.1f ps after" \
    [llength $removed] $setup_before [sta::worst_slack -max]]
if {[llength $removed] > 0} {
    foreach name [dict keys $touched] {
        dict set all_touched $name 1
    }
    route_changes [dict keys $touched] "setup recovery"
    extract setup_recovery
    puts [format "clock_repair: setup recovery on extracted wires, worst setup %.1f ps hold %.1f ps" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Registers under a changed net clock earlier than before, so hold is
# judged once more on the extracted wires and repaired by buffers where it
# falls below the flow's margin. Every cell is held by dont_touch while it
# runs, so that it adds buffers alone. Under release 1.6's padded form the
# first call is not run where hold holds, since it would also pad every end
# that meets hold narrowly.
#
# The paths into the macros lose most, since the macros keep their arrival
# while the registers that feed them move earlier, and on them the stage's
# extraction reads hold about 4 ps looser than the sign-off's. They get
# buffers up to a margin of 10 ps, with every other net held.
proc inst_names {} {
    set names [dict create]
    foreach inst [$::block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc hold_nets {keep} {
    set held {}
    foreach net [$::block getNets] {
        if {![dict exists $keep [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

set hold_margin       5.0
set macro_hold_margin 10.0
set hold_before [sta::worst_slack -min]
puts [format "clock_repair: worst hold slack %.1f ps before the hold repair, margin %.1f ps" $hold_before $hold_margin]

set macro_inputs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
                dict set macro_inputs [[$iterm getNet] getName] 1
            }
        }
    }
}

set before_hold [inst_names]
set held_cells {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
global_route -start_incremental
if {$hold_before < $hold_margin} {
    hold_repair "clock repair" $hold_margin held
}
set held_nets [hold_nets $macro_inputs]
hold_repair "clock repair, macro inputs" $macro_hold_margin held [hold_macro_inputs]
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

set touched [dict create]
set movable [dict create]
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        lappend hold_buffers $inst
        dict set movable [$inst getName] 1
        touch_inst $inst
    }
}
puts "clock_repair: hold repair adds [llength $hold_buffers] buffers"
if {[llength $hold_buffers] > 0} {
    foreach name [dict keys $touched] {
        dict set all_touched $name 1
    }
    place_changes $movable
    route_changes [dict keys $touched] hold
    extract hold
} else {
    global_route -end_incremental
}

# Slew and load of the hold buffers
# A delay cell that the hold repair put on a long net into a macro drove it
# at 375 ps against the library's 320 ps. The new buffers alone are sized
# or buffered, with a 10% margin, and every other cell is held.
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set violations [electrical_violations]
puts "clock_repair: $violations slew and load violations after the hold repair"
if {$violations > 0} {
    set before_design [inst_names]
    set masters [dict create]
    foreach inst $hold_buffers {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }

    set touched [dict create]
    set movable [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_design $name]} {
            lappend hold_buffers $inst
        } elseif {!([dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName])} {
            continue
        }
        dict set movable $name 1
        touch_inst $inst
    }
    puts "clock_repair: slew and load repair changes [dict size $movable] cells"
    foreach name [dict keys $touched] {
        dict set all_touched $name 1
    }
    place_changes $movable
    route_changes [dict keys $touched] electrical
    extract electrical
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

trace_network
trace_over final_target $slew_target
set final_over [trace_over final $slew_limit]
set worst [lindex [measure_network] 0]
foreach line $macro_report {
    set name [lindex $line 0]
    lassign [pin_arrival $name/clk] slow fast
    lappend macro_arrivals [format "%-32s slow %6.1f ps  fast %6.1f ps routed" $name $slow $fast]
    puts "clock_repair: macro [lindex $macro_arrivals end]"
}
puts [format "clock_repair: worst pin %.1f ps before, %.1f ps after (%s)" $start_worst [lindex $worst 1] [lindex $worst 0]]
foreach kind {max min} {
    puts [format "clock_repair: worst %s slack %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] [sta::worst_slack -$kind]]
}

# Cells added, resized and moved against the start, and nets rerouted
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_state $name] && [list {*}[$inst getLocation]] ne [lrange [dict get $start_state $name] 0 1]} {
        lappend moved $name
    }
}
set file [open [file join $report_dir clock_repair_cells.txt] w]
set roles [dict create]
foreach entry $added {
    dict incr roles [lindex $entry 2]
}
foreach {label value} [list "added, macro paths" [expr {[dict exists $roles macro] ? [dict get $roles macro] : 0}] \
                           "added, split" [expr {[dict exists $roles split] ? [dict get $roles split] : 0}] \
                           "added, gate buffer" [expr {[dict exists $roles gate_buffer] ? [dict get $roles gate_buffer] : 0}] \
                           "added, hold" [llength $hold_buffers] "removed, delay" [llength $removed] \
                           resized [dict size $resized] moved [llength $moved] \
                           "nets rerouted" [dict size $all_touched]] {
    puts $file [format "%-20s %6d" $label $value]
    puts "clock_repair: $label $value"
}
puts $file ""
foreach entry $added {
    puts $file "added   [lindex $entry 0] [lindex $entry 1]"
}
foreach inst $hold_buffers {
    puts $file "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $file "removed [lindex $entry 0] [lindex $entry 1]"
}
dict for {name master} $resized {
    puts $file "resized $name $master [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
    puts $file "moved   $name"
}
puts $file ""
puts $file [join $macro_report \n]
puts $file [join $macro_arrivals \n]
close $file

if {[dict size $final_over] > 0} {
    error "clock_repair: pins stay over the limit, see [file join $report_dir clock_repair_final.txt]"
}
set violations [electrical_violations]
puts "clock_repair: $violations slew and load violations at the end"
if {$violations > 0} {
    report_check_types -max_slew -max_capacitance -violators
    error "clock_repair: slew or load violations remain"
}

# ----------------------------------------------------------------------------
# Fill and the repaired database
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

hold_kept_nets 0
save_stage 7_clock_repair
write_verilog [file join $build_dir 7_clock_repair.v]
