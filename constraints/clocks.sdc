# ----------------------------------------------------------------------------
# clocks.sdc : core and ring clocks, uncertainty and derates
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 33.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry twice the
# margin of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
