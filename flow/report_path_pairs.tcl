# ----------------------------------------------------------------------------
# report_path_pairs.tcl : slack of given paths in one scene
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner and one mode a session, as sign-off times them
set corner $::env(PAIRS_CORNER)
set mode   $::env(PAIRS_MODE)
read_physical_views
read_timing_views $corner
read_db $::env(PAIRS_DB)
read_spef $::env(PAIRS_SPEF)
set ::clock_tree_built 1
read_sdc [mode_constraints $mode]

# A point is a pin (cell/pin) or a port
proc point {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "report_path_pairs: no pin or port $name"
    }
    return $port
}

# Lines of the pairs file: kind (setup or hold), start, end
set in [open $::env(PAIRS_LIST)]
set out [open $::env(PAIRS_REPORT) w]
foreach line [split [string trim [read $in]] "\n"] {
    lassign $line kind start end
    set delay [expr {$kind eq {setup} ? {max} : {min}}]
    set paths [find_timing_paths -from [point $start] -to [point $end] -path_delay $delay]
    if {[llength $paths] == 0} {
        puts $out [format "%-5s %8s  %s -> %s" $kind "no path" $start $end]
    } else {
        puts $out [format "%-5s %8.1f  %s -> %s" $kind [get_property [lindex $paths 0] slack] $start $end]
    }
}
close $in
close $out
