# ----------------------------------------------------------------------------
# pins.tcl : ports by interface on their die edges
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan slow
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Top of the macro row along the south edge
set core_bottom [[$block getCoreArea] yMin]
set row_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $core_bottom} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

# ----------------------------------------------------------------------------
# Base pin order
# ----------------------------------------------------------------------------

# A derivative in a smaller outline keeps the base's pin order on every
# edge, so that the SoC's wiring to the block keeps its topology. Each pin
# takes its base position mapped along its edge, on the nearest free track
# of its layer that keeps the order and two tracks to the pin before it.
set order_source [grade_setting pin_order_source {}]
if {$order_source ne ""} {
    source [file join [file dirname [info script]] pins_ordered.tcl]
    save_stage 2_2_pins
    exit
}

# Core clock at the centre of the north edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# West edge, above the TLB row
set edge_gap 5.0
set west_pins [port_names {fe_* inv_*}]
set_io_pin_constraint -pin_names $west_pins \
    -region [span left [expr {$row_top + $edge_gap}] [expr {$die_height - $edge_gap}]]

# East edge, read address upper and read data lower
set east_middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names {axi_ar*}] \
    -region [span right [expr {$east_middle + 1.0}] [expr {$die_height - $edge_gap}]]
set_io_pin_constraint -pin_names [port_names {axi_r*}] \
    -region [span right $edge_gap [expr {$east_middle - 1.0}]]

# North edge, west to east: event, resets and ring clock, ring, scan
set north_event [list [expr {0.10 * $die_width}] [expr {0.44 * $die_width}]]
set north_reset [list [expr {0.44 * $die_width}] [expr {0.56 * $die_width}]]
set north_ring  [list [expr {0.56 * $die_width}] [expr {0.66 * $die_width}]]
set north_scan  [list [expr {0.66 * $die_width}] [expr {0.95 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {evt_*}]                      -region [span top {*}$north_event]
set_io_pin_constraint -pin_names [port_names {rst_n ring_rst_n ring_clk}]  -region [span top {*}$north_reset]
set_io_pin_constraint -pin_names [port_names {ring_in_* ring_out_*}]       -region [span top {*}$north_ring]
set_io_pin_constraint -pin_names [port_names {scan_*}]                     -region [span top {*}$north_scan]

# Horizontal pins on M4 and M6, vertical ones on M5
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

save_stage 2_2_pins
