// =============================================================================
// read_fetch_check.sv : fetched-word mutant against the scheduler
// =============================================================================

module read_fetch_check (
  input logic             rst_n,
  input logic             clock_enable,
  input logic [63:0]      delay,
  input logic [10:0]      sample_count,
  input logic             history_full,
  input logic             window_enable,
  input logic             refetch,
  input logic [1:0]       write_busy,
  input logic [1:0]       read_capture,
  input logic [1:0][63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Clocks and reset
  // ---------------------------------------------------------------------------

  // The scheduler runs on the lane's gated path clock, and its read port is
  // taken by the macro at every core edge
  logic clk_core;
  logic clk_path;
  logic started = 1'b0;

  core_clock u_core_clock (
    .clk (clk_core)
  );

  fdc_clock_gate u_path_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_path)
  );

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  logic [1:0]      original_read_enable;
  logic [1:0][7:0] original_read_address;
  logic [63:0]     original_taps;
  logic [5:0]      original_mu;
  logic [1:0]      mutant_read_enable;
  logic [1:0][7:0] mutant_read_address;
  logic [63:0]     mutant_taps;
  logic [5:0]      mutant_mu;

  fdc_read_sched u_original (
    .clk           (clk_path),
    .rst_n         (rst_n),
    .delay         (delay),
    .sample_count  (sample_count),
    .history_full  (history_full),
    .window_enable (window_enable),
    .refetch       (refetch),
    .write_busy    (write_busy),
    .read_enable   (original_read_enable),
    .read_address  (original_read_address),
    .read_capture  (read_capture),
    .read_data     (read_data),
    .taps          (original_taps),
    .mu            (original_mu)
  );

  fdc_read_sched_mutant u_mutant (
    .clk           (clk_path),
    .rst_n         (rst_n),
    .delay         (delay),
    .sample_count  (sample_count),
    .history_full  (history_full),
    .window_enable (window_enable),
    .refetch       (refetch),
    .write_busy    (write_busy),
    .read_enable   (mutant_read_enable),
    .read_address  (mutant_read_address),
    .read_capture  (read_capture),
    .read_data     (read_data),
    .taps          (mutant_taps),
    .mu            (mutant_mu)
  );

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  read_sched_contract #(
    .ASSUMED (1'b1)
  ) u_contract (
    .clk_core      (clk_core),
    .clock_enable  (clock_enable),
    .clk           (clk_path),
    .rst_n         (rst_n),
    .window_enable (window_enable),
    .refetch       (refetch),
    .write_busy    (write_busy),
    .sample_count  (sample_count),
    .history_full  (history_full),
    .oldest_sample (u_original.oldest_sample),
    .read_enable   (original_read_enable),
    .read_capture  (read_capture)
  );

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (started) begin
      assert (mutant_read_enable == original_read_enable);
      assert (mutant_read_address == original_read_address);
      assert (mutant_taps == original_taps);
      assert (mutant_mu == original_mu);
    end
  end

endmodule
