# ----------------------------------------------------------------------------
# pins_ordered.tcl : pins in the base's order on a smaller die
# ----------------------------------------------------------------------------

# Base pins from the DEF of the base's pin stage: name, layer, edge,
# position along the edge and pin size, in um
proc read_base_pins {def_path die_width die_height dbu} {
    set pins {}
    set file [open $def_path]
    set in_pins 0
    while {[gets $file line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$in_pins && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            set current $name
        } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set shape($current) [list $layer [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        } elseif {$in_pins && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
            lassign $shape($current) layer width height
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            if {$x < 1.0} {
                set edge west
                set along $y
            } elseif {$y < 1.0} {
                set edge south
                set along $x
            } elseif {$y > $die_height - 1.0} {
                set edge north
                set along $x
            } else {
                set edge east
                set along $y
            }
            lappend pins [list $current $layer $edge $along $width $height]
        }
    }
    close $file
    if {!$in_pins || [llength $pins] == 0} {
        error "pins: no pins read from $def_path"
    }
    return $pins
}

# Piecewise-linear map along an edge, by knots of base and derivative
# positions; beyond the end knots the end segments continue
proc map_along {knots position} {
    set count [expr {[llength $knots] / 2}]
    for {set index 0} {$index < $count - 1} {incr index} {
        lassign [lrange $knots [expr {2 * $index}] [expr {2 * $index + 3}]] base0 new0 base1 new1
        if {$position <= $base1 || $index == $count - 2} {
            return [expr {$new0 + ($position - $base0) * ($new1 - $new0) / ($base1 - $base0)}]
        }
    }
}

# Sorted track positions of a layer across an edge, in um
proc track_positions {layer_name vertical} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set positions {}
    foreach value [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        lappend positions [expr {$value / double($dbu)}]
    }
    return [lsort -real -unique $positions]
}

# First track at or after a position
proc track_at_or_after {tracks position} {
    set index [lsearch -real -sorted -bisect $tracks [expr {$position - 1e-6}]]
    if {$index < 0 || [lindex $tracks $index] < $position - 1e-6} {
        incr index
    }
    if {$index >= [llength $tracks]} {
        error "pins: no track at or after $position"
    }
    return [lindex $tracks $index]
}

# Nearest track to a position
proc nearest_track {tracks position} {
    set index [lsearch -real -sorted -bisect $tracks $position]
    set best  [lindex $tracks [expr {max(0, $index)}]]
    if {$index + 1 < [llength $tracks] && abs([lindex $tracks [expr {$index + 1}]] - $position) < abs($best - $position)} {
        set best [lindex $tracks [expr {$index + 1}]]
    }
    return $best
}

set base_pins  [read_base_pins $order_source $die_width $die_height $dbu]
set edge_gap   5.0
set edge_span(west)  [list $edge_gap [expr {$die_height - $edge_gap}]]
set edge_span(east)  [list $edge_gap [expr {$die_height - $edge_gap}]]
set edge_span(north) [list $edge_gap [expr {$die_width - $edge_gap}]]

foreach edge {west east north} {
    set knots [grade_setting pin_map,$edge {}]
    if {[llength $knots] < 4} {
        error "pins: no position map for the $edge edge"
    }
    set vertical [expr {$edge eq "north"}]
    set edge_pins [lsort -real -index 3 [lsearch -all -inline -index 2 $base_pins $edge]]
    set last_any -1e9
    array unset last_on_layer
    set placed 0
    foreach pin $edge_pins {
        lassign $pin name layer - along width height
        if {![info exists tracks($layer,$vertical)]} {
            set tracks($layer,$vertical) [track_positions $layer $vertical]
        }
        set layer_tracks $tracks($layer,$vertical)
        set pitch [expr {[lindex $layer_tracks 1] - [lindex $layer_tracks 0]}]

        # Mapped place, at least two tracks past the last pin of the layer
        # and past the last pin of any layer
        set wanted [nearest_track $layer_tracks [map_along $knots $along]]
        if {[info exists last_on_layer($layer)]} {
            set wanted [expr {max($wanted, $last_on_layer($layer) + 2 * $pitch)}]
        }
        set wanted [track_at_or_after $layer_tracks [expr {max($wanted, $last_any + 0.001)}]]
        lassign $edge_span($edge) low high
        if {$wanted < $low - 1e-6 || $wanted > $high + 1e-6} {
            error [format "pins: %s at %.3f um lies outside the %s edge's span %.3f to %.3f um" $name $wanted $edge $low $high]
        }
        set last_on_layer($layer) $wanted
        set last_any $wanted

        switch $edge {
            west  { set location [list 0.0 $wanted] }
            east  { set location [list $die_width $wanted] }
            north { set location [list $wanted $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] \
            -force_to_die_boundary
        incr placed
    }
    puts [format "pins: %s edge, %d pins in the base's order, %.3f to %.3f um" $edge $placed \
        [map_along $knots [lindex $edge_pins 0 3]] $last_any]
}
