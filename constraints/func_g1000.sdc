# ----------------------------------------------------------------------------
# func_g1000.sdc : functional mode of the 1000 MHz grade
# ----------------------------------------------------------------------------

set clock_grade 1000
source [file join [file dirname [info script]] func.sdc]
