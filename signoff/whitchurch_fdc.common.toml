# =============================================================================
# whitchurch_fdc.common.toml : sign-off settings shared by both revisions
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1_n"]
reason = "assertion and release both sampled by the core domain's reset synchronizer; its third stage resets the logic"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_cfg_reset_sync.stage1_n"]
reason = "assertion and release both sampled by the config domain's reset synchronizer; its third stage resets the logic"

[[crossing]]
scheme = "reset"
from   = ["u_timebase.core_in_reset"]
reason = "the core's reset state, set by the core reset and read by the config side through u_core_state_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_port.arm_request", "u_cmd_port.snapshot_request", "u_timebase.snapshot_acknowledge", "u_timebase.u_apply_compare.update_done"]
reason = "level handshakes through two-flop synchronizers (u_arm_sync, u_snapshot_sync, u_acknowledge_sync, u_done_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_port.apply_count", "u_cmd_port.lane_mask"]
to     = ["u_timebase.u_apply_compare.target", "u_timebase.u_apply_compare.target_borrow", "u_timebase.u_apply_compare.lane_select"]
reason = "held by the config side while ARM is pending; loaded in the core when the synchronized arm request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_port.snapshot_clear_flags"]
to     = ["u_timebase.flags"]
reason = "held with the snapshot request; the core acts on it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_regs*.shadow_phase", "u_lane_regs*.shadow_gain", "u_lane_regs*.shadow_frequency", "u_lane_regs*.shadow_rate_change", "u_lane_regs*.gen_word[*].value", "u_lane_regs*.shadow_enable"]
reason = "shadow registers, held while an update is armed; each lane loads them on the apply strobe, which follows the synchronized arm request"

[[crossing]]
scheme = "qualified"
from   = ["u_timebase.snapshot_count", "u_timebase.snapshot_flags", "u_timebase.snapshot_outcome", "u_timebase.snapshot_outcome_number"]
to     = ["u_cmd_port.rsp_tdata"]
reason = "snapshot registers, held after the core captures them; read by the config side once the synchronized acknowledge rises"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The extra rules are left out, as at a release of a block over 10,000 cells.
# On run 13 four of their six parts found nothing and two had not finished
# after 60 minutes. The density rules run on the filled GDS.
[decks]
extra_rules = false
density     = true
