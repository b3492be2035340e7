# ----------------------------------------------------------------------
# mcs_bank.toml   sign-off configuration of the bank partition
# ----------------------------------------------------------------------

include = "signoff/mcs_bank.limits.toml"
design  = "designs/mcs_bank.json"

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/mcs_bank/1_synth.v"
odb   = "build/mcs_bank/6_final.odb"
gds   = "build/mcs_bank/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcs_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_bank_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------

# scan ports carry no function in func mode
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.283]
output_ns = [0.0, 0.283]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# exchange: the top's mux and wire and the partner's end take 80% of the
# period, and the partner's xo holds for 5% of it
[[timing.port]]
name      = ["xi_*", "xo_*"]
modes     = ["func"]
input_ns  = [0.048, 0.754]
output_ns = [0.0, 0.754]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# every other port is registered at the pin
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.283]
output_ns = [0.0, 0.283]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# shift mode at 10 ns, with the exchange's hold as in functional mode
[[timing.port]]
name      = ["xi_*", "xo_*"]
modes     = ["shift"]
input_ns  = [0.048, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The densest window of the workload, a late cycle round with every
# multiplier busy; the SRAMs draw the specification's estimates.
[power]
mode     = "func"
workload = "test=workload,seed=2"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
macro_mw = { fakeram_256x128 = 2.4, fakeram_256x64 = 1.3 }
