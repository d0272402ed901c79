include = ["signoff/ermine_swc_l8.limits.toml", "signoff/ermine_swc.common.toml", "signoff/ermine_swc.modes.toml"]
name = "ermine_swc_l8"
# Its own design description: revision C's RTL and bench, with the top's LANES default and the
# bench's ERMINE_LANES at 8
design = "build/ermine_swc_l8/src/design.json"

# The eight-lane derivative: revision C's function with eight edge lanes and 16 macros,
# synthesized and laid out in its own, smaller L in its own folder. Its modes are the block's
# (signoff/ermine_swc.modes.toml), with the core period at 888 ps.

[files]
synth = "build/ermine_swc_l8/synth/ermine_swc.v"
def = "build/ermine_swc_l8/final/ermine_swc.def"
gds = "build/ermine_swc_l8/final/ermine_swc.gds"

# Its notch-pin stage draws the notch pins out to the edge of the L after routing and fill
# (flow/notch_pins.tcl), held against the derivative's own filled database
[frozen]
start = "build/ermine_swc_l8/11_fill.def"
keep = ["logic", "base_layers", "outline", "pin_order", "clock_tree"]
