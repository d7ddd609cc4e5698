# =============================================================================
# whitchurch_fdc.limits.toml : specification limits for sign-off
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                       # ceiling, twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer        = "Metal5"         # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.25                 # crossings, one core period at the ECO clock

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.5                # 133.3 MHz base
uncertainty_ns = [0.05, 0.225]      # hold 50 ps, setup 3% of 7.5 ns

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 20.0               # 50 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0               # scan shift at 25 MHz on all chains
uncertainty_ns = [0.05, 1.2]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["s0_axis_*", "s1_axis_*", "s2_axis_*", "s3_axis_*"]
modes     = ["func"]
input_pct = [0, 40]                 # channelizer, 40% of the core period
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name       = ["m_axis_*"]
modes      = ["func"]
output_pct = [0, 50]                # downlink mapper, 50% of the core period
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name      = ["cmd_*", "rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 11.0]             # config streams, 11 ns each way
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 50]
driver     = "sg13g2_buf_2"
load_ff    = 20

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_msps"    # one output sample per core cycle
min    = 133.3

# Outline at RTL freeze: 52% starting utilization over the core less the
# keep-out gives a die of 4.245 mm2 (2,523.36 x 1,682.10 um). The bounds
# allow about 1% of area either way for netlist changes after the freeze.
[[goal]]
figure = "die_area_um2"
min    = 4.20e6
max    = 4.29e6
