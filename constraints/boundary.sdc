# ----------------------------------------------------------------------------
# boundary.sdc : drive and load at every port
# ----------------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Loads
# The locked limits set 10 fF on every output, over the 4 fF estimate of
# the plan, to cover the wire to the neighbouring block.
set_load 10.0 [all_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge      [at_mean_arrival clk]
set ring_clk_edge [at_mean_arrival ring_clk]
