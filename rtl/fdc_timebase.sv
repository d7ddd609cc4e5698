// =============================================================================
// fdc_timebase.sv : sample counter, apply strobe and core status
// =============================================================================

module fdc_timebase (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,

  input  logic        arm_request,
  input  logic [47:0] apply_count,
  input  logic [3:0]  lane_mask,
  output logic        update_done,
  output logic [3:0]  apply,

  input  logic        snapshot_request,
  input  logic        snapshot_clear_flags,
  output logic        snapshot_acknowledge,
  output logic [1:0]  snapshot_outcome,
  output logic [7:0]  snapshot_outcome_number,
  output logic [47:0] snapshot_count,
  output logic [12:0] snapshot_flags,
  output logic        core_in_reset,

  input  logic [3:0]  gap_flag,
  input  logic [3:0]  delay_flag,
  input  logic [3:0]  rate_flag,
  input  logic        saturation_flag,
  output logic        output_valid
);

  // ---------------------------------------------------------------------------
  // Sample counter
  // ---------------------------------------------------------------------------

  // The carry out of the low segment is registered a cycle ahead, which keeps
  // every carry chain within 16 bits
  logic [47:0] count;
  logic        low_wraps;

  // Segmented increment
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count     <= '0;
      low_wraps <= 1'b0;
    end else begin
      count[15:0] <= count[15:0] + 16'd1;
      low_wraps   <= count[15:0] == 16'hfffe;

      if (low_wraps) begin
        count[31:16] <= count[31:16] + 16'd1;
      end

      if (low_wraps && count[31:16] == 16'hffff) begin
        count[47:32] <= count[47:32] + 16'd1;
      end
    end
  end

  // Valid from edge 10, which ends the cycle with count 7. The flag stays
  // set, so the low three bits are enough to find that cycle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      output_valid <= 1'b0;
    end else if (count[2:0] == 3'd7) begin
      output_valid <= 1'b1;
    end
  end

  // Seen by the config side as the core's reset state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------
  logic       arm;
  logic       record;
  logic [1:0] record_outcome;
  logic [1:0] outcome;
  logic [7:0] outcome_number;

  fdc_sync u_arm_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (arm_request),
    .sync_out (arm)
  );

  fdc_apply_compare u_apply_compare (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .count          (count),
    .arm            (arm),
    .apply_count    (apply_count),
    .lane_mask      (lane_mask),
    .apply          (apply),
    .record         (record),
    .record_outcome (record_outcome),
    .update_done    (update_done)
  );

  // UPDATE_OUTCOME
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      outcome        <= '0;
      outcome_number <= '0;
    end else if (record) begin
      outcome        <= record_outcome;
      outcome_number <= outcome_number + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------
  logic        capture;
  logic [12:0] flag_events;
  logic [12:0] flags;

  assign flag_events = {saturation_flag, rate_flag, delay_flag, gap_flag};

  // Events of the capture cycle go to the next snapshot
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flags <= '0;
    end else if (capture && snapshot_clear_flags) begin
      flags <= flag_events;
    end else begin
      flags <= flags | flag_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  logic snapshot_requested;
  logic snapshot_clk;

  fdc_sync u_snapshot_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_requested)
  );

  // Capture on the rising request, acknowledge until it falls
  assign capture = snapshot_requested && !snapshot_acknowledge;

  // Acknowledge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_requested;
    end
  end

  fdc_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_mode),
    .gated_clk   (snapshot_clk)
  );

  // No reset, so that a core reset cannot tear a value being read
  always_ff @(posedge snapshot_clk) begin
    snapshot_outcome        <= outcome;
    snapshot_outcome_number <= outcome_number;
    snapshot_count          <= count;
    snapshot_flags          <= flags;
  end

endmodule
