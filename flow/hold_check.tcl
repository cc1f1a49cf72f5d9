# ----------------------------------------------------------------------------
# hold_check.tcl : hold of a saved stage timed afresh and mended
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] kept_nets.tcl]

set stage        $::env(HOLD_CHECK_STAGE)
set macro_margin [expr {[info exists ::env(HOLD_CHECK_MACRO_MARGIN)] ? $::env(HOLD_CHECK_MACRO_MARGIN) : ""}]
set filled       [expr {[info exists ::env(HOLD_CHECK_FILLED)] && $::env(HOLD_CHECK_FILLED)}]
set rounds       [expr {[info exists ::env(HOLD_CHECK_ROUNDS)] ? $::env(HOLD_CHECK_ROUNDS) : 3}]

if {$hold_form ne "missed"} {
    puts "hold: $stage stage-end check not run under the $hold_form form"
    exit
}

# A stage that changed its clock network reads its own hold looser than a
# new session on the saved database does (run r30), so the check loads the
# stage's database afresh.
load_stage $stage {slow fast}
set_dont_use $dont_use_cells
hold_kept_nets 1
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
if {$filled} {
    remove_fillers
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set block       [ord::get_db_block]
set cells       [llength [$block getInsts]]
set violations  [electrical_violations]
hold_stage_check $stage 5 $macro_margin $rounds
set added [expr {[llength [$block getInsts]] - $cells}]
puts "hold: $stage stage-end check adds $added buffers"

set after [electrical_violations]
puts "hold: $stage slew and load violations $violations before the check, $after after"
if {$after > $violations} {
    report_check_types -max_slew -max_capacitance -violators
    error "hold: $stage: the check's buffers add slew or load violations"
}

hold_kept_nets 0
if {$added > 0} {
    if {$filled} {
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
    }
    save_stage $stage
    if {[file exists [file join $build_dir $stage.v]]} {
        write_verilog [file join $build_dir $stage.v]
    }
}
report_worst_slack -max
report_worst_slack -min
