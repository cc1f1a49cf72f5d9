# ----------------------------------------------------------------------------
# clock_slew.tcl : clock network slew against the clock-path limit
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_network.tcl]

set def_path      [setting CHECK_DEF         build/flow/6_final.def]
set spef_path     [setting CHECK_SPEF        build/check/clock_slew.spef]
set constraints   [setting CHECK_CONSTRAINTS constraints]
set mode_suffix   [setting CHECK_MODE_SUFFIX ""]
set extra_sdc     [setting CHECK_EXTRA_SDC   ""]
set measure_only  [setting CHECK_SLEW_MEASURE_ONLY 0]
set corners       {slow fast typ}
set modes         {func shift}
set kinds         {port buffer gate logic register macro other}
set shown_pins    10

# ----------------------------------------------------------------------------
# One corner and mode, in a session of its own
# ----------------------------------------------------------------------------

# The set_max_transition command is wrapped while the constraints are read,
# so that each clock-path limit is recorded with its value as evaluated.
# Only the files that the mode and the extra setting read can set a limit.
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
                if {[catch {get_name $clock} name]} {
                    set name $clock
                }
                lappend ::clock_path_limits [list $name $value]
            }
        }
        sdc_set_max_transition {*}$args
    }
    read_mode_constraints [file join $constraints $mode$mode_suffix.sdc] $extra_sdc
    rename set_max_transition ""
    rename sdc_set_max_transition set_max_transition

    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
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

        set sources [get_property $clock sources]
        if {[llength $sources] == 0} {
            puts "scene $corner $mode $clock_name virtual, no network"
            continue
        }

        # Slew at every pin, the worse of rise and fall
        set network [trace_clock_tree [get_name [lindex $sources 0]]]
        set measured {}
        set unmeasured 0
        foreach pin [dict get $network tree] kind [dict get $network kinds] {
            if {[catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} slew]} {
                incr unmeasured
                puts "  no slew at [get_full_name $pin]"
                continue
            }
            lappend measured [list [get_full_name $pin] $slew $kind]
        }
        set measured [lsort -real -decreasing -index 1 $measured]

        # Pin counts by kind, with the worst pin of each
        set count_text {}
        set kind_lines {}
        set pin_over 0
        foreach kind $kinds {
            set of_kind [lsearch -all -inline -index 2 -exact $measured $kind]
            lappend count_text "[llength $of_kind] $kind"
            if {[llength $of_kind] == 0} {
                continue
            }
            set kind_over 0
            foreach entry $of_kind {
                if {[lindex $entry 1] > $limit} {
                    incr kind_over
                }
            }
            incr pin_over $kind_over
            lappend kind_lines [format "  worst %-8s %7.1f ps  over %5d  %s" \
                $kind [lindex $of_kind 0 1] $kind_over [lindex $of_kind 0 0]]
        }

        set worst [expr {[llength $measured] > 0 ? [lindex $measured 0 1] : 0.0}]
        puts [format "scene %s %s %s limit %.1f pins %d (%s) unmeasured %d worst %.1f over %d" \
            $corner $mode $clock_name $limit [llength $measured] [join $count_text ", "] \
            $unmeasured $worst $pin_over]
        puts [join $kind_lines \n]
        foreach entry [lrange $measured 0 [expr {$shown_pins - 1}]] {
            puts [format "  %7.1f ps  %-8s %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
        }
    }
    puts "scene $corner $mode complete"
    exit 0
}

# ----------------------------------------------------------------------------
# Every corner and mode
# ----------------------------------------------------------------------------

set mode_files [lmap mode $modes { file join $constraints $mode$mode_suffix.sdc }]
puts "clock_slew: $def_path"
puts "clock_slew: modes [join $mode_files {, }], extra constraints [expr {$extra_sdc eq "" ? "none" : [join $extra_sdc {, }]}]"

# The first session extracts the parasitics and the others read its SPEF.
file delete $spef_path
set program [info nameofexecutable]
set script  [file normalize [info script]]
set total_over  0
set worst       ""
set limits      {}
set unlimited   {}
set failed      {}
foreach corner $corners {
    foreach mode $modes {
        set ::env(CHECK_SLEW_SCENE) [list $corner $mode]
        set status [catch {exec $program -no_init -exit $script 2>@1} output]
        unset ::env(CHECK_SLEW_SCENE)
        set lines [lsearch -all -inline -regexp [split $output \n] {^(scene |  )}]
        puts [join $lines \n]

        if {$status || [lsearch -exact $lines "scene $corner $mode complete"] < 0} {
            puts "scene $corner $mode: not measured, the session ended with"
            puts [join [lrange [split $output \n] end-5 end] \n]
            lappend failed "$corner $mode"
            continue
        }
        foreach line $lines {
            if {[regexp {^scene \S+ \S+ (\S+) no limit$} $line -> clock_name]} {
                lappend unlimited "$corner $mode $clock_name"
            } elseif {[regexp {^scene \S+ \S+ (\S+) limit (\S+) pins (\d+) .* unmeasured (\d+) worst (\S+) over (\d+)$} \
                           $line -> clock_name limit count unmeasured slew over]} {
                lappend limits $limit
                incr total_over $over
                if {$count == 0 || $unmeasured > 0} {
                    lappend failed "$corner $mode $clock_name"
                }
                if {$worst eq "" || $slew > [lindex $worst 0]} {
                    set worst [list $slew $limit "$corner $mode $clock_name"]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failed] == 0 && [llength $limits] == 0} {
    puts "clock_slew not applicable: neither the modes ([join $mode_files {, }]) nor an extra constraint file set a clock-path transition limit, so no slew was measured"
    exit 0
}

# The limit holds at every corner and in every mode, so a clock that goes
# without one in some scene while others carry it is a fault of the
# constraints.
foreach entry $unlimited {
    puts "scene $entry: no clock-path limit, where other scenes set one"
    lappend failed $entry
}
if {[llength $failed] > 0} {
    puts "clock_slew: not measured in [join $failed {, }]"
}

set summary [format "clock_slew_over %d pins over the limit in %d corners and %d modes" \
    $total_over [llength $corners] [llength $modes]]
if {$worst ne ""} {
    append summary [format ", worst %.1f ps against %.1f ps (%s)" {*}$worst]
}
if {[llength $failed] > 0} {
    puts "$summary, [llength $failed] not measured FAIL"
    exit 1
}
if {$measure_only} {
    if {$total_over > 0} {
        puts "$summary, over the limit, measured, not gated"
    } else {
        puts "$summary, within the limit, measured, not gated"
    }
    exit 0
}
puts "$summary [expr {$total_over > 0 ? "FAIL" : "pass"}]"
exit [expr {$total_over > 0}]
