# ----------------------------------------------------------------------------
# handoff.mk : layout tool of the hand-off views
# ----------------------------------------------------------------------------

# laypnr reads the routed database and writes the abstract, the netlists, the
# DEF and the timing views with the OpenROAD scripts of flow/.
#
# The parasitics and the flat constraints are left to openroad, which the
# sign-off runs. On the base of run r04, laypnr's extract_parasitics gave
# 73.3 pF of wire capacitance against the sign-off's 66.6 pF, and its timer
# read axi_rready, whose budget counts from a reference pin, at 221.5 ps of
# setup slack against the sign-off's 246.2 ps. openroad's extraction from
# the same DEF equals the sign-off's SPEF. laypnr's write_timing_model
# stays, since its views read that base's port slacks at most 0.2 ps looser
# and 17.7 ps tighter than the netlist, where openroad's read hold up to
# 28.8 ps looser.
HANDOFF_LAYOUT := laypnr -exit
