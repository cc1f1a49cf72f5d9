# ----------------------------------------------------------------------------
# report_resized.tcl : worst path through each resized cell
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session, in functional mode, as sign-off times it
set corner $::env(RESIZED_CORNER)
set delay  $::env(RESIZED_DELAY)
read_physical_views
read_timing_views $corner
read_db $::env(RESIZED_DB)
read_spef $::env(RESIZED_SPEF)
set ::clock_tree_built 1
read_sdc [mode_constraints func]

set cells_file [open $::env(RESIZED_CELLS)]
set names [split [string trim [read $cells_file]] "\n"]
close $cells_file

set out [open $::env(RESIZED_REPORT) w]
puts $out "func $corner [expr {$delay eq {max} ? {setup} : {hold}}], worst path through each resized cell"
foreach name $names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        error "report_resized: no cell $name"
    }
    set master [get_property $cell ref_name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $out [format "  %-28s %-24s %8s" $name $master "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "  %-28s %-24s %8.1f ps  %s -> %s" $name $master [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
