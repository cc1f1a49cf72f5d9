# ----------------------------------------------------------------------------
# ports_ring_clk.sdc : port budgets of the register ring
# ----------------------------------------------------------------------------

# Register ring
set ring_in  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$ring_clk_edge -max 4000.0 $ring_in
set_input_delay  {*}$ring_clk_edge -min 0.0    $ring_in
set_output_delay {*}$ring_clk_edge -max 4000.0 $ring_out
set_output_delay {*}$ring_clk_edge -min 0.0    $ring_out
