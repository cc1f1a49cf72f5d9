# ----------------------------------------------------------------------------
# djembe_ptw.modes.toml : modes of the 900 MHz grade
# ----------------------------------------------------------------------------

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
