# ----------------------------------------------------------------------------
# global_route.tcl : global routing on M2 to M7 and repair on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] kept_nets.tcl]

load_stage 4_2_cts_repair {slow fast}
set_dont_use $dont_use_cells
hold_free_delay_cells
hold_kept_nets 1
set ::clock_tree_built 1
read_flow_constraints

# Signal and clock routing on M2 to M7; M8 and M9 carry the supply mesh
set_routing_layers -signal M2-M7 -clock M2-M7

# Capacity kept back on the lower layers, where cell pins, rails and the
# via stacks of the grid take tracks
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -verbose -congestion_report_file [file join $report_dir congestion.rpt]
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5
# Hold is repaired 5 ps past its limit on global-route estimates. The
# extracted wires move some scan inputs' hold by over 10 ps at the fast
# corner, and those are repaired again after detailed routing, on the
# extraction, rather than buffering every scan input here.
hold_repair "global route" 5 free
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
hold_kept_nets 0
save_stage 5_1_global_route
