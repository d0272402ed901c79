include = ["signoff/ermine_swc.limits.toml", "signoff/ermine_swc.common.toml", "signoff/ermine_swc.modes.toml"]
name = "ermine_swc_spare"
# Its own design description: revision B's RTL and bench (ECO 1's patches)
design = "build/ermine_swc_spare/src/design.json"

# Revision D: revision B's function, synthesized and laid out afresh with spare cells, so that a
# later change of function needs new metal masks only. Its modes are the block's.
#
# The spare cells (instances spare_*) serve late changes of function: their inputs are tied low
# through tie cells and their outputs stay open. Structure finds no constant output, unread input
# or undriven net among them, since an open output has no net, so no [[allow]] entry names them;
# an entry for spare_* would match no finding, which fails.

[files]
synth = "build/ermine_swc_spare/synth/ermine_swc.v"
def = "build/ermine_swc_spare/final/ermine_swc.def"
gds = "build/ermine_swc_spare/final/ermine_swc.gds"

# Its notch-pin stage draws the notch pins out to the edge of the L after routing and fill
# (flow/notch_pins.tcl), held against revision D's own filled database
[frozen]
start = "build/ermine_swc_spare/11_fill.def"
keep = ["logic", "base_layers", "outline", "pin_order", "clock_tree"]
