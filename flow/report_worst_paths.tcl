# ----------------------------------------------------------------------------
# report_worst_paths.tcl : ten worst setup and hold paths of one scene
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner and one mode a session, as sign-off times them
set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)
read_physical_views
read_timing_views $corner
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc [mode_constraints $mode]

# Cells of a path, by master, without the clock network
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        lappend cells $cell
    }
    return $cells
}

set out [open $::env(PATHS_REPORT) w]
foreach {kind delay} {setup max hold min} {
    puts $out "$mode $corner $kind"
    set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set cells [path_cells $path]
        puts $out [format "  %8.1f ps  %-48s -> %-48s %3d pins" \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [llength $cells]]
    }
}
close $out
