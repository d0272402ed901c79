include = ["signoff/ermine_swc.limits.toml", "signoff/ermine_swc.common.toml", "signoff/ermine_swc.modes.toml"]
name = "ermine_swc-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/ermine_swc/synth/ermine_swc.v"
def = "build/ermine_swc/final/ermine_swc.def"
gds = "build/ermine_swc/final/ermine_swc.gds"

# The last stage draws the notch pins out to the edge of the L after routing and
# fill (flow/notch_pins.tcl): a change of metal only, held against the filled
# database that it starts from
[frozen]
start = "build/ermine_swc/11_fill.def"
keep = ["logic", "base_layers", "outline", "pin_order", "clock_tree"]
