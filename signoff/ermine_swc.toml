include = ["signoff/ermine_swc.limits.toml", "signoff/ermine_swc.common.toml"]
name = "ermine_swc-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/ermine_swc/synth/ermine_swc.v"
def = "build/ermine_swc/final/ermine_swc.def"
gds = "build/ermine_swc/final/ermine_swc.gds"
