// =============================================================================
// apply_compare_check.sv : apply strobe against a modular count reference
// =============================================================================

module apply_compare_check (
  input logic        rst_core_n,
  input logic        arm,
  input logic [47:0] apply_count,
  input logic [3:0]  lane_mask
);

  localparam logic [47:0] APPLY_LEAD = 48'd14;
  localparam logic [4:0]  HOLD_LAST  = 5'd18;

  // State codes of fdc_apply_compare
  localparam logic [2:0] DUT_IDLE   = 3'd0;
  localparam logic [2:0] DUT_LOAD   = 3'd1;
  localparam logic [2:0] DUT_CHECK  = 3'd2;
  localparam logic [2:0] DUT_DECIDE = 3'd3;
  localparam logic [2:0] DUT_WAIT   = 3'd4;
  localparam logic [2:0] DUT_HOLD   = 3'd5;
  localparam logic [2:0] DUT_DONE   = 3'd6;

  // ---------------------------------------------------------------------------
  // Clock and count
  // ---------------------------------------------------------------------------

  // The count has no reset, so every proof step starts from any count and
  // the wrap at 2^48 lies within reach of the base case
  logic        clk_core;
  logic [47:0] count;

  core_clock u_core_clock (
    .clk (clk_core)
  );

  always_ff @(posedge clk_core) begin
    count <= count + 48'd1;
  end

  // ---------------------------------------------------------------------------
  // Design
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

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  // The apply count and the mask are held while the request stands and for
  // a cycle after it falls, since the config side changes them only after a
  // config reset has ended or the done handshake has closed
  logic        started = 1'b0;
  logic        previous_arm;
  logic [47:0] previous_apply_count;
  logic [3:0]  previous_lane_mask;

  always_ff @(posedge clk_core) begin
    started              <= 1'b1;
    previous_arm         <= arm;
    previous_apply_count <= apply_count;
    previous_lane_mask   <= lane_mask;
  end

  always_ff @(posedge clk_core) begin
    if (started && (arm || previous_arm)) begin
      assume (apply_count == previous_apply_count);
      assume (lane_mask == previous_lane_mask);
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  // The core sees the request in the third cycle after the first one with the
  // request high. From there the rule of the interface document applies.
  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SECOND,
    SEEN,
    WAITING,
    HOLDING,
    FINISHED
  } phase_t;

  phase_t      phase;
  logic        late;
  logic        withdrawn;
  logic [4:0]  hold_left;
  logic [47:0] distance;
  logic        due;
  logic        drop;
  logic        finish;

  // (N - A - c) mod 2^48, with c the count of this cycle
  assign distance = apply_count - APPLY_LEAD - count;

  always_comb begin
    case (phase)
      SEEN:    due = !distance[47] && distance == 48'd0;
      WAITING: due = late || distance == 48'd0;
      default: due = 1'b0;
    endcase
  end

  assign drop   = (phase == FIRST || phase == SECOND || phase == SEEN || phase == WAITING) && !due && !arm;
  assign finish = phase == HOLDING && hold_left == 5'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase     <= IDLE;
      late      <= 1'b0;
      withdrawn <= 1'b0;
      hold_left <= '0;
    end else begin
      case (phase)
        IDLE:     phase <= arm ? FIRST : IDLE;
        FIRST:    phase <= SECOND;
        SECOND:   phase <= SEEN;
        SEEN:     phase <= WAITING;
        HOLDING:  phase <= HOLDING;
        FINISHED: phase <= arm ? FINISHED : IDLE;
        default:  phase <= phase;
      endcase

      if (phase == SEEN) begin
        late <= distance[47];
      end

      if (due) begin
        phase     <= HOLDING;
        hold_left <= HOLD_LAST - 5'd1;
        withdrawn <= !arm;
      end else if (phase == HOLDING) begin
        hold_left <= hold_left - 5'd1;
        withdrawn <= withdrawn || !arm;
      end

      if (finish) begin
        phase <= (withdrawn || !arm) ? IDLE : FINISHED;
      end

      if (drop) begin
        phase <= IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (started && rst_core_n) begin
      assert (apply == (due ? lane_mask : 4'b0));
      assert (record == (drop || finish));
      assert (update_done == (phase == FINISHED));

      if (drop) begin
        assert (record_outcome == 2'd3);
      end

      if (finish) begin
        assert (record_outcome == (late ? 2'd2 : 2'd1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------
  logic [47:0] target;

  assign target = apply_count - APPLY_LEAD - 48'd1;

  always_ff @(posedge clk_core) begin
    if (started && rst_core_n) begin
      assert ((dut.state == DUT_IDLE)   == (phase == IDLE));
      assert ((dut.state == DUT_LOAD)   == (phase == FIRST));
      assert ((dut.state == DUT_CHECK)  == (phase == SECOND));
      assert ((dut.state == DUT_DECIDE) == (phase == SEEN && !due));
      assert ((dut.state == DUT_WAIT)   == (phase == WAITING && !due));
      assert ((dut.state == DUT_HOLD)   == (due || phase == HOLDING));
      assert ((dut.state == DUT_DONE)   == (phase == FINISHED));

      if (phase == FIRST) begin
        assert (dut.target[15:0] == target[15:0]);
        assert (dut.target_borrow == (apply_count[15:0] < 16'd15));
      end

      if (phase == SECOND || phase == SEEN || phase == WAITING) begin
        assert (dut.target == target);
      end

      if (phase == FIRST || phase == SECOND || phase == SEEN || phase == WAITING) begin
        assert (dut.lane_select == lane_mask);
      end

      if (phase == WAITING && !late) begin
        assert (!distance[47]);
      end

      if (phase == HOLDING) begin
        assert (dut.hold_count == hold_left);
        assert (dut.withdrawn == withdrawn);
        assert (dut.late == late);
      end

      if (due) begin
        assert (dut.hold_count == HOLD_LAST);
        assert (!dut.withdrawn);
        assert (dut.late == (phase == WAITING && late));
      end
    end
  end

endmodule
