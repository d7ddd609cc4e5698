# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

set shift_period 40.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks shift at 25 MHz from their own pins.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]

set_clock_uncertainty -setup 1.2  [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode: clock gates forced open, reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 5 hold clk_core flops and chains 6 and 7 clk_cfg flops.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set cfg_scan_in   [get_ports {scan_in[6] scan_in[7]}]
set cfg_scan_out  [get_ports {scan_out[6] scan_out[7]}]
set core_reference [at_mean_arrival clk_core]
set cfg_reference  [at_mean_arrival clk_cfg]

set_input_delay  {*}$core_reference -max [expr {0.40 * $shift_period}] $core_scan_in
set_input_delay  {*}$core_reference -min 0.0                            $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.50 * $shift_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0.0                            $core_scan_out
set_input_delay  {*}$cfg_reference  -max [expr {0.40 * $shift_period}] $cfg_scan_in
set_input_delay  {*}$cfg_reference  -min 0.0                            $cfg_scan_in
set_output_delay {*}$cfg_reference  -max [expr {0.50 * $shift_period}] $cfg_scan_out
set_output_delay {*}$cfg_reference  -min 0.0                            $cfg_scan_out

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# Shift blocks every functional input at its flop's scan multiplexer, so these
# budgets only keep the ports constrained at the shift period.
set sample_inputs  [get_ports {s0_axis_* s1_axis_* s2_axis_* s3_axis_*}]
set mapper_outputs [get_ports {m_axis_*}]
set stream_inputs  [get_ports {cmd_tdata* cmd_tvalid cmd_tlast rsp_tready}]
set stream_outputs [get_ports {cmd_tready rsp_tdata* rsp_tvalid rsp_tlast}]

set_input_delay  {*}$core_reference -max [expr {0.40 * $shift_period}] $sample_inputs
set_input_delay  {*}$core_reference -min 0.0                            $sample_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $shift_period}] $mapper_outputs
set_output_delay {*}$core_reference -min 0.0                            $mapper_outputs
set_input_delay  {*}$cfg_reference  -max [expr {0.40 * $shift_period}] $stream_inputs
set_input_delay  {*}$cfg_reference  -min 0.0                            $stream_inputs
set_output_delay {*}$cfg_reference  -max [expr {0.50 * $shift_period}] $stream_outputs
set_output_delay {*}$cfg_reference  -min 0.0                            $stream_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are held released while the chains shift. In test mode the
# synchronizers are bypassed, so a reset port would otherwise reach
# cmd_tready through the bypass against a 7.25 ns bound less a 20 ns output
# budget. Functional mode times both resets.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# No chain mixes the domains; what still joins them is held data and the
# synchronizers' first stages, bounded as in functional mode.
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
