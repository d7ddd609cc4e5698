// =============================================================================
// whitchurch_fdc_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module whitchurch_fdc_tb;

  import fdc_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam int     RING          = 8192;
  localparam int     MODEL_LAG     = 64;
  localparam int     FLAG_SLACK    = 12;
  localparam int     READY_TIMEOUT = 16;
  localparam real    RESET_LENGTH  = 160.0;

  string  test_name;
  int     seed;
  real    core_period;
  real    cfg_period;
  real    cfg_first_edge;
  int     error_limit;
  int     errors;
  bit     finished;
  bit     stop_requested = 1'b0;
  longint outputs_checked   = 0;
  longint responses_checked = 0;
  bit     trace;
  longint edge_limit;

  // Config cycles expressed in core edges, for crossing windows
  int     cfg_in_core;
  int     view_latency;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic [15:0] sample_data  [LANES];
  logic        sample_valid [LANES];
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic [31:0] cmd_tdata;
  logic        cmd_tvalid;
  logic        cmd_tlast;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic        rsp_tready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  whitchurch_fdc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s0_axis_tdata  (sample_data[0]),
    .s0_axis_tvalid (sample_valid[0]),
    .s1_axis_tdata  (sample_data[1]),
    .s1_axis_tvalid (sample_valid[1]),
    .s2_axis_tdata  (sample_data[2]),
    .s2_axis_tvalid (sample_valid[2]),
    .s3_axis_tdata  (sample_data[3]),
    .s3_axis_tvalid (sample_valid[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .cmd_tdata      (cmd_tdata),
    .cmd_tvalid     (cmd_tvalid),
    .cmd_tlast      (cmd_tlast),
    .cmd_tready     (cmd_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tlast      (rsp_tlast),
    .rsp_tready     (rsp_tready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Errors and verdict
  // ===========================================================================

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at %0.1f ns, core edge %0d, config edge %0d: %s", $realtime, core_edge, cfg_edge, message);
    if (errors >= error_limit)
      stop_requested = 1'b1;
  endfunction

  always @(posedge stop_requested)
    finish_run();

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("test %s done at %0d core edges: %0d outputs and %0d responses checked, %0d core and %0d config resets",
               test_name, abs_edge, outputs_checked, responses_checked, core_resets, cfg_resets);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Posedges of clk_core fall at (k + 0.5) * core_period, those of clk_cfg at
  // cfg_first_edge + k * cfg_period
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    read_settings();
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(cfg_first_edge - cfg_period / 2.0);
        forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  function automatic void read_settings();
    real offset;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    cfg_period = 20.0;

    // The config clock starts at a seed-dependent phase that never meets a core edge
    offset = 13.0 + real'(($urandom % 1000) + 1) * (cfg_period / 1001.0);
    while (distance_to_core_edge(offset) < 0.4)
      offset += 0.731;
    cfg_first_edge = offset;
    cfg_in_core    = int'($ceil(cfg_period / core_period));
    view_latency   = 4 * cfg_in_core + 4;
    errors         = 0;
    finished       = 1'b0;

    // Watchdog: about twice the edges that each test needs
    case (test_name)
      "cfgreset":            edge_limit = 170000;
      "workload", "resets":  edge_limit = 40000;
      default:               edge_limit = 20000;
    endcase
  endfunction

  function automatic real distance_to_core_edge(real time_ns);
    real phase;
    phase = time_ns - core_period / 2.0;
    phase = phase - core_period * $floor(phase / core_period);
    return (phase < core_period - phase) ? phase : core_period - phase;
  endfunction

  function automatic real distance_to_cfg_edge(real time_ns);
    real phase;
    phase = time_ns - cfg_first_edge;
    phase = phase - cfg_period * $floor(phase / cfg_period);
    return (phase < cfg_period - phase) ? phase : cfg_period - phase;
  endfunction

  // ===========================================================================
  // Core domain bookkeeping
  // ===========================================================================

  longint      abs_edge        = 0;
  longint      core_edge       = 0;
  int          core_low_edges  = 0;
  bit          core_settled    = 1'b0;
  longint      epoch_release   = 0;
  longint      last_core_fall  = -1000000;
  longint      last_release    = -1000000;
  longint      core_resets     = 0;

  logic [15:0] history       [LANES][RING];
  logic        history_valid [LANES][RING];
  logic        observed_valid  [RING];
  logic [23:0] observed_data   [RING];
  longint      observed_launch [RING];
  longint      observed_epoch  [RING];
  longint      count_at        [RING];
  logic [12:0] flags_definite  [RING];
  logic [12:0] flags_possible  [RING];

  // Throughput over the workload stretch
  longint      valid_cycles    = 0;
  longint      stretch_first   = -1;
  longint      stretch_last    = -1;
  realtime     stretch_start;
  realtime     stretch_stop;

  function automatic int slot(longint stamp);
    return int'(stamp & (RING - 1));
  endfunction

  function automatic longint count_of(longint stamp);
    return count_at[slot(stamp)];
  endfunction

  // The sample index that the next core edge captures
  function automatic longint driven_count();
    return core_edge + 1 - CAPTURE_EDGE;
  endfunction

  always @(posedge clk_core) core_cycle();

  function automatic void core_cycle();
    int     index;
    longint launch;
    abs_edge++;

    // The logic runs on after the fall of rst_core_n until RESET_EDGE
    launch = core_edge;
    if (rst_core_n)
      core_low_edges = 0;
    else
      core_low_edges++;
    if (!rst_core_n && (core_low_edges >= RESET_EDGE || core_edge == 0))
      core_edge = 0;
    else
      core_edge++;
    if (core_edge == 1) begin
      epoch_release = abs_edge - 1;
      last_release  = abs_edge;
    end
    index = slot(abs_edge);

    // Output as launched by the previous edge. Nothing is judged before the
    // first reset has acted, since the outputs have no asynchronous clear.
    observed_valid[index]  = m_axis_tvalid;
    observed_data[index]   = m_axis_tdata;
    observed_launch[index] = core_settled ? launch : -1;
    observed_epoch[index]  = epoch_release;
    count_at[index]        = core_edge > 0 ? core_edge - CAPTURE_EDGE : -1000000;
    if (core_low_edges == RESET_EDGE) begin
      if (core_settled)
        core_reset_fall();
      core_settled = 1'b1;
    end

    if (stretch_first >= 0 && abs_edge > stretch_first && abs_edge <= stretch_last) begin
      if (m_axis_tvalid)
        valid_cycles++;
      if (abs_edge == stretch_last)
        stretch_stop = $realtime;
    end
    if (abs_edge == stretch_first)
      stretch_start = $realtime;

    drive_samples();
    model_advance_to(abs_edge - MODEL_LAG);
    if (abs_edge > edge_limit) begin
      fail("watchdog: the run did not finish in its edge budget");
      stop_requested = 1'b1;
    end
  endfunction

  // ===========================================================================
  // Sample driver
  // ===========================================================================

  int          gap_percent [LANES];
  bit          fixed_samples    = 1'b0;
  logic [15:0] fixed_value [LANES];
  bit          case_active      = 1'b0;
  longint      case_release     = -1;
  logic [79:0] case_stimulus [32768];
  logic [23:0] case_expected [32768];
  logic [23:0] case_alternative [32768];
  int          case_length      = 0;
  bit          case_has_alternative;
  bit          case_expected_match;
  bit          case_alternative_match;
  longint      case_checked     = 0;
  longint      case_check_limit = 0;
  int          case_shift_early = 0;
  int          case_shift_late  = 0;

  function automatic void drive_samples();
    longint      sample;
    int          next_slot;
    logic [15:0] data;
    logic        valid;
    logic [79:0] word;
    sample    = driven_count();
    next_slot = slot(abs_edge + 1);
    flags_definite[next_slot] = '0;
    flags_possible[next_slot] = '0;
    for (int k = 0; k < LANES; k++) begin
      data  = 16'($urandom);
      valid = ($urandom % 100) >= gap_percent[k];
      if (fixed_samples) begin
        data  = fixed_value[k];
        valid = 1'b1;
      end
      if (case_active && rst_core_n && sample >= 0 && sample < case_length) begin
        word  = case_stimulus[sample];
        data  = word[20 * k +: 16];
        valid = word[20 * k + 16];
      end
      sample_data[k]  <= data;
      sample_valid[k] <= valid;
      history[k][next_slot]       = valid ? data : 16'h0000;
      history_valid[k][next_slot] = valid;
    end
    scan_in <= 8'($urandom);
  endfunction

  // ===========================================================================
  // Reference model: lane state hypotheses, checked against every output
  // ===========================================================================

  localparam int EVENT_RESET    = 0;
  localparam int EVENT_SCHEDULE = 1;
  localparam int EVENT_CFG_FALL = 2;

  class ModelEvent;
    int          kind;
    longint      stamp;
    longint      release_edge;
    bit          maybe;
    longint      points [$];
    int          codes [$];
    lane_state_t values [LANES];
    logic [3:0]  mask;

    function new(int event_kind, longint event_stamp, longint event_release);
      kind         = event_kind;
      stamp        = event_stamp;
      release_edge = event_release;
      maybe        = 1'b0;
      mask         = '0;
      for (int k = 0; k < LANES; k++)
        values[k] = '0;
    endfunction
  endclass

  localparam int CHECK_FLAGS   = 0;
  localparam int CHECK_OUTCOME = 1;

  class DeferredCheck;
    int          kind;
    longint      first;
    longint      last;
    longint      due;
    int          value;
    longint      lower_from;
    longint      upper_from;
    bit          near_reset;

    function new(int check_kind, longint window_first, longint window_last, int read_value, bit reset_nearby);
      kind       = check_kind;
      first      = window_first;
      last       = window_last;
      value      = read_value;
      near_reset = reset_nearby;
      due        = window_last;
      lower_from = window_last;
      upper_from = window_first;
    endfunction
  endclass

  Hypothesis    hypotheses [$];
  ModelEvent    model_events [$];
  DeferredCheck deferred [$];
  longint       model_edge = 0;

  initial begin
    Hypothesis first;
    first = new();
    hypotheses.push_back(first);
    for (int i = 0; i < RING; i++) begin
      flags_definite[i]  = '0;
      flags_possible[i]  = '0;
      count_at[i]        = -1000000;
      observed_launch[i] = 0;
      observed_valid[i]  = 1'b0;
      observed_data[i]   = '0;
      observed_epoch[i]  = 0;
      for (int k = 0; k < LANES; k++) begin
        history[k][i]       = '0;
        history_valid[k][i] = 1'b1;
      end
    end
  end

  function automatic void add_event(ModelEvent item);
    int position;
    if (item.stamp < model_edge)
      fail($sformatf("bench: model event for edge %0d after the model passed edge %0d", item.stamp, model_edge));
    position = model_events.size();
    while (position > 0 && model_events[position - 1].stamp > item.stamp)
      position--;
    model_events.insert(position, item);
  endfunction

  function automatic void model_advance_to(longint target);
    while (model_edge < target) begin
      model_edge++;
      model_observe(model_edge);
      while (model_events.size() > 0 && model_events[0].stamp <= model_edge)
        model_process(model_events.pop_front());
      run_deferred(1'b0);
    end
  endfunction

  // Taps before sample 0 read as zero
  function automatic logic [15:0] tap(int lane, longint sample, longint release_edge);
    if (sample < 0)
      return 16'h0000;
    return history[lane][slot(release_edge + sample + CAPTURE_EDGE)];
  endfunction

  function automatic logic [23:0] model_output(Hypothesis h, longint n, longint release_edge, output bit saturated);
    int          sum_i, sum_q;
    logic [63:0] rounded;
    longint      whole;
    int          mu;
    logic [15:0] p, q, u, v;
    int          value_i, value_q;
    int          angle, sine, cosine, coefficient_r, coefficient_i;
    bit          saturated_i, saturated_q;
    logic [11:0] out_i, out_q;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < LANES; k++) begin
      if (!h.lanes[k].enable)
        continue;
      rounded = h.lanes[k].delay + (64'd1 << (53 - FRAC_BITS - 1));
      whole   = longint'(rounded >> 53);
      mu      = int'((rounded >> (53 - FRAC_BITS)) & ((64'd1 << FRAC_BITS) - 1));
      p       = tap(k, n - whole + 1, release_edge);
      q       = tap(k, n - whole, release_edge);
      u       = tap(k, n - whole - 1, release_edge);
      v       = tap(k, n - whole - 2, release_edge);
      value_i = farrow(sample_i(p), sample_i(q), sample_i(u), sample_i(v), mu);
      value_q = farrow(sample_q(p), sample_q(q), sample_q(u), sample_q(v), mu);
      angle         = int'(h.lanes[k].phase >> 22);
      sine          = sine_of(angle);
      cosine        = sine_of((angle + 256) % 1024);
      coefficient_r = (int'(h.lanes[k].gain) * cosine + 1024) >>> 11;
      coefficient_i = (int'(h.lanes[k].gain) * sine + 1024) >>> 11;
      sum_i += (value_i * coefficient_r - value_q * coefficient_i) >>> 7;
      sum_q += (value_i * coefficient_i + value_q * coefficient_r) >>> 7;
    end
    out_i     = round_saturate(sum_i, saturated_i);
    out_q     = round_saturate(sum_q, saturated_q);
    saturated = saturated_i | saturated_q;
    return {out_q, out_i};
  endfunction

  // Loads the update due at y(n); returns the flags of clamped loaded values
  function automatic void model_load(Hypothesis h, output logic [12:0] definite, output logic [12:0] possible);
    bit           delay_clamped, rate_clamped;
    lane_state_t  value;
    PendingUpdate update;
    definite = '0;
    possible = '0;
    update   = h.pending.pop_front();
    for (int k = 0; k < LANES; k++) begin
      if (!update.mask[k])
        continue;
      value                    = update.values[k];
      h.lanes[k]               = value;
      h.lanes[k].delay         = clamp_delay($signed({2'b00, value.delay}), delay_clamped);
      h.lanes[k].rate          = clamp_rate(66'($signed(value.rate)), rate_clamped);
      possible[FLAG_DELAY + k] = delay_clamped;
      possible[FLAG_RATE + k]  = rate_clamped;
      if (value.enable) begin
        definite[FLAG_DELAY + k] = delay_clamped;
        definite[FLAG_RATE + k]  = rate_clamped;
      end
    end
  endfunction

  // Advances every enabled lane by one sample; returns the clamp flags
  function automatic logic [12:0] model_step(Hypothesis h);
    logic [12:0] flags;
    bit          delay_clamped, rate_clamped;
    logic signed [65:0] rate, delay, change;
    flags = '0;
    for (int k = 0; k < LANES; k++) begin
      if (!h.lanes[k].enable)
        continue;
      rate                = $signed(h.lanes[k].rate);
      delay               = $signed({2'b00, h.lanes[k].delay});
      change              = $signed(h.lanes[k].rate_change);
      h.lanes[k].delay    = clamp_delay(delay + (rate >>> 11), delay_clamped);
      h.lanes[k].rate     = clamp_rate(rate + change, rate_clamped);
      h.lanes[k].phase    = h.lanes[k].phase + h.lanes[k].frequency;
      flags[FLAG_DELAY + k] = delay_clamped;
      flags[FLAG_RATE + k]  = rate_clamped;
    end
    return flags;
  endfunction

  function automatic void model_observe(longint stamp);
    int          index;
    longint      launch, n, release_edge;
    logic [23:0] expected, observed;
    Hypothesis   survivors [$];
    logic [23:0] first_expected;
    bit          saturated;
    logic [12:0] load_definite, load_possible, step_flags;
    logic [12:0] definite_early, possible_early, definite_late, possible_late;
    bit          first_seen;
    int          early_slot, late_slot, gap_slot;
    logic [12:0] gaps, definite_gap, possible_gap;
    index    = slot(stamp);
    launch   = observed_launch[index];
    observed = observed_data[index];
    if (launch < 0)
      return;
    if (launch < FIRST_OUTPUT) begin
      if (observed_valid[index] !== 1'b0 || observed !== 24'h0)
        fail($sformatf("output before edge %0d: m_axis_tvalid %b m_axis_tdata %h, expected 0 and 000000",
                       FIRST_OUTPUT, observed_valid[index], observed));
      return;
    end
    n            = launch - FIRST_OUTPUT;
    release_edge = observed_epoch[index];
    outputs_checked++;
    if (observed_valid[index] !== 1'b1)
      fail($sformatf("m_axis_tvalid low for y(%0d)", n));

    // Case files
    if (case_active && release_edge == case_release && n < case_length && n < case_check_limit) begin
      case_checked++;
      if (observed !== case_expected[n])
        case_expected_match = 1'b0;
      if (!case_has_alternative || observed !== case_alternative[n])
        case_alternative_match = 1'b0;
      if (n > 0 && observed !== case_expected[n - 1])
        case_shift_late++;
      if (n + 1 < case_length && observed !== case_expected[n + 1])
        case_shift_early++;
      if (!case_expected_match && !case_alternative_match) begin
        if (case_has_alternative)
          fail($sformatf("y(%0d) is %h, the case expects %h or, dropped, %h (both files no longer match as a whole)",
                         n, observed, case_expected[n], case_alternative[n]));
        else
          fail($sformatf("y(%0d) is %h, the case expects %h", n, observed, case_expected[n]));
        case_active = 1'b0;
      end
    end

    // Hypotheses
    first_seen     = 1'b0;
    first_expected = '0;
    definite_early = '1;
    possible_early = '0;
    definite_late  = '1;
    possible_late  = '0;
    definite_gap   = '1;
    possible_gap   = '0;
    foreach (hypotheses[i]) begin
      Hypothesis h;
      h             = hypotheses[i];
      load_definite = '0;
      load_possible = '0;
      if (h.pending.size() > 0 && h.pending[0].apply_at < n)
        fail($sformatf("bench: update for %0d found pending at y(%0d)", h.pending[0].apply_at, n));
      if (h.pending.size() > 0 && h.pending[0].apply_at == n)
        model_load(h, load_definite, load_possible);
      gaps = '0;
      for (int k = 0; k < LANES; k++)
        gaps[FLAG_GAP + k] = !history_valid[k][slot(release_edge + n + CAPTURE_EDGE)] && h.lanes[k].enable;
      expected = model_output(h, n, release_edge, saturated);
      if (!first_seen) begin
        first_expected = expected;
        first_seen     = 1'b1;
      end
      if (expected === observed) begin
        survivors.push_back(h);
        step_flags      = model_step(h);
        definite_early &= load_definite | step_flags;
        possible_early |= load_possible | step_flags;
        definite_gap   &= gaps;
        definite_late  &= {saturated, 12'd0};
        possible_late  |= {saturated, 12'd0};
      end
    end
    if (survivors.size() == 0) begin
      fail($sformatf("y(%0d) is %h (I %0d Q %0d), the bench model expects %h (I %0d Q %0d)%s%s", n, observed,
                     $signed(observed[11:0]), $signed(observed[23:12]), first_expected,
                     $signed(first_expected[11:0]), $signed(first_expected[23:12]),
                     alternatives_note(hypotheses.size() - 1),
                     disagreement_note(case_active && release_edge == case_release && n < case_length)));
      return;
    end
    hypotheses = survivors;
    merge_hypotheses();
    early_slot = slot(stamp - 18);
    late_slot  = slot(stamp - 1);
    gap_slot   = slot(release_edge + n + CAPTURE_EDGE);
    for (int k = 0; k < LANES; k++)
      possible_gap[FLAG_GAP + k] = !history_valid[k][gap_slot];
    flags_definite[gap_slot] |= definite_gap;
    flags_possible[gap_slot] |= possible_gap;
    flags_definite[early_slot] |= definite_early;
    flags_possible[early_slot] |= possible_early;
    flags_definite[late_slot]  |= definite_late;
    flags_possible[late_slot]  |= possible_late;
  endfunction

  function automatic string alternatives_note(int others);
    if (others > 0)
      return $sformatf(" or one of %0d other legal histories", others);
    return "";
  endfunction

  function automatic string disagreement_note(bit case_matches);
    if (case_matches)
      return " (the output matches the case file, so the bench model and the case disagree)";
    return "";
  endfunction

  function automatic void merge_hypotheses();
    Hypothesis kept [$];
    bit        duplicate;
    if (hypotheses.size() < 2)
      return;
    foreach (hypotheses[i]) begin
      duplicate = 1'b0;
      foreach (kept[j])
        if (kept[j].same_as(hypotheses[i]))
          duplicate = 1'b1;
      if (!duplicate)
        kept.push_back(hypotheses[i]);
    end
    hypotheses = kept;
  endfunction

  function automatic longint strobe_edge(longint release_edge, longint apply);
    return release_edge + apply - APPLY_LEAD + CAPTURE_EDGE;
  endfunction

  function automatic void model_process(ModelEvent item);
    Hypothesis next [$];
    Hypothesis copy;
    longint    strobe;
    case (item.kind)
      EVENT_RESET: begin
        Hypothesis fresh;
        run_deferred(1'b1);
        fresh = new();
        hypotheses.delete();
        hypotheses.push_back(fresh);
      end

      EVENT_SCHEDULE: begin
        foreach (hypotheses[i]) begin
          if (item.maybe)
            next.push_back(hypotheses[i].copy());
          foreach (item.points[j]) begin
            PendingUpdate update;
            update          = new();
            update.apply_at = item.points[j];
            update.code     = item.codes[j];
            update.mask     = item.mask;
            for (int k = 0; k < LANES; k++)
              update.values[k] = item.values[k];
            copy   = hypotheses[i].copy();
            strobe = strobe_edge(item.release_edge, item.points[j]);
            copy.pending.push_back(update);
            copy.record_outcome(item.codes[j], strobe - 4, item.release_edge + item.points[j] + CAPTURE_EDGE + 4);
            next.push_back(copy);
          end
        end
        hypotheses = next;
        if (hypotheses.size() > 96)
          fail($sformatf("bench: %0d hypotheses", hypotheses.size()));
      end

      // Only the last update can still be in flight
      EVENT_CFG_FALL: begin
        foreach (hypotheses[i]) begin
          Hypothesis h;
          h = hypotheses[i];
          if (h.pending.size() == 0) begin
            next.push_back(h);
            continue;
          end
          strobe = strobe_edge(item.release_edge, h.pending[$].apply_at);
          if (strobe <= item.stamp - 3) begin
            next.push_back(h);
            continue;
          end
          if (strobe < item.stamp + 6)
            next.push_back(h.copy());
          h.drop_last(item.stamp, item.stamp + 6);
          next.push_back(h);
        end
        hypotheses = next;
        merge_hypotheses();
      end

      default: fail("bench: unknown model event");
    endcase
  endfunction

  // ===========================================================================
  // Deferred checks of core registers
  // ===========================================================================

  function automatic void run_deferred(bit flush);
    DeferredCheck waiting [$];
    foreach (deferred[i]) begin
      if (flush || deferred[i].due <= model_edge)
        evaluate_check(deferred[i], flush);
      else
        waiting.push_back(deferred[i]);
    end
    deferred = waiting;
  endfunction

  function automatic void evaluate_check(DeferredCheck check, bit early);
    logic [12:0] lower, upper;
    bit          allowed;
    longint      oldest;
    case (check.kind)
      CHECK_FLAGS: begin
        lower  = '0;
        upper  = '0;
        oldest = model_edge - RING + 2 * MODEL_LAG;
        for (longint e = (check.lower_from > oldest ? check.lower_from : oldest); e <= check.first - FLAG_SLACK; e++)
          lower |= flags_definite[slot(e)];
        for (longint e = (check.upper_from > oldest ? check.upper_from : oldest); e <= check.last + FLAG_SLACK; e++)
          upper |= flags_possible[slot(e)];
        if (check.near_reset)
          lower = '0;
        if ((check.value & lower) != lower)
          fail($sformatf("FLAGS read %h lacks %h, events that happened before the read", check.value, lower & ~check.value));
        if (!early && !check.near_reset && (check.value & ~upper) != 0)
          fail($sformatf("FLAGS read %h holds %h with no such event since the previous read", check.value, check.value & ~upper));
      end

      default: begin
        allowed = check.near_reset;
        foreach (hypotheses[i])
          if (hypotheses[i].outcome_allowed(check.value, check.first, check.last))
            allowed = 1'b1;
        if (!allowed)
          fail($sformatf("UPDATE_OUTCOME read %h (outcome %0d, count %0d) fits no legal history",
                         check.value, check.value & 3, check.value >> 8));
      end
    endcase
  endfunction

  // ===========================================================================
  // Config domain state as seen by the bench
  // ===========================================================================

  localparam int VIEW_RUNNING  = 1;
  localparam int VIEW_IN_RESET = 2;

  Timeline     core_view;
  Timeline     arm_state;
  lane_state_t shadow [LANES];
  logic [47:0] apply_count_mirror;
  logic [3:0]  apply_mask_mirror;
  longint      flags_previous_first = -1000000;
  longint      flags_previous_last  = -1000000;

  initial begin
    core_view = new(VIEW_IN_RESET);
    arm_state = new(1 << ARM_IDLE);
    for (int k = 0; k < LANES; k++)
      shadow[k] = '0;
    apply_count_mirror = '0;
    apply_mask_mirror  = '0;
  end

  function automatic int arm_status_mask(longint first, longint last);
    int view, mask;
    view = core_view.during(first, last);
    mask = 0;
    if (view & VIEW_IN_RESET)
      mask |= 1 << ARM_CORE_RESET;
    if (view & VIEW_RUNNING)
      mask |= arm_state.during(first, last);
    return mask;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  longint cfg_edge       = 0;
  longint cfg_resets     = 0;
  int     cfg_low_edges  = 0;
  bit     cfg_settled    = 1'b0;

  // Both resets fall shortly after time 0, between clock edges
  initial begin
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
  end

  initial begin
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    for (int k = 0; k < LANES; k++) begin
      sample_data[k]  = '0;
      sample_valid[k] = 1'b0;
      gap_percent[k]  = 0;
    end
  end

  // A reset edge never meets a clock edge, so that edge numbers are exact
  function automatic real safe_time(real time_ns, real margin = 0.5);
    real candidate;
    candidate = time_ns;
    while (distance_to_core_edge(candidate) < margin || distance_to_cfg_edge(candidate) < margin
           || distance_to_core_edge(candidate + RESET_LENGTH) < margin
           || distance_to_cfg_edge(candidate + RESET_LENGTH) < margin)
      candidate += 0.25;
    return candidate;
  endfunction

  // Called at the core edge after which the logic is in reset
  function automatic void core_reset_fall();
    int        mask, aborted;
    ModelEvent item;
    core_resets++;
    last_core_fall = abs_edge;
    core_view.set(abs_edge, VIEW_RUNNING | VIEW_IN_RESET);
    core_view.set(abs_edge + view_latency, VIEW_IN_RESET);
    mask    = arm_state.at(abs_edge);
    aborted = mask;
    if (mask & (1 << ARM_PENDING))
      aborted = (mask & ~(1 << ARM_PENDING)) | (1 << ARM_ABORTED);
    arm_state.set(abs_edge, mask | aborted);
    arm_state.set(abs_edge + view_latency, aborted);
    item = new(EVENT_RESET, abs_edge, epoch_release);
    add_event(item);
  endfunction

  function automatic void core_reset_rise();
    core_view.set(abs_edge, VIEW_RUNNING | VIEW_IN_RESET);
    core_view.set(abs_edge + view_latency + CAPTURE_EDGE, VIEW_RUNNING);
  endfunction

  // Each pulse falls at the first safe time from fall and lasts length
  task automatic core_reset_at(real fall, real length);
    real start;
    start = safe_time(fall);
    #(start - $realtime);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    core_reset_rise();
  endtask

  task automatic cfg_reset_at(real fall, real length);
    real start;
    start = safe_time(fall);
    #(start - $realtime);
    rst_cfg_n = 1'b0;
    #(length);
    rst_cfg_n = 1'b1;
  endtask

  // Both resets low for the same stretch, released one after the other
  task automatic reset_both(real length);
    real start;
    start = safe_time($realtime);
    #(start - $realtime);
    rst_core_n = 1'b0;
    #(0.5 + real'($urandom % 8));
    rst_cfg_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    core_reset_rise();
    #(1.0 + real'($urandom % 30));
    start = safe_time($realtime);
    #(start - $realtime);
    rst_cfg_n = 1'b1;
    wait_core_edges(4);
    wait_cfg_edges(4);
  endtask

  task automatic wait_core_edges(int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_cfg_edges(int count);
    repeat (count) @(posedge clk_cfg);
    #0.1;
  endtask

  // Bench state is read a little after the edge, once the edge's own updates are done
  task automatic next_core_edge();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic next_cfg_edge();
    @(posedge clk_cfg);
    #0.1;
  endtask

  task automatic wait_until_count(longint count);
    while (!(rst_core_n && driven_count() >= count))
      next_core_edge();
  endtask

  // ===========================================================================
  // Command driver
  // ===========================================================================

  CommandUnit  send_queue [$];
  CommandUnit  outstanding [$];
  CommandUnit  current_unit;
  bit          unit_active    = 1'b0;
  int          current_word   = 0;
  int          cmd_gap_percent = 0;
  int          rsp_stall_percent = 0;
  bit          rsp_hold       = 1'b0;
  bit          hold_valid_in_reset = 1'b0;
  int          response_allowance = -1;
  int          ready_wait     = 0;
  int          response_wait  = 0;
  int          busy_cycles    = 0;
  longint      first_accept_edge = -1;

  // Response monitor
  logic [31:0] response_words [$];
  bit          response_lasts [$];
  logic        previous_stall = 1'b0;
  logic [31:0] previous_data;
  logic        previous_last;

  // Script expectations
  logic [31:0] expected_words [$];
  bit          expected_lasts [$];

  initial begin
    cmd_tdata  = '0;
    cmd_tvalid = 1'b0;
    cmd_tlast  = 1'b0;
    rsp_tready = 1'b1;
  end

  always @(posedge clk_cfg) cfg_cycle();

  function automatic void cfg_cycle();
    int unanswered;
    bit response_done;
    bit entering_reset;
    if (rst_cfg_n)
      cfg_low_edges = 0;
    else
      cfg_low_edges++;
    entering_reset = cfg_low_edges == RESET_EDGE;
    if (!rst_cfg_n && (cfg_low_edges >= RESET_EDGE || cfg_edge == 0))
      cfg_edge = 0;
    else
      cfg_edge++;
    busy_cycles = commands_idle() ? 0 : busy_cycles + 1;
    if (busy_cycles > 4000) begin
      fail("commands still unanswered after 4000 config cycles");
      stop_requested = 1'b1;
    end

    // Reset order of the command and response ports
    if (entering_reset && cmd_tready !== 1'b0)
      fail($sformatf("cmd_tready high at config edge %0d after the fall of rst_cfg_n, past the edge that closes the port",
                     cfg_low_edges));
    if (cfg_low_edges > RESET_EDGE || rst_cfg_n && cfg_edge < FIRST_ACCEPT) begin
      if (cmd_tready !== 1'b0 || rsp_tvalid !== 1'b0 || rsp_tlast !== 1'b0 || rsp_tdata !== 32'h0)
        fail($sformatf("config ports not in reset at %s edge %0d: cmd_tready %b rsp_tvalid %b rsp_tlast %b rsp_tdata %h",
                       rst_cfg_n ? "release" : "reset", rst_cfg_n ? cfg_edge : cfg_low_edges,
                       cmd_tready, rsp_tvalid, rsp_tlast, rsp_tdata));
      previous_stall = 1'b0;
      ready_wait     = 0;
      response_wait  = 0;
      drive_command(1'b0);
      return;
    end

    // Power-up state is unknown until the first reset has acted
    if (!cfg_settled) begin
      cfg_settled = entering_reset;
      drive_command(1'b0);
      return;
    end
    if (cfg_edge == FIRST_ACCEPT && cmd_tready !== 1'b1)
      fail($sformatf("cmd_tready low at config edge %0d, the first edge that can accept a command", FIRST_ACCEPT));

    // Response stream
    response_done = 1'b0;
    if (previous_stall && (rsp_tvalid !== 1'b1 || rsp_tdata !== previous_data || rsp_tlast !== previous_last))
      fail("the response stream changed a word that was not yet accepted");
    if (rsp_tvalid === 1'b1 && rsp_tready) begin
      if (trace)
        $display("%0.1f ns: response word %h%s", $realtime, rsp_tdata, last_mark(rsp_tlast));
      response_words.push_back(rsp_tdata);
      response_lasts.push_back(rsp_tlast);
      if (response_allowance > 0)
        response_allowance--;
      if (rsp_tlast) begin
        response_done = 1'b1;
        take_response();
      end
    end
    previous_stall = rsp_tvalid === 1'b1 && !rsp_tready;
    previous_data  = rsp_tdata;
    previous_last  = rsp_tlast;

    // Ready rule: no further command word while a response waits for an earlier one
    unanswered = 0;
    foreach (outstanding[i])
      if (outstanding[i].complete)
        unanswered++;
    if (response_done)
      unanswered++;
    if (unanswered >= 2 && cmd_tready === 1'b1)
      fail($sformatf("cmd_tready high while %0d complete commands wait for their responses", unanswered));

    // A command waits at most for one status snapshot of 12 config cycles
    if (cmd_tvalid && !cmd_tready && outstanding.size() == 0)
      ready_wait++;
    else
      ready_wait = 0;
    if (ready_wait > READY_TIMEOUT)
      fail("cmd_tready stayed low with no response outstanding");
    if (unanswered > 0 && rsp_tready && rsp_tvalid !== 1'b1)
      response_wait++;
    else
      response_wait = 0;
    if (response_wait > READY_TIMEOUT)
      fail("a complete command got no response");

    // Command stream; the domain runs on until RESET_EDGE after the fall
    if (cmd_tvalid && cmd_tready === 1'b1)
      accept_word();
    if (entering_reset)
      cfg_reset_fall();
    drive_command(rst_cfg_n);
    drive_ready();
  endfunction

  function automatic void accept_word();
    if (!unit_active) begin
      fail("bench: a command word was taken with no unit in flight");
      return;
    end
    if (first_accept_edge < 0)
      first_accept_edge = cfg_edge;
    if (trace)
      $display("%0.1f ns: command word %h%s", $realtime, cmd_tdata, last_mark(cmd_tlast));
    if (current_word == 0) begin
      current_unit.started    = 1'b1;
      current_unit.first_edge = abs_edge;
      outstanding.push_back(current_unit);
    end
    current_word++;
    current_unit.accepted = current_word;
    if (current_word == current_unit.words.size()) begin
      current_unit.complete  = 1'b1;
      current_unit.last_edge = abs_edge;
      unit_active  = 1'b0;
      current_word = 0;
    end
  endfunction

  function automatic void drive_command(bit running);
    if (!unit_active && send_queue.size() > 0 && (running || hold_valid_in_reset)) begin
      current_unit = send_queue.pop_front();
      unit_active  = 1'b1;
      current_word = 0;
    end
    if (unit_active && (running || hold_valid_in_reset) &&
        !(cmd_gap_percent > 0 && ($urandom % 100) < cmd_gap_percent)) begin
      cmd_tvalid <= 1'b1;
      cmd_tdata  <= current_unit.words[current_word];
      cmd_tlast  <= current_unit.lasts[current_word];
    end
    else begin
      cmd_tvalid <= 1'b0;
      cmd_tdata  <= 32'($urandom);
      cmd_tlast  <= 1'($urandom);
    end
  endfunction

  function automatic void drive_ready();
    if (rsp_hold || response_allowance == 0)
      rsp_tready <= 1'b0;
    else if (rsp_stall_percent > 0)
      rsp_tready <= ($urandom % 100) >= rsp_stall_percent;
    else
      rsp_tready <= 1'b1;
  endfunction

  // Called at the config edge after which the logic is in reset. The router
  // drops its partial packets and the bench forgets every answer in flight.
  function automatic void cfg_reset_fall();
    int mask;
    cfg_resets++;
    first_accept_edge = -1;
    if (unit_active && current_word > 0) begin
      unit_active  = 1'b0;
      current_word = 0;
    end
    foreach (outstanding[i]) begin
      CommandUnit unit;
      unit = outstanding[i];
      if (!unit.complete || unit.malformed || unit.scripted && !unit_well_formed(unit))
        continue;
      if (unit.opcode == OPCODE_ARM)
        schedule_arm(unit, abs_edge, 1'b1);
      if (unit.opcode == OPCODE_READ && unit.address <= ADDRESS_FLAGS && unit.address + unit.count > ADDRESS_FLAGS)
        flags_previous_last = abs_edge + view_latency;
    end
    outstanding.delete();
    response_words.delete();
    response_lasts.delete();
    expected_words.delete();
    expected_lasts.delete();
    previous_stall = 1'b0;

    // Shadows clear after release; nothing can read them before
    for (int k = 0; k < LANES; k++)
      shadow[k] = '0;
    apply_count_mirror = '0;
    apply_mask_mirror  = '0;
    mask = arm_state.at(abs_edge);
    arm_state.set(abs_edge, (1 << ARM_IDLE) | (mask & (1 << ARM_ABORTED)));
    begin
      ModelEvent item;
      item = new(EVENT_CFG_FALL, abs_edge, epoch_release);
      add_event(item);
    end
  endfunction

  // ===========================================================================
  // Output ports change only at a rising edge of their own clock
  // ===========================================================================

  // The gate-level runs take their cells from Liberty without delay, so a
  // registered output moves in the time step of its clock edge there too. Any
  // later change is an asynchronous path to the port, such as a reset clearing
  // an output register between edges.
  localparam real PORT_WINDOW = 0.0;

  realtime core_rise = -1.0;
  realtime cfg_rise  = -1.0;

  always @(posedge clk_core) core_rise = $realtime;
  always @(posedge clk_cfg)  cfg_rise  = $realtime;

  function automatic void port_moved(string port, string clock, realtime rise);
    if ($realtime == 0.0)
      return;
    if (rise < 0.0)
      fail($sformatf("%s changed at %0.3f ns, before the first rising edge of %s", port, $realtime, clock));
    else if ($realtime - rise > PORT_WINDOW)
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of %s", port, $realtime,
                     $realtime - rise, clock));
  endfunction

  always @(m_axis_tvalid) port_moved("m_axis_tvalid", "clk_core", core_rise);
  always @(m_axis_tdata)  port_moved("m_axis_tdata", "clk_core", core_rise);
  always @(cmd_tready)    port_moved("cmd_tready", "clk_cfg", cfg_rise);
  always @(rsp_tvalid)    port_moved("rsp_tvalid", "clk_cfg", cfg_rise);
  always @(rsp_tdata)     port_moved("rsp_tdata", "clk_cfg", cfg_rise);
  always @(rsp_tlast)     port_moved("rsp_tlast", "clk_cfg", cfg_rise);

  // The RTL ties scan_out low; stitched netlists drive it from the chain ends,
  // chains 0 to 5 on clk_core and 6 and 7 on clk_cfg
  always @(scan_out[5:0]) port_moved("scan_out[5:0]", "clk_core", core_rise);
  always @(scan_out[7:6]) port_moved("scan_out[7:6]", "clk_cfg", cfg_rise);

  // ===========================================================================
  // Response judge
  // ===========================================================================

  function automatic bit unit_well_formed(CommandUnit unit);
    logic [31:0] header;
    int          length;
    header = unit.words[0];
    if (header[31:24] != COMMAND_MARKER || ^header != 1'b1 || header[3:1] != 0)
      return 1'b0;
    unit.decode();
    case (unit.opcode)
      OPCODE_WRITE: length = unit.count;
      OPCODE_READ:  length = 0;
      OPCODE_ARM:   length = 2;
      default:      return 1'b0;
    endcase
    if (unit.opcode == OPCODE_ARM && (unit.count != 2 || unit.address != 0))
      return 1'b0;
    if (unit.opcode != OPCODE_ARM && (unit.count < 1 || unit.count > 4))
      return 1'b0;
    if (unit.words.size() != length + 1)
      return 1'b0;
    for (int i = 0; i <= length; i++)
      if (unit.lasts[i] != (i == length))
        return 1'b0;
    if (unit.opcode != OPCODE_ARM)
      for (int i = 0; i < unit.count; i++)
        if (!in_map(unit.address + i) || unit.opcode == OPCODE_WRITE && !is_shadow(unit.address + i))
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_response();
    CommandUnit  unit;
    logic [31:0] words [$];
    logic [31:0] header;
    int          count;
    words = response_words;
    response_words.delete();
    response_lasts.delete();

    // Framing
    header = words[0];
    count  = int'(header[15:12]);
    if (header[31:24] != RESPONSE_MARKER)
      fail($sformatf("response header %h lacks the marker 5A", header));
    if (^header != 1'b1)
      fail($sformatf("response header %h has even parity", header));
    if (header[11:1] != 0)
      fail($sformatf("response header %h has reserved bits set", header));
    if (words.size() != count + 1)
      fail($sformatf("response header %h announces %0d data words, TLAST came after %0d", header, count, words.size() - 1));

    if (outstanding.size() == 0) begin
      fail($sformatf("response %h with no command outstanding", header));
      return;
    end
    unit = outstanding.pop_front();
    responses_checked++;
    if (unit.scripted)
      judge_scripted(unit, words);
    else
      judge_predicted(unit, words);
  endfunction

  function automatic string status_list(int statuses);
    string names;
    names = "";
    for (int code = STATUS_OK; code <= STATUS_CORE_RESET; code++)
      if (statuses[code])
        names = {names, " ", status_name(code)};
    return names;
  endfunction

  function automatic string last_mark(bit last);
    if (last)
      return " (TLAST)";
    return "";
  endfunction

  function automatic void judge_scripted(CommandUnit unit, logic [31:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      if (expected_words.size() == 0) begin
        fail($sformatf("response word %h arrived with no EXPECT left in the script", words[i]));
        return;
      end
      if (words[i] !== expected_words[0] || (i == words.size() - 1) !== expected_lasts[0])
        fail($sformatf("response word %0d is %h%s, the script expects %h%s", i, words[i],
                       last_mark(i == words.size() - 1), expected_words[0], last_mark(expected_lasts[0])));
      void'(expected_words.pop_front());
      void'(expected_lasts.pop_front());
    end
    if (unit_well_formed(unit))
      apply_effects(unit, words, 1'b0);
  endfunction

  function automatic void judge_predicted(CommandUnit unit, logic [31:0] words [$]);
    logic [31:0] header;
    int          status, statuses;
    string       what;
    header = words[0];
    status = int'(header[19:16]);
    what   = $sformatf("response %h to command %h", header, unit.words[0]);

    if (unit.malformed) begin
      if (header !== response_header(unit.error_opcode, STATUS_ERROR, 0) || words.size() != 1)
        fail($sformatf("%s: expected one ERROR word %h", what, response_header(unit.error_opcode, STATUS_ERROR, 0)));
      return;
    end
    if (!unit_well_formed(unit)) begin
      fail($sformatf("bench: command %h is neither well formed nor marked malformed", unit.words[0]));
      return;
    end

    if (unit.expected_status >= 0 && status != unit.expected_status) begin
      fail($sformatf("%s: status %s, expected %s", what, status_name(status), status_name(unit.expected_status)));
      return;
    end
    foreach (unit.expected_data[i])
      if (i + 1 < words.size() && ((words[i + 1] ^ unit.expected_data[i]) & unit.expected_mask[i]) != 0)
        fail($sformatf("%s: data word %0d is %h, expected %h under mask %h", what, i, words[i + 1],
                       unit.expected_data[i], unit.expected_mask[i]));
    statuses = allowed_statuses(unit, abs_edge);
    if (!statuses[status]) begin
      fail($sformatf("%s: status %s, allowed here:%s", what, status_name(status), status_list(statuses)));
      return;
    end
    if (header[23:20] != 4'(unit.opcode))
      fail($sformatf("%s: opcode field %0d, expected %0d", what, header[23:20], unit.opcode));
    if (status == STATUS_OK && unit.opcode == OPCODE_READ) begin
      if (header[15:12] != 4'(unit.count) || words.size() != unit.count + 1) begin
        fail($sformatf("%s: %0d data words, expected %0d", what, words.size() - 1, unit.count));
        return;
      end
      check_read_data(unit, words);
    end
    else if (words.size() != 1 || header[15:12] != 0)
      fail($sformatf("%s: carries data words", what));
    apply_effects(unit, words, 1'b1);
  endfunction

  // Statuses that the interface allows for a well-formed command judged now
  function automatic int allowed_statuses(CommandUnit unit, longint now);
    int view, state, allowed;
    bit touches_core;
    view    = core_view.during(unit.first_edge, now);
    state   = arm_state.during(unit.first_edge, now);
    allowed = 0;
    touches_core = 1'b0;
    for (int i = 0; i < unit.count; i++)
      if (is_core_register(unit.address + i))
        touches_core = 1'b1;
    case (unit.opcode)
      OPCODE_READ: begin
        if (touches_core && (view & VIEW_IN_RESET))
          allowed |= 1 << STATUS_CORE_RESET;
        if (!touches_core || (view & VIEW_RUNNING))
          allowed |= 1 << STATUS_OK;
      end
      OPCODE_WRITE: begin
        if (state & (1 << ARM_PENDING))
          allowed |= 1 << STATUS_BUSY;
        if (state & ~(1 << ARM_PENDING))
          allowed |= 1 << STATUS_OK;
      end
      default: begin
        if (view & VIEW_IN_RESET)
          allowed |= 1 << STATUS_CORE_RESET;
        if (view & VIEW_RUNNING) begin
          if (state & (1 << ARM_PENDING))
            allowed |= 1 << STATUS_BUSY;
          if (state & ~(1 << ARM_PENDING))
            allowed |= 1 << STATUS_OK;
        end
      end
    endcase
    return allowed;
  endfunction

  function automatic void check_read_data(CommandUnit unit, logic [31:0] words [$]);
    int          address, mask;
    logic [31:0] value;
    bit          near_reset;
    bit          count_low_seen, count_high_seen;
    logic [31:0] count_low, count_high;
    longint      first, last;
    first      = unit.first_edge;
    last       = abs_edge;
    near_reset = (core_view.during(first - view_latency, last) & VIEW_IN_RESET) != 0;
    count_low_seen  = 1'b0;
    count_high_seen = 1'b0;
    for (int i = 0; i < unit.count; i++) begin
      address = unit.address + i;
      value   = words[i + 1];
      case (address)
        ADDRESS_ID:
          if (value !== ID_VALUE)
            fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
        ADDRESS_ARM_STATUS: begin
          mask = arm_status_mask(first, last);
          if (value[31:2] != 0 || !mask[value[1:0]])
            fail($sformatf("ARM_STATUS reads %h, allowed states mask %b", value, mask));
        end
        ADDRESS_APPLY_LO:
          if (value !== apply_count_mirror[31:0])
            fail($sformatf("APPLY_COUNT_LO reads %h, expected %h", value, apply_count_mirror[31:0]));
        ADDRESS_APPLY_HI:
          if (value !== {12'd0, apply_mask_mirror, apply_count_mirror[47:32]})
            fail($sformatf("APPLY_COUNT_HI reads %h, expected %h", value, {12'd0, apply_mask_mirror, apply_count_mirror[47:32]}));
        ADDRESS_OUTCOME: begin
          if (value[31:16] != 0 || value[7:2] != 0)
            fail($sformatf("UPDATE_OUTCOME reads %h with unused bits set", value));
          defer_check(CHECK_OUTCOME, first, last, int'(value[15:0]), near_reset);
        end
        ADDRESS_COUNT_LO: begin
          count_low_seen = 1'b1;
          count_low      = value;
        end
        ADDRESS_COUNT_HI: begin
          count_high_seen = 1'b1;
          count_high      = value;
          if (value[31:16] != 0)
            fail($sformatf("COUNT_HI reads %h with unused bits set", value));
        end
        ADDRESS_FLAGS: begin
          if (value[31:13] != 0)
            fail($sformatf("FLAGS reads %h with unused bits set", value));
          defer_check(CHECK_FLAGS, first, last, int'(value[12:0]), near_reset);
        end
        default:
          if (value !== lane_register_read(shadow[(address - ADDRESS_LANE) / LANE_STRIDE], address & (LANE_STRIDE - 1)))
            fail($sformatf("shadow register %h reads %h, expected %h", address, value,
                           lane_register_read(shadow[(address - ADDRESS_LANE) / LANE_STRIDE], address & (LANE_STRIDE - 1))));
      endcase
    end
    if (count_low_seen || count_high_seen)
      check_count(first, last, count_low_seen, count_low, count_high_seen, count_high);
  endfunction

  // The snapshot was taken in some core cycle between the header and the response
  function automatic void check_count(longint first, longint last, bit low_seen, logic [31:0] low,
                                      bit high_seen, logic [31:0] high);
    longint expected;
    bit     found;
    found = 1'b0;
    for (longint e = first - 2; e <= last + 2; e++) begin
      expected = count_of(e);
      if (expected < -3)
        continue;
      for (longint offset = -3; offset <= 3; offset++) begin
        logic [47:0] candidate;
        candidate = 48'(expected + offset);
        if ((!low_seen || candidate[31:0] == low) && (!high_seen || {16'd0, candidate[47:32]} == high))
          found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("COUNT reads %s%s, not the sample count at any core cycle between the command and its response (about %0d to %0d)",
                     low_seen ? $sformatf("LO %0d ", low) : "", high_seen ? $sformatf("HI %0d", high) : "",
                     count_of(first), count_of(last)));
  endfunction

  function automatic void defer_check(int kind, longint first, longint last, int value, bit near_reset);
    DeferredCheck check;
    check     = new(kind, first, last, value, near_reset);
    check.due = last + 3 * MODEL_LAG / 2;
    if (kind == CHECK_FLAGS) begin
      check.lower_from = flags_previous_last + FLAG_SLACK;
      if (last_release + FLAG_SLACK > check.lower_from)
        check.lower_from = last_release + FLAG_SLACK;
      check.upper_from = flags_previous_first - FLAG_SLACK;
      if (!near_reset && last_core_fall > check.upper_from)
        check.upper_from = last_core_fall;
      flags_previous_first = first;
      flags_previous_last  = last;
    end
    deferred.push_back(check);
  endfunction

  // ===========================================================================
  // Effects of an answered command on the bench's view of the design
  // ===========================================================================

  function automatic void apply_effects(CommandUnit unit, logic [31:0] words [$], bit predicted);
    int status;
    int lane, offset;
    status = int'(words[0][19:16]);
    if (status != STATUS_OK)
      return;
    case (unit.opcode)
      OPCODE_WRITE:
        for (int i = 0; i < unit.count; i++) begin
          lane         = (unit.address + i - ADDRESS_LANE) / LANE_STRIDE;
          offset       = (unit.address + i) & (LANE_STRIDE - 1);
          shadow[lane] = lane_register_write(shadow[lane], offset, unit.words[i + 1]);
        end
      OPCODE_ARM: begin
        apply_count_mirror = {unit.words[2][15:0], unit.words[1]};
        apply_mask_mirror  = unit.words[2][19:16];
        schedule_arm(unit, abs_edge, 1'b0);
      end
      default:
        if (!predicted)
          for (int i = 0; i < unit.count; i++)
            if (unit.address + i == ADDRESS_FLAGS) begin
              flags_previous_first = unit.first_edge;
              flags_previous_last  = abs_edge;
            end
    endcase
  endfunction

  // Every legal apply point of an accepted ARM, by the core's view of the request
  function automatic void schedule_arm(CommandUnit unit, longint answered, bit maybe);
    ModelEvent   item;
    longint      apply, seen_first, seen_last, difference, point;
    longint      done_first, done_last;
    int          code;
    bit          known;
    apply      = longint'({unit.words[2][15:0], unit.words[1]});
    seen_first = count_of(unit.last_edge) - 2;
    seen_last  = count_of(answered) + 3 * cfg_in_core + 3 + 2;
    if (seen_first < -3) begin
      fail("bench: an ARM was accepted while the core was in reset");
      return;
    end
    item       = new(EVENT_SCHEDULE, unit.last_edge, epoch_release);
    item.maybe = maybe;
    item.mask  = unit.words[2][19:16];
    for (int k = 0; k < LANES; k++)
      item.values[k] = shadow[k];
    for (longint seen = seen_first; seen <= seen_last; seen++) begin
      difference = (apply - APPLY_LEAD - seen) & (COUNT_MODULUS - 1);
      if (difference >= COUNT_HALF) begin
        point = seen + APPLY_LEAD + 1;
        code  = OUTCOME_LATE;
      end
      else begin
        point = seen + difference + APPLY_LEAD;
        code  = OUTCOME_APPLIED;
      end
      known = 1'b0;
      foreach (item.points[j])
        if (item.points[j] == point && item.codes[j] == code)
          known = 1'b1;
      if (!known) begin
        item.points.push_back(point);
        item.codes.push_back(code);
      end
    end
    add_event(item);

    // Config side: pending until the core reports the update done. Done
    // rises with the outcome, up to 4 edges past count N, and pending ends
    // only once its fall after the withdrawn request has crossed back, a
    // round trip through both synchronizers.
    if (!maybe) begin
      done_first = strobe_edge(epoch_release, item.points[0]) - 3;
      done_last  = strobe_edge(epoch_release, item.points[0]);
      foreach (item.points[j]) begin
        if (strobe_edge(epoch_release, item.points[j]) - 3 < done_first)
          done_first = strobe_edge(epoch_release, item.points[j]) - 3;
        if (epoch_release + item.points[j] + CAPTURE_EDGE > done_last)
          done_last = epoch_release + item.points[j] + CAPTURE_EDGE;
      end
      arm_state.set(unit.last_edge, 1 << ARM_PENDING);
      arm_state.set(done_first, (1 << ARM_PENDING) | (1 << ARM_IDLE));
      arm_state.set(done_last + 4 + 2 * view_latency, 1 << ARM_IDLE);
    end
  endfunction

  // ===========================================================================
  // Command building
  // ===========================================================================

  function automatic CommandUnit make_unit(logic [31:0] words [$]);
    CommandUnit unit;
    unit = new();
    foreach (words[i])
      unit.add(words[i], i == words.size() - 1);
    unit.decode();
    return unit;
  endfunction

  function automatic void send(CommandUnit unit);
    send_queue.push_back(unit);
  endfunction

  function automatic void send_write(int address, logic [31:0] values [$]);
    logic [31:0] words [$];
    words.push_back(command_header(OPCODE_WRITE, address, values.size()));
    foreach (values[i])
      words.push_back(values[i]);
    send(make_unit(words));
  endfunction

  function automatic void send_read(int address, int count);
    send(read_unit(address, count));
  endfunction

  function automatic CommandUnit read_unit(int address, int count);
    logic [31:0] words [$];
    words.push_back(command_header(OPCODE_READ, address, count));
    return make_unit(words);
  endfunction

  // A READ of one register whose value is known, under a mask
  function automatic void send_read_expect(int address, int status, logic [31:0] value, logic [31:0] mask);
    CommandUnit unit;
    unit                 = read_unit(address, 1);
    unit.expected_status = status;
    if (status == STATUS_OK) begin
      unit.expected_data.push_back(value);
      unit.expected_mask.push_back(mask);
    end
    send(unit);
  endfunction

  function automatic void send_arm(longint apply, logic [3:0] mask);
    send(arm_unit(apply, mask));
  endfunction

  function automatic CommandUnit arm_unit(longint apply, logic [3:0] mask);
    logic [31:0] words [$];
    logic [47:0] count;
    count = 48'(apply);
    words.push_back(command_header(OPCODE_ARM, 0, 2));
    words.push_back(count[31:0]);
    words.push_back({12'd0, mask, count[47:32]});
    return make_unit(words);
  endfunction

  function automatic void send_arm_expect(longint apply, logic [3:0] mask, int status);
    CommandUnit unit;
    unit                 = arm_unit(apply, mask);
    unit.expected_status = status;
    send(unit);
  endfunction

  function automatic void send_malformed(logic [31:0] words [$], bit lasts [$], int error_opcode);
    CommandUnit unit;
    unit = new();
    foreach (words[i])
      unit.add(words[i], lasts[i]);
    unit.malformed    = 1'b1;
    unit.error_opcode = error_opcode;
    send(unit);
  endfunction

  // Waits until every command so far is answered
  function automatic bit commands_idle();
    return send_queue.size() == 0 && !unit_active && outstanding.size() == 0 && expected_words.size() == 0;
  endfunction

  task automatic sync_commands();
    while (!commands_idle())
      next_cfg_edge();
  endtask

  function automatic void write_lane(int lane, lane_state_t value);
    logic [31:0] first [$];
    logic [31:0] second [$];
    for (int offset = 0; offset < 4; offset++)
      first.push_back(lane_register_read(value, offset));
    for (int offset = 4; offset < 8; offset++)
      second.push_back(lane_register_read(value, offset));
    send_write(ADDRESS_LANE + LANE_STRIDE * lane, first);
    send_write(ADDRESS_LANE + LANE_STRIDE * lane + 4, second);
  endfunction

  // ===========================================================================
  // Random settings and traffic
  // ===========================================================================

  function automatic logic [63:0] random64();
    return {32'($urandom), 32'($urandom)};
  endfunction

  function automatic lane_state_t random_lane(bit wide);
    lane_state_t value;
    int          shift;
    value.delay       = ({53'd0, 11'(16 + $urandom % 2016)} << 53) | (random64() >> 11);
    shift             = 30 + $urandom % (wide ? 28 : 20);
    value.rate        = 64'($signed(random64()) >>> (64 - shift));
    value.rate_change = ($urandom % 4 == 0) ? 32'($signed(32'($urandom)) >>> ($urandom % 24)) : 32'd0;
    value.phase       = 32'($urandom);
    value.frequency   = 32'($signed(32'($urandom)) >>> ($urandom % 12));
    value.gain        = ($urandom % 8 == 0) ? 12'($urandom) : 12'(100 + $urandom % 400);
    value.enable      = ($urandom % 5) != 0;
    if (wide && $urandom % 6 == 0)
      value.delay = random64();
    if (wide && $urandom % 6 == 0)
      value.rate = random64();
    return value;
  endfunction

  // Writes the settings of the selected lanes and arms them lead counts ahead
  task automatic program_update(lane_state_t values [LANES], logic [3:0] mask, longint lead, output longint apply);
    for (int k = 0; k < LANES; k++)
      if (mask[k])
        write_lane(k, values[k]);
    sync_commands();
    apply = driven_count() + lead;
    send_arm(apply, mask);
    sync_commands();
  endtask

  task automatic random_update(logic [3:0] mask, longint lead, bit wide, output longint apply);
    lane_state_t values [LANES];
    for (int k = 0; k < LANES; k++)
      values[k] = random_lane(wide);
    program_update(values, mask, lead, apply);
  endtask

  function automatic void random_read();
    int choice;
    choice = $urandom % 4;
    case (choice)
      0: send_read(ADDRESS_ID + $urandom % 4, 1);
      1: send_read(ADDRESS_OUTCOME + $urandom % 4, 1);
      2: send_read(ADDRESS_LANE + LANE_STRIDE * ($urandom % 4), 1 + $urandom % 4);
      default: send_read(ADDRESS_OUTCOME, 4);
    endcase
  endfunction

  // Random traffic and commands from the current state, with one update
  task automatic random_state(int cycles);
    longint stop, apply;
    for (int k = 0; k < LANES; k++)
      gap_percent[k] = $urandom % 4;
    stop = abs_edge + cycles;
    random_update(4'($urandom | 1), 120, 1'b0, apply);
    while (abs_edge < stop) begin
      random_read();
      if ($urandom % 3 == 0)
        send_write(ADDRESS_LANE + LANE_STRIDE * ($urandom % 4) + $urandom % 5, '{32'($urandom)});
      wait_cfg_edges(2 + $urandom % 6);
    end
    sync_commands();
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [63:0] script [8192];
  int          script_length;

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string base;
    base = {"tests/cases/", name};
    foreach (case_stimulus[i])
      case_stimulus[i] = '0;
    foreach (script[i])
      script[i] = '1;
    if (!file_exists({base, ".stim.hex"}) || !file_exists({base, ".exp.hex"}) || !file_exists({base, ".cmd.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      return 1'b0;
    end
    $readmemh({base, ".stim.hex"}, case_stimulus);
    $readmemh({base, ".exp.hex"}, case_expected);
    $readmemh({base, ".cmd.hex"}, script);
    case_has_alternative = file_exists({base, ".alt.hex"});
    if (case_has_alternative)
      $readmemh({base, ".alt.hex"}, case_alternative);
    case_length = -1;
    foreach (case_stimulus[i])
      if (case_length < 0 && case_stimulus[i] === '1)
        case_length = i;
    script_length = -1;
    foreach (script[i])
      if (script_length < 0 && script[i][63:56] == 8'h00)
        script_length = i;
    if (case_length <= 0 || script_length < 0) begin
      fail($sformatf("case %s has no end marker in its stimulus or script", name));
      return 1'b0;
    end
    if (case_has_alternative)
      $display("case %s: %0d samples, %0d script entries, with an alternative", name, case_length, script_length);
    else
      $display("case %s: %0d samples, %0d script entries", name, case_length, script_length);
    return 1'b1;
  endfunction

  int script_position;

  task automatic start_case(longint check_limit);
    case_expected_match    = 1'b1;
    case_alternative_match = case_has_alternative;
    case_checked           = 0;
    case_shift_early       = 0;
    case_shift_late        = 0;
    case_check_limit       = check_limit;
    for (int k = 0; k < LANES; k++)
      gap_percent[k] = 0;
    case_active = 1'b1;
    reset_both(RESET_LENGTH);
    case_release    = epoch_release;
    script_position = 0;
  endtask

  // Runs the script from where it stopped; with marker_stop set it stops after
  // a CFG_RESET entry and returns that entry's apply count
  task automatic run_script(bit marker_stop, output longint marker);
    CommandUnit  unit;
    logic [63:0] entry;
    logic [55:0] argument;
    marker = -1;
    unit   = null;
    while (script_position < script_length) begin
      entry    = script[script_position];
      argument = entry[55:0];
      script_position++;
      case (entry[63:56])
        8'h01: wait_until_count(longint'(argument[47:0]));
        8'h02: begin
          if (unit == null) begin
            unit          = new();
            unit.scripted = 1'b1;
          end
          unit.add(argument[31:0], argument[32]);
          if (argument[32]) begin
            unit.decode();
            send(unit);
            unit = null;
          end
        end
        8'h03: begin
          expected_words.push_back(argument[31:0]);
          expected_lasts.push_back(argument[32]);
        end
        8'h04: sync_commands();
        8'h05: begin
          marker = longint'(argument[47:0]);
          if (marker_stop)
            return;
        end
        default: begin
          fail($sformatf("script entry %0d is %h, of no known kind", script_position - 1, entry));
          return;
        end
      endcase
    end
    sync_commands();
  endtask

  // Waits until the model has judged y(last)
  task automatic wait_outputs(longint last);
    wait_until_count(last + 2);
    wait_core_edges(FIRST_OUTPUT + MODEL_LAG + 4);
  endtask

  function automatic void report_case(string name);
    if (!case_expected_match && !case_alternative_match)
      return;
    if (case_expected_match)
      $display("case %s: %0d outputs match exp.hex", name, case_checked);
    else
      $display("case %s: %0d outputs match alt.hex", name, case_checked);
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_case(string name);
    longint marker;
    if (!load_case(name))
      return;
    start_case(case_length);
    if (name == "workload") begin
      stretch_first = epoch_release + FIRST_OUTPUT + 100;
      stretch_last  = stretch_first + 12000;
    end
    run_script(1'b0, marker);
    wait_outputs(case_length - 1);
    report_case(name);
    if (name == "workload") begin
      $display("FIGURE throughput_msps %.3f", real'(valid_cycles) * 1000.0 / (stretch_stop - stretch_start));
      if (case_shift_early == 0 || case_shift_late == 0)
        fail("the workload output also matches one cycle early or late, so the latency is not pinned");
      else
        $display("FIGURE output_latency_cycles %0d", FIRST_OUTPUT - CAPTURE_EDGE);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Config reset against the apply strobe
  // ---------------------------------------------------------------------------

  // The reset falls inside the core cycle that follows the capture of x(count)
  task automatic cfg_reset_in_cycle(longint count);
    real fall;
    wait_until_count(count + 1);
    if (core_edge != count + CAPTURE_EDGE) begin
      fail($sformatf("bench: core cycle of count %0d already passed", count));
      return;
    end
    fall = safe_time($realtime + 0.4 + real'($urandom % 1000) * (core_period - 3.0) / 1000.0);
    if (fall > $realtime + core_period - 0.6)
      fall = safe_time($realtime + 0.3);
    fork
      cfg_reset_at(fall, RESET_LENGTH);
      begin
        #(fall - $realtime + 0.05);
        if (rst_cfg_n || core_edge != count + CAPTURE_EDGE)
          fail($sformatf("bench: config reset missed the core cycle of count %0d", count));
      end
    join
    wait_cfg_edges(3);
  endtask

  function automatic string offset_name(longint offset);
    if (offset < 0)
      return $sformatf("%0d", offset);
    return $sformatf("+%0d", offset);
  endfunction

  task automatic test_cfgreset();
    longint marker, found, last_wait;
    longint offsets [$];
    int     applied, dropped;
    string  outcome;
    if (!load_case("cfgreset"))
      return;
    marker    = -1;
    last_wait = 0;
    for (int i = 0; i < script_length; i++) begin
      if (script[i][63:56] == 8'h05)
        marker = longint'(script[i][47:0]);
      if (script[i][63:56] == 8'h01)
        last_wait = longint'(script[i][47:0]);
    end
    if (marker < 0) begin
      fail("case cfgreset has no CFG_RESET entry");
      return;
    end
    // The reset takes effect RESET_EDGE config edges after its fall
    for (longint j = marker - APPLY_LEAD - 6 - RESET_EDGE * cfg_in_core; j <= marker - APPLY_LEAD + 2; j++)
      offsets.push_back(j);
    for (longint j = marker - 6; j <= marker + 2; j++)
      offsets.push_back(j);
    applied = 0;
    dropped = 0;
    reset_both(RESET_LENGTH);

    foreach (offsets[i]) begin
      random_state(240 + $urandom % 120);
      start_case(last_wait + 48);
      run_script(1'b1, found);
      cfg_reset_in_cycle(offsets[i]);
      run_script(1'b0, found);
      wait_outputs(last_wait + 48);
      if (case_expected_match) begin
        applied++;
        outcome = "applied";
      end
      else begin
        dropped++;
        outcome = "dropped";
      end
      send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (2 << 8) | (case_expected_match ? OUTCOME_APPLIED : OUTCOME_DROPPED),
                       32'hffff_ffff);
      send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_IDLE, 32'hffff_ffff);
      sync_commands();
      case_active = 1'b0;
      $display("config reset in the core cycle of count N%s: update %s, %0d outputs checked",
               offset_name(offsets[i] - marker), outcome, case_checked);
    end
    $display("config reset sweep: %0d applied, %0d dropped", applied, dropped);
    if (applied == 0 || dropped == 0)
      fail("the sweep never crossed the apply strobe");
  endtask

  // ---------------------------------------------------------------------------
  // Updates: pending, refused, aborted, late
  // ---------------------------------------------------------------------------

  task automatic test_arm();
    lane_state_t values [LANES];
    longint      apply, far;
    logic [3:0]  mask;
    CommandUnit  unit;
    reset_both(RESET_LENGTH);
    for (int k = 0; k < LANES; k++)
      gap_percent[k] = 1;

    // Ordinary update
    for (int k = 0; k < LANES; k++) begin
      values[k]        = random_lane(1'b0);
      values[k].enable = 1'b1;
    end
    program_update(values, 4'hf, 300, apply);
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_PENDING, 32'hffff_ffff);
    sync_commands();
    wait_until_count(apply + 60);
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_IDLE, 32'hffff_ffff);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (1 << 8) | OUTCOME_APPLIED, 32'hffff_ffff);
    sync_commands();

    // Far ahead: held shadows and refused requests
    for (int k = 0; k < LANES; k++)
      write_lane(k, random_lane(1'b0));
    sync_commands();
    far  = driven_count() + 100000;
    mask = 4'b1011;
    send_arm_expect(far, mask, STATUS_OK);
    sync_commands();
    wait_cfg_edges(8);
    unit = make_unit('{command_header(OPCODE_WRITE, ADDRESS_LANE + 2 * LANE_STRIDE + OFFSET_PHASE, 1), 32'h1234_5678});
    unit.expected_status = STATUS_BUSY;
    send(unit);
    send_arm_expect(far + 7, 4'hf, STATUS_BUSY);
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_PENDING, 32'hffff_ffff);
    send_read_expect(ADDRESS_APPLY_LO, STATUS_OK, 32'(far), 32'hffff_ffff);
    send_read_expect(ADDRESS_APPLY_HI, STATUS_OK, {12'd0, mask, 16'(far >> 32)}, 32'hffff_ffff);
    for (int k = 0; k < LANES; k++) begin
      send_read(ADDRESS_LANE + LANE_STRIDE * k, 4);
      send_read(ADDRESS_LANE + LANE_STRIDE * k + 4, 4);
    end
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (1 << 8) | OUTCOME_APPLIED, 32'hffff_ffff);
    send_read(ADDRESS_COUNT_LO, 2);
    sync_commands();

    // Each flag event is returned by exactly one of two reads
    gap_percent[0] = 50;
    wait_core_edges(200);
    gap_percent[0] = 0;
    wait_core_edges(60);
    send_read_expect(ADDRESS_FLAGS, STATUS_OK, 1 << FLAG_GAP, 1 << FLAG_GAP);
    send_read_expect(ADDRESS_FLAGS, STATUS_OK, 0, 1 << FLAG_GAP);
    sync_commands();

    // Core reset while the update is pending, with commands inside it
    fork
      core_reset_at($realtime + 3.0, 600.0);
      begin
        #250;
        send_arm_expect(far, 4'hf, STATUS_CORE_RESET);
        send_read_expect(ADDRESS_COUNT_LO, STATUS_CORE_RESET, 0, 0);
        send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_CORE_RESET, 32'hffff_ffff);
        send_read(ADDRESS_LANE + LANE_STRIDE, 4);
      end
    join
    sync_commands();
    wait_core_edges(40);
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_ABORTED, 32'hffff_ffff);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, 0, 32'hffff_ffff);
    send_read(ADDRESS_OUTCOME, 4);
    send_read_expect(ADDRESS_APPLY_LO, STATUS_OK, 32'(far), 32'hffff_ffff);
    for (int k = 0; k < LANES; k++)
      send_read(ADDRESS_LANE + LANE_STRIDE * k, 4);
    sync_commands();

    // A fresh update after the abort
    for (int k = 0; k < LANES; k++)
      gap_percent[k] = 2;
    random_update(4'hf, 300, 1'b0, apply);
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_PENDING, 32'hffff_ffff);
    sync_commands();
    wait_until_count(apply + 60);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (1 << 8) | OUTCOME_APPLIED, 32'hffff_ffff);
    sync_commands();

    // Apply count already passed: applied late
    for (int k = 0; k < LANES; k++)
      write_lane(k, random_lane(1'b0));
    sync_commands();
    send_arm_expect(driven_count() - 20, 4'b0101, STATUS_OK);
    sync_commands();
    wait_core_edges(80);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (2 << 8) | OUTCOME_LATE, 32'hffff_ffff);
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_IDLE, 32'hffff_ffff);
    sync_commands();

    // Half the count range ahead or more reads as late
    for (int k = 0; k < LANES; k++)
      write_lane(k, random_lane(1'b0));
    sync_commands();
    send_arm_expect(driven_count() + COUNT_HALF + 400, 4'b1110, STATUS_OK);
    sync_commands();
    wait_core_edges(80);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (3 << 8) | OUTCOME_LATE, 32'hffff_ffff);
    sync_commands();

    // Just under half the range ahead is on time, so it stays pending
    send_arm_expect(driven_count() + COUNT_HALF - 400, 4'b0011, STATUS_OK);
    sync_commands();
    wait_core_edges(80);
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_PENDING, 32'hffff_ffff);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (3 << 8) | OUTCOME_LATE, 32'hffff_ffff);
    sync_commands();
    core_reset_at($realtime + 5.0, RESET_LENGTH);
    wait_core_edges(view_latency + 8);

    // 200 counts past a COUNT_LO read, sent at once, is on time
    for (int k = 0; k < LANES; k++)
      write_lane(k, random_lane(1'b0));
    unit = read_unit(ADDRESS_COUNT_LO, 1);
    send(unit);
    sync_commands();
    send_arm_expect(count_of(unit.first_edge) + 200, 4'hf, STATUS_OK);
    sync_commands();
    wait_core_edges(260);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, (1 << 8) | OUTCOME_APPLIED, 32'hffff_ffff);
    sync_commands();

    // Core reset against the apply strobe: nothing is applied
    for (int offset = -4; offset <= 4; offset++) begin
      random_update(4'hf, 250, 1'b0, apply);
      core_reset_in_cycle(apply - APPLY_LEAD + offset);
      send_read_expect(ADDRESS_OUTCOME, STATUS_OK, 0, 32'hffff_ffff);
      send_read(ADDRESS_ARM_STATUS, 1);
      sync_commands();
    end
    wait_core_edges(100);
  endtask

  // Core reset falling inside the core cycle that follows the capture of x(count)
  task automatic core_reset_in_cycle(longint count);
    wait_until_count(count + 1);
    core_reset_at($realtime + 0.4 + real'($urandom % 1000) * (core_period - 3.0) / 1000.0, RESET_LENGTH);
    wait_core_edges(view_latency + 8);
  endtask

  // ---------------------------------------------------------------------------
  // Malformed packets and resets inside packets
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] with_parity(logic [31:0] word);
    word[0] = odd_parity_bit(word[31:1]);
    return word;
  endfunction

  function automatic logic [31:0] raw_header(int marker, int opcode, int address, int count, int reserved);
    return with_parity({8'(marker), 4'(opcode), 12'(address), 4'(count), 3'(reserved), 1'b0});
  endfunction

  // One malformed packet, then a read-back of what it must not have changed
  function automatic void malformed(logic [31:0] words [$], int last_at, int error_opcode, int check_address, int check_count);
    bit lasts [$];
    foreach (words[i])
      lasts.push_back(i == last_at);
    send_malformed(words, lasts, error_opcode);
    send_read(check_address, check_count);
    send_read_expect(ADDRESS_ID, STATUS_OK, ID_VALUE, 32'hffff_ffff);
  endfunction

  task automatic test_packets();
    int     lane0, lane1, lane2, lane3;
    logic [31:0] data;
    CommandUnit unit;
    reset_both(RESET_LENGTH);
    for (int k = 0; k < LANES; k++)
      gap_percent[k] = 1;
    for (int k = 0; k < LANES; k++)
      write_lane(k, random_lane(1'b0));
    sync_commands();
    lane0 = ADDRESS_LANE;
    lane1 = ADDRESS_LANE + LANE_STRIDE;
    lane2 = ADDRESS_LANE + 2 * LANE_STRIDE;
    lane3 = ADDRESS_LANE + 3 * LANE_STRIDE;
    data  = 32'h5A5A_0F0F;

    // Header faults
    malformed('{raw_header('hA4, OPCODE_WRITE, lane0, 1, 0), data}, 1, 0, lane0, 4);
    malformed('{raw_header('h25, OPCODE_READ, ADDRESS_ID, 1, 0)}, 0, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_WRITE, lane1 + 5, 1, 0) ^ 32'h1, data}, 1, 0, lane1 + 4, 4);
    malformed('{raw_header('hA5, OPCODE_READ, ADDRESS_OUTCOME, 2, 0) ^ 32'h1}, 0, 0, ADDRESS_ID, 4);
    malformed('{raw_header('hA5, 0, lane2, 1, 0), data}, 1, 0, lane2, 4);
    malformed('{raw_header('hA5, 4, lane2, 1, 0)}, 0, 0, lane2, 4);
    malformed('{raw_header('hA5, 15, 0, 2, 0), data, data}, 2, 0, ADDRESS_ARM_STATUS, 3);
    malformed('{raw_header('hA5, OPCODE_READ, ADDRESS_ID, 0, 0)}, 0, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_READ, lane0, 5, 0)}, 0, 0, lane0, 4);
    malformed('{raw_header('hA5, OPCODE_WRITE, lane3, 0, 0)}, 0, 0, lane3, 4);
    malformed('{raw_header('hA5, OPCODE_WRITE, lane3, 5, 0), data, data, data, data, data}, 5, 0, lane3, 4);
    malformed('{raw_header('hA5, OPCODE_ARM, 0, 1, 0), data}, 1, 0, ADDRESS_ARM_STATUS, 3);
    malformed('{raw_header('hA5, OPCODE_ARM, 0, 3, 0), data, 32'h0, data}, 3, 0, ADDRESS_ARM_STATUS, 3);
    malformed('{raw_header('hA5, OPCODE_READ, ADDRESS_ID, 1, 1)}, 0, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_WRITE, lane0 + 7, 1, 4), data}, 1, 0, lane0 + 4, 4);
    malformed('{raw_header('hA5, OPCODE_ARM, 0, 2, 2), 32'h0000_0100, 32'h000f_0000}, 2, 0, ADDRESS_ARM_STATUS, 3);

    // Addresses outside the map
    malformed('{raw_header('hA5, OPCODE_READ, 'h004, 1, 0)}, 0, 0, ADDRESS_ID, 4);
    malformed('{raw_header('hA5, OPCODE_READ, ADDRESS_APPLY_HI, 2, 0)}, 0, 0, ADDRESS_APPLY_HI, 1);
    malformed('{raw_header('hA5, OPCODE_READ, 'h00f, 1, 0)}, 0, 0, ADDRESS_OUTCOME, 4);
    malformed('{raw_header('hA5, OPCODE_READ, ADDRESS_FLAGS, 2, 0)}, 0, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_READ, lane0 + 8, 1, 0)}, 0, 0, lane0 + 4, 4);
    malformed('{raw_header('hA5, OPCODE_READ, lane3 + 6, 3, 0)}, 0, 0, lane3 + 4, 4);
    malformed('{raw_header('hA5, OPCODE_READ, 'h140, 1, 0)}, 0, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_READ, 'h0ff, 1, 0)}, 0, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_READ, 'hfff, 4, 0)}, 0, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_WRITE, lane1 + 6, 3, 0), data, data, data}, 3, 0, lane1 + 4, 4);
    malformed('{raw_header('hA5, OPCODE_WRITE, 'h020, 1, 0), data}, 1, 0, ADDRESS_ID, 1);
    malformed('{raw_header('hA5, OPCODE_ARM, 1, 2, 0), 32'h0000_0100, 32'h000f_0000}, 2, 0, ADDRESS_ARM_STATUS, 3);

    // Read-only registers
    malformed('{raw_header('hA5, OPCODE_WRITE, ADDRESS_ID, 1, 0), data}, 1, 0, ADDRESS_ID, 4);
    malformed('{raw_header('hA5, OPCODE_WRITE, ADDRESS_APPLY_LO, 2, 0), data, data}, 2, 0, ADDRESS_ID, 4);
    malformed('{raw_header('hA5, OPCODE_WRITE, ADDRESS_OUTCOME, 1, 0), data}, 1, 0, ADDRESS_OUTCOME, 1);
    malformed('{raw_header('hA5, OPCODE_WRITE, ADDRESS_FLAGS, 1, 0), data}, 1, 0, ADDRESS_COUNT_LO, 1);

    // TLAST early
    malformed('{command_header(OPCODE_WRITE, lane2, 3), data, data}, 2, OPCODE_WRITE, lane2, 4);
    malformed('{command_header(OPCODE_WRITE, lane2 + 7, 1)}, 0, OPCODE_WRITE, lane2 + 4, 4);
    malformed('{command_header(OPCODE_ARM, 0, 2)}, 0, OPCODE_ARM, ADDRESS_ARM_STATUS, 3);
    malformed('{command_header(OPCODE_ARM, 0, 2), 32'h0000_0100}, 1, OPCODE_ARM, ADDRESS_ARM_STATUS, 3);

    // TLAST late
    malformed('{command_header(OPCODE_READ, ADDRESS_ID, 1), data}, 1, OPCODE_READ, ADDRESS_ID, 1);
    malformed('{command_header(OPCODE_READ, lane1, 4), data, data, data}, 3, OPCODE_READ, lane1, 4);
    malformed('{command_header(OPCODE_WRITE, lane3 + 2, 2), data, data, data}, 3, OPCODE_WRITE, lane3, 4);
    malformed('{command_header(OPCODE_ARM, 0, 2), 32'h0000_0100, 32'h000f_0000, data}, 3, OPCODE_ARM, ADDRESS_ARM_STATUS, 3);
    sync_commands();

    // Config reset after each beat of a command
    for (int beat = 0; beat < 5; beat++) begin
      unit = make_unit('{command_header(OPCODE_WRITE, ADDRESS_LANE + LANE_STRIDE * (beat % 4), 4),
                         32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)});
      send(unit);
      while (unit.accepted <= beat)
        next_cfg_edge();
      cfg_reset_at($realtime + 1.0, RESET_LENGTH);
      wait_cfg_edges(3);
      send_read(ADDRESS_LANE + LANE_STRIDE * (beat % 4), 4);
      send_read_expect(ADDRESS_ID, STATUS_OK, ID_VALUE, 32'hffff_ffff);
      write_lane(beat % 4, random_lane(1'b0));
      send_read(ADDRESS_LANE + LANE_STRIDE * (beat % 4), 4);
      sync_commands();
    end

    // Config reset while each beat of a response waits
    for (int beat = 0; beat < 5; beat++) begin
      response_allowance = beat;
      send_read(ADDRESS_LANE + LANE_STRIDE * (beat % 4), 4);
      while (!(rsp_tvalid === 1'b1 && response_words.size() == beat))
        next_cfg_edge();
      wait_cfg_edges(2);
      cfg_reset_at($realtime + 1.0, RESET_LENGTH);
      response_allowance = -1;
      wait_cfg_edges(3);
      send_read_expect(ADDRESS_ID, STATUS_OK, ID_VALUE, 32'hffff_ffff);
      send_read(ADDRESS_LANE + LANE_STRIDE * (beat % 4), 4);
      write_lane(beat % 4, random_lane(1'b0));
      send_read(ADDRESS_LANE + LANE_STRIDE * (beat % 4), 4);
      sync_commands();
    end

    // Responses held back: commands stall and none is lost
    rsp_hold = 1'b1;
    send_read_expect(ADDRESS_ID, STATUS_OK, ID_VALUE, 32'hffff_ffff);
    write_lane(0, random_lane(1'b0));
    send_read(ADDRESS_LANE, 4);
    send_read(ADDRESS_OUTCOME, 4);
    send_read(ADDRESS_LANE + 4, 4);
    send_read(ADDRESS_ARM_STATUS, 3);
    wait_cfg_edges(100);
    if (send_queue.size() == 0 && !unit_active)
      fail("every command was taken while the responses were held back");
    rsp_hold = 1'b0;
    sync_commands();

    // Random back-pressure and gaps in the command stream
    cmd_gap_percent   = 30;
    rsp_stall_percent = 40;
    repeat (40) begin
      random_read();
      if ($urandom % 2 == 0)
        write_lane($urandom % 4, random_lane(1'b0));
    end
    sync_commands();
    cmd_gap_percent   = 0;
    rsp_stall_percent = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets alone, together and inside crossings
  // ---------------------------------------------------------------------------

  // An update whose delay reaches back to sample 0, so that the capture edge shows
  task automatic first_sample_update();
    lane_state_t values [LANES];
    longint      apply;
    int          lane;
    lane  = $urandom % LANES;
    apply = driven_count() + 300;
    for (int k = 0; k < LANES; k++) begin
      values[k]        = random_lane(1'b0);
      values[k].enable = 1'b1;
    end
    values[lane].delay     = (64'(apply) << 53) | (64'd1 << 51);
    values[lane].rate      = '0;
    values[lane].gain      = 12'd1500;
    for (int k = 0; k < LANES; k++)
      write_lane(k, values[k]);
    sync_commands();
    send_arm_expect(apply, 4'hf, STATUS_OK);
    sync_commands();
    wait_until_count(apply + 8);
  endtask

  function automatic void read_shadows_zero();
    CommandUnit unit;
    for (int k = 0; k < LANES; k++)
      for (int half = 0; half < 2; half++) begin
        unit                 = read_unit(ADDRESS_LANE + LANE_STRIDE * k + 4 * half, 4);
        unit.expected_status = STATUS_OK;
        repeat (4) begin
          unit.expected_data.push_back(32'h0);
          unit.expected_mask.push_back(32'hffff_ffff);
        end
        send(unit);
      end
    send_read_expect(ADDRESS_APPLY_LO, STATUS_OK, 0, 32'hffff_ffff);
    send_read_expect(ADDRESS_APPLY_HI, STATUS_OK, 0, 32'hffff_ffff);
  endfunction

  // Delays that reach before sample 0, where the buffers still hold the last epoch's samples
  task automatic deep_history_update();
    lane_state_t values [LANES];
    longint      apply;
    apply = driven_count() + 300;
    for (int k = 0; k < LANES; k++) begin
      values[k]        = random_lane(1'b0);
      values[k].enable = 1'b1;
      values[k].gain   = 12'd1200;
      values[k].rate   = 64'(-(longint'($urandom % 4096) << 40));
      values[k].delay  = ({53'd0, 11'(apply - 6 + k * 600 + $urandom % 200)} << 53) | (random64() >> 11);
      if (values[k].delay > DELAY_MAX)
        values[k].delay = DELAY_MAX;
    end
    program_update(values, 4'hf, apply - driven_count(), apply);
    wait_until_count(apply + 200);
  endtask

  task automatic core_state_after_reset();
    wait_core_edges(view_latency + 8);
    send_read_expect(ADDRESS_OUTCOME, STATUS_OK, 0, 32'hffff_ffff);
    send_read_expect(ADDRESS_FLAGS, STATUS_OK, 0, 32'h0000_1ff0);
    send_read(ADDRESS_COUNT_LO, 2);
    send_read(ADDRESS_ARM_STATUS, 1);
    sync_commands();
  endtask

  task automatic test_resets();
    CommandUnit unit;
    longint     header_edge;
    reset_both(RESET_LENGTH);

    for (int round = 0; round < 2; round++) begin
      // Core reset alone, with commands across it, after the buffers have filled
      random_state(round == 0 ? 2200 : 200 + $urandom % 200);
      fork
        core_reset_at($realtime + real'($urandom % 40), RESET_LENGTH);
        repeat (8) begin
          random_read();
          wait_cfg_edges(1 + $urandom % 3);
        end
      join
      sync_commands();
      core_state_after_reset();
      if (round == 0)
        deep_history_update();
      else
        first_sample_update();

      // Config reset alone, with the next command waiting through it
      random_state(200 + $urandom % 200);
      repeat (6)
        random_read();
      hold_valid_in_reset = 1'b1;
      cfg_reset_at($realtime + real'($urandom % 60), RESET_LENGTH);
      send_read_expect(ADDRESS_ID, STATUS_OK, ID_VALUE, 32'hffff_ffff);
      wait_cfg_edges(4);
      hold_valid_in_reset = 1'b0;
      if (first_accept_edge != FIRST_ACCEPT)
        fail($sformatf("the first command word after the config reset was taken at config edge %0d, not %0d",
                       first_accept_edge, FIRST_ACCEPT));
      read_shadows_zero();
      send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_IDLE, 32'hffff_ffff);
      sync_commands();

      // Both together
      random_state(200 + $urandom % 200);
      reset_both(RESET_LENGTH);
      read_shadows_zero();
      sync_commands();
      core_state_after_reset();
      first_sample_update();
    end

    // Core reset in each core cycle of a status snapshot
    random_state(200);
    for (int offset = 0; offset < 40; offset++) begin
      unit = read_unit(ADDRESS_OUTCOME, 4);
      send(unit);
      while (!unit.started)
        next_core_edge();
      header_edge = abs_edge;
      while (abs_edge < header_edge + offset)
        next_core_edge();
      core_reset_at($realtime + 0.5 + real'($urandom % 1000) * (core_period - 1.5) / 1000.0, RESET_LENGTH);
      sync_commands();
      wait_core_edges(view_latency + 8);
      unit = read_unit(ADDRESS_OUTCOME, 4);
      unit.expected_status = STATUS_OK;
      send(unit);
      sync_commands();
    end

    // Config reset in each config cycle of a status snapshot
    for (int offset = 0; offset < 16; offset++) begin
      unit = read_unit(ADDRESS_OUTCOME, 4);
      send(unit);
      while (!unit.started)
        next_cfg_edge();
      wait_cfg_edges(offset);
      cfg_reset_at($realtime + 1.0, RESET_LENGTH);
      wait_cfg_edges(3);
      unit = read_unit(ADDRESS_OUTCOME, 4);
      unit.expected_status = STATUS_OK;
      send(unit);
      send_read(ADDRESS_COUNT_LO, 1);
      sync_commands();
    end
    random_state(200);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in live traffic, clear of every clock edge
  // ---------------------------------------------------------------------------

  localparam real EDGE_CLEARANCE = 1.0;

  // Fall and release both at least EDGE_CLEARANCE from every edge of both clocks
  function automatic real clear_fall(real earliest, real spread);
    return safe_time(earliest + real'($urandom % 1000) * spread / 1000.0, EDGE_CLEARANCE);
  endfunction

  task automatic live_core_reset();
    lane_state_t values [LANES];
    longint      apply;
    real         fall;
    for (int k = 0; k < LANES; k++) begin
      values[k]        = random_lane(1'b0);
      values[k].enable = 1'b1;
      gap_percent[k]   = 0;
    end
    program_update(values, 4'hf, 200, apply);
    wait_until_count(apply + 40);

    // Samples stream, the output is valid and reads cross the reset
    fall = clear_fall($realtime, core_period);
    fork
      core_reset_at(fall, RESET_LENGTH);
      begin
        #(fall - $realtime - 0.05);
        if (m_axis_tvalid !== 1'b1)
          fail("bench: m_axis_tvalid was low when rst_core_n fell");
      end
      repeat (8) begin
        random_read();
        wait_cfg_edges(1 + $urandom % 3);
      end
    join
    sync_commands();

    // x(0) is the sample captured at CAPTURE_EDGE after the release
    core_state_after_reset();
    first_sample_update();
  endtask

  // Place 0: inside a multi-word WRITE. Place 1: inside a held READ response.
  // Place 2: inside a long packet's discard while its ERROR response is held,
  // so that cmd_tready and the response are both up at the fall.
  task automatic live_cfg_reset(int place);
    CommandUnit unit;
    int         lane;
    real        fall;
    lane = $urandom % LANES;
    case (place)
      0: begin
        unit = make_unit('{command_header(OPCODE_WRITE, ADDRESS_LANE + LANE_STRIDE * lane, 4),
                           32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)});
        send(unit);
        while (unit.accepted < 2)
          next_cfg_edge();
      end
      1: begin
        write_lane(lane, random_lane(1'b0));
        sync_commands();
        response_allowance = 2;
        send_read(ADDRESS_LANE + LANE_STRIDE * lane, 4);
        while (!(rsp_tvalid === 1'b1 && response_words.size() == 2))
          next_cfg_edge();
      end
      default: begin
        response_allowance = 0;
        unit = new();
        unit.add(command_header(OPCODE_WRITE, ADDRESS_LANE + LANE_STRIDE * lane, 1), 1'b0);
        for (int i = 0; i < 6; i++)
          unit.add(32'($urandom), i == 5);
        unit.malformed    = 1'b1;
        unit.error_opcode = OPCODE_WRITE;
        send(unit);
        while (!(rsp_tvalid === 1'b1 && unit.accepted >= 3))
          next_cfg_edge();
      end
    endcase

    // The next command waits through the reset for the first edge that can take it
    fall = clear_fall($realtime + 0.9, 7.0);
    fork
      cfg_reset_at(fall, RESET_LENGTH);
      begin
        #(fall - $realtime - 0.05);
        if (place != 1 && cmd_tready !== 1'b1 || place != 0 && rsp_tvalid !== 1'b1)
          fail($sformatf("bench: the config reset missed place %0d", place));
        #0.1;
        hold_valid_in_reset = 1'b1;
        send_read_expect(ADDRESS_ID, STATUS_OK, ID_VALUE, 32'hffff_ffff);
      end
    join
    response_allowance = -1;
    wait_cfg_edges(FIRST_ACCEPT + 1);
    hold_valid_in_reset = 1'b0;
    if (first_accept_edge != FIRST_ACCEPT)
      fail($sformatf("the first command word after the config reset was taken at config edge %0d, not %0d",
                     first_accept_edge, FIRST_ACCEPT));

    // Cleared shadows, an idle update state and a working parser
    read_shadows_zero();
    send_read_expect(ADDRESS_ARM_STATUS, STATUS_OK, ARM_IDLE, 32'hffff_ffff);
    write_lane(lane, random_lane(1'b0));
    send_read(ADDRESS_LANE + LANE_STRIDE * lane, 4);
    send_read(ADDRESS_LANE + LANE_STRIDE * lane + 4, 4);
    sync_commands();
  endtask

  task automatic test_livereset();
    reset_both(RESET_LENGTH);
    for (int round = 0; round < 2; round++) begin
      live_core_reset();
      for (int place = 0; place < 3; place++)
        live_cfg_reset(place);
    end
    random_state(200);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic: updates, enables, limits, gaps and back-pressure
  // ---------------------------------------------------------------------------

  // Two lanes at full gain drive one output component at a time into its limit
  task automatic saturation_stage();
    lane_state_t values [LANES];
    longint      apply;
    logic [15:0] patterns [4];
    patterns = '{16'h007f, 16'h0080, 16'h7f00, 16'h8000};
    for (int k = 0; k < LANES; k++) begin
      values[k]           = '0;
      values[k].delay     = 64'd20 << 53;
      values[k].gain      = 12'hfff;
      values[k].enable    = k < 2;
      fixed_value[k]      = 16'h0000;
    end
    program_update(values, 4'hf, 200, apply);
    fixed_samples = 1'b1;
    wait_until_count(apply + 40);
    send_read(ADDRESS_FLAGS, 1);
    sync_commands();
    foreach (patterns[i]) begin
      for (int k = 0; k < LANES; k++)
        fixed_value[k] = patterns[i];
      wait_core_edges(60);
      send_read_expect(ADDRESS_FLAGS, STATUS_OK, 1 << FLAG_SATURATION, 1 << FLAG_SATURATION);
      sync_commands();
      for (int k = 0; k < LANES; k++)
        fixed_value[k] = 16'h0000;
      wait_core_edges(60);
      send_read(ADDRESS_FLAGS, 1);
      sync_commands();
      wait_core_edges(20);
      send_read_expect(ADDRESS_FLAGS, STATUS_OK, 0, 1 << FLAG_SATURATION);
      sync_commands();
    end
    fixed_samples = 1'b0;
  endtask

  // Each update moves every lane to a new word with the apply count at 2 or 6
  // modulo 8, where the refetch for that count meets the write slot of the
  // odd or the even bank and waits one cycle. Its word then reaches the tap
  // select with no cycle to spare. Delays of 8k + 4.5 samples take all four
  // taps of that window from the word, each with a nonzero weight, and a gain
  // of 682 keeps one input step visible in the output without saturating.
  task automatic refetch_stage();
    lane_state_t values [LANES];
    longint      apply;
    int          apply_phase [4];
    int          whole [4][LANES];
    apply_phase = '{2, 6, 2, 6};
    whole       = '{'{20, 92, 164, 236}, '{44, 116, 188, 260}, '{28, 100, 172, 244}, '{52, 124, 196, 276}};

    // A random round can leave an ARM pending far ahead, which would refuse
    // these updates, so the stage starts from reset.
    reset_both(RESET_LENGTH);
    for (int k = 0; k < LANES; k++)
      gap_percent[k] = 0;

    foreach (apply_phase[i]) begin
      for (int k = 0; k < LANES; k++) begin
        values[k]           = '0;
        values[k].delay     = (64'(whole[i][k]) << 53) | (64'd1 << 52);
        values[k].phase     = 32'(k) << 30;
        values[k].frequency = 32'h0040_0000;
        values[k].gain      = 12'd682;
        values[k].enable    = 1'b1;
        write_lane(k, values[k]);
      end
      sync_commands();
      apply = driven_count() + 200;
      while (apply % 8 != apply_phase[i])
        apply++;
      send_arm(apply, 4'hf);
      sync_commands();
      wait_until_count(apply + 60);
    end
  endtask

  task automatic test_traffic();
    longint apply;
    int     choice;
    reset_both(RESET_LENGTH);
    saturation_stage();
    for (int k = 0; k < LANES; k++)
      gap_percent[k] = $urandom % 6;
    cmd_gap_percent   = 25;
    rsp_stall_percent = 30;
    for (int round = 0; round < 10; round++) begin
      choice = $urandom % 8;
      if (choice == 0) begin
        for (int k = 0; k < LANES; k++)
          write_lane(k, random_lane(1'b1));
        sync_commands();
        send_arm(driven_count() - longint'($urandom % 50), 4'($urandom));
        sync_commands();
        apply = driven_count();
      end
      else if (choice == 1) begin
        for (int k = 0; k < LANES; k++)
          write_lane(k, random_lane(1'b1));
        sync_commands();
        send_arm(driven_count() + COUNT_HALF + longint'($urandom % 1000), 4'($urandom));
        sync_commands();
        apply = driven_count();
      end
      else
        random_update(4'($urandom), 150 + $urandom % 400, 1'b1, apply);
      while (driven_count() < apply + 30 + $urandom % 200) begin
        random_read();
        if ($urandom % 4 == 0)
          send_read(ADDRESS_FLAGS, 1);
        if ($urandom % 4 == 0)
          write_lane($urandom % 4, random_lane(1'b1));
        wait_cfg_edges(4 + $urandom % 12);
      end
      sync_commands();
    end
    refetch_stage();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // One process per test keeps each compiled function small
  bit test_done = 1'b0;

  task automatic wait_start();
    #1;
    wait_core_edges(2);
  endtask

  initial begin
    wait_start();
    if (!(test_name inside {"stream", "workload", "update", "frac", "limits", "gaps", "cfgreset", "arm", "packets",
                            "resets", "livereset", "traffic"}))
      fail($sformatf("no test named %s", test_name));
  end

  initial begin
    wait_start();
    if (test_name inside {"stream", "workload", "update", "frac", "limits", "gaps"}) begin
      test_case(test_name);
      test_done = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "cfgreset") begin
      test_cfgreset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "arm") begin
      test_arm();
      test_done = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "packets") begin
      test_packets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "livereset") begin
      test_livereset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "traffic") begin
      test_traffic();
      test_done = 1'b1;
    end
  end

  // Drain: every response answered, every output judged, every deferred check run
  always @(posedge test_done) begin
    wait_core_edges(MODEL_LAG + 40);
    sync_commands();
    model_advance_to(abs_edge);
    run_deferred(1'b1);
    finish_run();
  end

endmodule


