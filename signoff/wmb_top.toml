# Cunner-WMB top level
include = "signoff/wmb_top.common.toml"

[files]
synth = "build/wmb_top/synth/wmb_top.v"
def = "build/wmb_top/pnr/12_final.def"
gds = "build/wmb_top/pnr/wmb_top.gds"

# The die of release 1.2, 699.192 x 136.620 um with its strip of 51.84 um, may not grow back
[[goal]]
figure = "die_area_um2"
max = 95525
