// =============================================================================
// fdc_apply_compare.sv : apply count compare and update sequencing
// =============================================================================

module fdc_apply_compare (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic [47:0] count,
  input  logic        arm,
  input  logic [47:0] apply_count,
  input  logic [3:0]  lane_mask,
  output logic [3:0]  apply,
  output logic        record,
  output logic [1:0]  record_outcome,
  output logic        update_done
);

  localparam int APPLY_LEAD = 14;

  // Strobe to done. Done waits for count N + 5, when the terms of y(N) have
  // left the lanes, so that no shadow register can change while a lane
  // still loads from it.
  localparam int LOAD_SPAN = 19;

  localparam logic [1:0] OUTCOME_APPLIED      = 2'd1;
  localparam logic [1:0] OUTCOME_APPLIED_LATE = 2'd2;
  localparam logic [1:0] OUTCOME_DROPPED      = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    CHECK,
    DECIDE,
    WAIT,
    HOLD,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        strobe;
  logic        due;
  logic        waiting;
  logic        match;
  logic        late_now;
  logic        late;
  logic        withdrawn;
  logic [4:0]  hold_count;

  // ---------------------------------------------------------------------------
  // Target count
  // ---------------------------------------------------------------------------

  // The target is N - 15, one count ahead of the strobe, because the strobe
  // leaves a register. The low segment loads in the first cycle of the arm
  // request and the upper segments take its borrow in the next.
  logic        target_enable;
  logic        target_clk;
  logic [47:0] target;
  logic        target_borrow;
  logic        middle_borrow;
  logic [3:0]  lane_select;

  assign target_enable = (state == IDLE && arm) || state == LOAD;
  assign middle_borrow = target_borrow && apply_count[31:16] == 16'd0;

  fdc_clock_gate u_target_gate (
    .clk         (clk_core),
    .enable      (target_enable),
    .test_enable (scan_mode),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    {target_borrow, target[15:0]} <= {1'b0, apply_count[15:0]} - 17'(APPLY_LEAD + 1);
    target[31:16]                 <= apply_count[31:16] - 16'(target_borrow);
    target[47:32]                 <= apply_count[47:32] - 16'(middle_borrow);
    lane_select                   <= lane_mask;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // The update is late when (target - count) modulo 2^48 has bit 47 set.
  // Segment compares are registered and combined a cycle later, so the test
  // sees the previous count, which the target's offset of one makes up for.
  logic below_low;
  logic below_middle;
  logic below_high;
  logic equal_middle;
  logic equal_high;
  logic sign_differs;
  logic borrow_into_sign;

  assign match = count == target;

  // Segment compares
  always_ff @(posedge clk_core) begin
    below_low    <= target[15:0] < count[15:0];
    below_middle <= target[31:16] < count[31:16];
    below_high   <= target[46:32] < count[46:32];
    equal_middle <= target[31:16] == count[31:16];
    equal_high   <= target[46:32] == count[46:32];
    sign_differs <= target[47] ^ count[47];
  end

  // Late test
  assign borrow_into_sign = below_high || (equal_high && (below_middle || (equal_middle && below_low)));
  assign late_now         = sign_differs ^ borrow_into_sign;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  // Strobe due
  assign waiting = state == LOAD || state == CHECK || state == DECIDE || state == WAIT;

  always_comb begin
    case (state)
      CHECK:   due = match;
      DECIDE:  due = late_now || match;
      WAIT:    due = match;
      default: due = 1'b0;
    endcase
  end

  // A withdrawn arm request stops the strobe from the cycle that sees it
  assign strobe = waiting && arm && due;

  // Next state and outcome
  always_comb begin
    state_next     = state;
    record         = 1'b0;
    record_outcome = late ? OUTCOME_APPLIED_LATE : OUTCOME_APPLIED;

    case (state)
      IDLE: begin
        if (arm) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = CHECK;
      end
      CHECK: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        state_next = WAIT;
      end
      HOLD: begin
        if (hold_count == 5'd0 && (withdrawn || !arm)) begin
          record     = 1'b1;
          state_next = IDLE;
        end else if (hold_count == 5'd0) begin
          record     = 1'b1;
          state_next = DONE;
        end
      end
      DONE: begin
        if (!arm) begin
          state_next = IDLE;
        end
      end
      default: begin
      end
    endcase

    if (strobe) begin
      state_next = HOLD;
    end

    if (waiting && !arm) begin
      record         = 1'b1;
      record_outcome = OUTCOME_DROPPED;
      state_next     = IDLE;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state       <= IDLE;
      apply       <= '0;
      late        <= 1'b0;
      withdrawn   <= 1'b0;
      hold_count  <= '0;
      update_done <= 1'b0;
    end else begin
      state       <= state_next;
      apply       <= strobe ? lane_select : 4'b0;
      update_done <= state_next == DONE;

      if (strobe) begin
        late <= state == DECIDE && late_now;
      end

      // A request withdrawn after the strobe skips the done handshake, so
      // that a new request raised during the hold is taken as new
      if (strobe) begin
        withdrawn <= 1'b0;
      end else if (!arm) begin
        withdrawn <= 1'b1;
      end

      if (strobe) begin
        hold_count <= 5'(LOAD_SPAN - 1);
      end else if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
    end
  end

endmodule
