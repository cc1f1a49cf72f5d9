# ----------------------------------------------------------------------------
# utilization.tcl : starting and placed utilization of the core
# ----------------------------------------------------------------------------

# Utilization is the area of the standard cells and the macros over the
# core, the bounding box of the rows. Tap, fill and decap cells are left
# out. The starting figure is taken from the floorplan, which holds the
# synthesized netlist, and must lie within one point of the configuration's
# target: 46% for the base and any grade whose settings name none.

source [file join [file dirname [info script]] .. flow kit.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set floorplan_def [setting CHECK_FLOORPLAN_DEF build/flow/2_1_floorplan.def]
set placed_def    [setting CHECK_PLACED_DEF    build/flow/3_3_place.def]
set netlist_path  [setting CHECK_NETLIST       build/synth/djembe_ptw.v]
set tolerance_pct 1.0

# Target from the settings of the grade or derivative named by CHECK_GRADE
set grade         [setting CHECK_GRADE ""]
set settings_file [file join [file dirname [info script]] .. flow settings_$grade.tcl]
if {$grade ne "" && [file exists $settings_file]} {
    source $settings_file
}
if {[info exists grade_settings(start_utilization)]} {
    set target_pct    [expr {100.0 * $grade_settings(start_utilization)}]
    set target_source "flow/settings_$grade.tcl"
} else {
    set target_pct    46.0
    set target_source "the base's default"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $floorplan_def
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Area of a master by name, zero for cells that are left out
proc counted_area {master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        return 0.0
    }
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Floorplan, synthesized netlist and placed design
# ----------------------------------------------------------------------------

set floorplan_area 0.0
foreach inst [$block getInsts] {
    set floorplan_area [expr {$floorplan_area + [counted_area [[$inst getMaster] getName]]}]
}

set netlist_area 0.0
set file [open $netlist_path]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master_name]} {
        set netlist_area [expr {$netlist_area + [counted_area $master_name]}]
    }
}
close $file

set placed_area 0.0
set in_components 0
set file [open $placed_def]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set placed_area [expr {$placed_area + [counted_area $master_name]}]
    }
}
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc percent {area} {
    expr {100.0 * $area / $::core_area}
}

puts [format "core_area_um2        %.1f (%.2f x %.2f um)" $core_area \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "synthesized          %.1f um2  %.2f%%  %s" $netlist_area   [percent $netlist_area]   $netlist_path]
puts [format "floorplan            %.1f um2  %.2f%%  %s" $floorplan_area [percent $floorplan_area] $floorplan_def]
puts [format "placed               %.1f um2  %.2f%%  %s" $placed_area    [percent $placed_area]    $placed_def]

set start_pct [percent $floorplan_area]
set failed [expr {abs($start_pct - $target_pct) > $tolerance_pct}]
puts [format "start_utilization_pct %.2f target %.1f +- %.1f from %s %s" $start_pct $target_pct $tolerance_pct \
    $target_source [expr {$failed ? "FAIL" : "pass"}]]
exit $failed
