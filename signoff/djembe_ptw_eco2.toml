# ----------------------------------------------------------------------------
# djembe_ptw_eco2.toml : sign-off configuration of revision eco2
# ----------------------------------------------------------------------------

include = ["signoff/djembe_ptw.limits.toml", "signoff/djembe_ptw.bumps.toml",
           "signoff/djembe_ptw.common.toml",
           "signoff/djembe_ptw.modes.toml", "signoff/djembe_ptw_eco2.frozen.toml"]
name    = "djembe_ptw_eco2"
design  = "build/eco2/design.json"

# Layout files
[files]
synth = "build/eco2/synth/djembe_ptw.v"
def   = "build/eco2/flow/6_final.def"
gds   = "build/eco2/flow/6_final.gds"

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
