// =============================================================================
// fdc_rotator.sv : phase accumulator, sine table, gain and complex multiply
// =============================================================================

module fdc_rotator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apply,
  input  logic [31:0]      phase_load,
  input  logic [31:0]      frequency_load,
  input  logic [11:0]      gain_load,
  input  logic [1:0][12:0] interp_i,
  input  logic [1:0][12:0] interp_q,
  output logic [16:0]      term_i,
  output logic [16:0]      term_q
);

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------
  logic [31:0] phi;
  logic [31:0] frequency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi       <= '0;
      frequency <= '0;
    end else if (apply) begin
      phi       <= phase_load;
      frequency <= frequency_load;
    end else begin
      phi       <= phi + frequency;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  // The gain is first used one stage after the phase. Loading it with apply
  // would scale sample N-1 by the new gain, so it waits one cycle in
  // gain_pending.
  logic [11:0] gain_pending;
  logic        apply_delayed;
  logic [11:0] gain;

  always_ff @(posedge clk) begin
    if (apply) begin
      gain_pending <= gain_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_delayed <= 1'b0;
      gain          <= '0;
    end else begin
      apply_delayed <= apply;
      if (apply_delayed) begin
        gain <= gain_pending;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Quarter-wave lookup
  // ---------------------------------------------------------------------------
  logic [1:0]  quadrant;
  logic [7:0]  sine_index;
  logic [10:0] sine_value;
  logic [10:0] cosine_value;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // Odd quadrants read W[255 - i] for the sine, and the cosine always reads
  // the mirrored entry
  assign quadrant   = phi[31:30];
  assign sine_index = phi[29:22] ^ {8{quadrant[0]}};

  fdc_sine_table u_sine_table (
    .index (sine_index),
    .value (sine_value)
  );

  fdc_sine_table u_cosine_table (
    .index (~sine_index),
    .value (cosine_value)
  );

  always_ff @(posedge clk) begin
    sine_magnitude   <= sine_value;
    cosine_magnitude <= cosine_value;
    sine_negative    <= quadrant[1];
    cosine_negative  <= quadrant[1] ^ quadrant[0];
  end

  // ---------------------------------------------------------------------------
  // Gain scaling
  // ---------------------------------------------------------------------------

  // Scale the magnitude and negate afterwards. A negative value rounds with
  // 2^10 - 1 instead of 2^10, so that its ties land where (g * -W + 2^10) >> 11
  // puts them. The 12 x 11 product is split at magnitude bit 6: the first
  // cycle registers both partial products, and the second adds them with the
  // rounding constant and negates, because the whole product in one cycle
  // missed 7.5 ns by 0.7 ns once placed.
  function automatic logic signed [12:0] finish(
    input logic [16:0] high_product,
    input logic [17:0] low_product,
    input logic        negative
  );
    logic [22:0] product;
    logic [11:0] scaled;
    product = (23'(high_product) << 6) + 23'(low_product) + 23'({~negative, {10{negative}}});
    scaled  = 12'(product >> 11);
    return negative ? -13'(scaled) : 13'(scaled);
  endfunction

  logic [16:0]        cosine_high_product;
  logic [17:0]        cosine_low_product;
  logic [16:0]        sine_high_product;
  logic [17:0]        sine_low_product;
  logic               cr_negative;
  logic               ci_negative;
  logic signed [12:0] cr_next;
  logic signed [12:0] ci_next;
  logic signed [12:0] cr [2];
  logic signed [12:0] ci [2];

  // Partial products
  always_ff @(posedge clk) begin
    cosine_high_product <= 17'(gain) * 17'(cosine_magnitude[10:6]);
    cosine_low_product  <= 18'(gain) * 18'(cosine_magnitude[5:0]);
    sine_high_product   <= 17'(gain) * 17'(sine_magnitude[10:6]);
    sine_low_product    <= 18'(gain) * 18'(sine_magnitude[5:0]);
    cr_negative         <= cosine_negative;
    ci_negative         <= sine_negative;
  end

  // Rounded, signed coefficients
  assign cr_next = finish(cosine_high_product, cosine_low_product, cr_negative);
  assign ci_next = finish(sine_high_product, sine_low_product, ci_negative);

  // Two copies of each coefficient, one for the I products and one for the Q
  // products, halve each bit's fan-out and let each copy sit by its products.
  // keep stops synthesis from merging them.
  for (genvar k = 0; k < 2; k++) begin : coefficient_copy
    logic signed [12:0] cr_copy;
    logic signed [12:0] ci_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      cr_copy <= cr_next;
      ci_copy <= ci_next;
    end

    assign cr[k] = cr_copy;
    assign ci[k] = ci_copy;
  end

  // ---------------------------------------------------------------------------
  // Complex multiply
  // ---------------------------------------------------------------------------

  // Each coefficient is split as c = 2^7 * high + low, with low unsigned, so
  // T = h * high + ((h * low) >> 7) exactly. The first cycle registers the
  // eight products alone and the second forms both sums, because two products
  // and their difference in one cycle missed 7.5 ns by 2.3 ns once placed.
  // With h within +-959, the low products fit 18 bits and the high ones 16.
  // Each product takes its own copy of both operands: the interpolated value's
  // copy by coefficient and the coefficient's copy by component.
  logic signed [12:0] h_i_cosine;
  logic signed [12:0] h_i_sine;
  logic signed [12:0] h_q_cosine;
  logic signed [12:0] h_q_sine;
  logic signed [5:0]  cr_high [2];
  logic signed [5:0]  ci_high [2];
  logic signed [7:0]  cr_low  [2];
  logic signed [7:0]  ci_low  [2];
  logic signed [17:0] low_i_r;
  logic signed [17:0] low_q_i;
  logic signed [17:0] low_i_i;
  logic signed [17:0] low_q_r;
  logic signed [15:0] high_i_r;
  logic signed [15:0] high_q_i;
  logic signed [15:0] high_i_i;
  logic signed [15:0] high_q_r;

  assign h_i_cosine = interp_i[0];
  assign h_i_sine   = interp_i[1];
  assign h_q_cosine = interp_q[0];
  assign h_q_sine   = interp_q[1];

  for (genvar k = 0; k < 2; k++) begin : coefficient_split
    assign cr_high[k] = cr[k][12:7];
    assign ci_high[k] = ci[k][12:7];
    assign cr_low[k]  = {1'b0, cr[k][6:0]};
    assign ci_low[k]  = {1'b0, ci[k][6:0]};
  end

  // Products
  always_ff @(posedge clk) begin
    low_i_r  <= 18'(h_i_cosine) * 18'(cr_low[0]);
    low_q_i  <= 18'(h_q_sine)   * 18'(ci_low[1]);
    low_i_i  <= 18'(h_i_sine)   * 18'(ci_low[0]);
    low_q_r  <= 18'(h_q_cosine) * 18'(cr_low[1]);
    high_i_r <= 16'(h_i_cosine) * 16'(cr_high[0]);
    high_q_i <= 16'(h_q_sine)   * 16'(ci_high[1]);
    high_i_i <= 16'(h_i_sine)   * 16'(ci_high[0]);
    high_q_r <= 16'(h_q_cosine) * 16'(cr_high[1]);
  end

  // One four-operand sum per term, which synthesis builds as a carry-save
  // tree with a single carry-propagate add: h * c = 2^7 * (h * high) + h * low.
  always_ff @(posedge clk) begin
    term_i <= 17'(((24'(high_i_r) <<< 7) - (24'(high_q_i) <<< 7) + 24'(low_i_r) - 24'(low_q_i)) >>> 7);
    term_q <= 17'(((24'(high_i_i) <<< 7) + (24'(high_q_r) <<< 7) + 24'(low_i_i) + 24'(low_q_r)) >>> 7);
  end

endmodule
