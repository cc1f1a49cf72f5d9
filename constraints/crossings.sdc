# ----------------------------------------------------------------------------
# crossings.sdc : resets and the register bridge between clocks
# ----------------------------------------------------------------------------

# Raw resets
set raw_resets [get_ports {rst_n ring_rst_n}]

# rst_n and ring_rst_n are asynchronous at the pins and enter only reset
# synchronizers, one in each clock domain. The bound keeps the two copies of
# each reset within one core period of each other.
set_max_delay $clk_period -ignore_clock_latency -from $raw_resets

# No clock launches the raw resets, so they have no hold requirement.
set_false_path -hold -from $raw_resets

# Register bridge, core to ring
# Requests cross by a toggle synchronized in the ring domain, with address and
# data held stable until the acknowledge returns. The held word must settle
# within one core period, well ahead of the two synchronizer stages.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks are unrelated, so a hold check between them has no edge pair.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Register bridge, ring to core
# Responses, the acknowledge toggle and the ring-side reset cross the same way
# in the other direction, under the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The two clocks are unrelated, so a hold check between them has no edge pair.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
