// =============================================================================
// apply_spacing.sv : apply strobes at least sixteen cycles apart
// =============================================================================

module apply_spacing #(
  parameter bit ASSUMED = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic apply
);

  localparam logic [4:0] SPACING = 5'd16;

  logic [4:0] since_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_apply <= '1;
    end else if (apply) begin
      since_apply <= '0;
    end else if (since_apply != '1) begin
      since_apply <= since_apply + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ASSUMED) begin
      assume (!apply || since_apply >= SPACING - 5'd1);
    end else begin
      assert (!apply || since_apply >= SPACING - 5'd1);
    end
  end

endmodule
