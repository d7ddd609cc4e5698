// =============================================================================
// handoff_top.v : test top that holds one block as a hard macro
// =============================================================================

// Every block port is a top port of the same name, so that the block's
// timing view alone sets the timing at the top's ports.

module handoff_top (
    clk_core,
    rst_core_n,
    s0_axis_tdata,
    s0_axis_tvalid,
    s1_axis_tdata,
    s1_axis_tvalid,
    s2_axis_tdata,
    s2_axis_tvalid,
    s3_axis_tdata,
    s3_axis_tvalid,
    m_axis_tdata,
    m_axis_tvalid,
    clk_cfg,
    rst_cfg_n,
    cmd_tdata,
    cmd_tvalid,
    cmd_tlast,
    cmd_tready,
    rsp_tdata,
    rsp_tvalid,
    rsp_tlast,
    rsp_tready,
    scan_en,
    scan_mode,
    scan_in,
    scan_out
);

  // Core clock and sample streams
  input         clk_core;
  input         rst_core_n;
  input  [15:0] s0_axis_tdata;
  input         s0_axis_tvalid;
  input  [15:0] s1_axis_tdata;
  input         s1_axis_tvalid;
  input  [15:0] s2_axis_tdata;
  input         s2_axis_tvalid;
  input  [15:0] s3_axis_tdata;
  input         s3_axis_tvalid;
  output [23:0] m_axis_tdata;
  output        m_axis_tvalid;

  // Config clock and command streams
  input         clk_cfg;
  input         rst_cfg_n;
  input  [31:0] cmd_tdata;
  input         cmd_tvalid;
  input         cmd_tlast;
  output        cmd_tready;
  output [31:0] rsp_tdata;
  output        rsp_tvalid;
  output        rsp_tlast;
  input         rsp_tready;

  // Scan
  input         scan_en;
  input         scan_mode;
  input  [7:0]  scan_in;
  output [7:0]  scan_out;

  whitchurch_fdc u_fdc (
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .s0_axis_tdata (s0_axis_tdata),
      .s0_axis_tvalid(s0_axis_tvalid),
      .s1_axis_tdata (s1_axis_tdata),
      .s1_axis_tvalid(s1_axis_tvalid),
      .s2_axis_tdata (s2_axis_tdata),
      .s2_axis_tvalid(s2_axis_tvalid),
      .s3_axis_tdata (s3_axis_tdata),
      .s3_axis_tvalid(s3_axis_tvalid),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tvalid (m_axis_tvalid),
      .clk_cfg       (clk_cfg),
      .rst_cfg_n     (rst_cfg_n),
      .cmd_tdata     (cmd_tdata),
      .cmd_tvalid    (cmd_tvalid),
      .cmd_tlast     (cmd_tlast),
      .cmd_tready    (cmd_tready),
      .rsp_tdata     (rsp_tdata),
      .rsp_tvalid    (rsp_tvalid),
      .rsp_tlast     (rsp_tlast),
      .rsp_tready    (rsp_tready),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

endmodule
