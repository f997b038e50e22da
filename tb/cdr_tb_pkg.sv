// Testbench lane sources and shared state

`ifndef CDR_TB_PKG_SV
`define CDR_TB_PKG_SV

package cdr_tb_pkg;

  localparam int SOURCES = 4;
  localparam int PRBS_PERIOD = 32767;
  localparam int MODE_PRBS = 0;
  localparam int MODE_RUNS = 1;
  localparam int MODE_ALTERNATING = 2;
  localparam int MODE_SEGMENTS = 8;
  localparam longint START_BIT = 1000;
  localparam int HASH_WORDS = 64;
  localparam int COUNT_WORDS = 10000;
  localparam int unsigned FNV_BASIS = 32'h811C_9DC5;
  localparam int unsigned FNV_PRIME = 32'h0100_0193;

  // case file layout, shared with model/make_cases.py
  localparam int CASE_WORDS = 17408;
  localparam logic [63:0] CASE_MAGIC = 64'h4344_5243_4153_4501;
  localparam int CASE_HIGH = 1;
  localparam int CASE_LOW = 2;
  localparam int CASE_SSC_PPM = 3;
  localparam int CASE_SSC_PERIOD = 4;
  localparam int CASE_PHASE_CHECK = 5;
  localparam int CASE_SLIP_LANES = 6;
  localparam int CASE_EXACT = 7;
  localparam int CASE_MEAN_PERIOD = 8;
  localparam int CASE_DESKEW = 9;
  localparam int CASE_LANE_BASE = 32;
  localparam int CASE_LANE_STRIDE = 32;
  localparam int FIELD_MODE = 0;
  localparam int FIELD_RATE = 1;
  localparam int FIELD_PPM = 2;
  localparam int FIELD_SKEW = 3;
  localparam int FIELD_SEQUENCE = 4;
  localparam int FIELD_START = 5;
  localparam int FIELD_RISE = 6;
  localparam int FIELD_JITTER = 7;
  localparam int FIELD_JITTER_PERIOD = 8;
  localparam int FIELD_CLOCK_START = 9;
  localparam int FIELD_STEP = 10;
  localparam int FIELD_HASH = 11;
  localparam int FIELD_UI_COUNT = 12;
  localparam int FIELD_SLIP_RATE = 13;
  localparam int FIELD_STATIC_ERROR = 14;
  localparam int FIELD_CARRIED_RATE = 15;
  localparam int FIELD_STATIC_ALTERNATING = 16;
  localparam int FIELD_EYE_MARGIN = 17;
  localparam int FIELD_EXACT_SEED = 20;
  localparam int FIELD_EXACT_DECISIONS = 21;
  localparam int FIELD_EXACT_CAPTURED = 22;

  // open-loop run: segments and every decided word
  localparam int EXACT_SEGMENT_COUNT = 256;
  localparam int EXACT_SEGMENT_BASE = 264;
  localparam int EXACT_SEGMENT_STRIDE = 32;
  localparam int EXACT_DECISION_BASE = 4608;
  localparam int EXACT_DECISION_STRIDE = 3200;
  localparam int EXACT_LATE_FIRST = 4576;
  localparam int EXACT_STAY_COUNT = 4577;
  localparam int EXACT_STAY_BASE = 4578;
  localparam int EXACT_STYLES = 5;

  logic [63:0] case_word [CASE_WORDS];
  bit sources_loaded;

  // source settings, by physical lane
  int     level_high;
  int     level_low;
  longint ssc_ppm;
  longint ssc_period;
  longint source_rate [SOURCES];
  longint source_ppm [SOURCES];
  longint source_skew [SOURCES];
  longint source_sequence [SOURCES];
  longint source_start [SOURCES];
  longint source_rise [SOURCES];
  longint source_jitter [SOURCES];
  longint source_jitter_period [SOURCES];
  longint source_clock_start_ps [SOURCES];
  longint source_step [SOURCES];
  longint source_ssc_amplitude [SOURCES];

  // data pattern segments: mode m[i] from bit index b[i] on
  int     segment_count [SOURCES];
  longint segment_bit [SOURCES][MODE_SEGMENTS];
  int     segment_mode [SOURCES][MODE_SEGMENTS];

  // source state
  longint source_word [SOURCES];
  longint source_phase [SOURCES];
  bit     source_clock_run [SOURCES];
  bit     source_valid_run [SOURCES];
  int unsigned source_hash [SOURCES];
  longint source_words_sent [SOURCES];

  bit prbs [PRBS_PERIOD];

  // open-loop sources: words from a xorshift32 stream, released by count
  bit          exact_mode;
  int unsigned exact_state [SOURCES];
  int          exact_threshold [SOURCES];
  int          exact_remaining [SOURCES];
  int          exact_gap [SOURCES];
  int          exact_wait [SOURCES];

  function automatic void prbs_fill();
    logic [14:0] state;
    logic next_bit;
    state = 15'h7FFF;
    for (int i = 0; i < PRBS_PERIOD; i++) begin
      next_bit = state[14] ^ state[13];
      state = {state[13:0], next_bit};
      prbs[i] = next_bit;
    end
  endfunction

  function automatic bit pattern_bit(int mode, longint k);
    if (mode == MODE_RUNS) begin
      return bit'((k / 10) % 2);
    end
    if (mode == MODE_ALTERNATING) begin
      return bit'(k % 2);
    end
    return prbs[int'(k % PRBS_PERIOD)];
  endfunction

  function automatic int mode_at(int lane, longint b);
    int mode;
    mode = segment_mode[lane][0];
    for (int i = 1; i < segment_count[lane]; i++) begin
      if (b >= segment_bit[lane][i]) begin
        mode = segment_mode[lane][i];
      end
    end
    return mode;
  endfunction

  function automatic bit tx_bit(int lane, longint b);
    return pattern_bit(mode_at(lane, b), b + source_sequence[lane]);
  endfunction

  // true when bits from..to of the lane follow a periodic pattern somewhere
  function automatic bit periodic_between(int lane, longint from, longint to);
    if (mode_at(lane, from) != MODE_PRBS || mode_at(lane, to) != MODE_PRBS) begin
      return 1'b1;
    end
    for (int i = 1; i < segment_count[lane]; i++) begin
      if (segment_bit[lane][i] > from && segment_bit[lane][i] <= to
          && segment_mode[lane][i] != MODE_PRBS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void add_segment(int lane, longint from_bit, int mode);
    if (segment_count[lane] < MODE_SEGMENTS) begin
      segment_bit[lane][segment_count[lane]] = from_bit;
      segment_mode[lane][segment_count[lane]] = mode;
      segment_count[lane]++;
    end
  endfunction

  function automatic longint triangle(longint position, longint period);
    longint half;
    half = period / 2;
    return (position <= half) ? position : period - position;
  endfunction

  function automatic longint word_step(int lane, longint w);
    if (ssc_period == 0) begin
      return source_step[lane];
    end
    return source_step[lane]
           - source_ssc_amplitude[lane] * triangle(w % ssc_period, ssc_period) / (ssc_period / 2);
  endfunction

  function automatic longint jitter_offset(int lane, longint sample);
    longint period;
    period = source_jitter_period[lane];
    if (period == 0) begin
      return 0;
    end
    return source_jitter[lane] * triangle(sample % period, period) / (period / 2);
  endfunction

  // UI per sample in 32 fraction bits, from the bit rate and the lane clock
  function automatic longint step_of(longint rate_kbps, longint ppm);
    return (rate_kbps <<< 32) / (30 * (1_000_000 + ppm));
  endfunction

  // Next word of a lane: 32 samples of the NRZ signal with a linear edge
  function automatic logic [255:0] make_word(int lane);
    logic [255:0] data;
    longint w;
    longint step;
    longint phase;
    longint b;
    longint fraction;
    longint delta;
    bit current;
    bit previous;
    int level;
    w = source_word[lane];
    step = word_step(lane, w);
    for (int i = 0; i < 32; i++) begin
      phase = source_phase[lane] + i * step + jitter_offset(lane, 32 * w + i);
      b = phase >>> 32;
      fraction = phase & 64'hFFFF_FFFF;
      current = tx_bit(lane, b);
      previous = tx_bit(lane, b - 1);
      if (current != previous && fraction < source_rise[lane]) begin
        delta = (level_high - level_low) * (fraction >>> 12) / (source_rise[lane] >>> 12);
        level = current ? level_low + int'(delta) : level_high - int'(delta);
      end else begin
        level = current ? level_high : level_low;
      end
      data[8*i +: 8] = 8'(level);
    end
    source_phase[lane] += 32 * step;
    source_word[lane]++;
    return data;
  endfunction

  function automatic int unsigned exact_random(int lane);
    int unsigned state;
    state = exact_state[lane];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    exact_state[lane] = state;
    return state;
  endfunction

  // Next open-loop word, as model/exact.py draws it
  function automatic logic [255:0] exact_word(int lane);
    logic [255:0] data;
    int unsigned r;
    int unsigned style;
    int threshold;
    int sample;
    bit level;
    threshold = exact_threshold[lane];
    r = exact_random(lane);
    style = r % EXACT_STYLES;
    level = r[8];
    for (int i = 0; i < 32; i++) begin
      r = exact_random(lane);
      case (style)
        0: sample = int'(r & 32'hFF);
        1: sample = threshold + int'(r & 32'hF) - 8;
        2: begin
          if ((r >> 12) % 3 == 0) begin
            level = !level;
          end
          sample = level ? threshold + int'((r >> 4) & 32'h3F)
                         : threshold - 1 - int'((r >> 4) & 32'h3F);
        end
        3: sample = r[8] ? 255 - int'(r & 32'h7) : int'(r & 32'h7);
        default: sample = threshold + int'((r >> 4) & 32'h7F) - 64;
      endcase
      if (sample < 0) begin
        sample = 0;
      end else if (sample > 255) begin
        sample = 255;
      end
      data[8*i +: 8] = 8'(sample);
    end
    return data;
  endfunction

  function automatic int unsigned fnv_word(int unsigned value, logic [255:0] data);
    for (int i = 0; i < 32; i++) begin
      value = (value ^ int'(data[8*i +: 8])) * FNV_PRIME;
    end
    return value;
  endfunction

  // bit index now leaving a lane's source
  function automatic longint source_bit_now(int lane);
    return source_phase[lane] >>> 32;
  endfunction

  // Load the sources from the case file; returns the number of mismatches
  // between this bench's arithmetic and the generator's
  function automatic int load_sources();
    int base;
    int mismatches;
    longint count;
    longint phase;
    mismatches = 0;
    level_high = int'(case_word[CASE_HIGH]);
    level_low = int'(case_word[CASE_LOW]);
    ssc_ppm = longint'(case_word[CASE_SSC_PPM]);
    ssc_period = longint'(case_word[CASE_SSC_PERIOD]);
    exact_mode = case_word[CASE_EXACT][0];
    for (int lane = 0; lane < SOURCES; lane++) begin
      base = CASE_LANE_BASE + CASE_LANE_STRIDE * lane;
      source_rate[lane] = longint'(case_word[base + FIELD_RATE]);
      source_ppm[lane] = longint'(case_word[base + FIELD_PPM]);
      source_skew[lane] = longint'(case_word[base + FIELD_SKEW]);
      source_sequence[lane] = longint'(case_word[base + FIELD_SEQUENCE]);
      source_start[lane] = longint'(case_word[base + FIELD_START]);
      source_rise[lane] = longint'(case_word[base + FIELD_RISE]);
      source_jitter[lane] = longint'(case_word[base + FIELD_JITTER]);
      source_jitter_period[lane] = longint'(case_word[base + FIELD_JITTER_PERIOD]);
      source_clock_start_ps[lane] = longint'(case_word[base + FIELD_CLOCK_START]);
      source_step[lane] = step_of(source_rate[lane], source_ppm[lane]);
      source_ssc_amplitude[lane] = source_step[lane] * ssc_ppm / 1_000_000;
      segment_count[lane] = 1;
      segment_bit[lane][0] = 0;
      segment_mode[lane][0] = int'(case_word[base + FIELD_MODE]);
      source_word[lane] = 0;
      source_phase[lane] = ((START_BIT + source_skew[lane]) <<< 32) + source_start[lane];
      source_hash[lane] = FNV_BASIS;
      source_words_sent[lane] = 0;
      source_clock_run[lane] = 1'b1;
      source_valid_run[lane] = 1'b1;
      exact_state[lane] = 32'(case_word[base + FIELD_EXACT_SEED]);
      exact_remaining[lane] = 0;
      exact_gap[lane] = 1;
      exact_wait[lane] = 0;
      if (source_step[lane] != longint'(case_word[base + FIELD_STEP])) begin
        mismatches++;
      end

      // UI count over the first words, the generator's check of the phase steps
      phase = 0;
      for (longint w = 0; w < COUNT_WORDS; w++) begin
        phase += 32 * word_step(lane, w);
      end
      count = phase >>> 32;
      if (count != longint'(case_word[base + FIELD_UI_COUNT])) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  function automatic longint lane_field(int lane, int field);
    return longint'(case_word[CASE_LANE_BASE + CASE_LANE_STRIDE * lane + field]);
  endfunction

endpackage

`endif
