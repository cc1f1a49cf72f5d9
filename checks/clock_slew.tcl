# ----------------------------------------------------------------------------
# clock_slew.tcl : clock tree slew against the constraints' clock-path limit
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_network.tcl]

set def_path      [setting CHECK_DEF        build/flow/6_final.def]
set spef_path     [setting CHECK_SPEF       build/check/clock_slew.spef]
set constraints   [setting CHECK_CONSTRAINTS constraints]
set mode_suffix   [setting CHECK_MODE_SUFFIX ""]
set extra_sdc     [setting CHECK_EXTRA_SDC  ""]
set corners       {slow fast typ}
set modes         {func shift}
set clock_names   {clk ring_clk}
set shown_pins    10

# ----------------------------------------------------------------------------
# One corner and mode, in a session of its own
# ----------------------------------------------------------------------------

# The set_max_transition command is wrapped while the constraints are read,
# so that each clock-path limit is recorded with its value as evaluated.
if {[info exists ::env(CHECK_SLEW_SCENE)]} {
    lassign $::env(CHECK_SLEW_SCENE) corner mode
    set_thread_count 4
    load_routed_layout $corner $def_path $spef_path [expr {![file exists $spef_path]}]

    set ::clock_path_limits {}
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        if {"-clock_path" in $args} {
            set value   [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
            set objects [lindex $args end]
            foreach clock $objects {
                lappend ::clock_path_limits [list [get_name $clock] $value]
            }
        }
        sdc_set_max_transition {*}$args
    }
    read_mode_constraints [file join $constraints $mode$mode_suffix.sdc] $extra_sdc
    rename set_max_transition ""
    rename sdc_set_max_transition set_max_transition

    set over 0
    foreach clock_name $clock_names {
        set limit ""
        foreach entry $::clock_path_limits {
            lassign $entry name value
            if {$name eq $clock_name && ($limit eq "" || $value < $limit)} {
                set limit $value
            }
        }
        if {$limit eq ""} {
            puts "scene $corner $mode $clock_name no limit"
            continue
        }

        set measured {}
        foreach pin [dict get [trace_clock_tree $clock_name] tree] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            lappend measured [list [get_full_name $pin] $slew]
        }
        set measured [lsort -real -decreasing -index 1 $measured]
        set pin_over 0
        foreach entry $measured {
            if {[lindex $entry 1] > $limit} {
                incr pin_over
            }
        }
        incr over $pin_over
        puts [format "scene %s %s %s pins %d worst %.1f limit %.1f over %d" \
            $corner $mode $clock_name [llength $measured] [lindex $measured 0 1] $limit $pin_over]
        foreach entry [lrange $measured 0 [expr {$shown_pins - 1}]] {
            puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
    exit [expr {$over > 0}]
}

# ----------------------------------------------------------------------------
# Whether the constraints set a clock-path limit
# ----------------------------------------------------------------------------

set limit_lines {}
foreach path [concat [glob -nocomplain [file join $constraints *.sdc]] $extra_sdc] {
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            lappend limit_lines "$path:$number: [string trim $line]"
        }
    }
    close $file
}

if {[llength $limit_lines] == 0} {
    puts "clock_slew: no set_max_transition -clock_path in [file join $constraints *.sdc]"
    puts "clock_slew not applicable: the constraints set no clock-path transition limit, so no slew was measured"
    exit 0
}
puts "clock_slew: clock-path transition limits"
foreach line $limit_lines {
    puts "  $line"
}

# ----------------------------------------------------------------------------
# Every corner and mode
# ----------------------------------------------------------------------------

# The first session extracts the parasitics and the others read its SPEF.
file delete $spef_path
set program [info nameofexecutable]
set script  [file normalize [info script]]
set total_over 0
set failed 0
foreach corner $corners {
    foreach mode $modes {
        set ::env(CHECK_SLEW_SCENE) [list $corner $mode]
        set status [catch {exec $program -no_init -exit $script 2>@1} output]
        unset ::env(CHECK_SLEW_SCENE)
        set lines [lsearch -all -inline -regexp [split $output \n] {^(scene |  )}]
        puts [join $lines \n]
        if {[llength [lsearch -all -regexp $lines {^scene .* pins }]] == 0} {
            puts "scene $corner $mode: no measurement"
            puts [join [lrange [split $output \n] end-5 end] \n]
            set failed 1
        }
        foreach line $lines {
            if {[regexp {over (\d+)$} $line -> count]} {
                incr total_over $count
            }
        }
        if {$status && $total_over == 0} {
            set failed 1
        }
    }
}
if {$total_over > 0} {
    set failed 1
}
puts [format "clock_slew_over %d pins over the limit in %d corners and %d modes %s" \
    $total_over [llength $corners] [llength $modes] [expr {$failed ? "FAIL" : "pass"}]]
exit $failed
