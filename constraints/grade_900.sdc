# ----------------------------------------------------------------------------
# grade_900.sdc : core clock and port budgets, 900 MHz grade
# ----------------------------------------------------------------------------

set grade_clk_period       1111.0
set frontend_budget        445.0
set invalidation_budget    500.0
set event_budget           500.0
set axi_budget             610.0
