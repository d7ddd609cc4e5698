# =============================================================================
# whitchurch_fdc.toml : sign-off configuration of the base revision
# =============================================================================

include = ["signoff/whitchurch_fdc.limits.toml", "signoff/feed_points.toml", "signoff/whitchurch_fdc.common.toml"]
design  = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/whitchurch_fdc/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_filled.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Workload power at 133.3 MHz, typical corner. Release 1.0 drew 141.6 mW,
# a third of it in a clock tree built of sg13g2_buf_16 alone.
[[goal]]
figure = "power_mw"
max    = 120
