# ----------------------------------------------------------------------------
# report_path_classes.tcl : setup slack by path class, one scene
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CLASSES_CORNER)
set mode   $::env(CLASSES_MODE)
read_physical_views
read_timing_views $corner
read_db $::env(CLASSES_DB)
read_spef $::env(CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc [mode_constraints $mode]

# Classes
# Port classes count every path from or to the ports of one interface.
# Macro classes count paths through the SRAMs' read data or into their
# inputs. Register classes count paths between registers by the unit of
# the endpoint. A path can fall in a port or macro class and in a register
# class at once.
set macros      [get_cells -filter "ref_name =~ fakeram*" *]
set macro_out   [get_pins -of_objects $macros -filter "direction == output"]
set macro_in    [get_pins -of_objects $macros -filter "direction == input"]
set registers   [all_registers -clock_pins]
set classes [list \
    [list "front-end inputs"        -from [get_ports {fe_req_valid fe_req_data[*] fe_rsp_ready}]] \
    [list "front-end outputs"       -to   [get_ports {fe_req_ready fe_rsp_valid fe_rsp_data[*]}]] \
    [list "invalidation and event"  -through [get_ports {inv_* evt_*}]] \
    [list "AXI inputs"              -from [all_inputs -no_clocks] -to [get_cells u_axi_read.*]] \
    [list "AXI outputs"             -to   [get_ports {axi_ar* axi_rready}]] \
    [list "macro read data"         -through $macro_out] \
    [list "macro inputs"            -to   $macro_in]]
foreach unit {lookup slot_table replay_queue walker axi_read walk_cache checker inval event_queue context_table regs reg_bridge} {
    set cells [get_cells -quiet "u_$unit.* u_guest_$unit.* u_host_$unit.*"]
    if {[llength $cells] > 0} {
        lappend classes [list "registers into u_$unit" -from $registers -to $cells]
    }
}

set out [open $::env(CLASSES_REPORT) w]
puts $out [format "%-30s %10s %10s  %s" class "worst ps" "failing" "worst endpoint"]
foreach class $classes {
    set name [lindex $class 0]
    set paths [find_timing_paths {*}[lrange $class 1 end] -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -sort_by_slack -slack_max 0.0]
    set failing [llength $paths]
    if {$failing == 0} {
        set paths [find_timing_paths {*}[lrange $class 1 end] -path_delay max -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
        puts $out [format "%-30s %10s %10d" $name "no path" 0]
        continue
    }
    set worst [lindex $paths 0]
    puts $out [format "%-30s %10.1f %10d  %s" $name [get_property $worst slack] $failing \
        [get_full_name [get_property $worst endpoint]]]
}
close $out
