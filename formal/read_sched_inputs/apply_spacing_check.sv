// =============================================================================
// apply_spacing_check.sv : apply strobes of the compare unit kept apart
// =============================================================================

module apply_spacing_check (
  input logic        rst_core_n,
  input logic [47:0] count,
  input logic        arm,
  input logic [47:0] apply_count,
  input logic [3:0]  lane_mask
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  logic clk_core;
  logic started = 1'b0;

  core_clock u_core_clock (
    .clk (clk_core)
  );

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Apply compare
  // ---------------------------------------------------------------------------
  logic [3:0] apply;
  logic       record;
  logic [1:0] record_outcome;
  logic       update_done;

  fdc_apply_compare dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (1'b0),
    .count          (count),
    .arm            (arm),
    .apply_count    (apply_count),
    .lane_mask      (lane_mask),
    .apply          (apply),
    .record         (record),
    .record_outcome (record_outcome),
    .update_done    (update_done)
  );

  apply_spacing #(
    .ASSUMED (1'b0)
  ) u_spacing (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .apply (|apply)
  );

endmodule
