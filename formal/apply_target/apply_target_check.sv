// =============================================================================
// apply_target_check.sv : target-load mutant against the apply compare
// =============================================================================

module apply_target_check (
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
  // Original and mutant
  // ---------------------------------------------------------------------------
  logic [3:0] original_apply;
  logic       original_record;
  logic [1:0] original_record_outcome;
  logic       original_update_done;
  logic [3:0] mutant_apply;
  logic       mutant_record;
  logic [1:0] mutant_record_outcome;
  logic       mutant_update_done;

  fdc_apply_compare u_original (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (1'b0),
    .count          (count),
    .arm            (arm),
    .apply_count    (apply_count),
    .lane_mask      (lane_mask),
    .apply          (original_apply),
    .record         (original_record),
    .record_outcome (original_record_outcome),
    .update_done    (original_update_done)
  );

  fdc_apply_compare_mutant u_mutant (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (1'b0),
    .count          (count),
    .arm            (arm),
    .apply_count    (apply_count),
    .lane_mask      (lane_mask),
    .apply          (mutant_apply),
    .record         (mutant_record),
    .record_outcome (mutant_record_outcome),
    .update_done    (mutant_update_done)
  );

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  arm_hold #(
    .ASSUMED (1'b1)
  ) u_arm_hold (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .arm         (arm),
    .apply_count (apply_count),
    .lane_mask   (lane_mask)
  );

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (started) begin
      assert (mutant_apply == original_apply);
      assert (mutant_record == original_record);
      assert (mutant_record_outcome == original_record_outcome);
      assert (mutant_update_done == original_update_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // State codes of fdc_apply_compare
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] CHECK  = 3'd2;
  localparam logic [2:0] DECIDE = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;

  logic [2:0]  state;
  logic [47:0] armed_count;
  logic [47:0] armed_target;
  logic        armed_borrow;

  // Target of the armed count, N - 15, and the borrow out of its low segment
  assign state        = u_original.state;
  assign armed_count  = u_arm_hold.previous_apply_count;
  assign armed_target = armed_count - 48'd15;
  assign armed_borrow = armed_count[15:0] < 16'd15;

  always_ff @(posedge clk_core) begin
    if (started) begin
      assert (u_arm_hold.reset_seen);
    end

    if (started && rst_core_n) begin
      assert (u_mutant.state == state);
      assert (u_mutant.late == u_original.late);
      assert (u_mutant.withdrawn == u_original.withdrawn);
      assert (u_mutant.hold_count == u_original.hold_count);

      if (state == LOAD) begin
        assert (u_arm_hold.previous_arm);
        assert (u_original.target[15:0] == armed_target[15:0] && u_mutant.target[15:0] == armed_target[15:0]);
        assert (u_original.target_borrow == armed_borrow && u_mutant.target_borrow == armed_borrow);
        assert (u_original.lane_select == u_arm_hold.previous_lane_mask);
        assert (u_mutant.lane_select == u_arm_hold.previous_lane_mask);
      end

      if (state == CHECK || state == DECIDE || state == WAIT) begin
        assert (u_arm_hold.previous_arm);
        assert (u_original.target == armed_target && u_mutant.target == armed_target);
        assert (u_original.target_borrow == armed_borrow && u_mutant.target_borrow == armed_borrow);
        assert (u_original.lane_select == u_arm_hold.previous_lane_mask);
        assert (u_mutant.lane_select == u_arm_hold.previous_lane_mask);
      end

      if (state == DECIDE || state == WAIT) begin
        assert (u_mutant.below_low == u_original.below_low);
        assert (u_mutant.below_middle == u_original.below_middle);
        assert (u_mutant.below_high == u_original.below_high);
        assert (u_mutant.equal_middle == u_original.equal_middle);
        assert (u_mutant.equal_high == u_original.equal_high);
        assert (u_mutant.sign_differs == u_original.sign_differs);
      end
    end
  end

endmodule
