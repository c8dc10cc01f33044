# Cunner-WMB bank partition, shift workload
include = "signoff/wmb_bank.toml"
name = "wmb_bank-shift"

# Random data through every chain. The run enters shift mode at 200 ns, so the
# activity is counted from 250 ns, once every shift clock runs.
[power]
mode = "shift"
workload = "test=shift,seed=10 +shift_period_ns=1.0"
from_ns = 250
macro_mw.fakeregfile_64x64 = 0.1
