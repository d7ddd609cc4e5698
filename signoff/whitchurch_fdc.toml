# =============================================================================
# whitchurch_fdc.toml : sign-off configuration of the base revision
# =============================================================================

include = ["signoff/whitchurch_fdc.limits.toml", "signoff/feed_points.toml"]
design  = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/whitchurch_fdc/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# -----------------------------------------------------------------------------
# Ports outside the specification's budgets
# -----------------------------------------------------------------------------

# In shift the functional ports carry no data, and in functional mode the
# scan ports carry none; each keeps the driver, load and share of its clock
# that its own mode's entry gives.
[[timing.port]]
name       = ["s0_axis_*", "s1_axis_*", "s2_axis_*", "s3_axis_*", "m_axis_*", "cmd_*", "rsp_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 50]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 50]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name   = ["clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"]
driver = "sg13g2_buf_2"
