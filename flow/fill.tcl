# ----------------------------------------------------------------------------
# fill.tcl : filler and decap cells, final database and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_3_route_repair slow

# Gaps in the rows take decaps, largest first, then fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
write_verilog [file join $build_dir 6_final.v]
