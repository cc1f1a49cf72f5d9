# ----------------------------------------------------------------------------
# handoff_read_model.tcl : timing view against the netlist at the ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow kit.tcl]

set design_top     djembe_ptw
set handoff_dir    $::env(HANDOFF_OUT)
set work_dir       $::env(HANDOFF_WORK)
set liberty_dir    $::env(HANDOFF_LIBERTY)
set read_corner    $::env(HANDOFF_CORNER)
set read_view      $::env(HANDOFF_VIEW)
set excepted       $::env(HANDOFF_EXCEPTED_PORTS)
set optimism_ps    $::env(HANDOFF_MODEL_OPTIMISM_PS)
set pessimism_ps   $::env(HANDOFF_MODEL_PESSIMISM_PS)
set slack_path     [file join $work_dir port_slack_${read_view}_$read_corner.txt]
set failures       {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Netlist or timing view
# ----------------------------------------------------------------------------

read_lef $tech_lef
if {$read_view eq "netlist"} {
    foreach lib $libs($read_corner) {
        set copy [file join $liberty_dir [file tail $lib]]
        if {[file exists $copy]} {
            set lib $copy
        }
        read_liberty $lib
    }
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog [file join $handoff_dir $design_top.v]
    link_design $design_top
} else {
    read_liberty [file join $handoff_dir ${design_top}_$read_corner.lib]
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_lef [file join $handoff_dir $design_top.lef]
    read_verilog [file join $work_dir handoff_top.v]
    link_design handoff_top
}

# Both read the constraints of the timing view, with every port delay
# counted from the clock edge at its port, as a top without the block's
# registers must give them.
read_sdc [file join $work_dir ${design_top}_func_top.sdc]
unset_case_analysis [get_ports scan_en]
if {$read_view eq "netlist"} {
    read_spef [file join $handoff_dir ${design_top}_$read_corner.spef]
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# An unread input has no path in the view, where the netlist reads its
# bare input delay as slack, so it counts as unconstrained in both.
set slacks {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [list clk ring_clk]} {
        continue
    }
    if {$read_view eq "netlist" && [get_property $port direction] eq "input"
        && [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] eq ""} {
        dict set slacks $name {INF INF}
        continue
    }
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
}
set slack_file [open $slack_path w]
dict for {name pair} $slacks {
    puts $slack_file "$name $pair"
}
close $slack_file
puts "port slacks of the $read_view at the $read_corner corner: [dict size $slacks] ports, $slack_path"

if {$read_view eq "netlist"} {
    exit 0
}

# A view may read a port as tighter than the netlist, never as looser. The
# ports listed as excepted carry a path exception in the constraints, which
# a Liberty view can't hold, so they are shown and not judged.
set netlist_file [open [file join $work_dir port_slack_netlist_$read_corner.txt]]
set netlist_slacks {}
foreach line [split [read $netlist_file] \n] {
    if {[llength $line] == 3} {
        dict set netlist_slacks [lindex $line 0] [lrange $line 1 2]
    }
}
close $netlist_file
if {[dict size $netlist_slacks] != [dict size $slacks]} {
    fail "the netlist has [dict size $netlist_slacks] ports and the view [dict size $slacks]"
}

foreach side {max min} {
    set looser($side) {0.0 -}
    set tighter($side) {0.0 -}
}
set compared 0
dict for {name pair} $slacks {
    if {![dict exists $netlist_slacks $name]} {
        fail "$name of the view is not a port of the netlist"
        continue
    }
    foreach side {max min} model [lrange $pair 0 1] netlist [dict get $netlist_slacks $name] {
        if {$model eq "INF" || $netlist eq "INF"} {
            if {$model ne $netlist} {
                fail "$name has a $side slack of $model in the view and of $netlist in the netlist"
            }
            continue
        }
        set diff [expr {$model - $netlist}]
        if {$name in $excepted} {
            puts [format "excepted %s %s: view %.3f ps, netlist %.3f ps" $name $side $model $netlist]
            continue
        }
        incr compared
        if {$diff > [lindex $looser($side) 0]} {
            set looser($side) [list $diff $name]
        }
        if {$diff < [lindex $tighter($side) 0]} {
            set tighter($side) [list $diff $name]
        }
    }
}

puts "model $read_corner: $compared port slacks compared"
foreach side {max min} {
    lassign $looser($side)  loose_ps loose_port
    lassign $tighter($side) tight_ps tight_port
    puts [format "model %s %s: view looser by at most %.3f ps (%s), tighter by at most %.3f ps (%s)" \
        $read_corner $side $loose_ps $loose_port [expr {-$tight_ps}] $tight_port]
    if {$loose_ps > $optimism_ps} {
        fail "the $read_corner view reads $side slack at $loose_port [format %.3f $loose_ps] ps looser than the netlist"
    }
    if {-$tight_ps > $pessimism_ps} {
        fail "the $read_corner view reads $side slack at $tight_port [format %.3f [expr {-$tight_ps}]] ps tighter than the netlist"
    }
}

if {[llength $failures]} {
    puts "handoff_read_model $read_corner: FAIL ([llength $failures])"
    exit 1
}
puts "handoff_read_model $read_corner: pass"
