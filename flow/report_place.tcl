# ----------------------------------------------------------------------------
# report_place.tcl : placed timing and area of one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
load_stage 3_3_place slow
read_sdc [mode_constraints $mode]
estimate_parasitics -placement

set report [file join $report_dir place_$mode.txt]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Area and cell mix
set cells       0
set slvt_cells  0
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set out [open $report w]
puts $out "mode                 $mode"
puts $out [format "cells                %d" $cells]
puts $out [format "slvt_share_pct       %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $out [format "cell_area_um2        %.1f" $cell_area]
puts $out [format "macro_area_um2       %.1f" $macro_area]
puts $out [format "utilization_pct      %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "setup_wns_ps         %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps         %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Worst endpoints with their start points and logic depth
puts $out "\nslack_ps  levels  startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr levels
        }
    }
    puts $out [format "%8.1f  %6d  %s -> %s" \
        [sta::time_sta_ui [$path_end slack]] [expr {max(0, $levels - 1)}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > [file join $report_dir place_${mode}_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir place_${mode}_electrical.txt]
