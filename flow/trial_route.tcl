# ----------------------------------------------------------------------------
# trial_route.tcl : trial global route and congestion map of a placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(TRIAL_DEF)
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M2-M7

# The same capacity adjustments as the global-route stage
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -verbose -allow_congestion -congestion_report_file $::env(TRIAL_REPORT)

# Congestion by routing cell, for the map
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(TRIAL_CSV)
