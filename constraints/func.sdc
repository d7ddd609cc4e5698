# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# The ECO revision sets FDC_CORE_PERIOD to 7.25.
set core_period 7.5
if {[info exists ::env(FDC_CORE_PERIOD)]} {
    set core_period $::env(FDC_CORE_PERIOD)
}
set cfg_period  20.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05  [get_clocks clk_core]
set_clock_uncertainty -setup 0.6   [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05  [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode off: clock gates and reset synchronizers run normally.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Channelizer inputs and downlink mapper output
# ------------------------------------------------------------------------------

set sample_inputs [get_ports {s0_axis_* s1_axis_* s2_axis_* s3_axis_*}]
set mapper_outputs [get_ports {m_axis_*}]
set core_reference [at_mean_arrival clk_core]

set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $sample_inputs
set_input_delay  {*}$core_reference -min 0.0                           $sample_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $mapper_outputs
set_output_delay {*}$core_reference -min 0.0                           $mapper_outputs

# ------------------------------------------------------------------------------
# Command and response streams
# ------------------------------------------------------------------------------

set stream_inputs  [get_ports {cmd_tdata* cmd_tvalid cmd_tlast rsp_tready}]
set stream_outputs [get_ports {cmd_tready rsp_tdata* rsp_tvalid rsp_tlast}]
set cfg_reference  [at_mean_arrival clk_cfg]

set_input_delay  {*}$cfg_reference -max 11.0 $stream_inputs
set_input_delay  {*}$cfg_reference -min 0.0  $stream_inputs
set_output_delay {*}$cfg_reference -max 11.0 $stream_outputs
set_output_delay {*}$cfg_reference -min 0.0  $stream_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains carry nothing in functional mode, where scan_en holds every flop
# on its data input; the ports keep the shift mode's share of their clock.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set cfg_scan_in   [get_ports {scan_in[6] scan_in[7]}]
set cfg_scan_out  [get_ports {scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay  {*}$core_reference -min 0.0                           $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0.0                           $core_scan_out
set_input_delay  {*}$cfg_reference  -max [expr {0.40 * $cfg_period}]  $cfg_scan_in
set_input_delay  {*}$cfg_reference  -min 0.0                           $cfg_scan_in
set_output_delay {*}$cfg_reference  -max [expr {0.50 * $cfg_period}]  $cfg_scan_out
set_output_delay {*}$cfg_reference  -min 0.0                           $cfg_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous inputs that reach only their own synchronizer,
# which releases them on a clock edge. The bound keeps the assertion timed.
set_max_delay 7.25 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# clk_core and clk_cfg are asynchronous. Every path between them ends on a
# level synchronizer's first stage or carries data held still while its
# qualifier crosses, so each is bounded at one core period of the faster
# revision and has no hold check.
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
