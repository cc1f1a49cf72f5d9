# ----------------------------------------------------------------------------
# djembe_ptw_eco1.toml : sign-off configuration of revision eco1
# ----------------------------------------------------------------------------

include = ["signoff/djembe_ptw.limits.toml", "signoff/djembe_ptw.bumps.toml",
           "signoff/djembe_ptw.common.toml",
           "signoff/djembe_ptw.modes.toml", "signoff/djembe_ptw_eco1.frozen.toml"]
name    = "djembe_ptw_eco1"
design  = "build/eco1/design.json"

# Layout files
[files]
synth = "build/eco1/synth/djembe_ptw.v"
def   = "build/eco1/flow/6_final.def"
gds   = "build/eco1/flow/6_final.gds"

# Size of the change on the routed base: cells added and moved within the
# requirement's bound, cells removed and resized recorded
[[goal]]
figure = "changed_cells"
value  = "cells_added + cells_moved"
max    = 300

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
