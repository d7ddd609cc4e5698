// =============================================================================
// fdc_skew_ram.sv : skew-buffer bank with its read-data register
// =============================================================================

module fdc_skew_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic        read_capture,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // Macro, BIST port tied off
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable | read_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (write_enable ? write_address : read_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read-data register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= read_enable;
    end
  end

  // The macro output is taken only in the cycle after a read, because it is
  // not specified after a write.
  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_data <= macro_data;
    end
  end

endmodule
