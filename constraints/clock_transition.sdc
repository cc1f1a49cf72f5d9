# ----------------------------------------------------------------------------
# clock_transition.sdc : clock-path transition limit
# ----------------------------------------------------------------------------

# Clock paths
# One limit holds at every corner and in both modes. It is the tree's
# 45 ps target at the slow corner plus 10 ps for routed leaf wire, and an
# SRAM clock pin meets it only from a driver of its own placed beside it.
set_max_transition 55.0 -clock_path [get_clocks {clk ring_clk}]
