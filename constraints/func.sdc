# ----------------------------------------------------------------------------
# func.sdc : functional mode, core clock at 900 MHz
# ----------------------------------------------------------------------------

set mode_name         func
set clk_period        1111.0
set ring_clk_period   10000.0
set here              [file dirname [info script]]

source [file join $here clocks.sdc]

# Scan held off
# The scan enable is tied low by the system in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join $here boundary.sdc]
source [file join $here ports_clk.sdc]
source [file join $here ports_ring_clk.sdc]
source [file join $here scan.sdc]
source [file join $here crossings.sdc]
