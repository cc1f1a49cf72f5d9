# ----------------------------------------------------------------------------
# scan.sdc : scan ports on the clock of their chain
# ----------------------------------------------------------------------------

# Core chains 0 to 15 and the enable
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                              scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                              scan_out[15]}]
set_input_delay  {*}$clk_edge -max [expr {0.5 * $clk_period}] $core_scan_in
set_input_delay  {*}$clk_edge -min 0.0                        $core_scan_in
set_output_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] $core_scan_out
set_output_delay {*}$clk_edge -min 0.0                        $core_scan_out

# Ring chain 16
set ring_scan_in  [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set_input_delay  {*}$ring_clk_edge -max [expr {0.5 * $ring_clk_period}] $ring_scan_in
set_input_delay  {*}$ring_clk_edge -min 0.0                             $ring_scan_in
set_output_delay {*}$ring_clk_edge -max [expr {0.5 * $ring_clk_period}] $ring_scan_out
set_output_delay {*}$ring_clk_edge -min 0.0                             $ring_scan_out
