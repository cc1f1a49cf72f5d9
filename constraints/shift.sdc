# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode, both clocks at 100 MHz
# ----------------------------------------------------------------------------

set mode_name         shift
set clk_period        10000.0
set ring_clk_period   10000.0
set here              [file dirname [info script]]

source [file join $here clocks.sdc]

# Scan held on
# The tester holds the scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join $here boundary.sdc]
source [file join $here ports_clk.sdc]
source [file join $here ports_ring_clk.sdc]
source [file join $here scan.sdc]
source [file join $here crossings.sdc]
