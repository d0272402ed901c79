include = ["signoff/ermine_swc.limits.toml", "signoff/ermine_swc.common.toml", "signoff/ermine_swc.modes.toml"]
name = "ermine_swc_spare_eco2"
# Its own design description: revision C's RTL and bench (both ECOs' patches)
design = "build/ermine_swc_spare_eco2/src/design.json"

# Revision E: ECO 2 on revision D's final database in metal only, mapped onto D's spare cells.
# The spares that the change leaves free keep their tied inputs and open outputs for later changes
# of function; structure finds nothing to list among them, as on D.

[files]
synth = "build/ermine_swc_spare_eco2/synth/ermine_swc.v"
def = "build/ermine_swc_spare_eco2/final/ermine_swc.def"
gds = "build/ermine_swc_spare_eco2/final/ermine_swc.gds"

# Every instance of revision D stays in place with its kind, fill and ties included, so the base
# layers keep D's masks
[frozen]
start = "build/ermine_swc_spare/final/ermine_swc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_removed"
max = 0
