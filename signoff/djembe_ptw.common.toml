# ----------------------------------------------------------------------------
# djembe_ptw.common.toml : macros, scan and crossings of every configuration
# ----------------------------------------------------------------------------

# The gate-level runs of the flat netlist (a millisecond of the register
# bridge test takes about 19 minutes) need twice the tools' time-outs.
patience = 2

# SRAM macros
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Ports that the interface fixes
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache",
          "axi_arprot", "axi_arqos"]
reason = "reads are 64-byte lines of two 32-byte INCR beats with fixed attributes, so the low address bits and the AR attributes are constant"

[[allow]]
what   = "unread_input"
names  = ["fe_req_data[84]", "fe_req_data[100]", "fe_req_data[101]", "fe_req_data[102]",
          "fe_req_data[103]", "fe_req_data[104]", "fe_req_data[105]", "fe_req_data[106]",
          "fe_req_data[107]", "fe_req_data[108]", "fe_req_data[109]", "fe_req_data[110]",
          "fe_req_data[111]", "fe_req_data[112]", "fe_req_data[113]", "fe_req_data[114]",
          "fe_req_data[115]", "fe_req_data[116]", "fe_req_data[117]", "fe_req_data[118]",
          "fe_req_data[119]", "fe_req_data[120]", "fe_req_data[121]", "fe_req_data[122]",
          "fe_req_data[123]", "fe_req_data[124]", "fe_req_data[125]", "fe_req_data[126]",
          "fe_req_data[127]"]
reason = "request bits 127:100 are reserved, and read access (bit 84) is always granted, so it never faults"

[[allow]]
what   = "unread_input"
names  = ["inv_cmd_data[82]", "inv_cmd_data[83]", "inv_cmd_data[84]", "inv_cmd_data[85]",
          "inv_cmd_data[86]", "inv_cmd_data[87]", "inv_cmd_data[88]", "inv_cmd_data[89]",
          "inv_cmd_data[90]", "inv_cmd_data[91]", "inv_cmd_data[92]", "inv_cmd_data[93]",
          "inv_cmd_data[94]", "inv_cmd_data[95]", "inv_cmd_data[96]", "inv_cmd_data[97]",
          "inv_cmd_data[98]", "inv_cmd_data[99]", "inv_cmd_data[100]", "inv_cmd_data[101]",
          "inv_cmd_data[102]", "inv_cmd_data[103]", "inv_cmd_data[104]", "inv_cmd_data[105]",
          "inv_cmd_data[106]", "inv_cmd_data[107]", "inv_cmd_data[108]", "inv_cmd_data[109]",
          "inv_cmd_data[110]", "inv_cmd_data[111]", "inv_cmd_data[112]", "inv_cmd_data[113]",
          "inv_cmd_data[114]", "inv_cmd_data[115]", "inv_cmd_data[116]", "inv_cmd_data[117]",
          "inv_cmd_data[118]", "inv_cmd_data[119]", "inv_cmd_data[120]", "inv_cmd_data[121]",
          "inv_cmd_data[122]", "inv_cmd_data[123]", "inv_cmd_data[124]", "inv_cmd_data[125]",
          "inv_cmd_data[126]", "inv_cmd_data[127]"]
reason = "invalidation command bits 127:82 are reserved"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, each synchronized into both clock domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_toggle", "u_reg_bridge.response_toggle"]
reason = "register bridge toggles, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.request_write_held", "u_reg_bridge.request_address_held",
          "u_reg_bridge.request_data_held", "u_reg_bridge.response_status_held",
          "u_reg_bridge.response_data_held"]
reason = "held stable from the toggle's change until the acknowledge returns, and taken only when the synchronized toggle changes"
