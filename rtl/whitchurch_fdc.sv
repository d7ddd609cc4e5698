// =============================================================================
// whitchurch_fdc.sv : four-input fractional-delay aligner and combiner
// =============================================================================

module whitchurch_fdc #(
  parameter int FRAC_BITS = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] s0_axis_tdata,
  input  logic        s0_axis_tvalid,
  input  logic [15:0] s1_axis_tdata,
  input  logic        s1_axis_tvalid,
  input  logic [15:0] s2_axis_tdata,
  input  logic        s2_axis_tvalid,
  input  logic [15:0] s3_axis_tdata,
  input  logic        s3_axis_tvalid,
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,

  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,
  output logic [31:0] rsp_tdata,
  output logic        rsp_tvalid,
  output logic        rsp_tlast,
  input  logic        rsp_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan is stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic cfg_port_enable;

  fdc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n    (rst_core_n),
    .scan_mode   (scan_mode),
    .port_enable (),
    .rst_out_n   (rst_core_sync_n)
  );

  fdc_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n    (rst_cfg_n),
    .scan_mode   (scan_mode),
    .port_enable (cfg_port_enable),
    .rst_out_n   (rst_cfg_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Config domain
  // ---------------------------------------------------------------------------
  logic         shadow_clear;
  logic [3:0]   shadow_write;
  logic [2:0]   shadow_write_offset;
  logic [31:0]  shadow_write_data;
  logic [2:0]   shadow_read_offset;
  logic [127:0] shadow_read_data;
  logic         arm_request;
  logic [47:0]  apply_count;
  logic [3:0]   lane_mask;
  logic         update_done;
  logic         snapshot_request;
  logic         snapshot_clear_flags;
  logic         snapshot_acknowledge;
  logic [1:0]   snapshot_outcome;
  logic [7:0]   snapshot_outcome_number;
  logic [47:0]  snapshot_count;
  logic [12:0]  snapshot_flags;
  logic         core_in_reset;

  fdc_cmd_port u_cmd_port (
    .clk_cfg                 (clk_cfg),
    .rst_cfg_n               (rst_cfg_sync_n),
    .port_enable             (cfg_port_enable),
    .scan_mode               (scan_mode),
    .cmd_tdata               (cmd_tdata),
    .cmd_tvalid              (cmd_tvalid),
    .cmd_tlast               (cmd_tlast),
    .cmd_tready              (cmd_tready),
    .rsp_tdata               (rsp_tdata),
    .rsp_tvalid              (rsp_tvalid),
    .rsp_tlast               (rsp_tlast),
    .rsp_tready              (rsp_tready),
    .shadow_clear            (shadow_clear),
    .shadow_write            (shadow_write),
    .shadow_write_offset     (shadow_write_offset),
    .shadow_write_data       (shadow_write_data),
    .shadow_read_offset      (shadow_read_offset),
    .shadow_read_data        (shadow_read_data),
    .arm_request             (arm_request),
    .apply_count             (apply_count),
    .lane_mask               (lane_mask),
    .update_done             (update_done),
    .snapshot_request        (snapshot_request),
    .snapshot_clear_flags    (snapshot_clear_flags),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .snapshot_outcome        (snapshot_outcome),
    .snapshot_outcome_number (snapshot_outcome_number),
    .snapshot_count          (snapshot_count),
    .snapshot_flags          (snapshot_flags),
    .core_in_reset           (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Lane shadow registers
  // ---------------------------------------------------------------------------
  logic [63:0] shadow_delay       [4];
  logic [63:0] shadow_rate        [4];
  logic [31:0] shadow_rate_change [4];
  logic [31:0] shadow_phase       [4];
  logic [31:0] shadow_frequency   [4];
  logic [11:0] shadow_gain        [4];
  logic [3:0]  shadow_enable;

  fdc_lane_regs u_lane_regs0 (
    .clk_cfg            (clk_cfg),
    .scan_mode          (scan_mode),
    .clear              (shadow_clear),
    .write              (shadow_write[0]),
    .write_offset       (shadow_write_offset),
    .write_data         (shadow_write_data),
    .read_offset        (shadow_read_offset),
    .read_data          (shadow_read_data[31:0]),
    .shadow_delay       (shadow_delay[0]),
    .shadow_rate        (shadow_rate[0]),
    .shadow_rate_change (shadow_rate_change[0]),
    .shadow_phase       (shadow_phase[0]),
    .shadow_frequency   (shadow_frequency[0]),
    .shadow_gain        (shadow_gain[0]),
    .shadow_enable      (shadow_enable[0])
  );

  fdc_lane_regs u_lane_regs1 (
    .clk_cfg            (clk_cfg),
    .scan_mode          (scan_mode),
    .clear              (shadow_clear),
    .write              (shadow_write[1]),
    .write_offset       (shadow_write_offset),
    .write_data         (shadow_write_data),
    .read_offset        (shadow_read_offset),
    .read_data          (shadow_read_data[63:32]),
    .shadow_delay       (shadow_delay[1]),
    .shadow_rate        (shadow_rate[1]),
    .shadow_rate_change (shadow_rate_change[1]),
    .shadow_phase       (shadow_phase[1]),
    .shadow_frequency   (shadow_frequency[1]),
    .shadow_gain        (shadow_gain[1]),
    .shadow_enable      (shadow_enable[1])
  );

  fdc_lane_regs u_lane_regs2 (
    .clk_cfg            (clk_cfg),
    .scan_mode          (scan_mode),
    .clear              (shadow_clear),
    .write              (shadow_write[2]),
    .write_offset       (shadow_write_offset),
    .write_data         (shadow_write_data),
    .read_offset        (shadow_read_offset),
    .read_data          (shadow_read_data[95:64]),
    .shadow_delay       (shadow_delay[2]),
    .shadow_rate        (shadow_rate[2]),
    .shadow_rate_change (shadow_rate_change[2]),
    .shadow_phase       (shadow_phase[2]),
    .shadow_frequency   (shadow_frequency[2]),
    .shadow_gain        (shadow_gain[2]),
    .shadow_enable      (shadow_enable[2])
  );

  fdc_lane_regs u_lane_regs3 (
    .clk_cfg            (clk_cfg),
    .scan_mode          (scan_mode),
    .clear              (shadow_clear),
    .write              (shadow_write[3]),
    .write_offset       (shadow_write_offset),
    .write_data         (shadow_write_data),
    .read_offset        (shadow_read_offset),
    .read_data          (shadow_read_data[127:96]),
    .shadow_delay       (shadow_delay[3]),
    .shadow_rate        (shadow_rate[3]),
    .shadow_rate_change (shadow_rate_change[3]),
    .shadow_phase       (shadow_phase[3]),
    .shadow_frequency   (shadow_frequency[3]),
    .shadow_gain        (shadow_gain[3]),
    .shadow_enable      (shadow_enable[3])
  );

  // ---------------------------------------------------------------------------
  // Timebase
  // ---------------------------------------------------------------------------
  logic [3:0] apply;
  logic [3:0] gap_flag;
  logic [3:0] delay_flag;
  logic [3:0] rate_flag;
  logic       saturation_flag;

  fdc_timebase u_timebase (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_sync_n),
    .scan_mode               (scan_mode),
    .arm_request             (arm_request),
    .apply_count             (apply_count),
    .lane_mask               (lane_mask),
    .update_done             (update_done),
    .apply                   (apply),
    .snapshot_request        (snapshot_request),
    .snapshot_clear_flags    (snapshot_clear_flags),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .snapshot_outcome        (snapshot_outcome),
    .snapshot_outcome_number (snapshot_outcome_number),
    .snapshot_count          (snapshot_count),
    .snapshot_flags          (snapshot_flags),
    .core_in_reset           (core_in_reset),
    .gap_flag                (gap_flag),
    .delay_flag              (delay_flag),
    .rate_flag               (rate_flag),
    .saturation_flag         (saturation_flag),
    .output_valid            (m_axis_tvalid)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [67:0] term_i;
  logic [67:0] term_q;
  logic [3:0]  term_enable;

  fdc_lane #(
    .FRAC_BITS (FRAC_BITS)
  ) u_lane0 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_mode          (scan_mode),
    .s_axis_tdata       (s0_axis_tdata),
    .s_axis_tvalid      (s0_axis_tvalid),
    .apply              (apply[0]),
    .shadow_delay       (shadow_delay[0]),
    .shadow_rate        (shadow_rate[0]),
    .shadow_rate_change (shadow_rate_change[0]),
    .shadow_phase       (shadow_phase[0]),
    .shadow_frequency   (shadow_frequency[0]),
    .shadow_gain        (shadow_gain[0]),
    .shadow_enable      (shadow_enable[0]),
    .term_i             (term_i[16:0]),
    .term_q             (term_q[16:0]),
    .term_enable        (term_enable[0]),
    .gap_flag           (gap_flag[0]),
    .delay_flag         (delay_flag[0]),
    .rate_flag          (rate_flag[0])
  );

  fdc_lane #(
    .FRAC_BITS (FRAC_BITS)
  ) u_lane1 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_mode          (scan_mode),
    .s_axis_tdata       (s1_axis_tdata),
    .s_axis_tvalid      (s1_axis_tvalid),
    .apply              (apply[1]),
    .shadow_delay       (shadow_delay[1]),
    .shadow_rate        (shadow_rate[1]),
    .shadow_rate_change (shadow_rate_change[1]),
    .shadow_phase       (shadow_phase[1]),
    .shadow_frequency   (shadow_frequency[1]),
    .shadow_gain        (shadow_gain[1]),
    .shadow_enable      (shadow_enable[1]),
    .term_i             (term_i[33:17]),
    .term_q             (term_q[33:17]),
    .term_enable        (term_enable[1]),
    .gap_flag           (gap_flag[1]),
    .delay_flag         (delay_flag[1]),
    .rate_flag          (rate_flag[1])
  );

  fdc_lane #(
    .FRAC_BITS (FRAC_BITS)
  ) u_lane2 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_mode          (scan_mode),
    .s_axis_tdata       (s2_axis_tdata),
    .s_axis_tvalid      (s2_axis_tvalid),
    .apply              (apply[2]),
    .shadow_delay       (shadow_delay[2]),
    .shadow_rate        (shadow_rate[2]),
    .shadow_rate_change (shadow_rate_change[2]),
    .shadow_phase       (shadow_phase[2]),
    .shadow_frequency   (shadow_frequency[2]),
    .shadow_gain        (shadow_gain[2]),
    .shadow_enable      (shadow_enable[2]),
    .term_i             (term_i[50:34]),
    .term_q             (term_q[50:34]),
    .term_enable        (term_enable[2]),
    .gap_flag           (gap_flag[2]),
    .delay_flag         (delay_flag[2]),
    .rate_flag          (rate_flag[2])
  );

  fdc_lane #(
    .FRAC_BITS (FRAC_BITS)
  ) u_lane3 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_mode          (scan_mode),
    .s_axis_tdata       (s3_axis_tdata),
    .s_axis_tvalid      (s3_axis_tvalid),
    .apply              (apply[3]),
    .shadow_delay       (shadow_delay[3]),
    .shadow_rate        (shadow_rate[3]),
    .shadow_rate_change (shadow_rate_change[3]),
    .shadow_phase       (shadow_phase[3]),
    .shadow_frequency   (shadow_frequency[3]),
    .shadow_gain        (shadow_gain[3]),
    .shadow_enable      (shadow_enable[3]),
    .term_i             (term_i[67:51]),
    .term_q             (term_q[67:51]),
    .term_enable        (term_enable[3]),
    .gap_flag           (gap_flag[3]),
    .delay_flag         (delay_flag[3]),
    .rate_flag          (rate_flag[3])
  );

  // ---------------------------------------------------------------------------
  // Combiner
  // ---------------------------------------------------------------------------

  fdc_combiner u_combiner (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .term_i          (term_i),
    .term_q          (term_q),
    .term_enable     (term_enable),
    .m_axis_tdata    (m_axis_tdata),
    .saturation_flag (saturation_flag)
  );

endmodule
