# ----------------------------------------------------------------------------
# clock_tree_slow_tree.sdc : clock network delays doubled
# ----------------------------------------------------------------------------

# Read after the functional constraints, so that the clock tree check sees
# a tree whose insertion delay is over its limit.
set_timing_derate -late 2.0 -clock -cell_delay
set_timing_derate -late 2.0 -clock -net_delay
