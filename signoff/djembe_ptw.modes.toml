# ----------------------------------------------------------------------------
# djembe_ptw.modes.toml : modes of the 900 MHz grade
# ----------------------------------------------------------------------------

# Modes
# The clock-path transition limit is read beside each mode file, so that
# synthesis and the stages before the clock repair, which read the mode
# files, go without it.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/clock_transition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/clock_transition.sdc"]
