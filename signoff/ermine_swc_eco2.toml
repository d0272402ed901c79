include = ["signoff/ermine_swc.limits.toml", "signoff/ermine_swc.common.toml", "signoff/ermine_swc.modes.toml"]
name = "ermine_swc-eco2"
design = "build/ermine_swc_eco2/src/design.json"

# Revision C: ECO 2 on the routed database of revision B, with the patched RTL and bench

[files]
synth = "build/ermine_swc_eco2/synth/ermine_swc.v"
def = "build/ermine_swc_eco2/final/ermine_swc.def"
gds = "build/ermine_swc_eco2/final/ermine_swc.gds"

[frozen]
start = "build/ermine_swc_eco1/final/ermine_swc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["gen_lane*.u_edge_lane.saturated*"]
reason = "the ten saturation flops are new sinks of existing leaves of the core clock tree"

# At most 1% of the start's 66,522 cells, macros and taps added, moved or removed
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_removed"
max = 665
