# ----------------------------------------------------------------------------
# handoff_read_views.tcl : hand-off abstract and timing views in a top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow kit.tcl]

set design_top      djembe_ptw
set handoff_dir     $::env(HANDOFF_OUT)
set work_dir        $::env(HANDOFF_WORK)
set handoff_corners $::env(HANDOFF_CORNERS)
lassign $::env(HANDOFF_DIE) die_width die_height
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef [file join $handoff_dir $design_top.lef]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    fail "the abstract holds no macro $design_top"
    exit 1
}

set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getType] ne "BLOCK"} {
    fail "$design_top is of class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 0.5 / $dbu || abs($height - $die_height) > 0.5 / $dbu} {
    fail "$design_top measures $width x $height um, where the die is $die_width x $die_height um"
}

# Signal pins by name: direction, layer and centre
set abstract_pins {}
set supply_pins   {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict set abstract_pins [$mterm getName] [list [string tolower [$mterm getIoType]] \
        [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts [format "block %s: class %s, %.3f x %.3f um, %d signal pins, supply pins %s" \
    $design_top [$master getType] $width $height [dict size $abstract_pins] [lsort $supply_pins]]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set order_file [open [file join $handoff_dir $design_top.pins]]
set ordered {}
foreach line [split [read $order_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line edge order name layer x y
    dict set ordered $name 1
    if {![dict exists $abstract_pins $name]} {
        fail "pin order names $name, which the abstract lacks"
        continue
    }
    lassign [dict get $abstract_pins $name] direction abstract_layer abstract_x abstract_y
    if {$layer ne $abstract_layer || abs($x - $abstract_x) > 0.001 || abs($y - $abstract_y) > 0.001} {
        fail "pin order puts $name on $layer at ($x, $y), the abstract on $abstract_layer at ($abstract_x, $abstract_y)"
    }
}
close $order_file
foreach name [dict keys $abstract_pins] {
    if {![dict exists $ordered $name]} {
        fail "pin order lacks $name"
    }
}
puts "pins in the pin order: [dict size $ordered], in the abstract: [dict size $abstract_pins]"

# ----------------------------------------------------------------------------
# Timing views in a top of one instance
# ----------------------------------------------------------------------------

define_corners {*}$handoff_corners
foreach corner $handoff_corners {
    read_liberty -corner $corner [file join $handoff_dir ${design_top}_$corner.lib]
}

# Both views hold the same arcs. Pins without one are constant outputs and
# unread inputs.
foreach corner $handoff_corners {
    set cell [lindex [get_lib_cells ${design_top}_$corner/$design_top] 0]
    set arcs($corner) {}
    set timed_pins {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] bus_name]}]
        set to   [[$arc_set to] bus_name]
        dict set arcs($corner) [list $from $to [$arc_set role]] 1
        dict set timed_pins $from 1
        dict set timed_pins $to 1
    }
    set bare [lmap name [dict keys $abstract_pins] { if {[dict exists $timed_pins $name]} continue; set name }]
    puts "model $corner: [dict size $arcs($corner)] arcs, [llength $bare] pins without an arc"
}
foreach corner [lrange $handoff_corners 1 end] {
    set first [lindex $handoff_corners 0]
    if {[lsort [dict keys $arcs($corner)]] ne [lsort [dict keys $arcs($first)]]} {
        fail "the $corner view holds other arcs than the $first view"
    }
}

# Ports of the top as the abstract's pins, buses by their highest bit
set widths {}
dict for {name pin} $abstract_pins {
    set direction [lindex $pin 0]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        set known [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : -1}]
        dict set widths $base [list $direction [expr {max($known, $bit)}]]
    } else {
        dict set widths $name [list $direction -1]
    }
}
set top_path [file join $work_dir handoff_top.v]
set top_file [open $top_path w]
puts $top_file "module handoff_top ([join [dict keys $widths] {, }]);"
dict for {name entry} $widths {
    lassign $entry direction high
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    puts $top_file "  $direction $range$name;"
}
puts $top_file "  $design_top u_block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
puts $top_file "endmodule"
close $top_file

read_verilog $top_path
link_design handoff_top

# Every pin of the instance has a port of the view and a net of the top
set linked 0
foreach pin [get_pins u_block/*] {
    set name [string range [get_full_name $pin] [string length u_block/] end]
    if {![dict exists $abstract_pins $name]} {
        fail "the timing view has pin $name, which the abstract lacks"
        continue
    }
    set direction [get_property $pin direction]
    if {$direction ne [lindex [dict get $abstract_pins $name] 0]} {
        fail "$name is an $direction in the timing view and an [lindex [dict get $abstract_pins $name] 0] in the abstract"
    }
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        fail "$name is left unconnected"
        continue
    }
    incr linked
}
puts "pins of u_block linked: $linked of [dict size $abstract_pins]"
if {$linked != [dict size $abstract_pins]} {
    fail "[expr {[dict size $abstract_pins] - $linked}] pins of the abstract are not linked"
}

# Clock to output through each view
# Each corner is timed with the outputs at the top's ports, where a view
# written with the other corner loaded would show the same times.
create_clock -name clk      -period 1111.0  [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
foreach corner $handoff_corners {
    set ends($corner) {}
    foreach path_end [find_timing_paths -path_delay max -corner $corner -to [all_outputs] -group_path_count 100000] {
        dict set ends($corner) [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    puts "model $corner: [dict size $ends($corner)] outputs with a path from a clock"
}
set slow_corner [lindex $handoff_corners 0]
set fast_corner [lindex $handoff_corners end]
set slower 0
dict for {port slow_slack} $ends($slow_corner) {
    if {![dict exists $ends($fast_corner) $port]} {
        fail "$port has a path at the $slow_corner corner only"
    } elseif {[dict get $ends($fast_corner) $port] <= $slow_slack} {
        incr slower
        puts "  $port: $fast_corner slack [dict get $ends($fast_corner) $port] ps, $slow_corner $slow_slack ps"
    }
}
puts "model outputs no faster at $fast_corner than at $slow_corner: $slower"
if {$slower > 0} {
    fail "$slower outputs are no faster in the $fast_corner view than in the $slow_corner view"
}
if {[dict size $ends($slow_corner)] == 0} {
    fail "no output of the view is timed"
}

if {[llength $failures]} {
    puts "handoff_read_views: FAIL ([llength $failures])"
    exit 1
}
puts "handoff_read_views: pass"
