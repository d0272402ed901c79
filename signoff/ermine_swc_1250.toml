include = ["signoff/ermine_swc_1250.limits.toml", "signoff/ermine_swc.common.toml"]
name = "ermine_swc_1250"
# Its own design description: revision C's RTL and bench, with clk at 0.800 ns
design = "build/ermine_swc_1250/src/design.json"

# The 1.25 GHz speed grade: revision C's function, synthesized and laid out afresh at 0.800 ns
# in its own folder

# Its modes: the block's constraints with the core period, and every one-period bound, at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/ermine_swc_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ermine_swc_1250/shift.sdc"]

[files]
synth = "build/ermine_swc_1250/synth/ermine_swc.v"
def = "build/ermine_swc_1250/final/ermine_swc.def"
gds = "build/ermine_swc_1250/final/ermine_swc.gds"

# Its notch-pin stage draws the notch pins out to the edge of the L after routing and fill
# (flow/notch_pins.tcl), held against the grade's own filled database
[frozen]
start = "build/ermine_swc_1250/11_fill.def"
keep = ["logic", "base_layers", "outline", "pin_order", "clock_tree"]
