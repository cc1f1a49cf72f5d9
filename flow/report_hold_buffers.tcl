# ----------------------------------------------------------------------------
# report_hold_buffers.tcl : hold buffers counted by the endpoints they delay
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Role of each macro by its instance path
proc macro_role {name} {
    foreach {pattern role} {
        *u_tlb_way*       "TLB way"
        *u_guest_cache*   "guest walk cache"
        *u_host_cache*    "host walk cache"
        *u_line_buffer*   "line buffer"
    } {
        if {[string match $pattern $name]} {
            return $role
        }
    }
    return "other macro"
}

# Class of one load pin
proc load_class {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        regsub {_in(\[.*\])?$} $pin "" pin
        return "[macro_role [$inst getName]] $pin"
    }
    set cell [$master getName]
    if {[string match SDF* $cell]} {
        switch -- $pin {
            SI      { return "scan input" }
            SE      { return "scan enable" }
            default { return "register data" }
        }
    }
    if {[string match ICG* $cell]} {
        return "clock-gate enable"
    }
    return "logic gate input"
}

proc is_buffer {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[string match BUF* $cell] || [string match HB* $cell]}]
}

# Each hold buffer is charged to the first non-buffer loads downstream of
# it, each class once.
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set classes {}
    set frontier [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            lappend classes "output port"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend classes [load_class $iterm]
            }
        }
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 1} {
        set key [lindex $classes 0]
    } else {
        set key "mixed: [join $classes {, }]"
    }
    dict incr counts $key
}

puts [format "%-60s %6s" "Endpoint class" "Count"]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "%-60s %6d" $key $count]
}
puts [format "%-60s %6d" "hold buffers" $total]
set all 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match FILLER* $cell] && ![string match DECAP* $cell] && ![string match TAPCELL* $cell]} {
        incr all
    }
}
puts [format "%-60s %6d" "cells without fill, decap and taps" $all]
