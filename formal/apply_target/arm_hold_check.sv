// =============================================================================
// arm_hold_check.sv : config side holds the apply count for the core
// =============================================================================

module arm_hold_check (
  input logic        cfg_run,
  input logic        rst_core_n,
  input logic [15:0] s0_axis_tdata,
  input logic        s0_axis_tvalid,
  input logic [15:0] s1_axis_tdata,
  input logic        s1_axis_tvalid,
  input logic [15:0] s2_axis_tdata,
  input logic        s2_axis_tvalid,
  input logic [15:0] s3_axis_tdata,
  input logic        s3_axis_tvalid,
  input logic        rst_cfg_n,
  input logic [31:0] cmd_tdata,
  input logic        cmd_tvalid,
  input logic        cmd_tlast,
  input logic        rsp_tready
);

  // ---------------------------------------------------------------------------
  // Clocks and power-up
  // ---------------------------------------------------------------------------
  logic clk_core;
  logic clk_cfg;

  core_clock u_core_clock (
    .clk (clk_core)
  );

  cfg_clock u_cfg_clock (
    .run (cfg_run),
    .clk (clk_cfg)
  );

  // Both resets are low until each synchronizer has seen four edges
  logic [2:0] cfg_edges = '0;
  logic [2:0] core_edges = '0;

  always_ff @(posedge clk_cfg) begin
    if (cfg_edges != 3'd4) begin
      cfg_edges <= cfg_edges + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_edges != 3'd4) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  always_comb begin
    if (cfg_edges != 3'd4 || core_edges != 3'd4) begin
      assume (!rst_core_n);
      assume (!rst_cfg_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Design in functional mode
  // ---------------------------------------------------------------------------
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic [7:0]  scan_out;

  whitchurch_fdc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s2_axis_tdata  (s2_axis_tdata),
    .s2_axis_tvalid (s2_axis_tvalid),
    .s3_axis_tdata  (s3_axis_tdata),
    .s3_axis_tvalid (s3_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .cmd_tdata      (cmd_tdata),
    .cmd_tvalid     (cmd_tvalid),
    .cmd_tlast      (cmd_tlast),
    .cmd_tready     (cmd_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tlast      (rsp_tlast),
    .rsp_tready     (rsp_tready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // What the apply compare sees
  // ---------------------------------------------------------------------------

  arm_hold #(
    .ASSUMED (1'b0)
  ) u_arm_hold (
    .clk_core    (clk_core),
    .rst_core_n  (dut.u_timebase.u_apply_compare.rst_core_n),
    .arm         (dut.u_timebase.u_apply_compare.arm),
    .apply_count (dut.u_timebase.u_apply_compare.apply_count),
    .lane_mask   (dut.u_timebase.u_apply_compare.lane_mask)
  );

endmodule
