# Cunner-WMB top level, release 1.0 layout
include = "signoff/wmb_top.common.toml"

# The routed top as the flow builds it, the start of the M6 band ECO
[files]
synth = "build/wmb_top/synth/wmb_top.v"
def = "build/wmb_top/pnr/12_final.def"
gds = "build/wmb_top/pnr/wmb_top_1_0.gds"
