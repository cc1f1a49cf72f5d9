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
# Configuration
# ----------------------------------------------------------------------------

# A grade or derivative named by CHECK_GRADE is held to the targets in its
# own flow settings. Without one, or where its settings leave a target out,
# the base's target applies.
set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]
set settings_file [file join [file dirname [info script]] .. flow settings_$grade.tcl]
if {$grade ne "" && [file exists $settings_file]} {
    source $settings_file
}

proc grade_setting {name default} {
    if {[info exists ::grade_settings($name)]} {
        return $::grade_settings($name)
    }
    return $default
}

proc setting_source {name} {
    if {[info exists ::grade_settings($name)]} {
        return "flow/settings_$::grade.tcl"
    }
    return "the base's default"
}

set target_pct   [expr {100.0 * [grade_setting start_utilization 0.46]}]
set buffer_place [grade_setting line_buffer_place row]
puts [format "configuration %s: starting utilization target %g%% (%s), line buffer place %s (%s)" \
    [expr {$grade eq "" ? "base" : $grade}] $target_pct [setting_source start_utilization] \
    $buffer_place [setting_source line_buffer_place]]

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
judge start_utilization [expr {abs($start_utilization - $target_pct) <= 0.5}] \
    [format "%.2f%% of the core by synthesized cells and macros, target %g%%" $start_utilization $target_pct]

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

set row_top 0.0
foreach entry $row {
    set row_top [expr {max($row_top, [um [[[lindex $entry 0] getBBox] yMax]])}]
}

# Line buffer
# The read channel needs one M5 track for each of the 256 read pins in the
# macro's lower 12.3 um. Macro edges lie on a 0.432 um grid from the core
# corner, and the macros keep 1 um halos on their backs and tops.
set buffer_channel_min 12.3
set grid_step          0.432
set halo               1.0

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

if {$line_buffer ne "" && $buffer_place eq "row"} {
    # Mirrored at the east end of the row with its channel to the east
    # edge, or, where the row leaves less, unmirrored in the north-east
    # corner of the band
    set box        [$line_buffer getBBox]
    set last_right [um [[[lindex $row end 0] getBBox] xMax]]
    set row_room   [expr {$core_right - $last_right - 2.0}]
    set width      [um [$box getDX]]
    if {$row_room - $width >= $buffer_channel_min} {
        set channel [expr {$core_right - [um [$box xMax]]}]
        set ok [expr {[$line_buffer getOrient] eq "MY" && abs([um [$box yMin]] - $core_bottom) < 0.001 \
                      && $channel >= $buffer_channel_min && [um [$box xMin]] >= $last_right + 1.99}]
        judge line_buffer $ok [format "in the row, %s, channel %.2f um" [$line_buffer getOrient] $channel]
    } else {
        set ok [expr {[$line_buffer getOrient] eq "R0" && $core_right - [um [$box xMax]] < 0.5 \
                      && $core_top - [um [$box yMax]] < 0.1}]
        judge line_buffer $ok [format "north-east corner, %s, the row leaves %.2f um" [$line_buffer getOrient] $row_room]
    }
} elseif {$line_buffer ne "" && $buffer_place eq "band_east"} {
    # Mirrored in the band's south-east corner, one halo above the row. The
    # floorplan snaps the west edge down to the grid, so the channel comes
    # out a little over its minimum. More than two grid steps over it leaves
    # the corner.
    set box     [$line_buffer getBBox]
    set lift    [expr {[um [$box yMin]] - $row_top}]
    set channel [expr {$core_right - [um [$box xMax]]}]
    set ok [expr {[$line_buffer getOrient] eq "MY" && $lift > $halo - 0.001 && $lift < $halo + 0.049 \
                  && $channel < $buffer_channel_min + 2 * $grid_step}]
    judge line_buffer $ok [format "band's south-east corner, %s, %.3f um above the row, %.3f um from the east edge" \
        [$line_buffer getOrient] $lift $channel]
    judge buffer_channel [expr {$channel >= $buffer_channel_min}] \
        [format "%.3f um from the pin face to the core's east edge, at least %.1f um" $channel $buffer_channel_min]

    # Every signal pin on the east face
    set signal_pins 0
    set east_pins   0
    foreach iterm [$line_buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        if {abs([[$iterm getBBox] xMax] - [$box xMax]) <= 1} {
            incr east_pins
        }
    }
    judge buffer_pin_face [expr {$signal_pins > 0 && $east_pins == $signal_pins}] \
        "$east_pins of $signal_pins signal pins on the east face"

    # No other macro between the pin face and the east edge
    set blockers {}
    foreach inst $macros {
        if {$inst eq $line_buffer} {
            continue
        }
        set other [$inst getBBox]
        if {[um [$other xMax]] > [um [$box xMax]] + 0.001 && [um [$other xMin]] < $core_right - 0.001 \
            && [um [$other yMax]] > [um [$box yMin]] + 0.001 && [um [$other yMin]] < [um [$box yMax]] - 0.001} {
            lappend blockers [$inst getName]
        }
    }
    judge buffer_channel_clear [expr {[llength $blockers] == 0}] \
        "[llength $blockers] macros in the read channel $blockers"
} elseif {$line_buffer ne ""} {
    judge line_buffer 0 "unknown line buffer place '$buffer_place' in the flow settings"
}

# Row budget
# The row as placed up to the last host cache way, then one more joint, the
# line buffer and its read channel. The line buffer stands in the row
# exactly when that budget fits the core width.
if {[llength $row] == 8 && $line_buffer ne ""} {
    set ways     0.0
    set channels 0.0
    set joints   0.0
    for {set index 0} {$index < 8} {incr index} {
        set box  [[lindex $row $index 0] getBBox]
        set ways [expr {$ways + [um [$box getDX]]}]
        if {$index < 7} {
            set gap [expr {[um [[[lindex $row [expr {$index + 1}] 0] getBBox] xMin]] - [um [$box xMax]]}]
            if {$index % 2 == 0} {
                set channels [expr {$channels + $gap}]
            } else {
                set joints [expr {$joints + $gap}]
            }
        }
    }
    set west_edge    [expr {[um [[[lindex $row 0 0] getBBox] xMin]] - $core_left}]
    set row_end      [expr {[um [[[lindex $row end 0] getBBox] xMax]] - $core_left}]
    set buffer_joint [expr {[snap_up [expr {$row_end + 2 * $halo}] $grid_step] - $row_end}]
    set buffer_width [um [[$line_buffer getBBox] getDX]]
    set budget       [expr {$row_end + $buffer_joint + $buffer_width + $buffer_channel_min}]
    set core_width   [expr {$core_right - $core_left}]
    set fits         [expr {$budget <= $core_width + 0.001}]
    set in_row       [expr {abs([um [[$line_buffer getBBox] yMin]] - $core_bottom) < 0.001}]
    judge row_budget [expr {$fits == $in_row}] \
        [format "ways %.3f + channels %.3f + joints %.3f + west %.3f + joint %.3f + line buffer %.3f + channel %.3f = %.3f um %s core %.3f um, line buffer %s" \
            $ways $channels $joints $west_edge $buffer_joint $buffer_width $buffer_channel_min $budget \
            [expr {$fits ? "within" : "over"}] $core_width [expr {$in_row ? "in the row" : "out of the row"}]]
}

# Keep-outs: no cell within 1 um of a macro's back or top, or below a
# macro that stands above the south edge
proc halo_boxes {inst} {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set boxes [list [list $x0 $y1 $x1 [expr {$y1 + 1.0}]]]
    if {$y0 > $::core_bottom + 0.001} {
        lappend boxes [list $x0 [expr {$y0 - 1.0}] $x1 $y0]
    }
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

# With the line buffer in the band, the AXI pins are judged against it below
# rather than by the east edge's halves.
if {$buffer_place eq "band_east"} {
    lassign {any any} address_where read_where
} else {
    lassign {upper lower} address_where read_where
}
set rules [list \
    {fe_*       west  {M4 M6} above_row} \
    {inv_*      west  {M4 M6} above_row} \
    [list axi_ar* east {M4 M6} $address_where] \
    [list axi_r*  east {M4 M6} $read_where] \
    {evt_*      north {M5}    any} \
    {ring_*     north {M5}    any} \
    {scan_*     north {M5}    any} \
    {clk        north {M5}    centre} \
    {rst_n      north {M5}    any} \
    {ring_rst_n north {M5}    any}]
set pin_faults {}
set south 0
set pin_places {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [pin_place $bterm] edge x y layer
    lappend pin_places [list $name $edge $x $y $layer]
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

# AXI pins beside the line buffer in the band: the R data pins face its
# write data, the rest of R lies above them and AR above all of R
if {$buffer_place eq "band_east" && $line_buffer ne ""} {
    set write_low  1e9
    set write_high -1e9
    foreach iterm [$line_buffer getITerms] {
        if {[string match wd_in* [[$iterm getMTerm] getName]]} {
            set write_low  [expr {min($write_low,  [um [[$iterm getBBox] yMin]])}]
            set write_high [expr {max($write_high, [um [[$iterm getBBox] yMax]])}]
        }
    }
    foreach group {data response address} {
        set pin_count($group) 0
        set span_low($group)  1e9
        set span_high($group) -1e9
    }
    foreach entry $pin_places {
        lassign $entry name edge x y layer
        if {[string match axi_rdata* $name]} {
            set group data
        } elseif {[string match axi_ar* $name]} {
            set group address
        } elseif {[string match axi_r* $name]} {
            set group response
        } else {
            continue
        }
        incr pin_count($group)
        set span_low($group)  [expr {min($span_low($group), $y)}]
        set span_high($group) [expr {max($span_high($group), $y)}]
    }

    # Half the data pins on each of M4 and M6, two tracks apart, need half
    # their count times the wider M6 spacing (128 x 0.128 um, 16.38 um),
    # more than the write data span. The data pins may stand out past that
    # span by the difference on either side.
    set spacing 0.0
    foreach layer_name {M4 M6} {
        set pitch   [um [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
        set spacing [expr {max($spacing, 2 * $pitch)}]
    }
    set spread    [expr {ceil($pin_count(data) / 2.0) * $spacing}]
    set allowance [expr {max(0.0, $spread - ($write_high - $write_low))}]
    judge read_data_span [expr {$pin_count(data) > 0 && $write_high > $write_low \
                                && $span_low(data) >= $write_low - $allowance - 0.001 \
                                && $span_high(data) <= $write_high + $allowance + 0.001}] \
        [format "%d R data pins %.3f to %.3f um, write data %.3f to %.3f um, %.3f um allowed either side" \
            $pin_count(data) $span_low(data) $span_high(data) $write_low $write_high $allowance]
    judge read_response_above [expr {$pin_count(response) > 0 && $pin_count(data) > 0 && $span_low(response) > $span_high(data)}] \
        [format "%d other R pins %.3f to %.3f um, above the data pins" $pin_count(response) $span_low(response) $span_high(response)]
    judge read_address_above [expr {$pin_count(address) > 0 && $pin_count(response) > 0 \
                                    && $span_low(address) > max($span_high(data), $span_high(response))}] \
        [format "%d AR pins %.3f to %.3f um, above every R pin" $pin_count(address) $span_low(address) $span_high(address)]
}

# Pin order
# A derivative keeps the base's pin order and layers on every edge. The
# base's pins are read from the DEF of its pin stage, power pins left out.
proc edge_sequences {pins} {
    set sequences [dict create west {} east {} north {} south {}]
    foreach edge {west east north south} {
        set edge_pins {}
        foreach pin $pins {
            lassign $pin name pin_edge x y layer
            if {$pin_edge eq $edge} {
                lappend edge_pins [list $name $layer [expr {$edge in {west east} ? $y : $x}]]
            }
        }
        set sequence {}
        foreach pin [lsort -real -index 2 $edge_pins] {
            lappend sequence [lrange $pin 0 1]
        }
        dict set sequences $edge $sequence
    }
    return $sequences
}

proc read_pin_def {path} {
    set pins   {}
    set handle [open $path]
    set in_pins 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set scale [expr {double($units)}]
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set width  [expr {($x1 - $x0) / $scale}]
            set height [expr {($y1 - $y0) / $scale}]
        } elseif {[regexp {^PINS } $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$in_pins && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            set current $name
            set power [regexp {\+ USE (POWER|GROUND)} $line]
        } elseif {$in_pins && [regexp {\+ LAYER (\S+)} $line -> layer]} {
            set pin_layer $layer
        } elseif {$in_pins && !$power && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
            set x [expr {$x / $scale}]
            set y [expr {$y / $scale}]
            set edge [lindex [lsort -real -index 1 [list \
                [list west $x] [list east [expr {$width - $x}]] \
                [list south $y] [list north [expr {$height - $y}]]]] 0 0]
            lappend pins [list $current $edge $x $y $pin_layer]
        }
    }
    close $handle
    return $pins
}

set order_def [expr {[info exists ::env(CHECK_PIN_ORDER_DEF)] ? $::env(CHECK_PIN_ORDER_DEF) : ""}]
if {$order_def ne ""} {
    set base_pins {}
    if {[file readable $order_def]} {
        set base_pins [read_pin_def $order_def]
    }
    if {[llength $base_pins] == 0} {
        judge pin_order 0 "no pins read from $order_def"
    } else {
        set base_order [edge_sequences $base_pins]
        set own_order  [edge_sequences $pin_places]
        set order_faults {}
        set counts {}
        foreach edge {west east north south} {
            set base_sequence [dict get $base_order $edge]
            set own_sequence  [dict get $own_order $edge]
            lappend counts "$edge [llength $own_sequence]"
            if {$base_sequence eq $own_sequence} {
                continue
            }
            for {set index 0} {$index < max([llength $base_sequence], [llength $own_sequence])} {incr index} {
                if {[lindex $base_sequence $index] ne [lindex $own_sequence $index]} {
                    lappend order_faults [format "%s pin %d is {%s}, the base has {%s}" $edge [expr {$index + 1}] \
                        [lindex $own_sequence $index] [lindex $base_sequence $index]]
                    break
                }
            }
        }
        if {[llength $order_faults] == 0} {
            judge pin_order 1 "[join $counts {, }] pins in the order and on the layers of the base's [llength $base_pins]"
        } else {
            judge pin_order 0 [join $order_faults {; }]
        }
    }
} elseif {[grade_setting pin_order_source {}] ne ""} {
    judge pin_order 0 "the settings keep the base's pin order, but no base pin DEF is given"
}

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
