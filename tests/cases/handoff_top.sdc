# ==============================================================================
# handoff_top.sdc : test top constraints for the block's read-back
# ==============================================================================

# The ECO revision sets FDC_CORE_PERIOD to 7.25.
set core_period 7.5
if {[info exists ::env(FDC_CORE_PERIOD)]} {
    set core_period $::env(FDC_CORE_PERIOD)
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The top has no tree, so each clock reaches the block pin through its
# driving cell alone. No uncertainty: the read-back reports bare figures.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period 20.0         [get_ports clk_cfg]
set_propagated_clock [all_clocks]

# On-chip variation, as the block's sign-off applies it. The block's views
# already carry the block's own, so its arcs are not derated again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 1.0  -cell_delay [get_cells u_fdc]
set_timing_derate -late  1.0  -cell_delay [get_cells u_fdc]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------------------

# Zero at the top's ports: the slack at each block pin is then the period
# less the block's own requirement.
set core_inputs  [get_ports {s0_axis_* s1_axis_* s2_axis_* s3_axis_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set cfg_inputs   [get_ports {cmd_tdata* cmd_tvalid cmd_tlast rsp_tready scan_in[6] scan_in[7]}]
set cfg_outputs  [get_ports {cmd_tready rsp_tdata* rsp_tvalid rsp_tlast scan_out[6] scan_out[7]}]

set_input_delay  0.0 -clock clk_core $core_inputs
set_output_delay 0.0 -clock clk_core $core_outputs
set_input_delay  0.0 -clock clk_cfg  $cfg_inputs
set_output_delay 0.0 -clock clk_cfg  $cfg_outputs
