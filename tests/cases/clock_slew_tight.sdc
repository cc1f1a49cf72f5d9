# ----------------------------------------------------------------------------
# clock_slew_tight.sdc : clock-path transition limit no tree can meet
# ----------------------------------------------------------------------------

# Read after a mode's constraints, so that the clock slew check must fail.
set_max_transition 5.0 -clock_path [get_clocks {clk ring_clk}]
