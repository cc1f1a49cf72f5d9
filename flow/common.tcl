# ----------------------------------------------------------------------------
# common.tcl : views, parasitics and stage files shared by the stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set design_top  djembe_ptw
set_thread_count $::env(FLOW_THREADS)
set build_dir   $::env(FLOW_BUILD)
set report_dir  [file join $build_dir reports]
file mkdir $report_dir

# Speed grade
# The 900 MHz grade reads the plain mode constraints and the stage settings
# as the stage scripts give them. Another grade reads its own mode files,
# and its settings file changes the stage settings that it names.
set grade       [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
set mode_suffix [expr {$grade eq "" ? "" : "_$grade"}]

proc mode_constraints {mode} {
    return [file join constraints $mode$::mode_suffix.sdc]
}

proc grade_setting {name default} {
    if {[info exists ::grade_settings($name)]} {
        return $::grade_settings($name)
    }
    return $default
}

set grade_file  [file join [file dirname [info script]] settings$mode_suffix.tcl]
if {$grade ne "" && [file exists $grade_file]} {
    source $grade_file
}

# Physical views
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# Timing views
# One corner loads plainly; several are defined first, each with its own set
# of Liberty files.
proc read_timing_views {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $::libs($corner) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $::libs([lindex $corners 0]) {
            read_liberty $lib
        }
    }
}

# Wire resistance and capacitance
# The kit's per-layer values, with M8 and M9 given the extraction rules'
# resistance so that grid analysis runs, and clock nets estimated on M5,
# where the tree is routed, instead of the kit's average of the lower layers.
proc set_wire_parasitics {} {
    source [file join $::platform_dir setRC.tcl]
    set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.5e-01
    set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.5e-01
    set_wire_rc -clock -layer M5
}

# Stage files
proc load_stage {name corners} {
    read_timing_views $corners
    read_db [file join $::build_dir $name.odb]
    set_wire_parasitics
}

proc save_stage {name} {
    write_db  [file join $::build_dir $name.odb]
    write_def [file join $::build_dir $name.def]
}

# Mode constraints for the flow
# The flow times the functional mode with the scan enable left free, so that
# shift paths through the scan flops also get hold repair.
proc read_flow_constraints {} {
    read_sdc [mode_constraints func]
    unset_case_analysis [get_ports scan_en]

    # The scan enable also gates the scan outputs. In every mode it is held
    # constant, so its path to them exists only under these flow constraints.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}
