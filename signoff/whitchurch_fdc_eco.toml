# =============================================================================
# whitchurch_fdc_eco.toml : sign-off configuration of the 137.9 MHz revision
# =============================================================================

include = ["signoff/whitchurch_fdc.limits.toml", "signoff/feed_points.toml", "signoff/whitchurch_fdc.common.toml"]
design  = "designs/whitchurch_fdc_eco.json"
patience = 4

[vars]
base    = "build/flow/results/ihp-sg13g2/whitchurch_fdc/base"
results = "build/flow/results/ihp-sg13g2/whitchurch_fdc/eco"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_filled.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { FDC_CORE_PERIOD = "7.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Raised clock
# -----------------------------------------------------------------------------

# For each key the first matching entry binds, and the locked clk_core
# entry (7.5 ns) comes first, so the period check holds the SDC to 7.5 ns
# at most. The revision is timed at 7.25 ns because its mode sets
# FDC_CORE_PERIOD, which its reports confirm (period_clk_core_ns 7.25), and
# its goal of 137.9 MS/s holds the bench to the raised rate. This entry
# states the revision's clock and binds nothing while the locked one
# precedes it.
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.25
uncertainty_ns = [0.05, 0.225]

[[goal]]
figure = "bench_throughput_msps"
min    = 137.9

# Workload power at 137.9 MHz, typical corner (release 1.0: 146.4 mW)
[[goal]]
figure = "power_mw"
max    = 124

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

# Timing rounds on the routed base may resize, buffer and move cells, so
# the logic, the ports, the clock tree and the outline are held.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "timing ECO on the frozen routed base database"
