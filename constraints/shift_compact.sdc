# ----------------------------------------------------------------------------
# shift_compact.sdc : scan shift mode of the compact derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] clock_transition.sdc]
