# ----------------------------------------------------------------------------
# eco_base.tcl : netlist and DEF of the routed base for comparison
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START)
write_verilog $::env(ECO_BASE_NETLIST)
write_def $::env(ECO_BASE_DEF)
