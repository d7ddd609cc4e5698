// =============================================================================
// fdc_lane_regs.sv : shadow registers of one lane
// =============================================================================

module fdc_lane_regs (
  input  logic        clk_cfg,
  input  logic        scan_mode,
  input  logic        clear,
  input  logic        write,
  input  logic [2:0]  write_offset,
  input  logic [31:0] write_data,
  input  logic [2:0]  read_offset,
  output logic [31:0] read_data,
  output logic [63:0] shadow_delay,
  output logic [63:0] shadow_rate,
  output logic [31:0] shadow_rate_change,
  output logic [31:0] shadow_phase,
  output logic [31:0] shadow_frequency,
  output logic [11:0] shadow_gain,
  output logic        shadow_enable
);

  localparam int DELAY_LO    = 0;
  localparam int DELAY_HI    = 1;
  localparam int RATE_LO     = 2;
  localparam int RATE_HI     = 3;
  localparam int RATE_CHANGE = 4;
  localparam int PHASE       = 5;
  localparam int FREQUENCY   = 6;
  localparam int GAIN        = 7;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // No reset: the clear in the first cycle after a config reset empties them,
  // and write_data is zero in that cycle
  logic [7:0]  register_enable;
  logic [7:0]  register_clk;
  logic [31:0] word [7];
  logic [11:0] gain;
  logic        enable;

  // One clock gate per register
  for (genvar i = 0; i < 8; i++) begin : gen_gate
    assign register_enable[i] = clear || (write && write_offset == 3'(i));

    fdc_clock_gate u_gate (
      .clk         (clk_cfg),
      .enable      (register_enable[i]),
      .test_enable (scan_mode),
      .gated_clk   (register_clk[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : gen_word
    logic [31:0] value;

    always_ff @(posedge register_clk[i]) begin
      value <= write_data;
    end

    assign word[i] = value;
  end

  always_ff @(posedge register_clk[GAIN]) begin
    gain   <= write_data[11:0];
    enable <= write_data[16];
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign shadow_delay       = {word[DELAY_HI], word[DELAY_LO]};
  assign shadow_rate        = {word[RATE_HI], word[RATE_LO]};
  assign shadow_rate_change = word[RATE_CHANGE];
  assign shadow_phase       = word[PHASE];
  assign shadow_frequency   = word[FREQUENCY];
  assign shadow_gain        = gain;
  assign shadow_enable      = enable;

  // Read back, unused bits as zero
  always_comb begin
    if (read_offset == 3'(GAIN)) begin
      read_data = {15'd0, enable, 4'd0, gain};
    end else begin
      read_data = word[read_offset];
    end
  end

endmodule
