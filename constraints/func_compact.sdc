# ----------------------------------------------------------------------------
# func_compact.sdc : functional mode of the compact derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] clock_transition.sdc]
