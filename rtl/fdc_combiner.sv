// =============================================================================
// fdc_combiner.sv : four-lane adder tree, rounding and saturation
// =============================================================================

module fdc_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [67:0] term_i,
  input  logic [67:0] term_q,
  input  logic [3:0]  term_enable,
  output logic [23:0] m_axis_tdata,
  output logic        saturation_flag
);

  // ---------------------------------------------------------------------------
  // Round and clip
  // ---------------------------------------------------------------------------

  // Returns {clipped, value}. The sum is widened by one bit first, because
  // four full-scale 17-bit terms plus the rounding constant overflow 19 bits.
  function automatic logic [12:0] round_saturate(
    input logic signed [18:0] sum
  );
    logic signed [19:0] rounded;
    logic               clipped;
    logic [11:0]        value;
    rounded = (20'(sum) + 20'sd8) >>> 4;
    clipped = rounded[19:11] != {9{rounded[19]}};
    value   = clipped ? {rounded[19], {11{~rounded[19]}}} : rounded[11:0];
    return {clipped, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1, transport registers
  // ---------------------------------------------------------------------------

  // Only the enables are reset. While they are low the mask feeds zeros, so
  // the two edges in reset that the reset synchronizer always provides clear
  // stages 2 and 3 before the output register leaves reset.
  logic signed [16:0] lane_i [4];
  logic signed [16:0] lane_q [4];
  logic [3:0]         lane_enable;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      lane_i[k] <= term_i[17*k +: 17];
      lane_q[k] <= term_q[17*k +: 17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= term_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, pair sums
  // ---------------------------------------------------------------------------
  logic signed [16:0] masked_i [4];
  logic signed [16:0] masked_q [4];
  logic signed [17:0] pair_i   [2];
  logic signed [17:0] pair_q   [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      masked_i[k] = lane_enable[k] ? lane_i[k] : '0;
      masked_q[k] = lane_enable[k] ? lane_q[k] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      pair_i[k] <= 18'(masked_i[2*k]) + 18'(masked_i[2*k + 1]);
      pair_q[k] <= 18'(masked_q[2*k]) + 18'(masked_q[2*k + 1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, total
  // ---------------------------------------------------------------------------
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= 19'(pair_i[0]) + 19'(pair_i[1]);
    sum_q <= 19'(pair_q[0]) + 19'(pair_q[1]);
  end

  // ---------------------------------------------------------------------------
  // Stage 4, output register
  // ---------------------------------------------------------------------------
  logic [12:0] output_i;
  logic [12:0] output_q;

  assign output_i = round_saturate(sum_i);
  assign output_q = round_saturate(sum_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata    <= '0;
      saturation_flag <= 1'b0;
    end else begin
      m_axis_tdata    <= {output_q[11:0], output_i[11:0]};
      saturation_flag <= output_i[12] | output_q[12];
    end
  end

endmodule
