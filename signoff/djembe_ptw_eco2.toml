# ----------------------------------------------------------------------------
# djembe_ptw_eco2.toml : sign-off configuration of revision eco2
# ----------------------------------------------------------------------------

include = ["signoff/djembe_ptw.limits.toml", "signoff/djembe_ptw.bumps.toml",
           "signoff/djembe_ptw.common.toml"]
name    = "djembe_ptw_eco2"
design  = "build/eco2/design.json"

# Layout files
[files]
synth = "build/eco2/synth/djembe_ptw.v"
def   = "build/eco2/flow/6_final.def"
gds   = "build/eco2/flow/6_final.gds"
