# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_scan_swap slow
read_flow_constraints
set_dont_use $dont_use_cells

# Signal routing stays on M2 to M7; M1 carries cell pins and rails only,
# and M8 and M9 belong to the supply mesh.
set_routing_layers -signal M2-M7 -clock M2-M7

# A buffer at every switching port, so that the port sees one known
# driver or load; the clock ports are left to the tree
buffer_ports -inputs -outputs

# Cells take a quarter of the free core area, so they are spread to a
# local density well under full rows, which leaves the router room around
# the channel mouths.
global_placement -timing_driven -density [grade_setting place_density 0.60] -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage 3_1_global_place
