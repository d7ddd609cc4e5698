// =============================================================================
// fdc_tb_pkg.sv : testbench constants, reference arithmetic and records
// =============================================================================

package fdc_tb_pkg;

  // ===========================================================================
  // Design constants
  // ===========================================================================

  localparam int          LANES          = 4;
  localparam int          FRAC_BITS      = 6;
  localparam int          APPLY_LEAD     = 14;
  localparam int          OUTPUT_LATENCY = 7;
  localparam logic [63:0] DELAY_MIN      = 64'd16 << 53;
  localparam logic [63:0] DELAY_MAX      = 64'd2032 << 53;
  localparam longint      RATE_MAX       = (64'sd1 <<< 58) - 64'sd1;
  localparam longint      COUNT_MODULUS  = 64'sd1 <<< 48;
  localparam longint      COUNT_HALF     = 64'sd1 <<< 47;

  // Reset order in edges of the domain's own clock: the first two count from
  // the fall, the last two from the release
  localparam int          CLOSE_EDGE     = 2;
  localparam int          RESET_EDGE     = 3;
  localparam int          CAPTURE_EDGE   = 4;
  localparam int          FIRST_ACCEPT   = 4;
  localparam int          FIRST_OUTPUT   = CAPTURE_EDGE + OUTPUT_LATENCY;

  // Register map
  localparam int          ADDRESS_ID         = 'h000;
  localparam int          ADDRESS_ARM_STATUS = 'h001;
  localparam int          ADDRESS_APPLY_LO   = 'h002;
  localparam int          ADDRESS_APPLY_HI   = 'h003;
  localparam int          ADDRESS_OUTCOME    = 'h010;
  localparam int          ADDRESS_COUNT_LO   = 'h011;
  localparam int          ADDRESS_COUNT_HI   = 'h012;
  localparam int          ADDRESS_FLAGS      = 'h013;
  localparam int          ADDRESS_LANE       = 'h100;
  localparam int          LANE_STRIDE        = 'h10;
  localparam int          LANE_REGISTERS     = 8;
  localparam logic [31:0] ID_VALUE           = 32'h4644_4301;

  // Lane register offsets
  localparam int          OFFSET_DELAY_LO    = 0;
  localparam int          OFFSET_DELAY_HI    = 1;
  localparam int          OFFSET_RATE_LO     = 2;
  localparam int          OFFSET_RATE_HI     = 3;
  localparam int          OFFSET_RATE_CHANGE = 4;
  localparam int          OFFSET_PHASE       = 5;
  localparam int          OFFSET_FREQUENCY   = 6;
  localparam int          OFFSET_GAIN        = 7;

  // Packet fields
  localparam logic [7:0]  COMMAND_MARKER     = 8'hA5;
  localparam logic [7:0]  RESPONSE_MARKER    = 8'h5A;
  localparam int          OPCODE_WRITE       = 1;
  localparam int          OPCODE_READ        = 2;
  localparam int          OPCODE_ARM         = 3;
  localparam int          STATUS_OK          = 0;
  localparam int          STATUS_ERROR       = 1;
  localparam int          STATUS_BUSY        = 2;
  localparam int          STATUS_CORE_RESET  = 3;

  // Status register values
  localparam int          ARM_IDLE           = 0;
  localparam int          ARM_PENDING        = 1;
  localparam int          ARM_ABORTED        = 2;
  localparam int          ARM_CORE_RESET     = 3;
  localparam int          OUTCOME_NONE       = 0;
  localparam int          OUTCOME_APPLIED    = 1;
  localparam int          OUTCOME_LATE       = 2;
  localparam int          OUTCOME_DROPPED    = 3;

  // Flag bits
  localparam int          FLAG_GAP           = 0;
  localparam int          FLAG_DELAY         = 4;
  localparam int          FLAG_RATE          = 8;
  localparam int          FLAG_SATURATION    = 12;

  // ===========================================================================
  // Lane state
  // ===========================================================================

  typedef struct packed {
    logic [63:0] delay;
    logic [63:0] rate;
    logic [31:0] rate_change;
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [11:0] gain;
    logic        enable;
  } lane_state_t;

  function automatic lane_state_t lane_reset_state();
    lane_state_t state;
    state             = '0;
    state.delay       = DELAY_MIN;
    return state;
  endfunction

  function automatic logic [31:0] lane_register_read(lane_state_t state, int offset);
    case (offset)
      OFFSET_DELAY_LO:    return state.delay[31:0];
      OFFSET_DELAY_HI:    return state.delay[63:32];
      OFFSET_RATE_LO:     return state.rate[31:0];
      OFFSET_RATE_HI:     return state.rate[63:32];
      OFFSET_RATE_CHANGE: return state.rate_change;
      OFFSET_PHASE:       return state.phase;
      OFFSET_FREQUENCY:   return state.frequency;
      default:            return {15'd0, state.enable, 4'd0, state.gain};
    endcase
  endfunction

  function automatic lane_state_t lane_register_write(lane_state_t state, int offset, logic [31:0] value);
    lane_state_t result;
    result = state;
    case (offset)
      OFFSET_DELAY_LO:    result.delay[31:0]  = value;
      OFFSET_DELAY_HI:    result.delay[63:32] = value;
      OFFSET_RATE_LO:     result.rate[31:0]   = value;
      OFFSET_RATE_HI:     result.rate[63:32]  = value;
      OFFSET_RATE_CHANGE: result.rate_change  = value;
      OFFSET_PHASE:       result.phase        = value;
      OFFSET_FREQUENCY:   result.frequency    = value;
      default: begin
        result.gain   = value[11:0];
        result.enable = value[16];
      end
    endcase
    return result;
  endfunction

  // ===========================================================================
  // Accumulator clamps
  // ===========================================================================

  // Sums are formed at 66 bits so that nothing wraps before the clamp
  function automatic logic [63:0] clamp_delay(logic signed [65:0] sum, output bit clamped);
    clamped = 1'b0;
    if (sum < $signed({2'b00, DELAY_MIN})) begin
      clamped = 1'b1;
      return DELAY_MIN;
    end
    if (sum > $signed({2'b00, DELAY_MAX})) begin
      clamped = 1'b1;
      return DELAY_MAX;
    end
    return sum[63:0];
  endfunction

  function automatic logic [63:0] clamp_rate(logic signed [65:0] sum, output bit clamped);
    logic signed [65:0] limit;
    limit   = 66'(RATE_MAX);
    clamped = 1'b0;
    if (sum > limit) begin
      clamped = 1'b1;
      return limit[63:0];
    end
    if (sum < -limit) begin
      clamped = 1'b1;
      return 64'(-RATE_MAX);
    end
    return sum[63:0];
  endfunction

  // ===========================================================================
  // Farrow interpolator
  // ===========================================================================

  function automatic int horner_step(int coefficient, int value, int mu);
    return coefficient + ((value * mu + (1 << (FRAC_BITS - 1))) >>> FRAC_BITS);
  endfunction

  function automatic int farrow(int p, int q, int u, int v, int mu);
    int a3, a2, a1, a0, h2, h1;
    a3 = -p + 3 * q - 3 * u + v;
    a2 = 3 * p - 6 * q + 3 * u;
    a1 = -2 * p - 3 * q + 6 * u - v;
    a0 = 6 * q;
    h2 = horner_step(a2, a3, mu);
    h1 = horner_step(a1, h2, mu);
    return horner_step(a0, h1, mu);
  endfunction

  // ===========================================================================
  // Rotation coefficient
  // ===========================================================================

  int quarter_wave [256];
  bit quarter_wave_ready = 1'b0;

  function automatic int sine_of(int index);
    int quadrant, offset;
    if (!quarter_wave_ready) begin
      for (int i = 0; i < 256; i++)
        quarter_wave[i] = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 1024.0) + 0.5));
      quarter_wave_ready = 1'b1;
    end
    quadrant = (index >> 8) & 3;
    offset   = index & 255;
    case (quadrant)
      0:       return quarter_wave[offset];
      1:       return quarter_wave[255 - offset];
      2:       return -quarter_wave[offset];
      default: return -quarter_wave[255 - offset];
    endcase
  endfunction

  // ===========================================================================
  // Output rounding
  // ===========================================================================

  function automatic logic [11:0] round_saturate(int sum, output bit saturated);
    int value;
    value     = (sum + 8) >>> 4;
    saturated = 1'b0;
    if (value > 2047) begin
      saturated = 1'b1;
      value     = 2047;
    end
    if (value < -2048) begin
      saturated = 1'b1;
      value     = -2048;
    end
    return value[11:0];
  endfunction

  function automatic int sample_i(logic [15:0] sample);
    return int'($signed(sample[7:0]));
  endfunction

  function automatic int sample_q(logic [15:0] sample);
    return int'($signed(sample[15:8]));
  endfunction

  // ===========================================================================
  // Packet words
  // ===========================================================================

  function automatic logic odd_parity_bit(logic [31:1] upper);
    return ~^upper;
  endfunction

  function automatic logic [31:0] command_header(int opcode, int address, int count);
    logic [31:0] word;
    word       = {COMMAND_MARKER, 4'(opcode), 12'(address), 4'(count), 3'b000, 1'b0};
    word[0]    = odd_parity_bit(word[31:1]);
    return word;
  endfunction

  function automatic logic [31:0] response_header(int opcode, int status, int count);
    logic [31:0] word;
    word       = {RESPONSE_MARKER, 4'(opcode), 4'(status), 4'(count), 11'd0, 1'b0};
    word[0]    = odd_parity_bit(word[31:1]);
    return word;
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_OK:         return "OK";
      STATUS_ERROR:      return "ERROR";
      STATUS_BUSY:       return "BUSY";
      default:           return "CORE_IN_RESET";
    endcase
  endfunction

  // Register classes by word address
  function automatic bit is_config_global(int address);
    return address >= ADDRESS_ID && address <= ADDRESS_APPLY_HI;
  endfunction

  function automatic bit is_core_register(int address);
    return address >= ADDRESS_OUTCOME && address <= ADDRESS_FLAGS;
  endfunction

  function automatic bit is_shadow(int address);
    return address >= ADDRESS_LANE && address < ADDRESS_LANE + LANES * LANE_STRIDE
           && (address & (LANE_STRIDE - 1)) < LANE_REGISTERS;
  endfunction

  function automatic bit in_map(int address);
    return is_config_global(address) || is_core_register(address) || is_shadow(address);
  endfunction

  // ===========================================================================
  // Command unit: the words of one packet as sent, and its timing
  // ===========================================================================

  class CommandUnit;
    logic [31:0] words [$];
    bit          lasts [$];
    bit          scripted;
    bit          malformed;
    int          error_opcode;
    int          opcode;
    int          address;
    int          count;
    longint      first_edge;
    longint      last_edge;
    bit          started;
    bit          complete;
    int          accepted;
    int          expected_status;
    logic [31:0] expected_data [$];
    logic [31:0] expected_mask [$];

    function new();
      scripted        = 1'b0;
      malformed       = 1'b0;
      error_opcode    = 0;
      opcode          = 0;
      address         = 0;
      count           = 0;
      first_edge      = -1;
      last_edge       = -1;
      started         = 1'b0;
      complete        = 1'b0;
      accepted        = 0;
      expected_status = -1;
    endfunction

    function void add(logic [31:0] word, bit last);
      words.push_back(word);
      lasts.push_back(last);
    endfunction

    function void decode();
      opcode  = int'(words[0][23:20]);
      address = int'(words[0][19:8]);
      count   = int'(words[0][7:4]);
    endfunction
  endclass

  // ===========================================================================
  // Update on its way to the lanes
  // ===========================================================================

  class PendingUpdate;
    longint      apply_at;
    int          code;
    logic [3:0]  mask;
    lane_state_t values [LANES];
  endclass

  // ===========================================================================
  // Hypothesis: one legal history of the core's lane state
  // ===========================================================================

  class Hypothesis;
    lane_state_t  lanes [LANES];
    PendingUpdate pending [$];
    int           outcome_count;
    // Outcome register history: value from low (possibly) and high (surely)
    int           history_value [$];
    longint       history_low [$];
    longint       history_high [$];

    function new();
      for (int k = 0; k < LANES; k++)
        lanes[k] = lane_reset_state();
      outcome_count = 0;
    endfunction

    function Hypothesis copy();
      Hypothesis other;
      other = new();
      for (int k = 0; k < LANES; k++)
        other.lanes[k] = lanes[k];
      other.pending       = pending;
      other.outcome_count = outcome_count;
      other.history_value = history_value;
      other.history_low   = history_low;
      other.history_high  = history_high;
      return other;
    endfunction

    function void record_outcome(int code, longint low, longint high);
      outcome_count = (outcome_count + 1) % 256;
      history_value.push_back((outcome_count << 8) | code);
      history_low.push_back(low);
      history_high.push_back(high);
      while (history_value.size() > 8) begin
        void'(history_value.pop_front());
        void'(history_low.pop_front());
        void'(history_high.pop_front());
      end
    endfunction

    // The last update, still in flight, becomes a drop by a config reset
    function void drop_last(longint low, longint high);
      void'(pending.pop_back());
      history_value[$] = (history_value[$] & ~3) | OUTCOME_DROPPED;
      history_low[$]   = low;
      history_high[$]  = high;
    endfunction

    // Whether a capture between first and last could have returned value
    function bit outcome_allowed(int value, longint first, longint last);
      int     held;
      longint certain_from;
      held         = 0;
      certain_from = -1000000;
      for (int i = 0; i < history_value.size(); i++) begin
        if (held == value && certain_from <= last && history_low[i] > first)
          return 1'b1;
        if ((held == value || history_value[i] == value) && history_low[i] <= last && history_high[i] >= first)
          return 1'b1;
        held         = history_value[i];
        certain_from = history_high[i];
      end
      return held == value && certain_from <= last;
    endfunction

    function bit same_as(Hypothesis other);
      if (pending.size() != other.pending.size() || outcome_count != other.outcome_count)
        return 1'b0;
      foreach (pending[i])
        if (pending[i].apply_at != other.pending[i].apply_at || pending[i].code != other.pending[i].code
            || pending[i].mask != other.pending[i].mask)
          return 1'b0;
      for (int k = 0; k < LANES; k++)
        if (lanes[k] != other.lanes[k])
          return 1'b0;
      if (history_value.size() != other.history_value.size())
        return 1'b0;
      foreach (history_value[i])
        if (history_value[i] != other.history_value[i])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // ===========================================================================
  // Timeline of a config-side value that may be uncertain for a while
  // ===========================================================================

  class Timeline;
    longint edges [$];
    int     masks [$];

    function new(int initial_mask);
      edges.push_back(-1000000);
      masks.push_back(initial_mask);
    endfunction

    // Later entries are dropped, since a new event overrides what was foreseen
    function void set(longint stamp, int mask);
      while (edges.size() > 1 && edges[$] >= stamp) begin
        void'(edges.pop_back());
        void'(masks.pop_back());
      end
      edges.push_back(stamp);
      masks.push_back(mask);
      while (edges.size() > 32) begin
        void'(edges.pop_front());
        void'(masks.pop_front());
      end
    endfunction

    function int during(longint first, longint last);
      int mask;
      mask = 0;
      for (int i = 0; i < edges.size(); i++) begin
        if (edges[i] > last)
          break;
        if (i + 1 < edges.size() && edges[i + 1] <= first)
          continue;
        mask |= masks[i];
      end
      return mask;
    endfunction

    function int now();
      return masks[$];
    endfunction

    function int at(longint stamp);
      return during(stamp, stamp);
    endfunction
  endclass

endpackage
