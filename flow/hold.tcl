# ----------------------------------------------------------------------------
# hold.tcl : hold repair calls, their counts and the stage-end check
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. tools hold.tcl]

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Under the missed form the HB delay cells are free only inside a hold call,
# so that no setup repair, slew repair or sizing step can choose them.
# Release 1.6's padded form frees them for the whole stage.
proc hold_free_delay_cells {} {
    if {$::hold_form eq "padded"} {
        unset_dont_use $::hold_delay_cells
    }
}

# ----------------------------------------------------------------------------
# Ends under a margin
# ----------------------------------------------------------------------------

proc hold_macro_inputs {} {
    set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
    if {[llength $macros] == 0} {
        return {}
    }
    return [get_pins -of_objects $macros -filter "direction == input"]
}

# Ends whose hold slack is under the margin at either corner, and the macro
# inputs under their own margin where one is given
proc hold_ends_under {margin {macro_margin ""}} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set macro_ends [dict create]
    if {$macro_margin ne ""} {
        set pins [hold_macro_inputs]
        if {[llength $pins] > 0} {
            foreach path [find_timing_paths -to $pins -path_delay min -slack_max $macro_margin \
                              -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
                dict set macro_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
            }
        }
    }
    return [list $ends $macro_ends]
}

# ----------------------------------------------------------------------------
# Hold call
# ----------------------------------------------------------------------------

# One hold repair at a margin, logged with the ends under the margin before
# it, the buffers inserted and the worst hold after. With pins given, the
# count takes only the ends at those pins.
proc hold_repair {label margin placement {pins {}}} {
    if {[llength $pins] > 0} {
        set before [llength [find_timing_paths -to $pins -path_delay min -slack_max $margin \
                                 -group_path_count 1000000 -endpoint_path_count 1]]
    } else {
        set before [dict size [lindex [hold_ends_under $margin] 0]]
    }
    set block [ord::get_db_block]
    set cells [llength [$block getInsts]]
    if {$::hold_form eq "missed"} {
        unset_dont_use $::hold_delay_cells
    }
    hold_repair_call $margin $placement
    if {$::hold_form eq "missed"} {
        set_dont_use $::hold_delay_cells
    }
    set added [expr {[llength [$block getInsts]] - $cells}]
    puts [format "hold: %s: %d ends under %.1f ps before, %d buffers inserted, worst hold %.1f ps after (%s form)" \
              $label $before $margin $added [sta::worst_slack -min] $::hold_form]
}

# ----------------------------------------------------------------------------
# Stage-end check
# ----------------------------------------------------------------------------

proc hold_extract {label} {
    set spef [file join $::build_dir hold_$label.spef]
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# New cells are legalized on the free sites around them, with every other
# placed cell fixed for the run and given its status back afterwards
proc hold_place_buffers {names} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The nets of the new cells lose their wires and are routed again
proc hold_route_buffers {nets report} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -output_drc           $report \
        -verbose              1
}

# After a stage's last change of cells or wires, hold is timed on a fresh
# extraction. Ends under the margin get buffers from the missed-only call
# with every other cell held, the buffers are placed and routed, and the
# wires are extracted again. The stage fails where an end is still under its
# margin after the last round. The macro inputs take their own margin where
# one is given. Release 1.6's padded form has no such check.
proc hold_stage_check {label margin {macro_margin ""} {rounds 3}} {
    if {$::hold_form ne "missed"} {
        puts "hold: $label stage-end check not run under the $::hold_form form"
        return
    }
    set block [ord::get_db_block]
    set macro_nets [dict create]
    foreach pin [hold_macro_inputs] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set macro_nets [get_full_name $net] 1
        }
    }
    for {set round 1} {1} {incr round} {
        hold_extract ${label}_check_$round
        lassign [hold_ends_under $margin $macro_margin] ends macro_ends
        set counts [format "%d ends under %.1f ps" [dict size $ends] $margin]
        if {$macro_margin ne ""} {
            append counts [format ", %d macro inputs under %.1f ps" [dict size $macro_ends] $macro_margin]
        }
        puts [format "hold: %s check %d: %s, worst hold %.1f ps" $label $round $counts [sta::worst_slack -min]]
        foreach {pin slack} [concat $ends $macro_ends] {
            puts [format "hold: %s check %d under the margin: %s %.2f ps" $label $round $pin $slack]
        }
        if {[dict size $ends] + [dict size $macro_ends] == 0} {
            return
        }
        if {$round == $rounds} {
            error "hold: $label leaves $counts"
        }

        # Buffers alone: every existing cell is held, and in the macro
        # call every net but the macro inputs
        set before [dict create]
        set held_cells {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held_cells $inst
            }
        }
        global_route -start_incremental
        if {[dict size $ends] > 0} {
            hold_repair "$label check $round" $margin held
        }
        if {[dict size $macro_ends] > 0} {
            set held_nets {}
            foreach net [$block getNets] {
                if {![dict exists $macro_nets [$net getName]] && ![$net isDoNotTouch]} {
                    $net setDoNotTouch 1
                    lappend held_nets $net
                }
            }
            hold_repair "$label check $round, macro inputs" $macro_margin held [hold_macro_inputs]
            foreach net $held_nets {
                $net setDoNotTouch 0
            }
        }
        foreach inst $held_cells {
            $inst setDoNotTouch 0
        }

        set added [dict create]
        set nets [dict create]
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                dict set added [$inst getName] 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                        dict set nets [[$iterm getNet] getName] 1
                    }
                }
            }
        }
        puts "hold: $label check $round adds [dict size $added] buffers on [dict size $nets] nets"
        if {[dict size $added] == 0} {
            global_route -end_incremental
            error "hold: $label: the hold call added no buffer, and ends stay under the margin"
        }
        hold_place_buffers $added
        hold_route_buffers [dict keys $nets] [file join $::report_dir ${label}_hold_drc.rpt]
    }
}
