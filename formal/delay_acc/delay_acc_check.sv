// =============================================================================
// delay_acc_check.sv : accumulator steps against plain full-width sums
// =============================================================================

module delay_acc_check (
  input logic        clk,
  input logic        rst_n,
  input logic        load,
  input logic [63:0] load_delay,
  input logic [63:0] load_rate,
  input logic [31:0] load_rate_change
);

  localparam logic signed [65:0] DELAY_MIN = 66'sd16 <<< 53;
  localparam logic signed [65:0] DELAY_MAX = 66'sd2032 <<< 53;
  localparam logic signed [65:0] RATE_MAX  = (66'sd1 <<< 58) - 66'sd1;

  logic [63:0] delay;
  logic        delay_clamped;
  logic        rate_clamped;

  fdc_delay_acc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (load),
    .load_delay       (load_delay),
    .load_rate        (load_rate),
    .load_rate_change (load_rate_change),
    .delay            (delay),
    .delay_clamped    (delay_clamped),
    .rate_clamped     (rate_clamped)
  );

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  logic        [63:0] reference_delay;
  logic        [63:0] reference_rate;
  logic        [31:0] reference_rate_change;
  logic signed [65:0] delay_sum;
  logic signed [65:0] rate_sum;
  logic signed [65:0] delay_source;
  logic signed [65:0] rate_source;
  logic signed [65:0] delay_next;
  logic signed [65:0] rate_next;
  logic               reference_delay_clamped;
  logic               reference_rate_clamped;

  always_comb begin
    delay_sum = $signed({2'b00, reference_delay}) + 66'($signed(reference_rate) >>> 11);
    rate_sum  = 66'($signed(reference_rate)) + 66'($signed(reference_rate_change));

    delay_source = load ? $signed({2'b00, load_delay}) : delay_sum;
    rate_source  = load ? 66'($signed(load_rate)) : rate_sum;

    reference_delay_clamped = (delay_source < DELAY_MIN) | (delay_source > DELAY_MAX);
    reference_rate_clamped  = (rate_source < -RATE_MAX) | (rate_source > RATE_MAX);

    if (delay_source < DELAY_MIN) begin
      delay_next = DELAY_MIN;
    end else if (delay_source > DELAY_MAX) begin
      delay_next = DELAY_MAX;
    end else begin
      delay_next = delay_source;
    end

    if (rate_source < -RATE_MAX) begin
      rate_next = -RATE_MAX;
    end else if (rate_source > RATE_MAX) begin
      rate_next = RATE_MAX;
    end else begin
      rate_next = rate_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_delay       <= 64'(DELAY_MIN);
      reference_rate        <= '0;
      reference_rate_change <= '0;
    end else begin
      reference_delay <= delay_next[63:0];
      reference_rate  <= rate_next[63:0];
      if (load) begin
        reference_rate_change <= load_rate_change;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    // Start from any state, the same in both, so the first step already
    // covers every operand value.
    if (!started) begin
      assume (dut.delay == reference_delay);
      assume (dut.rate == reference_rate);
      assume (dut.rate_change == reference_rate_change);
    end
    assert (delay == reference_delay);
    assert (dut.rate == reference_rate);
    assert (dut.rate_change == reference_rate_change);
    assert (delay_clamped == reference_delay_clamped);
    assert (rate_clamped == reference_rate_clamped);
  end

endmodule
