# ----------------------------------------------------------------------------
# xprop_undriven_ready.sed : netlist with fe_req_ready cut from its driver
# ----------------------------------------------------------------------------

# A netlist whose fe_req_ready driver is cut off from the port, which then
# floats after reset.
s/\.\(Y\|QN\)(fe_req_ready)/.\1(fe_req_ready_cut)/
