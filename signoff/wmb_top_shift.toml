# Cunner-WMB top level, shift workload
include = "signoff/wmb_top.common.toml"
name = "wmb_top-shift"

[files]
synth = "build/wmb_top/synth/wmb_top.v"
def = "build/wmb_top/pnr/12_final.def"
gds = "build/wmb_top/pnr/wmb_top.gds"

# Random data through every chain. The run enters shift mode at 200 ns, so the
# activity is counted from 250 ns, once every shift clock runs.
[power]
mode = "shift"
workload = "test=shift,seed=10 +shift_period_ns=1.0"
from_ns = 250
macro_mw.fakeregfile_64x64 = 0.1

# Each partition at its own power in shift mode, power_mw of the wmb_bank-shift
# run; without it every copy would count the functional run's power
macro_mw.wmb_bank = 17.81
