// =============================================================================
// arm_hold.sv : apply count and mask steady while armed
// =============================================================================

module arm_hold #(
  parameter bit ASSUMED = 1'b0
) (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        arm,
  input logic [47:0] apply_count,
  input logic [3:0]  lane_mask
);

  logic        reset_seen = 1'b0;
  logic        previous_arm;
  logic [47:0] previous_apply_count;
  logic [3:0]  previous_lane_mask;
  logic        holds;

  // Nothing is promised before the first reset has reached the core
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    previous_arm         <= arm;
    previous_apply_count <= apply_count;
    previous_lane_mask   <= lane_mask;
  end

  // Two edges in a row with the request high see the same count and mask
  assign holds = !(reset_seen && arm && previous_arm)
              || (apply_count == previous_apply_count && lane_mask == previous_lane_mask);

  always_ff @(posedge clk_core) begin
    if (ASSUMED) begin
      assume (holds);
    end else begin
      assert (holds);
    end
  end

endmodule
