# ----------------------------------------------------------------------------
# djembe_ptw_g1000.toml : sign-off configuration of the 1000 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/djembe_ptw_g1000.limits.toml", "signoff/djembe_ptw.bumps.toml",
           "signoff/djembe_ptw.common.toml"]
design  = "design_g1000.json"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func_g1000.sdc", "constraints/clock_transition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_g1000.sdc", "constraints/clock_transition.sdc"]

# Layout files
# The grade's own build after its clock repair, or with -D layout=build the
# 900 MHz base's layout, which the grade's starting report times against
# these constraints.
[vars]
layout = "build/g1000"

[files]
synth = "$layout/synth/djembe_ptw.v"
def   = "$layout/flow/7_clock_repair.def"
gds   = "$layout/flow/7_clock_repair.gds"
