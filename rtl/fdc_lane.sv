// =============================================================================
// fdc_lane.sv : one input lane from sample port to lane term
// =============================================================================

module fdc_lane #(
  parameter int FRAC_BITS = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        apply,
  input  logic [63:0] shadow_delay,
  input  logic [63:0] shadow_rate,
  input  logic [31:0] shadow_rate_change,
  input  logic [31:0] shadow_phase,
  input  logic [31:0] shadow_frequency,
  input  logic [11:0] shadow_gain,
  input  logic        shadow_enable,
  output logic [16:0] term_i,
  output logic [16:0] term_q,
  output logic        term_enable,
  output logic        gap_flag,
  output logic        delay_flag,
  output logic        rate_flag
);

  // ---------------------------------------------------------------------------
  // Update strobe and enable
  // ---------------------------------------------------------------------------

  // The apply strobe arrives in the cycle with count N-14, and copy k is high
  // in the cycle with count N-14+k. The accumulator and the enable load with
  // copy 2, the scheduler refetches with copy 4 and the rotator loads with
  // copy 12, so the shadow inputs are read only with copies 2 and 12.
  // sample_enable[k] holds e(n) in the cycle with count n-11+k, from the
  // accumulator (k = 0) down to the lane term (k = 15).

  logic [12:1] apply_stage;
  logic [15:0] sample_enable;
  logic        path_flush;
  logic        accumulator_gate_enable;
  logic        path_gate_enable;
  logic        clk_accumulator;
  logic        clk_path;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      apply_stage   <= '0;
      sample_enable <= '0;
    end else begin
      apply_stage   <= {apply_stage[11:1], apply};
      sample_enable <= {sample_enable[14:0], apply_stage[2] ? shadow_enable : sample_enable[0]};
    end
  end

  // The data-path clock runs while the lane is reset, so the stages without
  // reset in the interpolator and rotator fill from the cleared tap
  // registers and no unknown value reaches the lane term. This takes nine
  // clock cycles, well inside the minimum reset length.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      path_flush <= 1'b1;
    end else begin
      path_flush <= 1'b0;
    end
  end

  // Clock gates
  assign accumulator_gate_enable = apply_stage[2] | sample_enable[0];
  assign path_gate_enable        = path_flush | (|apply_stage[12:2]) | (|sample_enable);

  fdc_clock_gate u_gate_accumulator (
    .clk         (clk_core),
    .enable      (accumulator_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_accumulator)
  );

  fdc_clock_gate u_gate_path (
    .clk         (clk_core),
    .enable      (path_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_path)
  );

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic             sample_missing;
  logic [10:0]      sample_count;
  logic             history_full;
  logic [1:0]       write_enable;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic [1:0]       read_enable;
  logic [1:0][7:0]  read_address;
  logic [1:0]       read_capture;
  logic [1:0][63:0] read_data;

  fdc_write_packer u_packer (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .sample_data    (s_axis_tdata),
    .sample_valid   (s_axis_tvalid),
    .sample_missing (sample_missing),
    .sample_count   (sample_count),
    .history_full   (history_full),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  fdc_skew_ram u_ram_even (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_capture  (read_capture[0]),
    .read_data     (read_data[0])
  );

  fdc_skew_ram u_ram_odd (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_capture  (read_capture[1]),
    .read_data     (read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [63:0]          delay;
  logic                 delay_clamped;
  logic                 rate_clamped;
  logic [63:0]          taps;
  logic [FRAC_BITS-1:0] mu;
  logic [1:0][12:0]     interp_i;
  logic [1:0][12:0]     interp_q;

  fdc_delay_acc u_accumulator (
    .clk              (clk_accumulator),
    .rst_n            (rst_core_n),
    .load             (apply_stage[2]),
    .load_delay       (shadow_delay),
    .load_rate        (shadow_rate),
    .load_rate_change (shadow_rate_change),
    .delay            (delay),
    .delay_clamped    (delay_clamped),
    .rate_clamped     (rate_clamped)
  );

  fdc_read_sched #(
    .FRAC_BITS (FRAC_BITS)
  ) u_scheduler (
    .clk           (clk_path),
    .rst_n         (rst_core_n),
    .delay         (delay),
    .sample_count  (sample_count),
    .history_full  (history_full),
    .window_enable (sample_enable[1]),
    .refetch       (apply_stage[4]),
    .write_busy    (write_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_capture  (read_capture),
    .read_data     (read_data),
    .taps          (taps),
    .mu            (mu)
  );

  fdc_farrow #(
    .FRAC_BITS (FRAC_BITS)
  ) u_farrow (
    .clk      (clk_path),
    .taps     (taps),
    .mu       (mu),
    .interp_i (interp_i),
    .interp_q (interp_q)
  );

  fdc_rotator u_rotator (
    .clk            (clk_path),
    .rst_n          (rst_core_n),
    .apply          (apply_stage[12]),
    .phase_load     (shadow_phase),
    .frequency_load (shadow_frequency),
    .gain_load      (shadow_gain),
    .interp_i       (interp_i),
    .interp_q       (interp_q),
    .term_i         (term_i),
    .term_q         (term_q)
  );

  // ---------------------------------------------------------------------------
  // Enable and flag events
  // ---------------------------------------------------------------------------

  logic update_enable;

  // Enable of the value the accumulator takes at this edge
  assign update_enable = apply_stage[2] ? shadow_enable : sample_enable[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gap_flag   <= 1'b0;
      delay_flag <= 1'b0;
      rate_flag  <= 1'b0;
    end else begin
      gap_flag   <= sample_missing & sample_enable[12];
      delay_flag <= delay_clamped & update_enable;
      rate_flag  <= rate_clamped & update_enable;
    end
  end

  assign term_enable = sample_enable[15];

endmodule
