# ----------------------------------------------------------------------------
# floorplan_check.tcl : placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow kit.tcl]

set passed 0
set failed 0

proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "pass  %-26s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-26s %s" $name $detail]
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_PLACED_DEF)
set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set core_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
judge outline_aspect [expr {abs($aspect - 1.5) <= 0.003}] [format "%.3f x %.3f um, %.3f" $die_width $die_height $aspect]

# Cells of the synthesized netlist and macros, as the floorplan found them
set start_area 0.0
set in_components 0
set floorplan [open $::env(CHECK_FLOORPLAN_DEF)]
while {[gets $floorplan line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL" && [$master getType] ne "CORE_WELLTAP"} {
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $floorplan
set start_utilization [expr {100.0 * $start_area / $core_area}]
judge start_utilization [expr {abs($start_utilization - 46.0) <= 0.5}] \
    [format "%.2f%% of the core by synthesized cells and macros, target 46%%" $start_utilization]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

set expected {
    {fakeram_256x128 *u_tlb_way0.*            MY}
    {fakeram_256x128 *u_tlb_way1.*            R0}
    {fakeram_256x128 *u_tlb_way2.*            MY}
    {fakeram_256x128 *u_tlb_way3.*            R0}
    {fakeram_256x128 *u_guest_cache.u_way0.*  MY}
    {fakeram_256x128 *u_guest_cache.u_way1.*  R0}
    {fakeram_256x128 *u_host_cache.u_way0.*   MY}
    {fakeram_256x128 *u_host_cache.u_way1.*   R0}
}
set line_buffer_pattern {fakeram7_64x256 *u_line_buffer.*}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"

proc find_macro {master_name pattern} {
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set row {}
foreach entry $expected {
    lassign $entry master_name pattern orient
    set inst [find_macro $master_name $pattern]
    if {$inst eq ""} {
        judge macro_found 0 "no $master_name matches $pattern"
        continue
    }
    lappend row [list $inst $orient]
}
set line_buffer [find_macro {*}$line_buffer_pattern]
judge macro_found [expr {[llength $row] == 8 && $line_buffer ne ""}] "eight 256x128 ways and the line buffer by name"

# South row in data-flow order, each flush with the core's south edge and
# turned to face its pair
set previous_right -1.0
set order_ok 1
set flush_ok 1
set orient_ok 1
foreach entry $row {
    lassign $entry inst orient
    set box [$inst getBBox]
    if {[um [$box xMin]] <= $previous_right} {
        set order_ok 0
    }
    set previous_right [um [$box xMax]]
    if {abs([um [$box yMin]] - $core_bottom) > 0.001} {
        set flush_ok 0
    }
    if {[$inst getOrient] ne $orient} {
        set orient_ok 0
        puts "      [$inst getName] is [$inst getOrient], not $orient"
    }
}
judge macro_order  $order_ok  "TLB ways 0 to 3, guest cache, host cache, west to east"
judge macro_south  $flush_ok  "flush with the core's south edge"
judge macro_orient $orient_ok "west macro of each pair MY, east macro R0"

# Pin channels of about 16 um and back-to-back joints of two 1 um halos
set channel_ok 1
set joint_ok   1
set widths {}
for {set index 0} {$index < [llength $row] - 1} {incr index} {
    set west [lindex $row $index 0]
    set east [lindex $row [expr {$index + 1}] 0]
    set gap  [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    lappend widths [format %.2f $gap]
    if {$index % 2 == 0} {
        if {$gap < 15.5 || $gap > 16.5} {
            set channel_ok 0
        }
    } elseif {$gap < 1.99} {
        set joint_ok 0
    }
}
judge pair_channels $channel_ok "gaps [join $widths { }] um"
judge back_joints   $joint_ok   "joints at least two 1 um halos"

# Line buffer: mirrored at the east end of the row with a channel of at
# least 12 um to the east edge, or, where the row leaves less, unmirrored
# in the north-east corner of the band
if {$line_buffer ne ""} {
    set box        [$line_buffer getBBox]
    set last_right [um [[[lindex $row end 0] getBBox] xMax]]
    set row_room   [expr {$core_right - $last_right - 2.0}]
    set width      [um [$box getDX]]
    if {$row_room - $width >= 12.0} {
        set channel [expr {$core_right - [um [$box xMax]]}]
        set ok [expr {[$line_buffer getOrient] eq "MY" && abs([um [$box yMin]] - $core_bottom) < 0.001 \
                      && $channel >= 12.0 && [um [$box xMin]] >= $last_right + 1.99}]
        judge line_buffer $ok [format "in the row, %s, channel %.2f um" [$line_buffer getOrient] $channel]
    } else {
        set ok [expr {[$line_buffer getOrient] eq "R0" && $core_right - [um [$box xMax]] < 0.5 \
                      && $core_top - [um [$box yMax]] < 0.1}]
        judge line_buffer $ok [format "north-east corner, %s, the row leaves %.2f um" [$line_buffer getOrient] $row_room]
    }
}

# Keep-outs: no cell within 1 um of a macro's back or top
proc halo_boxes {inst} {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set boxes [list [list $x0 $y1 $x1 [expr {$y1 + 1.0}]]]
    if {[$inst getOrient] eq "MY"} {
        lappend boxes [list [expr {$x0 - 1.0}] [um [$box yMin]] $x0 $y1]
    } else {
        lappend boxes [list $x1 [um [$box yMin]] [expr {$x1 + 1.0}] $y1]
    }
    return $boxes
}
set intruders {}
set halo_list {}
foreach inst $macros {
    set halo_list [concat $halo_list [halo_boxes $inst]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach halo $halo_list {
        lassign $halo hx0 hy0 hx1 hy1
        if {$x0 < $hx1 - 0.001 && $x1 > $hx0 + 0.001 && $y0 < $hy1 - 0.001 && $y1 > $hy0 + 0.001} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge macro_halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in the 1 um halos on macro backs and tops [lrange $intruders 0 2]"

# Rows reach the pin faces: each pair channel holds a row piece from one
# pin face to the other, less the site kept free at each
set faced 0
foreach index {0 2 4 6} {
    set west_right [um [[[lindex $row $index 0] getBBox] xMax]]
    set east_left  [um [[[lindex $row [expr {$index + 1}] 0] getBBox] xMin]]
    foreach row_obj [$block getRows] {
        set box [$row_obj getBBox]
        if {abs([um [$box xMin]] - $west_right) < 0.11 && abs([um [$box xMax]] - $east_left) < 0.11} {
            incr faced
            break
        }
    }
}
judge pin_faces [expr {$faced == 4}] "$faced of 4 pair channels have rows from pin face to pin face"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set row_top 0.0
foreach entry $row {
    set row_top [expr {max($row_top, [um [[[lindex $entry 0] getBBox] yMax]])}]
}

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            set layer [[$box getTechLayer] getName]
            set edge [lindex [lsort -real -index 1 [list \
                [list west $x] [list east [expr {$::die_width - $x}]] \
                [list south $y] [list north [expr {$::die_height - $y}]]]] 0 0]
            return [list $edge $x $y $layer]
        }
    }
    return {none 0 0 none}
}

set rules {
    {fe_*       west  {M4 M6} above_row}
    {inv_*      west  {M4 M6} above_row}
    {axi_ar*    east  {M4 M6} upper}
    {axi_r*     east  {M4 M6} lower}
    {evt_*      north {M5}    any}
    {ring_*     north {M5}    any}
    {scan_*     north {M5}    any}
    {clk        north {M5}    centre}
    {rst_n      north {M5}    any}
    {ring_rst_n north {M5}    any}
}
set pin_faults {}
set south 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [pin_place $bterm] edge x y layer
    if {$edge eq "south"} {
        incr south
    }
    set matched 0
    foreach rule $rules {
        lassign $rule pattern want_edge layers where
        if {![string match $pattern $name]} {
            continue
        }
        set matched 1
        set ok [expr {$edge eq $want_edge && $layer in $layers}]
        switch $where {
            above_row { set ok [expr {$ok && $y > $row_top}] }
            upper     { set ok [expr {$ok && $y > $die_height / 2}] }
            lower     { set ok [expr {$ok && $y < $die_height / 2}] }
            centre    { set ok [expr {$ok && abs($x - $die_width / 2) < 1.0}] }
        }
        if {!$ok} {
            lappend pin_faults "$name ($edge [format %.1f,%.1f $x $y] $layer)"
        }
        break
    }
    if {!$matched} {
        lappend pin_faults "$name (no rule)"
    }
}
judge pin_sides  [expr {[llength $pin_faults] == 0}] "[llength $pin_faults] ports off their edge or layer [lrange $pin_faults 0 3]"
judge pin_south  [expr {$south == 0}] "$south pins on the south edge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Source of a net through buffers and inverters, with the inversions
# counted: a cell's output or a port
proc net_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none {} $inversions]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $cell]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list cell $inst $inversions]
        }
    }
    return [list none {} $inversions]
}

# Clock port of a flop through the clock tree and its gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [net_source $net] kind what
        if {$kind eq "port"} {
            return $what
        } elseif {$kind ne "cell"} {
            return ""
        }
        set cell [[$what getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$what findITerm CLK] getNet]
        } elseif {[regexp {^CKINV} $cell]} {
            set net [[$what findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set plain_flops 0
set scan_flops  {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFF* $cell]} {
        incr plain_flops
    } elseif {[string match SDF* $cell]} {
        lappend scan_flops $inst
    }
}
judge scan_flops [expr {$plain_flops == 0}] "[llength $scan_flops] scan flops, $plain_flops plain flops"

set enable_faults 0
foreach inst $scan_flops {
    lassign [net_source [[$inst findITerm SE] getNet]] kind what inversions
    if {$kind ne "port" || $what ne "scan_en" || $inversions % 2} {
        incr enable_faults
    }
}
judge scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops whose SE is not scan_en"

# Each chain traced from its scan output back to its scan input
set chained [dict create]
set chain_faults {}
set chain_count 0
set summary {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    incr chain_count
    set length 0
    set clocks {}
    set ends_on_first_stage 0
    lassign [net_source [$bterm getNet]] kind what

    # The output is gated by scan_en, so that it rests low in function
    if {$kind eq "cell" && [string match AND2* [[$what getMaster] getName]]} {
        lassign [net_source [[$what findITerm B] getNet]] gate_kind gate_what
        if {$gate_kind ne "port" || $gate_what ne "scan_en"} {
            lappend chain_faults "chain $index output gate is not enabled by scan_en"
        }
        lassign [net_source [[$what findITerm A] getNet]] kind what
    } else {
        lappend chain_faults "chain $index output is not gated by scan_en"
    }
    set last 1
    while {$kind eq "cell"} {
        if {![string match SDF* [[$what getMaster] getName]]} {
            lappend chain_faults "chain $index passes [$what getName]"
            break
        }
        if {[dict exists $chained [$what getName]]} {
            lappend chain_faults "chain $index loops at [$what getName]"
            break
        }
        dict set chained [$what getName] $index
        if {$last && [regexp {sync_stage\\?\[0\\?\]} [$what getName]]} {
            set ends_on_first_stage 1
        }
        set last 0
        incr length
        set clock [clock_port $what]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        lassign [net_source [[$what findITerm SI] getNet]] kind what
    }
    if {$kind ne "port" || $what ne "scan_in\[$index\]"} {
        lappend chain_faults "chain $index starts at '$what', not scan_in\[$index\]"
    }
    set want [expr {$index < 16 ? "clk" : "ring_clk"}]
    if {$clocks ne [list $want]} {
        lappend chain_faults "chain $index is clocked by [join $clocks ,], not $want"
    }
    if {$ends_on_first_stage} {
        lappend chain_faults "chain $index ends on a synchronizer's first stage"
    }
    lappend summary $length
}
judge scan_chains [expr {$chain_count == 17 && [llength $chain_faults] == 0}] \
    "$chain_count chains of [join $summary /] flops [lrange $chain_faults 0 2]"
judge scan_coverage [expr {[dict size $chained] == [llength $scan_flops]}] \
    "[dict size $chained] of [llength $scan_flops] scan flops on a chain"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's settings
set layer_settings {}
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
    set text [read [set handle [open $script]]]
    close $handle
    foreach {match range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
        lappend layer_settings $range
    }
}
set settings_ok [expr {[llength $layer_settings] > 0}]
foreach range $layer_settings {
    if {![regexp {^M([1-7])-M([1-7])$} $range]} {
        set settings_ok 0
    }
}
judge routing_settings $settings_ok "set_routing_layers -signal [lsort -unique $layer_settings]"

# Signal wires and pins already in the database
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    incr high
                }
            }
        }
    }
}
judge routing_layers [expr {$high == 0}] "$high signal shapes above M7"

puts "\n$passed passed, $failed failed"
if {$failed} {
    exit 1
}
