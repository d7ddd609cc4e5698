// =============================================================================
// fdc_farrow.sv : cubic Lagrange coefficients and Horner evaluation
// =============================================================================

module fdc_farrow #(
  parameter int FRAC_BITS = 6
) (
  input  logic                 clk,
  input  logic [63:0]          taps,
  input  logic [FRAC_BITS-1:0] mu,
  output logic [1:0][12:0]     interp_i,
  output logic [1:0][12:0]     interp_q
);

  // a3 to h1 stay within +-1722 and h within +-959 for every input, so 12 bits
  // carry each value and the result is widened to the 13-bit port at the end
  localparam int WIDTH         = 12;
  localparam int PRODUCT_WIDTH = WIDTH + FRAC_BITS;

  // ---------------------------------------------------------------------------
  // Horner step arithmetic
  // ---------------------------------------------------------------------------

  // The rounding constant 2^(F-1) enters at bit F-1, so the product bits below
  // it never carry into the result and are dropped before the register
  function automatic logic [WIDTH:0] horner_product(
    input logic signed [WIDTH-1:0] value,
    input logic [FRAC_BITS-1:0]    fraction
  );
    logic signed [FRAC_BITS:0]       fraction_signed;
    logic signed [PRODUCT_WIDTH-1:0] product;
    fraction_signed = {1'b0, fraction};
    product         = PRODUCT_WIDTH'(value) * PRODUCT_WIDTH'(fraction_signed);
    return (WIDTH+1)'(product >>> (FRAC_BITS - 1));
  endfunction

  function automatic logic signed [WIDTH-1:0] triple(
    input logic signed [WIDTH-1:0] value
  );
    return value + (value <<< 1);
  endfunction

  // a + ((P + 2^(F-1)) >> F), with P already shifted down by F-1
  function automatic logic signed [WIDTH-1:0] horner_sum(
    input logic signed [WIDTH-1:0] coefficient,
    input logic [WIDTH:0]          product
  );
    logic [WIDTH:0] sum;
    sum = {coefficient, 1'b1} + product;
    return WIDTH'(sum >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Fraction delay line
  // ---------------------------------------------------------------------------
  logic [FRAC_BITS-1:0] mu_stage [1:5];

  always_ff @(posedge clk) begin
    mu_stage[1] <= mu;
    for (int k = 2; k <= 5; k++) begin
      mu_stage[k] <= mu_stage[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // I and Q components
  // ---------------------------------------------------------------------------
  logic signed [WIDTH-1:0] h [2][2];

  for (genvar c = 0; c < 2; c++) begin : component
    logic signed [WIDTH-1:0] p;
    logic signed [WIDTH-1:0] q;
    logic signed [WIDTH-1:0] u;
    logic signed [WIDTH-1:0] v;
    logic signed [WIDTH-1:0] a3;
    logic signed [WIDTH-1:0] a2_stage [1:2];
    logic signed [WIDTH-1:0] a1_stage [1:4];
    logic signed [7:0]       q_stage  [1:6];
    logic [WIDTH:0]          product3;
    logic signed [WIDTH-1:0] h2;
    logic [WIDTH:0]          product2;
    logic signed [WIDTH-1:0] h1;
    logic [WIDTH:0]          product1;
    logic signed [WIDTH-1:0] a0;
    logic signed [WIDTH-1:0] h_next;

    // Taps
    assign p = WIDTH'(signed'(taps[8*c      +: 8]));
    assign q = WIDTH'(signed'(taps[16 + 8*c +: 8]));
    assign u = WIDTH'(signed'(taps[32 + 8*c +: 8]));
    assign v = WIDTH'(signed'(taps[48 + 8*c +: 8]));

    // Lagrange coefficients, with q carried in place of a0 = 6q because it is
    // three bits narrower
    always_ff @(posedge clk) begin
      a3          <= v - p + triple(q - u);
      a2_stage[1] <= triple(p + u - (q <<< 1));
      a1_stage[1] <= (triple(u) <<< 1) - (p <<< 1) - triple(q) - v;
      q_stage[1]  <= q[7:0];
    end

    // Coefficient delay lines
    always_ff @(posedge clk) begin
      a2_stage[2] <= a2_stage[1];
      for (int k = 2; k <= 4; k++) begin
        a1_stage[k] <= a1_stage[k-1];
      end
      for (int k = 2; k <= 6; k++) begin
        q_stage[k] <= q_stage[k-1];
      end
    end

    // h2 = a2 + round(a3 * mu)
    always_ff @(posedge clk) begin
      product3 <= horner_product(a3, mu_stage[1]);
      h2       <= horner_sum(a2_stage[2], product3);
    end

    // h1 = a1 + round(h2 * mu)
    always_ff @(posedge clk) begin
      product2 <= horner_product(h2, mu_stage[3]);
      h1       <= horner_sum(a1_stage[4], product2);
    end

    // h = a0 + round(h1 * mu)
    assign a0 = triple(WIDTH'(q_stage[6])) <<< 1;

    always_ff @(posedge clk) begin
      product1 <= horner_product(h1, mu_stage[5]);
    end

    assign h_next = horner_sum(a0, product1);

    // Two copies of h, one for the rotator's cosine products and one for its
    // sine products, halve each bit's fan-out and let each copy sit by its
    // products. keep stops synthesis from merging them.
    for (genvar k = 0; k < 2; k++) begin : copy
      logic signed [WIDTH-1:0] h_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        h_copy <= h_next;
      end

      assign h[c][k] = h_copy;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : output_copy
    assign interp_i[k] = 13'(h[0][k]);
    assign interp_q[k] = 13'(h[1][k]);
  end

endmodule
