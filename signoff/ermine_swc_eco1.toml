include = ["signoff/ermine_swc.limits.toml", "signoff/ermine_swc.common.toml", "signoff/ermine_swc.modes.toml"]
name = "ermine_swc-eco1"
design = "build/ermine_swc_eco1/src/design.json"

# Revision B: ECO 1 on the routed database of revision A, with the patched RTL and bench

[files]
synth = "build/ermine_swc_eco1/synth/ermine_swc.v"
def = "build/ermine_swc_eco1/final/ermine_swc.def"
gds = "build/ermine_swc_eco1/final/ermine_swc.gds"

[frozen]
start = "build/ermine_swc/final/ermine_swc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# At most 1% of the start's 66,422 cells, macros and taps added, moved or removed
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_removed"
max = 664
