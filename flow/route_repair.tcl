# ----------------------------------------------------------------------------
# route_repair.tcl : hold repair on extracted wires and incremental route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] kept_nets.tcl]

load_stage 5_2_route {slow fast}
set_dont_use $dont_use_cells
hold_free_delay_cells
hold_kept_nets 1
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

# Extracted wires
# Global-route estimates left a scan input's hold 20 ps better than the
# extracted wires show, so hold is judged once more on extraction.
set spef [file join $build_dir 5_2_route.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Hold buffers where the routed wires need them, routed in place
global_route -start_incremental
hold_repair "extracted wires" 5 free
detailed_placement
global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           [file join $report_dir route_repair_drc.rpt] \
    -verbose              1

report_worst_slack -max
report_worst_slack -min
hold_kept_nets 0
save_stage 5_3_route_repair
