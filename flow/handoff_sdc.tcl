# ----------------------------------------------------------------------------
# handoff_sdc.tcl : one flat constraint file of a mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set design_top      djembe_ptw
set handoff_mode    $::env(HANDOFF_MODE)
set handoff_corners $::env(HANDOFF_CORNERS)
set output_dir      $::env(HANDOFF_OUT)
set work_dir        $::env(HANDOFF_WORK)
set liberty_dir     $::env(HANDOFF_LIBERTY)
set sdc_path        [file join $output_dir ${design_top}_$handoff_mode.sdc]
set_thread_count $::env(HANDOFF_THREADS)

# Views of both corners
# Run-time copies of the flop libraries, whose clock gates time as sign-off
# times them, stand in for the kit's files.
define_corners {*}$handoff_corners
foreach corner $handoff_corners {
    foreach lib $libs($corner) {
        set copy [file join $liberty_dir [file tail $lib]]
        if {[file exists $copy]} {
            set lib $copy
        }
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $work_dir $design_top.def]
foreach corner $handoff_corners {
    read_spef -corner $corner [file join $output_dir ${design_top}_$corner.spef]
}

# Port budgets count from the mean clock arrival at the registers. With both
# corners loaded, each budget is tied to the one register clock pin that
# lies nearest that mean at every corner, so one file serves both. The
# constraints set global variables of their own, so every path of this
# script is fixed before they are read.
set ::clock_tree_built 1
read_sdc constraints/$handoff_mode$::env(HANDOFF_MODE_SUFFIX).sdc
foreach path $::env(HANDOFF_EXTRA_SDC) {
    read_sdc $path
}
write_sdc -no_timestamp -digits 6 $sdc_path
