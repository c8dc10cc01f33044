# Cunner-WMB top level after the M6 band ECO
include = "signoff/wmb_top.common.toml"
name = "wmb_top-eco"

[files]
synth = "build/wmb_top/synth/wmb_top.v"
def = "build/wmb_top/pnr/13_m6_eco.def"
gds = "build/wmb_top/pnr/wmb_top.gds"

# The ECO removes the top's M6 supply straps over the partitions and the V6 cuts on them, and nothing else.
# M7 is not kept: the upper plates of those cuts lie on it, though the M7 straps themselves stay as they are.
[frozen]
start = "build/wmb_top/pnr/12_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO of the released top: it frees the M6 bands over the partitions for the chip, so only the supply nets change, on M6, V6 and the M7 plates of the removed cuts"
