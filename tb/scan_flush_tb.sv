// =============================================================================
// scan_flush_tb.sv : scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam int          CHAINS       = 8;
  localparam int          FIRST_CFG    = 6;
  localparam int          PATTERN      = 256;
  localparam logic [15:0] MARKER       = 16'hF35A;
  localparam real         CORE_PERIOD  = 40.0;
  localparam real         CFG_PERIOD   = 40.0;
  localparam real         CFG_OFFSET   = 13.0;
  localparam real         RESET_LENGTH = 200.0;

  int lengths     [CHAINS];
  bit pattern     [CHAINS][PATTERN];
  int matched     [CHAINS];
  int first_wrong [CHAINS];
  bit done        [CHAINS];
  bit shifting;

  // ===========================================================================
  // Netlist under test
  // ===========================================================================

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;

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
    .rsp_tready     (1'b0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    fork
      forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      begin
        #(CFG_OFFSET);
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Marker first, then a 16-bit Galois LFSR seeded differently for each chain
  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1D37 * 16'(chain + 1));
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < 16) begin
          pattern[chain][bit_index] = MARKER[15 - bit_index];
        end
        else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
        end
      end
    end
  end

  // ===========================================================================
  // Test mode and resets
  // ===========================================================================

  initial begin
    int length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN_FLUSH ERROR: +length%0d missing", chain);
        $finish;
      end
      lengths[chain] = length;
    end

    shifting   = 1'b0;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #(CORE_PERIOD);
    shifting = 1'b1;
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // Bit k goes in at the falling edge before rising edge k + 1, so after
  // rising edge k the output carries bit k - length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (shifting);
      matched[chain]     = 0;
      first_wrong[chain] = -1;
      for (int shift = 0; shift < lengths[chain] + PATTERN; shift++) begin
        if (chain < FIRST_CFG) begin
          @(negedge clk_core);
        end
        else begin
          @(negedge clk_cfg);
        end
        if (shift >= lengths[chain]) begin
          if (scan_out[chain] === pattern[chain][shift - lengths[chain]]) begin
            matched[chain]++;
          end
          else if (first_wrong[chain] < 0) begin
            first_wrong[chain] = shift - lengths[chain];
          end
        end
        scan_in[chain] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
      done[chain] = 1'b1;
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  initial begin
    int failures;
    wait (shifting);
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (done[chain]);
    end
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == PATTERN) begin
        $display("SCAN_FLUSH chain %0d length %0d: %0d of %0d bits", chain, lengths[chain], matched[chain], PATTERN);
      end
      else begin
        failures++;
        $display("SCAN_FLUSH chain %0d length %0d: %0d of %0d bits, first wrong bit %0d",
                 chain, lengths[chain], matched[chain], PATTERN, first_wrong[chain]);
      end
    end
    $display("SCAN_FLUSH RESULT %0d failing chains", failures);
    $finish;
  end

endmodule
