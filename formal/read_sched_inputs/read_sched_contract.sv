// =============================================================================
// read_sched_contract.sv : what the lane promises the read scheduler
// =============================================================================

module read_sched_contract #(
  parameter bit ASSUMED = 1'b0
) (
  input logic        clk_core,
  input logic        clock_enable,
  input logic        clk,
  input logic        rst_n,
  input logic        window_enable,
  input logic        refetch,
  input logic [1:0]  write_busy,
  input logic [10:0] sample_count,
  input logic        history_full,
  input logic [12:0] oldest_sample,
  input logic [1:0]  read_enable,
  input logic [1:0]  read_capture
);

  localparam int RULES = 6;

  // ---------------------------------------------------------------------------
  // Previous edges of the scheduler clock
  // ---------------------------------------------------------------------------
  logic        previous_window_enable;
  logic [1:0]  previous_read_enable;
  logic [3:0]  since_refetch;
  logic [10:0] previous_oldest;
  logic [10:0] earlier_oldest;
  logic [10:0] previous_sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_window_enable <= 1'b0;
      previous_read_enable   <= '0;
      since_refetch          <= '1;
    end else begin
      previous_window_enable <= window_enable;
      previous_read_enable   <= read_enable;

      if (refetch) begin
        since_refetch <= '0;
      end else if (since_refetch != '1) begin
        since_refetch <= since_refetch + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    previous_oldest       <= oldest_sample[10:0];
    earlier_oldest        <= previous_oldest;
    previous_sample_count <= sample_count;
  end

  // ---------------------------------------------------------------------------
  // Rules
  // ---------------------------------------------------------------------------
  logic [RULES-1:0] holds;

  // A window enabled after a disabled one refetches
  assign holds[0] = !window_enable || previous_window_enable || refetch;

  // Between refetches the oldest tap moves forward by 0, 1 or 2 samples
  assign holds[1] = !(window_enable && previous_window_enable && !refetch)
                 || 11'(previous_oldest - earlier_oldest) <= 11'd2;

  // Write slots
  assign holds[2] = write_busy[0] == (sample_count[2:0] == 3'd4)
                 && write_busy[1] == (sample_count[2:0] == 3'd0 && (history_full || sample_count[10:3] != 8'd0));

  // No cycle is skipped after an enabled window
  assign holds[3] = !previous_window_enable || sample_count == previous_sample_count + 11'd1;

  // Refetches at least eight edges apart
  assign holds[4] = !refetch || since_refetch >= 4'd8;

  // Every read is captured at the next edge
  assign holds[5] = (previous_read_enable & ~read_capture) == 2'b00;

  // A core edge that does not clock the scheduler has no window
  logic idle_holds;

  assign idle_holds = clock_enable || !window_enable;

  // ---------------------------------------------------------------------------
  // Assumed by the scheduler proofs, asserted on the lane
  // ---------------------------------------------------------------------------

  // Nothing is promised before the first reset has reached the scheduler
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  for (genvar rule = 0; rule < RULES; rule++) begin : g_rule
    always_ff @(posedge clk) begin
      if (reset_seen && ASSUMED) begin
        assume (holds[rule]);
      end else if (reset_seen) begin
        assert (holds[rule]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && ASSUMED) begin
      assume (idle_holds);
    end else if (reset_seen) begin
      assert (idle_holds);
    end
  end

endmodule
