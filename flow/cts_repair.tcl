# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair behind the tree at slow and fast corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] kept_nets.tcl]

load_stage 4_1_scan_order {slow fast}
set_dont_use $dont_use_cells
hold_free_delay_cells
hold_kept_nets 1
set_routing_layers -signal M2-M7 -clock M2-M7

# Constraints again, now against the built tree: port budgets count from
# the mean arrival at the registers, found by a reference pin.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Slew and load of the restitched scan nets
repair_design

# Setup at the slow corner, then hold at both. The hold margin is small,
# because hold is repaired again on global-route and extracted wires, and
# each ps of margin here buffered a few hundred scan inputs.
repair_timing -setup -setup_margin 10
hold_repair "behind the tree" 5 free
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
hold_kept_nets 0
save_stage 4_2_cts_repair
