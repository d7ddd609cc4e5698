// =============================================================================
// fdc_read_byte.sv : one byte of a bank's read-data register
// =============================================================================

module fdc_read_byte (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_enable,
  input  logic [7:0] macro_data,
  output logic [7:0] read_data
);

  logic capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read_enable;
    end
  end

  // The macro output is taken only in the cycle after a read, because it is
  // not specified after a write.
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= macro_data;
    end
  end

endmodule
