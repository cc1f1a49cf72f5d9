# ----------------------------------------------------------------------------
# handoff_sdc.tcl : one flat constraint file of a mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set design_top     djembe_ptw
set handoff_mode   $::env(HANDOFF_MODE)
set handoff_corner $::env(HANDOFF_CORNER)
set output_dir     $::env(HANDOFF_OUT)
set work_dir       $::env(HANDOFF_WORK)
set liberty_dir    $::env(HANDOFF_LIBERTY)
set sdc_path       [file join $output_dir ${design_top}_${handoff_mode}_$handoff_corner.sdc]
set_thread_count $::env(HANDOFF_THREADS)

# One corner only
# Port budgets count from the register nearest the mean clock arrival, which
# is found at each corner on its own, as the sign-off loads one corner a
# run. With both corners loaded, one register is ranked over both, and on
# the base of release 1.5 its late arrival at SS was 4.8 ps earlier than
# that of the sign-off's register. Run-time copies of the flop libraries,
# whose clock gates time as the sign-off times them, stand in for the kit's
# files.
foreach lib $libs($handoff_corner) {
    set copy [file join $liberty_dir [file tail $lib]]
    if {[file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $work_dir $design_top.def]
read_spef [file join $output_dir ${design_top}_$handoff_corner.spef]

# The constraints set global variables of their own, so every path of this
# script is fixed before they are read.
set ::clock_tree_built 1
read_sdc constraints/$handoff_mode$::env(HANDOFF_MODE_SUFFIX).sdc
foreach path $::env(HANDOFF_EXTRA_SDC) {
    read_sdc $path
}
write_sdc -no_timestamp -digits 6 $sdc_path

# Reference pin of each clock
set chosen [lsort [array names ::clock_arrival::chosen]]
if {![llength $chosen]} {
    error "handoff_sdc: the constraints tie no port budget to a register clock pin"
}
foreach key $chosen {
    lassign [split $key ,] clock
    puts "reference pin of $clock in $handoff_mode at $handoff_corner: [get_full_name $::clock_arrival::chosen($key)]"
}
