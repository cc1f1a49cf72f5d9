# ----------------------------------------------------------------------------
# djembe_ptw_eco1.toml : sign-off configuration of revision eco1
# ----------------------------------------------------------------------------

include = ["signoff/djembe_ptw.limits.toml", "signoff/djembe_ptw.bumps.toml",
           "signoff/djembe_ptw.common.toml"]
name    = "djembe_ptw_eco1"
design  = "build/eco1/design.json"

# Layout files
[files]
synth = "build/eco1/synth/djembe_ptw.v"
def   = "build/eco1/flow/6_final.def"
gds   = "build/eco1/flow/6_final.gds"
