# ----------------------------------------------------------------------------
# supply_wiring.tcl : supply wiring of a revision against its start
# ----------------------------------------------------------------------------

# Usage: tclsh checks/supply_wiring.tcl START.def REVISION.def
if {[llength $argv] != 2} {
    puts "usage: tclsh checks/supply_wiring.tcl START.def REVISION.def"
    exit 2
}
lassign $argv start_def revision_def

# ----------------------------------------------------------------------------
# Special wiring of the power and ground nets
# ----------------------------------------------------------------------------

# Each wire or via of a supply net becomes one line: net, layer, width,
# shape and points, with spacing made even. The lines are kept sorted, so
# that the order in which a DEF writer lists them does not count.
proc supply_wires {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    set first [string first "\nSPECIALNETS" $text]
    set last  [string first "\nEND SPECIALNETS" $text]
    if {$first < 0 || $last < 0} {
        puts "FAIL supply_wiring: $path has no SPECIALNETS section"
        exit 1
    }
    set section [string range $text $first $last]
    set wires [dict create]
    foreach statement [split [string map {";" "\x01"} $section] "\x01"] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> net]} {
            continue
        }
        if {![regexp {\+\s*USE\s+(POWER|GROUND)} $statement]} {
            continue
        }
        set lines {}
        set body [string trim [regsub -all {\s+} $statement " "]]
        if {[regexp -indices {\+ (ROUTED|FIXED|COVER|SHIELD \S+) } $body where]} {
            set routing [string range $body [expr {[lindex $where 1] + 1}] end]
            foreach piece [split [string map {" NEW " "\x02"} $routing] "\x02"] {
                lappend lines "$net [string trim $piece]"
            }
        }
        dict set wires $net [lsort $lines]
    }
    return $wires
}

set start    [supply_wires $start_def]
set revision [supply_wires $revision_def]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc count_lines {lines} {
    set counts [dict create]
    foreach line $lines {
        dict incr counts $line
    }
    return $counts
}

set failures 0
foreach net [lsort -unique [concat [dict keys $start] [dict keys $revision]]] {
    if {![dict exists $start $net] || ![dict exists $revision $net]} {
        puts "FAIL supply_wiring: supply net $net is in one DEF only"
        incr failures
        continue
    }
    set before [count_lines [dict get $start $net]]
    set after  [count_lines [dict get $revision $net]]
    set missing {}
    set extra   {}
    foreach line [dict keys $before] {
        set difference [expr {[dict get $before $line] - ([dict exists $after $line] ? [dict get $after $line] : 0)}]
        for {set index 0} {$index < $difference} {incr index} {
            lappend missing $line
        }
    }
    foreach line [dict keys $after] {
        set difference [expr {[dict get $after $line] - ([dict exists $before $line] ? [dict get $before $line] : 0)}]
        for {set index 0} {$index < $difference} {incr index} {
            lappend extra $line
        }
    }
    puts [format "supply_wiring: %-4s %7d wires and vias at the start, %7d in the revision" $net \
        [llength [dict get $start $net]] [llength [dict get $revision $net]]]
    if {[llength $missing] || [llength $extra]} {
        puts "FAIL supply_wiring: $net lost [llength $missing] and gained [llength $extra] wires or vias"
        foreach line [lrange $missing 0 4] {
            puts "  only at the start:   $line"
        }
        foreach line [lrange $extra 0 4] {
            puts "  only in the revision: $line"
        }
        incr failures
    }
}

if {$failures} {
    exit 1
}
puts "supply_wiring: PASS, the supply wiring is unchanged"
