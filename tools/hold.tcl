# ----------------------------------------------------------------------------
# hold.tcl : laypnr hold repair call of each hold form
# ----------------------------------------------------------------------------

# Form of the hold calls, from the configuration's setting
# missed  laypnr's -hold_missed_only: only the ends under the margin get
#         buffers, and the ends that meet it are left alone
# padded  release 1.6's call, which also pads ends that meet the margin
set hold_form [expr {[info exists ::env(FLOW_HOLD_FORM)] ? $::env(FLOW_HOLD_FORM) : ""}]
if {$hold_form ni {missed padded}} {
    error "hold.tcl: FLOW_HOLD_FORM is '$hold_form', not missed or padded"
}

# Placement "held" keeps every placed cell where it stands
# (-skip_cell_moves) and places no crowded region again
# (-skip_placing_again), as the repairs on routed databases need.
proc hold_repair_call {margin placement} {
    set options [list -hold -hold_margin $margin]
    if {$placement eq "held"} {
        lappend options -skip_cell_moves -skip_placing_again
    }
    if {$::hold_form eq "missed"} {
        lappend options -hold_missed_only
    }
    repair_timing {*}$options
}
