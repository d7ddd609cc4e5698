// =============================================================================
// fdc_reset_sync.sv : reset synchronizer with asynchronous assertion
// =============================================================================

module fdc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan mode hands the reset pin straight to the flops it drives
  assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
