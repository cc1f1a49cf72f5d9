# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_global_route {slow fast}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           [file join $report_dir route_drc.rpt] \
    -verbose              1

save_stage 5_2_route
