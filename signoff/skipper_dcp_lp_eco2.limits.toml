# -----------------------------------------------------------------------------
# skipper_dcp_lp_eco2.limits.toml: limits of functional ECO 2
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# each SRAM taken as accessed
[power]
macro_mw.fakeram_256x128 = 4.0

# crossings and asynchronous inputs: one core period
[timing]
max_delay_ns = 0.7407

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# chains, abutted copy on each side
[[timing.port]]
name      = ["sounding_*", "prediction_*"]
modes     = ["func"]
input_ns  = [0.0, 0.26]
output_ns = [0.0, 0.26]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

[[timing.port]]
name    = ["sounding_out_*", "prediction_out_*"]
load_ff = 4.0

[[timing.port]]
name   = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# four-user burst within 100 us at 1.35 GHz
[[goal]]
figure = "bench_burst_cycles"
max    = 135000

# outline fixed at RTL freeze: 62% starting utilization, 1.6:1, die
# 312.336 x 195.210 um
[[goal]]
figure = "die_area_um2"
min    = 60970
max    = 60972

# steady four-user burst at 1.35 GHz: three quarters of release 1.1's
# 181.1 mW, with each SRAM taken as accessed
[[goal]]
figure = "power_mw"
max    = 135
