# ------------------------------------------------------------------------------
# vega_engine.limits.toml    specification limits of the vega engine tile
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

# The tile's share of the 3% static IR drop on each rail (specification,
# section 11); the top's grid has the other 1.0%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power budgets
[power.macro_mw]
fakeram_256x64    = 6.0
fakeram7_256x32   = 6.0
fakeregfile_64x64 = 3.0

[timing]
max_delay_ns = 1.052

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.052
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "host_clk"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.000
uncertainty_ns = [0.010, 0.060]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "pricer_*"
modes     = ["func"]
input_ns  = [0.000, 0.470]
output_ns = [0.000, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ingress_*"
modes     = ["func"]
input_ns  = [0.000, 1.100]
output_ns = [0.000, 1.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "readout_*"
modes     = ["func"]
input_ns  = [0.000, 1.100]
output_ns = [0.000, 1.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.000, 4.000]
output_ns = [0.000, 4.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_sweep_cycles"
max    = 2600

# Outline frozen at RTL freeze: die 248.292 x 165.510 um (3:2, 52% starting
# utilization), core 243.972 x 161.190 um.
[[goal]]
figure = "die_area_um2"
min    = 41094
max    = 41096
