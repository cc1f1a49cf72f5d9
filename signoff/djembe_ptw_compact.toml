# ----------------------------------------------------------------------------
# djembe_ptw_compact.toml : sign-off configuration of the compact derivative
# ----------------------------------------------------------------------------

include = ["signoff/djembe_ptw_compact.limits.toml", "signoff/djembe_ptw_compact.bumps.toml",
           "signoff/djembe_ptw.common.toml"]
design  = "design_compact.json"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func_compact.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_compact.sdc"]

# Layout files
# The derivative's own layout, from the base's synthesized netlist
[files]
synth = "build/synth/djembe_ptw.v"
def   = "build/compact/flow/6_final.def"
gds   = "build/compact/flow/6_final.gds"
