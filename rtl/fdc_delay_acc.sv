// =============================================================================
// fdc_delay_acc.sv : delay, rate and rate-change accumulators
// =============================================================================

module fdc_delay_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [63:0] load_delay,
  input  logic [63:0] load_rate,
  input  logic [31:0] load_rate_change,
  output logic [63:0] delay,
  output logic        delay_clamped,
  output logic        rate_clamped
);

  logic [63:0] rate;
  logic [31:0] rate_change;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam logic [10:0] DELAY_MIN_WHOLE = 11'd16;
  localparam logic [10:0] DELAY_MAX_WHOLE = 11'd2032;
  localparam logic [63:0] DELAY_MIN       = {DELAY_MIN_WHOLE, 53'd0};
  localparam logic [63:0] DELAY_MAX       = {DELAY_MAX_WHOLE, 53'd0};
  localparam logic [63:0] RATE_MAX        = 64'h03FF_FFFF_FFFF_FFFF;
  localparam logic [63:0] RATE_MIN        = 64'hFC00_0000_0000_0001;
  localparam int          RATE_MAX_HIGH   = 32'sh03FF_FFFF;
  localparam int          RATE_MIN_HIGH   = -32'sh0400_0000;

  // ---------------------------------------------------------------------------
  // Adder structure
  // ---------------------------------------------------------------------------

  // Sklansky parallel-prefix adder, six carry-merge levels for 64 bits. The
  // callers pass unused upper bits as zero, and synthesis removes them.
  function automatic logic [64:0] prefix_sum(
    input logic [63:0] augend,
    input logic [63:0] addend,
    input logic        carry_in
  );
    logic [63:0] propagate;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    logic [64:0] carry;
    logic [5:0]  lower;

    propagate       = augend ^ addend;
    group_generate  = augend & addend;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);

    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 1) begin
          lower = 6'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[lower]);
          group_propagate[i] = group_propagate[i] & group_propagate[lower];
        end
      end
    end

    carry = {group_generate, carry_in};
    return {carry[64], propagate ^ carry[63:0]};
  endfunction

  // The limit flags are taken from the registers, not from the sums. The
  // upper part of each sum is the register plus a step of -1, 0 or +1, so
  // each flag is a compare with a constant, made for each step in parallel
  // with the adder and selected by its carry.

  // Flags {above, below} for an integer part of whole + step
  function automatic logic [1:0] delay_limits(
    input logic [10:0] whole,
    input int          step,
    input logic        fraction_zero
  );
    logic below;
    logic above;

    below = signed'({2'b00, whole}) < 13'(int'(DELAY_MIN_WHOLE) - step);
    above = (signed'({2'b00, whole}) > 13'(int'(DELAY_MAX_WHOLE) - step)) |
            ((signed'({2'b00, whole}) == 13'(int'(DELAY_MAX_WHOLE) - step)) & ~fraction_zero);
    return {above, below};
  endfunction

  // Flags {above, below} for an upper half of high + step
  function automatic logic [1:0] rate_limits(
    input logic [31:0] high,
    input int          step,
    input logic        low_zero
  );
    logic below;
    logic above;

    above = signed'(high) > 32'(RATE_MAX_HIGH - step);
    below = (signed'(high) < 32'(RATE_MIN_HIGH - step)) |
            ((signed'(high) == 32'(RATE_MIN_HIGH - step)) & low_zero);
    return {above, below};
  endfunction

  // ---------------------------------------------------------------------------
  // Delay step, d + (r >> 11)
  // ---------------------------------------------------------------------------

  logic [53:0] delay_low;
  logic [52:0] delay_fraction;
  logic        delay_carry;
  logic        delay_fraction_zero;
  logic [10:0] delay_whole_up;
  logic [10:0] delay_whole_down;
  logic [10:0] delay_whole_base;
  logic [10:0] delay_whole_carry;
  logic [1:0]  delay_limits_base;
  logic [1:0]  delay_limits_carry;
  logic [1:0]  delay_step_limits;
  logic [10:0] delay_whole;
  logic [63:0] delay_step;

  // Fraction
  assign delay_low      = 54'(prefix_sum({11'd0, delay[52:0]}, {11'd0, rate[63:11]}, 1'b0));
  assign delay_fraction = delay_low[52:0];
  assign delay_carry    = delay_low[53];

  // A sum of a and b is zero when each half-sum bit a ^ b equals the carry
  // it would receive, a | b of the bit below, so the test needs no carry.
  assign delay_fraction_zero = (delay[52:0] ^ rate[63:11]) == {delay[51:0] | rate[62:11], 1'b0};

  // Integer part for carry 0 and 1, the addend adding only its sign
  assign delay_whole_up    = 11'(prefix_sum({53'd0, delay[63:53]}, 64'd0, 1'b1));
  assign delay_whole_down  = 11'(prefix_sum({53'd0, delay[63:53]}, {53'd0, {11{1'b1}}}, 1'b0));
  assign delay_whole_base  = rate[63] ? delay_whole_down : delay[63:53];
  assign delay_whole_carry = rate[63] ? delay[63:53] : delay_whole_up;

  // Limit flags and clamp
  assign delay_limits_base  = rate[63] ? delay_limits(delay[63:53], -1, delay_fraction_zero)
                                       : delay_limits(delay[63:53], 0, delay_fraction_zero);
  assign delay_limits_carry = rate[63] ? delay_limits(delay[63:53], 0, delay_fraction_zero)
                                       : delay_limits(delay[63:53], 1, delay_fraction_zero);
  assign delay_step_limits  = delay_carry ? delay_limits_carry : delay_limits_base;
  assign delay_whole        = delay_carry ? delay_whole_carry : delay_whole_base;

  always_comb begin
    if (delay_step_limits[1]) begin
      delay_step = DELAY_MAX;
    end else if (delay_step_limits[0]) begin
      delay_step = DELAY_MIN;
    end else begin
      delay_step = {delay_whole, delay_fraction};
    end
  end

  // ---------------------------------------------------------------------------
  // Rate step, r + c
  // ---------------------------------------------------------------------------

  logic [32:0] rate_low;
  logic        rate_carry;
  logic        rate_low_zero;
  logic [31:0] rate_high;
  logic [31:0] rate_high_up;
  logic [31:0] rate_high_down;
  logic [31:0] rate_high_base;
  logic [31:0] rate_high_carry;
  logic [1:0]  rate_limits_base;
  logic [1:0]  rate_limits_carry;
  logic [1:0]  rate_step_limits;
  logic [31:0] rate_high_sum;
  logic [63:0] rate_step;

  // Lower half
  assign rate_low      = 33'(prefix_sum({32'd0, rate[31:0]}, {32'd0, rate_change}, 1'b0));
  assign rate_carry    = rate_low[32];
  assign rate_low_zero = (rate[31:0] ^ rate_change) == {rate[30:0] | rate_change[30:0], 1'b0};

  // Upper half for carry 0 and 1, c adding only its sign
  assign rate_high      = rate[63:32];
  assign rate_high_up   = 32'(prefix_sum({32'd0, rate_high}, 64'd0, 1'b1));
  assign rate_high_down = 32'(prefix_sum({32'd0, rate_high}, {32'd0, {32{1'b1}}}, 1'b0));

  assign rate_high_base  = rate_change[31] ? rate_high_down : rate_high;
  assign rate_high_carry = rate_change[31] ? rate_high : rate_high_up;

  // Limit flags and clamp
  assign rate_limits_base  = rate_change[31] ? rate_limits(rate_high, -1, rate_low_zero)
                                              : rate_limits(rate_high, 0, rate_low_zero);
  assign rate_limits_carry = rate_change[31] ? rate_limits(rate_high, 0, rate_low_zero)
                                              : rate_limits(rate_high, 1, rate_low_zero);
  assign rate_step_limits  = rate_carry ? rate_limits_carry : rate_limits_base;
  assign rate_high_sum     = rate_carry ? rate_high_carry : rate_high_base;

  always_comb begin
    if (rate_step_limits[1]) begin
      rate_step = RATE_MAX;
    end else if (rate_step_limits[0]) begin
      rate_step = RATE_MIN;
    end else begin
      rate_step = {rate_high_sum, rate_low[31:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Update load
  // ---------------------------------------------------------------------------

  logic        load_delay_below;
  logic        load_delay_above;
  logic        load_rate_below;
  logic        load_rate_above;
  logic [63:0] load_delay_clamp;
  logic [63:0] load_rate_clamp;

  // Clamp of loaded values
  assign load_delay_below = ~|load_delay[63:57];
  assign load_delay_above = (&load_delay[63:57]) & (|load_delay[56:0]);
  assign load_rate_above  = ~load_rate[63] & (|load_rate[62:58]);
  assign load_rate_below  = load_rate[63] & (~&load_rate[62:58] | ~|load_rate[57:0]);

  always_comb begin
    if (load_delay_above) begin
      load_delay_clamp = DELAY_MAX;
    end else if (load_delay_below) begin
      load_delay_clamp = DELAY_MIN;
    end else begin
      load_delay_clamp = load_delay;
    end

    if (load_rate_above) begin
      load_rate_clamp = RATE_MAX;
    end else if (load_rate_below) begin
      load_rate_clamp = RATE_MIN;
    end else begin
      load_rate_clamp = load_rate;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay       <= DELAY_MIN;
      rate        <= '0;
      rate_change <= '0;
    end else if (load) begin
      delay       <= load_delay_clamp;
      rate        <= load_rate_clamp;
      rate_change <= load_rate_change;
    end else begin
      delay       <= delay_step;
      rate        <= rate_step;
    end
  end

  assign delay_clamped = load ? (load_delay_above | load_delay_below) : (|delay_step_limits);
  assign rate_clamped  = load ? (load_rate_above | load_rate_below) : (|rate_step_limits);

endmodule
