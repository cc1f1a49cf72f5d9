# ----------------------------------------------------------------------------
# eco_netlist.tcl : revision netlist without scan outputs, for the proof
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db [file join $build_dir 6_final.odb]
set block [ord::get_db_block]

# The reference has no scan outputs, so they leave the copy too
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(ECO_NETLIST)
