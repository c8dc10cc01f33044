# Cunner-WMB top level
include = "signoff/wmb_top.common.toml"

[files]
synth = "build/wmb_top/synth/wmb_top.v"
def = "build/wmb_top/pnr/12_final.def"
gds = "build/wmb_top/pnr/wmb_top.gds"

# The die of four partitions of 174.960 x 88.560 um in a row with channels of 10.512 um, and the strip of
# 51.84 um below them: 731.376 x 140.400 um, which may not grow
[[goal]]
figure = "die_area_um2"
max = 102686
