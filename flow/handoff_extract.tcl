# ----------------------------------------------------------------------------
# handoff_extract.tcl : parasitics of a revision at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set design_top djembe_ptw
set corner     $::env(HANDOFF_CORNER)
set output_dir $::env(HANDOFF_OUT)
set work_dir   $::env(HANDOFF_WORK)
set_thread_count $::env(HANDOFF_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $work_dir $design_top.def]

# Via resistance
# The technology LEF gives the cuts no resistance. The kit's values stand
# only in its estimate settings, in kohm, so they are taken from there and
# set on the cut layers in ohms, which the extractor reads.
set rc_file [open [file join $platform_dir setRC.tcl]]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
        puts "via $cut [expr {$kohms * 1000.0}] ohm"
    }
}
close $rc_file

# Rule model by corner
# The kit's rules hold a single model, so every corner is extracted with it
# and the files of the corners are equal.
set rule_model(slow) 0
set rule_model(fast) 0

define_process_corner -ext_model_index $rule_model($corner) $corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $output_dir ${design_top}_$corner.spef]
