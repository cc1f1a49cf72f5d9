# ----------------------------------------------------------------------------
# kept_nets.tcl : kept nets of the RTL held through the repairs
# ----------------------------------------------------------------------------

# The revisions splice their changes at the RTL's kept nets. A repair that
# rebuilds a cone of logic can fold such a net into a complex gate, so each
# repair stage holds them by dont_touch. They are let go before the stage is
# saved, since a revision's edit moves their loads. Release 1.6's padded
# hold form ran its repairs without the hold, and keeps its layouts so.
set kept_nets {
    u_slot_table.slot_region_match
    u_slot_table.slot_page_match
    u_slot_table.slot_guest_past_level2_net
}

proc hold_kept_nets {held} {
    if {$::hold_form eq "padded"} {
        return
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set name [string map {\\ {}} [$net getName]]
        foreach kept $::kept_nets {
            if {[string match "$kept\\\[*\\\]" $name]} {
                $net setDoNotTouch $held
                incr count
            }
        }
    }
    if {$count == 0} {
        error "kept_nets: no net of the RTL's kept nets is in the design"
    }
    puts "kept_nets: [expr {$held ? {held} : {let go}}] $count nets"
}
