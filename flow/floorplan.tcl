# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro row, halos and tap cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views slow
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro area of the synthesized netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
    }
}

# A 3:2 die, wide east to west, whose core is filled to 46% by cells and
# macros, in whole sites and rows. Eight rows lie between core and die on
# every side, so that the core corner is on both the row grid and the M4
# track grid, and the macros' M4 pins land on tracks.
set utilization  [grade_setting start_utilization 0.46]
set aspect       1.5
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width   [expr {[$site getWidth]  / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]
set margin       [expr {8 * $row_height}]
set core_area    [expr {($cell_area + $macro_area) / $utilization}]

# Die height from (aspect H - 2 margin)(H - 2 margin) = core area
set a            $aspect
set b            [expr {-2 * $margin * ($aspect + 1)}]
set c            [expr {4 * $margin * $margin - $core_area}]
set die_height   [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height  [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width   [expr {round(($core_area / $core_height) / $site_width) * $site_width}]

# The outline was fixed at RTL freeze from that netlist by the rule above.
# A later netlist takes the same core, and only its starting utilization
# follows from it. A grade that takes the 900 MHz grade's place in the SoC
# floorplan, or a derivative, gives its own core.
set derived_core [list $core_width $core_height]
lassign [grade_setting core_size {254.610 168.480}] core_width core_height
set utilization  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_height   [expr {$core_height + 2 * $margin}]
set die_width    [expr {$core_width + 2 * $margin}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
puts [format "floorplan: this netlist alone would give a core of %.3f x %.3f um" {*}$derived_core]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Macros in data-flow order, west to east, by master and instance name
set macro_row {
    {tlb_way0       fakeram_256x128 *u_tlb_way0.*}
    {tlb_way1       fakeram_256x128 *u_tlb_way1.*}
    {tlb_way2       fakeram_256x128 *u_tlb_way2.*}
    {tlb_way3       fakeram_256x128 *u_tlb_way3.*}
    {guest_cache0   fakeram_256x128 *u_guest_cache.u_way0.*}
    {guest_cache1   fakeram_256x128 *u_guest_cache.u_way1.*}
    {host_cache0    fakeram_256x128 *u_host_cache.u_way0.*}
    {host_cache1    fakeram_256x128 *u_host_cache.u_way1.*}
    {line_buffer    fakeram7_64x256 *u_line_buffer.*}
}

set row_insts {}
foreach entry $macro_row {
    lassign $entry role master_name pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $role matches [llength $found] instances of $master_name by '$pattern'"
    }
    lappend row_insts [lindex $found 0]
}

# Channel and halo budget
# Each pair faces across a pin channel, and back-to-back macros share a
# joint of two back halos. What the row leaves of the core width goes to the
# line buffer's channel against the east edge, which needs one M5 track per
# escaping pin over its lower 12 um. Where less is left, the line buffer
# moves to the north-east corner of the band, its pins facing west, and the
# room east of the row goes to the read data register.
set pair_channel       16.0
set back_halo          1.0
set top_halo           1.0
set joint              [expr {2 * $back_halo}]
set buffer_channel_min 12.3
set row_piece_min      11.0

proc macro_width {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    set master [$inst getMaster]
    expr {[$master getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Placement grid
# Macro edges lie on both the M5 track pitch (0.048 um) and the site width
# (0.054 um), every 0.432 um from the core corner, so that rows and their
# rails end exactly at a macro's edge.
set grid_step   0.432
set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# West edges along the row, pairs across their channels and back to back
# across their joints
set row_x  {}
set cursor [expr {$core_left + $back_halo}]
set index  0
foreach inst $row_insts {
    set x [expr {$core_left + [snap_up [expr {$cursor - $core_left}] $grid_step]}]
    lappend row_x $x
    if {$index % 2 == 0} {
        set cursor [expr {$x + [macro_width $inst] + $pair_channel}]
    } else {
        set cursor [expr {$x + [macro_width $inst] + $joint}]
    }
    incr index
}
set line_buffer    [lindex $row_insts 8]
set row_width      [expr {[lindex $row_x 8] + [macro_width $line_buffer] - $core_left}]
set buffer_channel [expr {$core_width - $row_width}]
set buffer_in_row  [expr {$buffer_channel >= $buffer_channel_min}]
puts [format "floorplan: macro row %.3f um of %.3f um, line buffer channel %.3f um" \
    $row_width $core_width $buffer_channel]

# A derivative whose row cannot hold the line buffer places it mirrored in
# the band's south-east corner, one halo above the row, with its pins
# facing a channel against the east edge.
set buffer_place [grade_setting line_buffer_place row]
if {$buffer_place eq "band_east"} {
    set buffer_in_row 0
    set buffer_channel [grade_setting line_buffer_channel $buffer_channel_min]
    puts [format "floorplan: the line buffer stands in the band's south-east corner, channel %.3f um" $buffer_channel]
} elseif {!$buffer_in_row} {
    puts "floorplan: the line buffer moves to the north-east corner of the band"
}

# West macros of a pair are mirrored so that their pins face east into the
# channel; in the row the line buffer is mirrored so that its pins face the
# east edge, and in the corner it stands unmirrored, its pins facing west.
set index 0
foreach inst $row_insts x $row_x {
    if {$index == 8 && $buffer_place eq "band_east"} {
        set x      [expr {$core_left + [snap_down [expr {$core_right - $buffer_channel - [macro_width $inst] - $core_left}] $grid_step]}]
        set y      [expr {$margin + [snap_up [expr {[macro_height [lindex $row_insts 7]] + $top_halo}] 0.048]}]
        set orient MY
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set_macro_halo -macro_name [$inst getName] -halo [list 0 $top_halo $back_halo $top_halo]
        puts [format "floorplan: line buffer at (%.3f, %.3f), channel %.3f um" $x $y \
            [expr {$core_right - $x - [macro_width $inst]}]]
        incr index
        continue
    } elseif {$index == 8 && !$buffer_in_row} {
        set x      [expr {$core_left + [snap_down [expr {$core_right - [macro_width $inst] - $core_left}] $grid_step]}]
        set y      [expr {$margin + [snap_down [expr {$core_top - [macro_height $inst] - $margin}] 0.048]}]
        set orient R0
    } else {
        set y      $margin
        set orient [expr {($index == 8 || $index % 2 == 0) ? "MY" : "R0"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    # Halo on the back and the top, none on the pin face
    set_macro_halo -macro_name [$inst getName] -halo [list 0 0 $back_halo $top_halo]
    incr index
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop one site short of the pin faces, which keeps the rails off the
# macros' obstructions, and one halo above the macros. Row pieces in the
# joints and at the west edge are narrower than a channel and are dropped.
cut_rows -halo_width_x $site_width -halo_width_y $top_halo -row_min_width $row_piece_min

# Back halos
# The row cutter takes one halo for both sides, so the back halos that
# face open rows, as east of the last host cache way, are cut here.
proc back_halo_box {inst halo} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        return [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    }
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
}

proc cut_row_span {row x0 x1} {
    set block [$row getBlock]
    set site  [$row getSite]
    set step  [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set end_x [expr {$origin_x + $count * $step}]
    if {$x1 <= $origin_x || $x0 >= $end_x} {
        return
    }
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set left_sites  [expr {max(0, ($x0 - $origin_x) / $step)}]
    set right_start [expr {$origin_x + int(ceil(($x1 - $origin_x) / double($step))) * $step}]
    set right_sites [expr {max(0, ($end_x - $right_start) / $step)}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $step
    }
}

set halo_dbu [expr {round($back_halo * $dbu)}]
foreach inst $row_insts {
    lassign [back_halo_box $inst $halo_dbu] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $y0 && [$box yMin] < $y1 + round($top_halo * $dbu)} {
            cut_row_span $row $x0 $x1
        }
    }
}

# Taps
tapcell \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -distance       20 \
    -halo_width_x   0 \
    -halo_width_y   0 \
    -row_min_width  $row_piece_min

save_stage 2_1_floorplan
