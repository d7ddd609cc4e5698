// =============================================================================
// fdc_read_sched.sv : window, word fetch and tap select
// =============================================================================

module fdc_read_sched #(
  parameter int FRAC_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [63:0]          delay,
  input  logic [10:0]          sample_count,
  input  logic                 history_full,
  input  logic                 window_enable,
  input  logic                 refetch,
  input  logic [1:0]           write_busy,
  output logic [1:0]           read_enable,
  output logic [1:0][7:0]      read_address,
  input  logic [1:0]           read_capture,
  input  logic [1:0][63:0]     read_data,
  output logic [63:0]          taps,
  output logic [FRAC_BITS-1:0] mu
);

  localparam int ROUND_BIT = 52 - FRAC_BITS;

  // ---------------------------------------------------------------------------
  // Window of sample n, from d(n) in the cycle with count n-11
  // ---------------------------------------------------------------------------

  logic                 round_up;
  logic [12:0]          count_history;
  logic [12:0]          oldest_sample;
  logic                 straddle;
  logic                 before_start;
  logic                 near_start;
  logic [2:0]           position_next;
  logic [3:0]           valid_next;
  logic [FRAC_BITS-1:0] mu_next;
  logic [1:0]           word_needed_next;
  logic [1:0][7:0]      word_address_next;

  // D is the integer part of d rounded at the mu LSB. Its round-up bit enters
  // the subtraction as an inverted carry, so no incrementer sits in series.
  assign round_up      = &delay[52:ROUND_BIT];
  assign count_history = {1'b0, history_full, sample_count};

  // Oldest tap s0 = n - D - 2, with n = count + 11. The history bit makes s0
  // negative only for samples before sample 0.
  assign oldest_sample = count_history + 13'd9 + {2'b11, ~delay[63:53]} + {12'd0, ~round_up};

  // Taps before sample 0
  assign before_start = oldest_sample[12];
  assign near_start   = &oldest_sample[11:2];
  assign straddle     = |oldest_sample[1:0];

  assign position_next = oldest_sample[2:0];
  assign valid_next[0] = ~before_start;
  assign valid_next[1] = ~before_start | (near_start & (&oldest_sample[1:0]));
  assign valid_next[2] = ~before_start | (near_start & oldest_sample[1]);
  assign valid_next[3] = ~before_start | (near_start & straddle);
  assign mu_next       = delay[52:53-FRAC_BITS] + FRAC_BITS'(delay[ROUND_BIT]);

  // Words of the window, one per bank. The even word follows an odd oldest
  // word, so its address is that of s0 + 4, formed in parallel with s0.
  assign word_needed_next[0]  = ~oldest_sample[2] | straddle;
  assign word_needed_next[1]  =  oldest_sample[2] | straddle;
  assign word_address_next[0] = 8'((sample_count + 11'd13 + ~delay[63:53] + {10'd0, ~round_up}) >> 3);
  assign word_address_next[1] = oldest_sample[10:3];

  // ---------------------------------------------------------------------------
  // Window pipeline, stage k holds window n in the cycle with count n-10+k
  // ---------------------------------------------------------------------------

  logic [3:0][2:0]           stage_position;
  logic [3:0][3:0]           stage_valid;
  logic [3:0][FRAC_BITS-1:0] stage_mu;
  logic [1:0]                word_needed;
  logic [1:0][7:0]           word_address;
  logic [1:0]                later_read;
  logic [1:0]                later_read_held;
  logic [1:0]                use_hold;

  // A window of a disabled sample fetches nothing, so its taps are cleared
  // to keep unread words out of the interpolator.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_position  <= '0;
      stage_valid     <= '0;
      stage_mu        <= '0;
      word_needed     <= '0;
      word_address    <= '0;
      later_read_held <= '0;
      use_hold        <= '0;
    end else begin
      stage_position  <= {stage_position[2:0], position_next};
      stage_valid     <= {stage_valid[2:1], stage_valid[0] & {4{window_enable}}, valid_next};
      stage_mu        <= {stage_mu[2:0], mu_next};
      word_needed     <= word_needed_next;
      word_address    <= word_address_next;
      later_read_held <= later_read;
      use_hold        <= later_read_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Word fetch, window n in the cycle with count n-10
  // ---------------------------------------------------------------------------

  // A read that meets its bank's write slot, or finds an earlier read still
  // waiting, waits one cycle in the pending register. Two reads of one bank
  // in consecutive windows occur only at an update, so one entry per bank is
  // enough and every read reaches the macro by count n-9.

  logic [1:0]           new_request;
  logic [1:0]           fetched_valid;
  logic [1:0][7:0]      fetched_address;
  logic [1:0]           pending_valid;
  logic [1:0][7:0]      pending_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      new_request[b]  = window_enable & word_needed[b] &
                        (refetch | ~fetched_valid[b] | (word_address[b] != fetched_address[b]));
      read_enable[b]  = ~write_busy[b] & (pending_valid[b] | new_request[b]);
      read_address[b] = pending_valid[b] ? pending_address[b] : word_address[b];
      later_read[b]   = read_enable[b] & ~pending_valid[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid   <= '0;
      fetched_address <= '0;
      pending_valid   <= '0;
      pending_address <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (window_enable & (refetch | word_needed[b])) begin
          fetched_valid[b]   <= word_needed[b];
          fetched_address[b] <= word_address[b];
        end

        if (write_busy[b]) begin
          pending_valid[b] <= pending_valid[b] | new_request[b];
        end else begin
          pending_valid[b] <= pending_valid[b] & new_request[b];
        end

        if (new_request[b] & ~(write_busy[b] & pending_valid[b])) begin
          pending_address[b] <= word_address[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word hold and tap select, window n in the cycle with count n-7
  // ---------------------------------------------------------------------------

  // Each bank keeps its last two words, the newest in the read-data register
  // and the one before in the hold register. A word leaves the read-data
  // register early only when the next window has read the same bank at
  // count n-9, which use_hold records.

  logic [1:0][63:0]     hold;
  logic [1:0][63:0]     bank_word;
  logic [7:0][15:0]     ring;
  logic [3:0][15:0]     tap;
  logic [2:0]           slot;
  logic [63:0]          select_taps;
  logic [FRAC_BITS-1:0] select_mu;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_capture[b]) begin
        hold[b] <= read_data[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_word[b] = use_hold[b] ? hold[b] : read_data[b];
    end

    // Sample s sits in ring slot s mod 8
    ring = bank_word;

    for (int k = 0; k < 4; k++) begin
      slot   = stage_position[3] + 3'(k);
      tap[k] = stage_valid[3][k] ? ring[slot] : '0;
    end
  end

  // Tap select and transport registers, taps valid at count n-5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_taps <= '0;
      select_mu   <= '0;
      taps        <= '0;
      mu          <= '0;
    end else begin
      select_taps <= {tap[0], tap[1], tap[2], tap[3]};
      select_mu   <= stage_mu[3];
      taps        <= select_taps;
      mu          <= select_mu;
    end
  end

endmodule
