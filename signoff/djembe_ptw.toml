# ----------------------------------------------------------------------------
# djembe_ptw.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = ["signoff/djembe_ptw.limits.toml", "signoff/djembe_ptw.bumps.toml",
           "signoff/djembe_ptw.common.toml",
           "signoff/djembe_ptw.modes.toml"]
design  = "design.json"

# Layout files
# The final routed database after its clock repair
[files]
synth = "build/synth/djembe_ptw.v"
def   = "build/flow/7_clock_repair.def"
gds   = "build/flow/7_clock_repair.gds"
