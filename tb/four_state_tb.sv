// =============================================================================
// four_state_tb.sv : no unknown on control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam real CORE_PERIOD   = 7.5;
  localparam real CFG_PERIOD    = 20.0;
  localparam real CFG_OFFSET    = 3.1;
  localparam real CORE_RELEASE  = 203.3;
  localparam real CFG_RELEASE   = 251.7;
  localparam int  SIGNALS       = 5;

  int    core_cycles;
  bit    checking;
  string names   [SIGNALS] = '{"m_axis_tvalid", "m_axis_tdata", "cmd_tready", "rsp_tvalid", "rsp_tlast"};
  int    unknown [SIGNALS];
  int    samples [SIGNALS];

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic [7:0]  scan_out;

  // Inputs idle: no sample valid, no command, responses always taken
  whitchurch_fdc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s0_axis_tdata  (16'd0),
    .s0_axis_tvalid (1'b0),
    .s1_axis_tdata  (16'd0),
    .s1_axis_tvalid (1'b0),
    .s2_axis_tdata  (16'd0),
    .s2_axis_tvalid (1'b0),
    .s3_axis_tdata  (16'd0),
    .s3_axis_tvalid (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .cmd_tdata      (32'd0),
    .cmd_tvalid     (1'b0),
    .cmd_tlast      (1'b0),
    .cmd_tready     (cmd_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tlast      (rsp_tlast),
    .rsp_tready     (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

`ifdef FOUR_STATE_DEFECT
  // Config flops never see their reset
  initial begin
    force dut.rst_cfg_sync_n = 1'b1;
  end
`endif

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  initial begin
    clk_core   = 1'b0;
    clk_cfg    = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    checking   = 1'b0;
    if (!$value$plusargs("cycles=%d", core_cycles)) begin
      core_cycles = 800;
    end
    fork
      forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      begin
        #(CFG_OFFSET);
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #(CORE_RELEASE);
        rst_core_n = 1'b1;
      end
      begin
        #(CFG_RELEASE);
        rst_cfg_n = 1'b1;
      end
    join_none
    #(CFG_RELEASE);
    checking = 1'b1;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  function automatic void sample(int index, logic [31:0] value);
    samples[index]++;
    if ((^value) === 1'bx) begin
      if (unknown[index] == 0) begin
        $display("FOUR_STATE %s first unknown at %0.1f ns", names[index], $realtime);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      sample(0, {31'd0, m_axis_tvalid});
      sample(1, {8'd0, m_axis_tdata});
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      sample(2, {31'd0, cmd_tready});
      sample(3, {31'd0, rsp_tvalid});
      sample(4, {31'd0, rsp_tlast});
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  initial begin
    int failures;
    wait (checking);
    repeat (core_cycles) @(posedge clk_core);
    failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
      end
      $display("FOUR_STATE %-14s %5d samples, %5d unknown", names[index], samples[index], unknown[index]);
    end

    // Both domains out of reset and running
    if (m_axis_tvalid !== 1'b1 || cmd_tready !== 1'b1) begin
      failures++;
      $display("FOUR_STATE at the end m_axis_tvalid is %b and cmd_tready is %b, not both 1", m_axis_tvalid, cmd_tready);
    end
    $display("FOUR_STATE RESULT %0d failures", failures);
    $finish;
  end

endmodule
