# ----------------------------------------------------------------------
# mcs_top.limits.toml    engine top level limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# planned 16,000 cells of its own; the ceiling is twice that
cells = 32000

# 3% at 1.25x peak power is 2.4% at 1x, shared 2.1% top and 0.3% bank
[limits]
ir_drop_pct = 2.1

# signals to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"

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

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Ports in func mode
# ----------------------------------------------------------------------

# trace from the fabric
[[timing.port]]
name      = ["trace_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# challenges from the transcript unit
[[timing.port]]
name      = ["chal_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# round polynomials to the transcript unit
[[timing.port]]
name      = ["poly_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# APB against pclk
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# clocks, resets and test pins
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------
# Ports in shift mode
# ----------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
modes   = ["shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# one entry pair every 36 cycles per bank: the sizing rule set one
# multiplier a bank, which the specification accepts at 36 cycles
[[goal]]
figure = "bench_pair_cycles"
max    = 36

# outline at RTL freeze: eight banks in two rows of four, 12 um channels
# and the spine (572.9 x 390.7 um)
[[goal]]
figure = "die_area_um2"
max    = 224000
