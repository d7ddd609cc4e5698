// =============================================================================
// read_sched_inputs_check.sv : lane drives its scheduler within the contract
// =============================================================================

module read_sched_inputs_check (
  input logic        rst_core_n,
  input logic [15:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic        apply,
  input logic [63:0] shadow_delay,
  input logic [63:0] shadow_rate,
  input logic [31:0] shadow_rate_change,
  input logic [31:0] shadow_phase,
  input logic [31:0] shadow_frequency,
  input logic [11:0] shadow_gain,
  input logic        shadow_enable
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  logic       clk_core;
  logic       rst_core_sync_n;
  logic [2:0] power_up = '0;

  core_clock u_core_clock (
    .clk (clk_core)
  );

  fdc_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .scan_mode   (1'b0),
    .rst_out_n   (rst_core_sync_n)
  );

  // Power-up holds the reset long enough to reach the lane
  always_ff @(posedge clk_core) begin
    if (power_up != 3'd7) begin
      power_up <= power_up + 3'd1;
    end
  end

  always_comb begin
    if (power_up != 3'd7) begin
      assume (!rst_core_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------
  logic [16:0] term_i;
  logic [16:0] term_q;
  logic        term_enable;
  logic        gap_flag;
  logic        delay_flag;
  logic        rate_flag;

  fdc_lane u_lane (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_mode          (1'b0),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .apply              (apply),
    .shadow_delay       (shadow_delay),
    .shadow_rate        (shadow_rate),
    .shadow_rate_change (shadow_rate_change),
    .shadow_phase       (shadow_phase),
    .shadow_frequency   (shadow_frequency),
    .shadow_gain        (shadow_gain),
    .shadow_enable      (shadow_enable),
    .term_i             (term_i),
    .term_q             (term_q),
    .term_enable        (term_enable),
    .gap_flag           (gap_flag),
    .delay_flag         (delay_flag),
    .rate_flag          (rate_flag)
  );

  // ---------------------------------------------------------------------------
  // Apply strobes from the timebase
  // ---------------------------------------------------------------------------

  apply_spacing #(
    .ASSUMED (1'b1)
  ) u_spacing (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .apply (apply)
  );

  // ---------------------------------------------------------------------------
  // Contract at the scheduler's ports
  // ---------------------------------------------------------------------------

  read_sched_contract #(
    .ASSUMED (1'b0)
  ) u_contract (
    .clk_core      (clk_core),
    .clock_enable  (u_lane.path_gate_enable),
    .clk           (u_lane.clk_path),
    .rst_n         (u_lane.u_scheduler.rst_n),
    .window_enable (u_lane.u_scheduler.window_enable),
    .refetch       (u_lane.u_scheduler.refetch),
    .write_busy    (u_lane.u_scheduler.write_busy),
    .sample_count  (u_lane.u_scheduler.sample_count),
    .history_full  (u_lane.u_scheduler.history_full),
    .oldest_sample (u_lane.u_scheduler.oldest_sample),
    .read_enable   (u_lane.u_scheduler.read_enable),
    .read_capture  (u_lane.u_scheduler.read_capture)
  );

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------
  localparam logic [63:0] DELAY_MIN = {11'd16, 53'd0};
  localparam logic [63:0] DELAY_MAX = {11'd2032, 53'd0};
  localparam logic [63:0] RATE_MAX  = 64'h03FF_FFFF_FFFF_FFFF;

  logic       lane_reset;
  logic [3:0] since_refetch;

  assign lane_reset    = u_contract.reset_seen;
  assign since_refetch = u_contract.since_refetch;

  always_ff @(posedge clk_core) begin
    if (lane_reset) begin
      assert (u_lane.u_accumulator.delay >= DELAY_MIN && u_lane.u_accumulator.delay <= DELAY_MAX);
      assert ($signed(u_lane.u_accumulator.rate) <= $signed(RATE_MAX)
              && $signed(u_lane.u_accumulator.rate) >= -$signed(RATE_MAX));

      assert (u_contract.previous_window_enable == u_lane.sample_enable[2]);

      for (int stage = 1; stage <= 12; stage++) begin
        if (u_lane.apply_stage[stage]) begin
          assert (u_spacing.since_apply == 5'(stage - 1));
        end
      end

      if (since_refetch < 4'd8) begin
        assert (u_lane.apply_stage[since_refetch + 4'd5]);
      end

      if (u_lane.u_scheduler.pending_valid != 2'b00) begin
        assert (u_lane.sample_enable[4:2] != 3'b000);
      end

      if (u_contract.previous_read_enable != 2'b00) begin
        assert (u_lane.sample_enable[5:2] != 4'b0000);
      end
    end
  end

endmodule
