// =============================================================================
// fdc_write_packer.sv : input register, sample count and word writes
// =============================================================================

module fdc_write_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_data,
  input  logic        sample_valid,
  output logic        sample_missing,
  output logic [10:0] sample_count,
  output logic        history_full,
  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  logic [15:0]      input_sample;
  logic [2:0][15:0] earlier_samples;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_sample   <= '0;
      sample_missing <= 1'b0;
    end else begin
      input_sample   <= sample_valid ? sample_data : '0;
      sample_missing <= ~sample_valid;
    end
  end

  // Three previous samples of the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier_samples <= '0;
    end else begin
      earlier_samples <= {input_sample, earlier_samples[2:1]};
    end
  end

  // Sample count and written-count saturation at 2048
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      history_full <= 1'b0;
    end else begin
      sample_count <= sample_count + 11'd1;
      if (&sample_count) begin
        history_full <= 1'b1;
      end
    end
  end

  // The input register holds x(c-1) in the cycle with count c, so word w is
  // complete and written in the cycle with count 4w+4. The bank 1 slot at
  // count 0 carries no word until the count has wrapped once.
  assign write_enable[0] = sample_count[2:0] == 3'd4;
  assign write_enable[1] = (sample_count[2:0] == 3'd0) & (history_full | (|sample_count[10:3]));
  assign write_address   = sample_count[2] ? sample_count[10:3] : sample_count[10:3] - 8'd1;
  assign write_data      = {input_sample, earlier_samples[2], earlier_samples[1], earlier_samples[0]};

endmodule
