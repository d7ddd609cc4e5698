// =============================================================================
// fdc_reset_sync.sv : reset synchronizer with ordered port and logic reset
// =============================================================================

module fdc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic port_enable,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // Assertion and release are both taken on a clock edge, so that the output
  // port registers never change between edges of their own clock.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // The ports close one edge before the logic enters reset and open on the
  // edge that releases it, so no transfer completes into logic in reset.
  assign port_enable = scan_mode ? rst_in_n : (stage2_n & stage3_n);

  // Scan mode hands the reset pin straight to the flops it drives
  assign rst_out_n = scan_mode ? rst_in_n : stage3_n;

endmodule
