# ----------------------------------------------------------------------------
# eq_netlist.tcl : placed netlist without scan outputs, for eqcheck
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 3_3_place slow
set block [ord::get_db_block]

# The reference has no scan outputs, so they leave the copy too; their
# drivers stay as unread logic.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQ_NETLIST)
