# ----------------------------------------------------------------------------
# clock_tree.tcl : core clock insertion delay and skew, slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_network.tcl]

set def_path    [setting CHECK_DEF       build/flow/6_final.def]
set spef_path   [setting CHECK_SPEF      build/check/clock_tree.spef]
set sdc_path    [setting CHECK_SDC       constraints/func.sdc]
set extra_sdc   [setting CHECK_EXTRA_SDC ""]
set clock_name  [setting CHECK_CLOCK     clk]
set shown_sinks 10

# Limits of the specification
set insertion_limit_ps 350.0
set skew_limit_ps      80.0

set_thread_count 4
load_routed_layout slow $def_path $spef_path 1
read_mode_constraints $sdc_path $extra_sdc

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

# The timer's own summary, which also brings the arrivals up to date
report_clock_latency -clocks $clock_name

# A sink's latency is its late arrival of the rising clock edge, with the
# constraints' 5% derate, from the clock port, and the skew is the spread of
# those arrivals. The macros' clock pins hang on the register leaves and
# count as sinks like any register.
set network [trace_clock_tree $clock_name]
set sinks   [dict get $network sinks]
set arrivals {}
set macro_arrivals {}
foreach pin $sinks {
    set arrival ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    set name [get_full_name $pin]
    if {$arrival eq ""} {
        puts "no clock arrival at $name"
        set arrival Inf
    }
    lappend arrivals [list $name $arrival]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macro_arrivals [list $name $arrival]
    }
}

set sink_count [llength $arrivals]
if {$sink_count == 0} {
    puts "clock_tree: FAIL, no sinks found on $clock_name"
    exit 1
}
set by_latency [lsort -real -decreasing -index 1 $arrivals]
set latency_max [lindex $by_latency 0 1]
set latency_min [lindex $by_latency end 1]
set latency_sum 0.0
foreach entry $arrivals {
    set latency_sum [expr {$latency_sum + [lindex $entry 1]}]
}
set latency_mean [expr {$latency_sum / $sink_count}]
set skew [expr {$latency_max - $latency_min}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "clock $clock_name, [file rootname [file tail $sdc_path]] mode, slow corner, from $def_path"
puts [format "sinks                %d (%d macro clock pins)" $sink_count [llength $macro_arrivals]]
puts [format "latency_max_ps       %.1f" $latency_max]
puts [format "latency_mean_ps      %.1f" $latency_mean]
puts [format "latency_min_ps       %.1f" $latency_min]
puts [format "skew_ps              %.1f" $skew]

puts "\nmacro clock pins"
foreach entry [lsort -real -decreasing -index 1 $macro_arrivals] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "\nlatest sinks"
foreach entry [lrange $by_latency 0 [expr {$shown_sinks - 1}]] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "\nearliest sinks"
foreach entry [lrange [lreverse $by_latency] 0 [expr {$shown_sinks - 1}]] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}

set failed 0
if {$latency_max > $insertion_limit_ps} {
    set failed 1
}
if {$skew > $skew_limit_ps} {
    set failed 1
}
puts ""
puts [format "clock_insertion_ps %.1f limit %.1f %s" $latency_max $insertion_limit_ps \
    [expr {$latency_max > $insertion_limit_ps ? "FAIL" : "pass"}]]
puts [format "clock_skew_ps %.1f limit %.1f %s" $skew $skew_limit_ps \
    [expr {$skew > $skew_limit_ps ? "FAIL" : "pass"}]]
exit $failed
