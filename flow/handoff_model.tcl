# ----------------------------------------------------------------------------
# handoff_model.tcl : Liberty timing view of a revision at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set design_top     djembe_ptw
set handoff_corner $::env(HANDOFF_CORNER)
set source_dir     $::env(HANDOFF_DB)
set output_dir     $::env(HANDOFF_OUT)
set work_dir       $::env(HANDOFF_WORK)
set liberty_dir    $::env(HANDOFF_LIBERTY)
set model_path     [file join $output_dir ${design_top}_$handoff_corner.lib]
set_thread_count $::env(HANDOFF_THREADS)

# One corner only
# With a second corner loaded, the fast view takes the slow clock-to-output
# delays.
foreach lib $libs($handoff_corner) {
    set copy [file join $liberty_dir [file tail $lib]]
    if {[file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_db [file join $source_dir $::env(HANDOFF_STEM).odb]

# Functional constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# view, and the top adds its own driver, so the file has none. The scan
# enable is left free, as in the layout flow, so that the view also holds
# the scan ports' checks and arcs for shift at the top.
read_sdc [file join $work_dir ${design_top}_func_views_$handoff_corner.sdc]
unset_case_analysis [get_ports scan_en]

read_spef [file join $output_dir ${design_top}_$handoff_corner.spef]

write_timing_model -library_name ${design_top}_$handoff_corner -cell_name $design_top $model_path
