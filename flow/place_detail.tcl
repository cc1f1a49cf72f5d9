# ----------------------------------------------------------------------------
# place_detail.tcl : design repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_spares slow
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7

# Slew, load and fanout, among them the scan enable's tree and the new
# scan connections
estimate_parasitics -placement
repair_design

# Legal rows
# Each spare gate keeps two free sites on either side, the room that an ECO
# fills with new cells beside the spares.
set_placement_padding -instances [get_cells spare_*] -left 2 -right 2
detailed_placement
check_placement -verbose

global_connect
save_stage 3_3_place
write_verilog [file join $build_dir 3_3_place.v]
