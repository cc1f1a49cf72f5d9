# ----------------------------------------------------------------------------
# grade_1000.sdc : core clock and port budgets, 1000 MHz grade
# ----------------------------------------------------------------------------

# Each budget keeps its share of the 900 MHz period (1111.1 ps), rounded up
# to the next picosecond, because the neighbouring blocks close at the same
# clock.
set grade_clk_period       1000.0
set frontend_budget        401.0
set invalidation_budget    450.0
set event_budget           450.0
set axi_budget             549.0
