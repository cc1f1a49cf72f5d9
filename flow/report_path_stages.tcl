# ----------------------------------------------------------------------------
# report_path_stages.tcl : stage delays and wires of given paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner and one mode a session. The layout is read from its DEF, so
# that OpenROAD itself can run the script on any stage of any build.
set corner $::env(STAGES_CORNER)
set mode   $::env(STAGES_MODE)
read_physical_views
read_timing_views $corner
read_def $::env(STAGES_DEF)
read_spef $::env(STAGES_SPEF)
set ::clock_tree_built 1
read_sdc [mode_constraints $mode]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A point is a pin (cell/pin) or a port
proc point {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "report_path_stages: no pin or port $name"
    }
    return $port
}

# Centre of a pin or port in um
proc place_of {pin} {
    if {[get_property $pin is_port]} {
        set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
            error "report_path_stages: pin [get_full_name $pin] has no shape"
        }
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Routed length of a net in um, summed over the segments of its DEF wire
proc routed_length {pin} {
    if {[get_property $pin is_port]} {
        set net [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getNet]
    } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        error "report_path_stages: net [$net getName] has no routing"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set previous {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                set total [expr {$total + [distance $previous $point]}]
            }
            set previous $point
        }
    }
    return [expr {double($total) / $::dbu}]
}

# A report into a string, without the timer's warnings that land in it
proc captured {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    set text [sta::redirect_string_end]
    regsub -all -line {^\[WARNING [^\n]*\n?} $text {} text
    return $text
}

# Transition of each pin on one path, from the report's JSON form, in ps
package require json
proc path_slews {from to delay} {
    set checks [json::json2dict [captured [list report_checks -from $from -to $to \
        -path_delay $delay -format json]]]
    set slews [dict create]
    foreach entry [dict get [lindex [dict get $checks checks] 0] source_path] {
        dict set slews [dict get $entry pin] [expr {[dict get $entry slew] * 1e12}]
    }
    return $slews
}

# Lines of the stage list: kind (setup or hold), start, end
set in  [open $::env(STAGES_LIST)]
set out [open $::env(STAGES_REPORT) w]
foreach line [split [string trim [read $in]] "\n"] {
    lassign $line kind start end
    set delay [expr {$kind eq {setup} ? {max} : {min}}]

    # The report frees the path ends found before it, so it runs first
    set slews [path_slews [point $start] [point $end] $delay]
    set paths [find_timing_paths -from [point $start] -to [point $end] -path_delay $delay]
    if {[llength $paths] == 0} {
        error "report_path_stages: no $kind path $start -> $end"
    }
    set path [lindex $paths 0]
    puts $out [format "%s %s %s  slack %.1f ps  %s -> %s" $mode $corner $kind \
        [get_property $path slack] $start $end]

    # Stages
    # One row for each driver on the path (the port or a cell output) and
    # one for the endpoint: the cell's delay from its input on the path,
    # the wire's delay to the next pin, the output's transition, the pins'
    # Manhattan distance and the routed length of the whole net.
    set points [get_property $path points]
    set count  [llength $points]
    puts $out [format "  %-48s %-22s %8s %7s %7s %7s %8s %8s" \
        pin cell arrival cell wire slew distance routed]
    for {set i 0} {$i < $count} {incr i} {
        set pin     [get_property [lindex $points $i] pin]
        set name    [get_full_name $pin]
        set arrival [get_property [lindex $points $i] arrival]
        set last    [expr {$i + 1 == $count}]
        if {[get_property $pin is_port]} {
            set cell port
            set cell_delay 0.0
        } elseif {[get_property $pin direction] eq "output" || $last} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set cell_delay [expr {$last ? 0.0 : $arrival - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        } else {
            continue
        }
        if {$last} {
            set wire 0.0
            set gap 0.0
            set length 0.0
        } else {
            set next   [get_property [lindex $points [expr {$i + 1}]] pin]
            set wire   [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] - $arrival}]
            set gap    [distance [place_of $pin] [place_of $next]]
            set length [routed_length $pin]
        }
        puts $out [format "  %-48s %-22s %8.1f %7.1f %7.1f %7.1f %8.2f %8.2f" \
            $name $cell $arrival $cell_delay $wire [dict get $slews $name] $gap $length]
    }

    # Start, end and clocks
    set start_place [place_of [get_property [lindex $points 0] pin]]
    set end_place   [place_of [get_property [lindex $points end] pin]]
    puts $out [format "  start at (%.3f, %.3f) um, end at (%.3f, %.3f) um, %.2f um apart" \
        {*}$start_place {*}$end_place [distance $start_place $end_place]]
    puts $out [captured [list report_checks -from [point $start] -to [point $end] \
        -path_delay $delay -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1]]
}
close $in
close $out
