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

  // Capture strobe for the read scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= read_enable;
    end
  end

  // Read-data register at the pins, one strobe for each byte. A single
  // strobe needed a buffer tree to its 64 enables, which limited the macro's
  // read path at the raised clock.
  for (genvar group = 0; group < 8; group++) begin : g_read_byte
    fdc_read_byte u_read_byte (
      .clk         (clk),
      .rst_n       (rst_n),
      .read_enable (read_enable),
      .macro_data  (macro_data[8*group +: 8]),
      .read_data   (read_data[8*group +: 8])
    );
  end

endmodule
