# ----------------------------------------------------------------------
# mcs_bank.limits.toml    bank partition limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# planned 26,000 cells; the ceiling is twice that
cells = 52000

# 3% at 1.25x peak power is 2.4% at 1x, shared 2.1% top and 0.3% bank
[limits]
ir_drop_pct = 0.3

# signals on M1 to M5
[routing]
top_layer = "M5"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9434
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# outline at RTL freeze: 1:1.2 at 54% utilization (129.2 x 155.0 um)
[[goal]]
figure = "die_area_um2"
max    = 20100
