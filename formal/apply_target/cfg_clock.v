// =============================================================================
// cfg_clock.v : config clock, at least two core periods long
// =============================================================================

// Kept in plain Verilog, whose reader takes the global clock attribute. Each
// phase lasts two solver steps or more, as the run input decides, so the
// config period is never shorter than two periods of core_clock.
module cfg_clock (
  input  wire run,
  output reg  clk
);

  (* gclk *) wire global_clk;

  reg held;

  initial clk = 1'b0;
  initial held = 1'b0;

  always @(posedge global_clk) begin
    if (held && run) begin
      clk  <= !clk;
      held <= 1'b0;
    end else begin
      held <= 1'b1;
    end
  end

endmodule
