// =============================================================================
// core_clock.v : core clock toggled on every solver step
// =============================================================================

// Kept in plain Verilog, whose reader takes the global clock attribute
module core_clock (
  output reg clk
);

  (* gclk *) wire global_clk;

  initial clk = 1'b0;

  always @(posedge global_clk) begin
    clk <= !clk;
  end

endmodule
