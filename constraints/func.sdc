# ----------------------------------------------------------------------------
# func.sdc : functional mode, core clock at the grade's period
# ----------------------------------------------------------------------------

set mode_name         func
set here              [file dirname [info script]]

# Grade
# The 900 MHz grade reads this file directly. Another grade's mode file
# names its grade first, and this file then takes that grade's budgets.
if {![info exists clock_grade]} {
    set clock_grade 900
}
source [file join $here grade_$clock_grade.sdc]
unset clock_grade

set clk_period        $grade_clk_period
set ring_clk_period   10000.0

source [file join $here clocks.sdc]

# Scan held off
# The scan enable is tied low by the system in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join $here boundary.sdc]
source [file join $here ports_clk.sdc]
source [file join $here ports_ring_clk.sdc]
source [file join $here scan.sdc]
source [file join $here crossings.sdc]
