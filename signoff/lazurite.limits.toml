# =============================================================================
# lazurite.limits.toml  Lazurite-CPS sign-off limits
# =============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size from the requirements, about 33,000 cells
cells = 33000

# -----------------------------------------------------------------------------
# Electrical and layout limits
# -----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

[timing]
max_delay_ns = 8.0

# Compute and fabric clocks in functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Both clocks shift at 25 MHz in scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Beamformer stream, west edge, adjacent
[[timing.port]]
name      = ["bf_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
load_ff   = 10

# Uplink stream, east edge, farther away
[[timing.port]]
name      = ["up_*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
load_ff   = 20

# AHB-Lite on the fabric clock
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff   = 10

# Bus reset, released by the fabric on an hclk edge
[[timing.port]]
name      = ["hresetn"]
modes     = ["func"]
input_ns  = [0.0, 9.0]

# Tester timing in scan shift, a quarter of the 40 ns period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# -----------------------------------------------------------------------------
# Goals from the testbench
# -----------------------------------------------------------------------------

# One sample per cycle per lane over a full-rate line
[[goal]]
figure = "bench_lane_samples_per_cycle"
min    = 1.0

# A pulse-3 sample reaches the output within 9 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max    = 9

# -----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# -----------------------------------------------------------------------------

# 2,001.60 x 1,334.34 um: 1.5 times as wide as tall, the frozen netlist and
# the macros at 53% of the core
[[goal]]
figure = "die_area_um2"
min    = 2670814
max    = 2670816
