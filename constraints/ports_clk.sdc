# ----------------------------------------------------------------------------
# ports_clk.sdc : port budgets of the core clock interfaces
# ----------------------------------------------------------------------------

# Front-end request and response
set frontend_in  [get_ports {fe_req_valid fe_req_data[*] fe_rsp_ready}]
set frontend_out [get_ports {fe_req_ready fe_rsp_valid fe_rsp_data[*]}]
set_input_delay  {*}$clk_edge -max $frontend_budget    $frontend_in
set_input_delay  {*}$clk_edge -min 0.0                 $frontend_in
set_output_delay {*}$clk_edge -max $frontend_budget    $frontend_out
set_output_delay {*}$clk_edge -min 0.0                 $frontend_out

# Invalidation command
set invalidation_in  [get_ports {inv_cmd_valid inv_cmd_data[*]}]
set invalidation_out [get_ports {inv_cmd_ready}]
set_input_delay  {*}$clk_edge -max $invalidation_budget $invalidation_in
set_input_delay  {*}$clk_edge -min 0.0                 $invalidation_in
set_output_delay {*}$clk_edge -max $invalidation_budget $invalidation_out
set_output_delay {*}$clk_edge -min 0.0                 $invalidation_out

# Event record
set event_in  [get_ports {evt_ready}]
set event_out [get_ports {evt_valid evt_data[*]}]
set_input_delay  {*}$clk_edge -max $event_budget       $event_in
set_input_delay  {*}$clk_edge -min 0.0                 $event_in
set_output_delay {*}$clk_edge -max $event_budget       $event_out
set_output_delay {*}$clk_edge -min 0.0                 $event_out

# AXI4 read address and read data
set axi_in  [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*]
                        axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*] axi_arqos[*]
                        axi_rready}]
set_input_delay  {*}$clk_edge -max $axi_budget         $axi_in
set_input_delay  {*}$clk_edge -min 0.0                 $axi_in
set_output_delay {*}$clk_edge -max $axi_budget         $axi_out
set_output_delay {*}$clk_edge -min 0.0                 $axi_out
