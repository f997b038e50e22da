// Lane crossbar and pattern trigger unit test

module tb_lane_crossbar;
  import cdr_pkg::*;

  localparam int STREAM_BITS = 1 << 16;
  localparam int STREAM_MASK = STREAM_BITS - 1;
  localparam int RECENT_BITS = 1024;

  // lane and core clock periods in 0.1 ps
  localparam int LANE_PERIOD = 10663;
  localparam int CORE_PERIOD = 10000;

  typedef enum {REFERENCE, SHORT_WORDS, LANE_CLOCKED} traffic_t;

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic [7:0]                           lane_map = 8'hE4;
  logic [LANES-1:0][6:0]                deskew = '0;
  logic [LANES-1:0]                     lane_changed;
  logic [1:0]                           map_seen [LANES];
  logic [6:0]                           deskew_seen [LANES];
  logic [LANES-1:0]                     realign_clear = '0;
  logic [LANES-1:0]                     dec_valid = '0;
  logic [LANES-1:0][COUNT_BITS-1:0]     dec_count = '0;
  logic [LANES-1:0][DECISION_SLOTS-1:0] dec_bits = '0;
  logic [LANES-1:0][PHASE_BITS-1:0]     dec_phase = '0;
  logic [LANES-1:0]                     dec_slip = '0;
  logic [LANES-1:0]                     dec_running = '0;
  logic [CAPTURE_BITS-1:0]              entry;
  logic [LANES-1:0]                     included;
  logic [LANES-1:0]                     realign;
  logic [63:0]                          pattern = '0;
  logic [63:0]                          mask = '0;
  logic                                 fire;

  lane_crossbar u_dut (.*);

  pattern_trigger u_trigger (
    .clk     (clk),
    .rst_n   (rst_n),
    .pattern (pattern),
    .mask    (mask),
    .entry   (entry),
    .fire    (fire)
  );

  always #1 clk = ~clk;

  // Flag a changed map entry or deskew in the cycle that it appears, as the command
  // parser does for every write.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      map_seen[lane] <= rst_n ? lane_map[2*lane+:2] : 2'(lane);
      deskew_seen[lane] <= rst_n ? deskew[lane] : '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_changed[lane] = (map_seen[lane] != lane_map[2*lane+:2]) || (deskew_seen[lane] != deskew[lane]);
    end
  end

  // Source stream shared by all lanes, circular, with word starts, slips and phases per
  // physical lane. Positions grow without limit and are masked into the arrays.
  bit      stream [STREAM_BITS];
  bit      word_start [LANES][STREAM_BITS];
  bit      word_slip [LANES][STREAM_BITS];
  logic [PHASE_BITS-1:0] word_phase [LANES][STREAM_BITS];
  int      phase_position [LANES][1 << PHASE_BITS];
  int      position [LANES];
  int      reference;
  int      lane_time [LANES];
  traffic_t traffic = REFERENCE;
  bit      lockstep = 1'b1;
  bit      starve [LANES];
  int      word_counts [DECISION_SLOTS + 1];
  int      errors = 0;
  int      entries = 0;
  int      fires = 0;

  // logical lanes that must stay included, and the lanes that broke that
  logic [LANES-1:0] watched = '0;
  logic [LANES-1:0] broken = '0;
  string   watch_label;
  int      failed_trials;
  int      phase_errors = 0;
  int      lowerings = 300;
  int      starvations = 100;
  int      rounds = 120;
  int      lone_trials = 20;
  int      rounds_per_trial = 24;
  int      reference_rounds = 40;

  // checker state per logical lane
  bit      tracking [LANES];
  longint  index [LANES];
  bit      was_included [LANES];
  int      joins [LANES];
  int      checked_bits [LANES];
  logic [15:0] window [LANES];
  bit      expect_fire;
  bit      check_alignment;
  int      alignment_tolerance;

  // lanes that must stay within a word of a lane that no write touches, and entries that
  // must carry bits
  bit      check_anchor;
  int      anchor_lane;
  int      first_joined;
  int      anchor_worst;
  bit      expect_bits;
  int      bits_seen;
  longint  lane_key [LANES];
  logic [6:0] join_deskew [LANES];
  bit      key_valid [LANES];

  // every pair of lanes in step within two words, with the largest and the latest shift of
  // each pair
  bit      check_pairs;
  int      pair_worst [LANES][LANES];
  longint  pair_shift [LANES][LANES];
  int      pair_misses;

  // reference lane as it should pass on, and the order of the joins that picks its next lane
  int      reference_physical;
  int      reference_stops;
  int      first_miss;
  longint  core_cycles = 0;
  longint  joined_cycle [LANES];

  // print the first errors of each step
  int      printed = 0;

  task automatic error(string text);
    errors++;
    printed++;
    if (printed <= 12) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // draw a phase that no recent word of the lane carries
  function automatic logic [PHASE_BITS-1:0] fresh_phase(int lane);
    logic [PHASE_BITS-1:0] phase;
    do begin
      phase = PHASE_BITS'($urandom);
    end while (phase_position[lane][phase] > position[lane] - RECENT_BITS);
    return phase;
  endfunction

  // drive one word per lane per cycle
  task automatic drive_cycle();
    int count [LANES];
    int lag;

    // A clocked lane sends a full word in each of its own cycles, 1,066.3 ps against the
    // core's 1,000 ps, and loses the words that come while it is starved.
    if (traffic == LANE_CLOCKED) begin
      for (int lane = 0; lane < LANES; lane++) begin
        count[lane] = 0;
        lane_time[lane] += CORE_PERIOD;
        if (lane_time[lane] >= LANE_PERIOD) begin
          lane_time[lane] -= LANE_PERIOD;
          count[lane] = DECISION_SLOTS;
        end
        if (starve[lane] || !dec_running[lane]) begin
          position[lane] += count[lane];
          count[lane] = 0;
        end
      end
    end else begin
      reference += (traffic == SHORT_WORDS) ? $urandom_range(8, 0) : (($urandom_range(15, 0) == 0) ? 0 : 10);
      lag = $urandom_range(6, 0);
      for (int lane = 0; lane < LANES; lane++) begin
        int target;
        if (!lockstep) begin
          lag = $urandom_range(12, 0);
        end
        target = reference - lag;
        count[lane] = 0;
        if (starve[lane] || !dec_running[lane]) begin
          continue;
        end
        if (traffic == SHORT_WORDS && target > position[lane]) begin
          count[lane] = $urandom_range(DECISION_SLOTS, 1);
          count[lane] = (target - position[lane] < count[lane]) ? target - position[lane] : count[lane];
        end else if (traffic == REFERENCE && target - position[lane] >= 6) begin
          count[lane] = (target - position[lane] > DECISION_SLOTS) ? DECISION_SLOTS : target - position[lane];
        end
      end
    end

    // place the words in the source record
    for (int lane = 0; lane < LANES; lane++) begin
      dec_valid[lane] = count[lane] != 0;
      dec_count[lane] = COUNT_BITS'(count[lane]);
      dec_slip[lane] = ($urandom_range(7, 0) == 0);
      dec_bits[lane] = '0;
      if (count[lane] != 0) begin
        dec_phase[lane] = fresh_phase(lane);
        phase_position[lane][dec_phase[lane]] = position[lane];
        word_counts[count[lane]]++;
      end
      for (int bit_index = 0; bit_index < count[lane]; bit_index++) begin
        int at;
        at = (position[lane] + bit_index) & STREAM_MASK;
        dec_bits[lane][bit_index] = stream[at];
        word_start[lane][at] = (bit_index == 0);
        word_slip[lane][at] = (bit_index == 0) && dec_slip[lane];
        word_phase[lane][at] = dec_phase[lane];
      end
      position[lane] += count[lane];
    end
  endtask

  // check each entry against the source
  task automatic check_entry();
    int count;
    longint aligned;
    bit aligned_valid;
    count = int'(entry[123:120]);
    entries++;
    if (count > SLOT_MAX) begin
      error($sformatf("count %0d above 12", count));
    end

    // pattern reference on the entry bits
    expect_fire = 1'b0;
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      bit match;
      match = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        window[lane] = {entry[30*lane+bit_index], window[lane][15:1]};
        if (((window[lane] ^ pattern[16*lane+:16]) & mask[16*lane+:16]) != 16'd0) begin
          match = 1'b0;
        end
      end
      expect_fire |= match;
    end

    aligned_valid = 1'b0;
    aligned = 0;
    if (expect_bits) begin
      bits_seen += count;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [29:0] field;
      int physical;
      key_valid[lane] = 1'b0;
      field = entry[30*lane+:30];
      physical = int'(lane_map[2*lane+:2]);
      if (watched[lane] && !broken[lane] && !field[29]) begin
        error($sformatf("%s: lane %0d left out", watch_label, lane));
        broken[lane] = 1'b1;
      end
      if (watched[lane] && !broken[lane] && field[28]) begin
        error($sformatf("%s: lane %0d joined again", watch_label, lane));
        broken[lane] = 1'b1;
      end
      if (!field[29]) begin
        if (field != 30'd0) begin
          error($sformatf("lane %0d left out but field %h", lane, field));
        end
        tracking[lane] = 1'b0;
        was_included[lane] = 1'b0;
        continue;
      end
      if (field[28]) begin
        if (first_joined < 0) begin
          first_joined = lane;
        end
        joins[lane]++;
        tracking[lane] = 1'b0;
        join_deskew[lane] = deskew[lane];
      end else if (!was_included[lane]) begin
        error($sformatf("lane %0d included without a join mark", lane));
      end
      was_included[lane] = 1'b1;
      if (count != SLOT_MAX && (field[11:0] >> count) != 12'd0) begin
        error($sformatf("lane %0d bits above the count", lane));
      end

      // find the stream index from the phase of the first word start
      if (!tracking[lane] && field[26]) begin
        int start;
        start = phase_position[physical][field[21:12]];
        if (start <= position[physical] - RECENT_BITS) begin
          error($sformatf("lane %0d joins with phase %0d, which no recent word carries", lane, field[21:12]));
          continue;
        end
        index[lane] = longint'(start) - longint'(field[25:22]);
        tracking[lane] = 1'b1;
      end
      if (!tracking[lane]) begin
        continue;
      end

      // bits, first word start, phase and slip
      begin
        bit found;
        bit slip;
        int offset;
        logic [PHASE_BITS-1:0] phase;
        found = 1'b0;
        phase = '0;
        slip = 1'b0;
        offset = 0;
        for (int bit_index = 0; bit_index < count; bit_index++) begin
          int at;
          at = int'(index[lane] + bit_index) & STREAM_MASK;
          if (field[bit_index] != stream[at]) begin
            error($sformatf("lane %0d bit %0d of entry %0d differs from stream bit %0d", lane, bit_index, entries,
                            index[lane] + bit_index));
          end
          if (word_start[physical][at]) begin
            if (!found) begin
              offset = bit_index;
              phase = word_phase[physical][at];
            end
            found = 1'b1;
            slip |= word_slip[physical][at];
          end
        end
        if (field[26] != found || field[27] != slip) begin
          error($sformatf("lane %0d start %0d slip %0d, expected %0d %0d", lane, field[26], field[27], found, slip));
        end
        if (found && (int'(field[25:22]) != offset || field[21:12] != phase)) begin
          phase_errors++;
          error($sformatf("lane %0d entry %0d offset %0d phase %0d, expected %0d %0d", lane, entries, field[25:22],
                          field[21:12], offset, phase));
        end
        if (!found && field[25:12] != 14'd0) begin
          error($sformatf("lane %0d offset or phase without a word start", lane));
        end
        checked_bits[lane] += count;
      end

      lane_key[lane] = index[lane] + longint'(join_deskew[lane]);
      key_valid[lane] = 1'b1;

      // lanes stay aligned by deskew, exactly when they joined in step, else within a word
      if (check_alignment) begin
        longint key;
        key = index[lane] + longint'(deskew[lane]);
        if (aligned_valid && (key - aligned > alignment_tolerance || aligned - key > alignment_tolerance)) begin
          error($sformatf("lane %0d misaligned by %0d bits", lane, key - aligned));
        end
        aligned = key;
        aligned_valid = 1'b1;
      end
      index[lane] += count;
    end

    // every lane within one word of the anchor lane
    if (check_anchor && key_valid[anchor_lane]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        longint shift;
        if (lane == anchor_lane || !key_valid[lane]) begin
          continue;
        end
        shift = lane_key[lane] - lane_key[anchor_lane];
        shift = (shift < 0) ? -shift : shift;
        if (shift > anchor_worst) begin
          anchor_worst = int'(shift);
        end
        if (shift > DECISION_SLOTS) begin
          error($sformatf("lane %0d %0d bits from lane %0d", lane, lane_key[lane] - lane_key[anchor_lane],
                          anchor_lane));
        end
      end
    end

    // check every pair within two words
    if (check_pairs) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = lane + 1; other < LANES; other++) begin
          longint shift;
          if (!key_valid[lane] || !key_valid[other]) begin
            continue;
          end
          pair_shift[lane][other] = lane_key[other] - lane_key[lane];
          shift = (pair_shift[lane][other] < 0) ? -pair_shift[lane][other] : pair_shift[lane][other];
          if (shift > pair_worst[lane][other]) begin
            pair_worst[lane][other] = int'(shift);
          end
          if (shift > 2 * DECISION_SLOTS) begin
            pair_misses++;
            error($sformatf("lanes %0d and %0d %0d bits apart", lane, other, pair_shift[lane][other]));
          end
        end
      end
    end
  endtask

  // check the trigger a cycle after its entry
  always @(posedge clk) begin
    if (rst_n) begin
      if (fire != expect_fire) begin
        error($sformatf("trigger %0d, expected %0d", fire, expect_fire));
      end
      fires += int'(fire);
      check_entry();
    end
  end

  // stamp each logical lane's latest join
  always @(posedge clk) begin
    core_cycles++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry[30*lane+29] && entry[30*lane+28]) begin
        joined_cycle[lane] = core_cycles;
      end
    end
  end

  // drive a word on every cycle out of reset
  bit driving = 1'b0;

  always @(negedge clk) begin
    if (driving) begin
      drive_cycle();
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_included(logic [3:0] value, string label);
    if (included != value) begin
      error($sformatf("%s: included %b, expected %b", label, included, value));
    end
    $display("  %s: included %b realign %b", label, included, realign);
  endtask

  task automatic wait_included(logic [3:0] value, int limit, string label);
    int cycles;
    cycles = 0;
    while (included != value && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (included != value) begin
      error($sformatf("%s: included %b after %0d cycles, expected %b", label, included, limit, value));
    end
  endtask

  // wait for a logical lane to leave and join again
  task automatic wait_rejoin(int lane, string label);
    int cycles;
    cycles = 0;
    while (included[lane] && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    if (included[lane]) begin
      error($sformatf("%s: lane %0d did not leave", label, lane));
    end
    cycles = 0;
    while (!included[lane] && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if (!included[lane]) begin
      error($sformatf("%s: lane %0d did not join again", label, lane));
    end
  endtask

  task automatic clear_realign();
    @(negedge clk);
    realign_clear = 4'hF;
    @(negedge clk);
    realign_clear = 4'h0;
  endtask

  // wait for a logical lane to leave and join again, counting the cycles from the write
  task automatic time_rejoin(int lane, int limit, string label, output int cycles);
    cycles = 0;
    while (included[lane] && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    if (included[lane]) begin
      error($sformatf("%s: lane %0d did not leave", label, lane));
    end
    while (!included[lane] && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // stop every lane, then start all four from one stream position at random clock phases
  task automatic restart_in_step(string label);
    dec_running = 4'h0;
    run(10);
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = position[3];
      lane_time[lane] = $urandom_range(LANE_PERIOD - 1, 0);
    end
    deskew = '0;
    dec_running = 4'hF;
    run(2);
    wait_included(4'hF, 100, label);
    run(40);
  endtask

  // Restart every lane in step under a new map, with the words of all but one logical lane
  // held back at their physical lanes until that lane has joined alone. The lane clocks are
  // set a quarter period apart, because lanes on close phases decide their bits in the same
  // cycles and a join against the wrong lane's count would then still look exact.
  task automatic restart_led(int lead, logic [7:0] map, string label);
    int start;
    dec_running = 4'h0;
    run(10);
    start = $urandom_range(LANE_PERIOD - 1, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = position[3];
      lane_time[lane] = (start + lane * LANE_PERIOD / 4) % LANE_PERIOD;
      starve[lane] = (lane != int'(map[2*lead+:2]));
    end
    lane_map = map;
    deskew = '0;
    first_joined = -1;
    dec_running = 4'hF;
    wait_included(4'(1 << lead), 20, label);
    for (int lane = 0; lane < LANES; lane++) begin
      starve[lane] = 1'b0;
    end
    wait_included(4'hF, 100, label);
    run(40);
  endtask

  // take one lane's key less another's, from the latest entry that carries both
  task automatic relative_key(int lane, int other, string label, output longint key);
    int cycles;
    cycles = 0;
    while (!(key_valid[lane] && key_valid[other]) && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    if (!(key_valid[lane] && key_valid[other])) begin
      error($sformatf("%s: no entry carries lanes %0d and %0d", label, lane, other));
    end
    key = lane_key[lane] - lane_key[other];
  endtask

  // raise each DESKEW in turn and lower it again, while the lanes not written stay
  task automatic deskew_rounds(int first, int count);
    for (int turn = first; turn < first + count; turn++) begin
      int lane;
      int raised;
      lane = turn % LANES;
      raised = $urandom_range(63, 20);
      broken = '0;
      watch_label = $sformatf("round %0d, DESKEW%0d raised to %0d", turn, lane, raised);
      watched = ~(4'(1) << lane);
      deskew[lane] = 7'(raised);
      run(300);
      deskew[lane] = '0;
      run(300);
      watched = 4'h0;
      if (included != 4'hF) begin
        error($sformatf("round %0d: included %b", turn, included));
      end
      failed_trials += int'(broken != 4'h0);
    end
  endtask

  task automatic clear_pairs();
    pair_misses = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        pair_worst[lane][other] = 0;
        pair_shift[lane][other] = 0;
      end
    end
  endtask

  function automatic int largest_shift();
    int largest;
    largest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        largest = (pair_worst[lane][other] > largest) ? pair_worst[lane][other] : largest;
      end
    end
    return largest;
  endfunction

  task automatic report_pairs();
    $display("  largest shift %0d bits, %0d allowed, %0d pair checks over", largest_shift(), 2 * DECISION_SLOTS,
             pair_misses);
    $display("  largest shift of lanes 0-1 0-2 0-3 1-2 1-3 2-3: %0d %0d %0d %0d %0d %0d bits", pair_worst[0][1],
             pair_worst[0][2], pair_worst[0][3], pair_worst[1][2], pair_worst[1][3], pair_worst[2][3]);
    $display("  last shift of lanes 0-1 0-2 0-3 1-2 1-3 2-3: %0d %0d %0d %0d %0d %0d bits", pair_shift[0][1],
             pair_shift[0][2], pair_shift[0][3], pair_shift[1][2], pair_shift[1][3], pair_shift[2][3]);
  endtask

  function automatic int logical_lane(int physical);
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(lane_map[2*lane+:2]) == physical) begin
        return lane;
      end
    end
    return 0;
  endfunction

  // included lane that joined first, the lower index first, leaving one lane out
  function automatic int oldest_kept(int left);
    int oldest;
    oldest = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == left || !included[lane]) begin
        continue;
      end
      if (oldest < 0 || joined_cycle[lane] < joined_cycle[oldest]) begin
        oldest = lane;
      end
    end
    return oldest;
  endfunction

  // stop each physical lane in turn and run it again once it has left
  task automatic stop_rounds(int first, int count);
    for (int turn = first; turn < first + count; turn++) begin
      int physical;
      int lane;
      int cycles;
      physical = turn % LANES;
      lane = logical_lane(physical);
      cycles = $urandom_range(60, 10);

      // follow the reference to the oldest kept lane
      if (physical == reference_physical) begin
        int next;
        reference_stops++;
        next = oldest_kept(lane);
        if (next < 0) begin
          error($sformatf("round %0d: no lane kept when physical lane %0d stopped", turn, physical));
        end else begin
          reference_physical = int'(lane_map[2*next+:2]);
        end
      end

      broken = '0;
      watch_label = $sformatf("round %0d, physical lane %0d stopped for %0d cycles", turn, physical, cycles);
      watched = ~(4'(1) << lane);
      dec_running[physical] = 1'b0;
      run(cycles);
      if (included[lane]) begin
        error($sformatf("%s: lane %0d still included", watch_label, lane));
      end
      dec_running[physical] = 1'b1;
      wait_rejoin(lane, watch_label);
      run(300);
      watched = 4'h0;
      if (included != 4'hF) begin
        error($sformatf("round %0d: included %b", turn, included));
      end
      failed_trials += int'(broken != 4'h0);
      if (pair_misses != 0 && first_miss < 0) begin
        first_miss = turn;
      end
    end
  endtask

  initial begin
    for (int bit_index = 0; bit_index < STREAM_BITS; bit_index++) begin
      stream[bit_index] = 1'($urandom);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = 0;
      starve[lane] = 1'b0;
      lane_time[lane] = 0;
      for (int phase = 0; phase < (1 << PHASE_BITS); phase++) begin
        phase_position[lane][phase] = -(1 << 30);
      end
    end
    reference = 0;
    check_alignment = 1'b0;
    alignment_tolerance = 0;
    if ($value$plusargs("lowerings=%d", lowerings)) begin
      $display("lowerings: %0d", lowerings);
    end
    if ($value$plusargs("starvations=%d", starvations)) begin
      $display("starvations: %0d", starvations);
    end
    if ($value$plusargs("rounds=%d", rounds)) begin
      $display("rounds: %0d", rounds);
    end
    check_anchor = 1'b0;
    check_pairs = 1'b0;
    anchor_lane = 3;
    first_joined = 0;
    anchor_worst = 0;
    expect_bits = 1'b0;
    bits_seen = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    dec_running = 4'hF;
    driving = 1'b1;

    $display("step 1: start in step with no deskew");
    printed = 0;
    run(40);
    expect_included(4'hF, "after start");
    check_alignment = 1'b1;
    run(200);

    $display("step 2: lanes idle on different cycles");
    printed = 0;
    lockstep = 1'b0;
    run(1000);
    alignment_tolerance = SLOT_MAX;
    if (realign != 4'hF) begin
      error("realign bits not set by the first joins");
    end
    clear_realign();
    if (realign != 4'h0) begin
      error("realign bits not cleared");
    end

    $display("step 3: deskew 0, 16, 40, 64");
    printed = 0;
    lockstep = 1'b1;
    check_alignment = 1'b0;
    @(negedge clk);
    deskew = {7'd64, 7'd40, 7'd16, 7'd0};
    run(60);
    expect_included(4'hF, "after deskew");
    check_alignment = 1'b1;
    lockstep = 1'b0;
    run(1000);

    $display("step 4: lane 2 stops running, then runs ten cycles before its first word");
    printed = 0;
    dec_running[2] = 1'b0;
    run(20);
    expect_included(4'hB, "lane 2 out");
    run(200);
    lockstep = 1'b1;
    check_alignment = 1'b0;
    dec_running[2] = 1'b1;
    starve[2] = 1'b1;
    run(10);
    starve[2] = 1'b0;
    position[2] = position[0];
    run(80);
    expect_included(4'hF, "lane 2 back");
    check_alignment = 1'b1;
    run(20);
    if (!realign[2]) begin
      error("lane 2 did not set its realign bit");
    end
    check_alignment = 1'b1;
    run(200);

    $display("step 5: lane 1 starves");
    printed = 0;
    starve[1] = 1'b1;
    run(30);
    expect_included(4'hD, "lane 1 starved");
    run(200);
    check_alignment = 1'b0;
    starve[1] = 1'b0;
    position[1] = position[0];
    run(120);
    expect_included(4'hF, "lane 1 back");
    check_alignment = 1'b1;
    run(200);

    $display("step 6: three lanes starve, lane 3 runs on");
    printed = 0;
    check_alignment = 1'b0;
    starve[0] = 1'b1;
    starve[1] = 1'b1;
    starve[2] = 1'b1;
    wait_included(4'h8, 60, "lane 3 alone");
    expect_included(4'h8, "lane 3 alone");
    starve[0] = 1'b0;
    starve[1] = 1'b0;
    starve[2] = 1'b0;
    run(200);
    expect_included(4'hF, "all back");

    $display("step 7: all lanes stop, then remap, physical lane 1 late, and trigger on a pattern");
    printed = 0;
    dec_running = 4'h0;
    run(10);
    expect_included(4'h0, "all stopped");
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = position[3];
    end
    deskew = '0;
    lane_map = 8'h1B;
    dec_running = 4'hF;
    starve[1] = 1'b1;
    run(6);
    starve[1] = 1'b0;
    position[1] = position[0];
    run(80);
    expect_included(4'hF, "after remap");
    check_alignment = 1'b1;
    mask = 64'h000F_000F_000F_000F;
    pattern = 64'h0005_0005_0005_0005;
    run(400);
    mask = 64'hFFFF_0000_0000_0000;
    pattern = 64'h1234_0000_0000_0000;
    run(400);

    $display("step 8: words of every length from 1 to %0d, each with its own phase", DECISION_SLOTS);
    printed = 0;
    check_alignment = 1'b0;
    traffic = SHORT_WORDS;
    for (int count = 0; count <= DECISION_SLOTS; count++) begin
      word_counts[count] = 0;
    end
    phase_errors = 0;
    watch_label = "short words";
    broken = '0;
    watched = 4'hF;
    run(1500);
    watched = 4'h0;
    for (int count = 1; count <= DECISION_SLOTS; count++) begin
      if (word_counts[count] < 100) begin
        error($sformatf("only %0d words of %0d bits", word_counts[count], count));
      end
    end
    $display("  words of 1 to %0d bits: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, wrong phases %0d", DECISION_SLOTS,
             word_counts[1], word_counts[2], word_counts[3], word_counts[4], word_counts[5], word_counts[6],
             word_counts[7], word_counts[8], word_counts[9], word_counts[10], phase_errors);

    $display("step 9: lanes on their own clocks, deskew 28 10 29 and 60 to 64, DESKEW2 raised and lowered %0d times",
             lowerings);
    printed = 0;
    traffic = LANE_CLOCKED;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_time[lane] = $urandom_range(LANE_PERIOD - 1, 0);
    end
    deskew = {7'd60, 7'd29, 7'd10, 7'd28};
    wait_included(4'hF, 100, "clocked start");
    run(20);
    failed_trials = 0;
    for (int trial = 0; trial < lowerings; trial++) begin
      int raised;

      // step DESKEW3 through 60 to 64, so the untouched lane runs closest to a full buffer
      if (trial % 60 == 59 && deskew[3] < 7'd64) begin
        deskew[3] = deskew[3] + 7'd1;
        wait_rejoin(3, "DESKEW3 step");
        run(20);
      end

      raised = $urandom_range(63, 30);
      broken = '0;
      watch_label = $sformatf("DESKEW2 raised to %0d", raised);
      watched = 4'hB;
      deskew[2] = 7'(raised);
      wait_rejoin(2, watch_label);
      run(10);
      clear_realign();
      watch_label = $sformatf("DESKEW2 lowered from %0d", raised);
      deskew[2] = 7'd29;
      wait_rejoin(2, watch_label);
      run(40);
      if (realign != 4'h4) begin
        error($sformatf("%s: realign %b, expected 0100", watch_label, realign));
      end
      watched = 4'h0;
      failed_trials += int'(broken != 4'h0);
    end
    $display("  %0d of %0d trials with another lane leaving", failed_trials, lowerings);

    $display("step 10: random deskews, one or two lanes starved, %0d times", starvations);
    printed = 0;
    failed_trials = 0;
    for (int trial = 0; trial < starvations; trial++) begin
      logic [3:0] starved;
      int cycles;
      starved = 4'(1 << $urandom_range(3, 0));
      if ($urandom_range(1, 0) == 1) begin
        starved |= 4'(1 << $urandom_range(3, 0));
      end

      // give one running lane a deskew of 56 to 64, so that it nears an overflow first
      for (int lane = 0; lane < LANES; lane++) begin
        deskew[lane] = 7'($urandom_range(64, 0));
      end
      begin
        int high;
        do begin
          high = $urandom_range(3, 0);
        end while (starved[high]);
        deskew[high] = 7'($urandom_range(64, 56));
      end
      if (trial == 0) begin
        starved = 4'b0101;
        deskew = {7'd50, 7'd10, 7'd63, 7'd30};
      end
      run(2);
      wait_included(4'hF, 100, "new deskews");
      run(20);
      clear_realign();
      cycles = $urandom_range(80, 30);
      broken = '0;
      watch_label = $sformatf("starved %b for %0d cycles, deskew %0d %0d %0d %0d", starved, cycles,
                              deskew[0], deskew[1], deskew[2], deskew[3]);
      // stop the words of the starved logical lanes at their physical lanes
      watched = ~starved;
      for (int lane = 0; lane < LANES; lane++) begin
        starve[lane_map[2*lane+:2]] = starved[lane];
      end
      run(cycles);
      if ((included & starved) != 4'h0) begin
        error($sformatf("%s: included %b", watch_label, included));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        starve[lane] = 1'b0;
      end
      wait_included(4'hF, 100, watch_label);
      run(20);
      if ((realign & ~starved) != 4'h0) begin
        error($sformatf("%s: realign %b", watch_label, realign));
      end
      watched = 4'h0;
      failed_trials += int'(broken != 4'h0);
    end
    $display("  %0d of %0d trials with a running lane leaving", failed_trials, starvations);

    $display("step 11: lanes in step with the same bits, DESKEW0 to DESKEW2 in turn raised and lowered %0d times",
             rounds);
    printed = 0;
    dec_running = 4'h0;
    run(10);
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = position[3];
      lane_time[lane] = $urandom_range(LANE_PERIOD - 1, 0);
    end
    deskew = '0;
    first_joined = -1;
    dec_running = 4'hF;
    run(2);
    wait_included(4'hF, 100, "same bits, deskew 0");
    run(40);

    // The first lane to join after the restart carries the reference, and joins keep every
    // lane within a word of it.
    anchor_lane = first_joined;
    anchor_worst = 0;
    check_anchor = 1'b1;
    broken = '0;
    watch_label = "lane 3 never written";
    watched = 4'h8;
    for (int turn = 0; turn < rounds; turn++) begin
      int lane;
      lane = turn % 3;
      deskew[lane] = 7'($urandom_range(63, 20));
      run(300);
      deskew[lane] = '0;
      run(300);
      if (included != 4'hF) begin
        error($sformatf("round %0d: included %b", turn, included));
      end
    end
    watched = 4'h0;
    check_anchor = 1'b0;
    $display("  largest shift from lane %0d, the reference: %0d bits, lane 3 left out: %0d", anchor_lane, anchor_worst,
             int'(broken[3]));

    $display("step 12: three lanes starved at random deskews, %0d times", lone_trials);
    printed = 0;
    failed_trials = 0;
    for (int trial = 0; trial < lone_trials; trial++) begin
      int lone;
      lone = $urandom_range(3, 0);
      for (int lane = 0; lane < LANES; lane++) begin
        deskew[lane] = 7'($urandom_range(64, 0));
      end
      if (trial == 0) begin
        lone = 0;
        deskew = {7'd13, 7'd34, 7'd18, 7'd43};
      end
      run(2);
      wait_included(4'hF, 100, "new deskews");
      run(500);
      clear_realign();
      broken = '0;
      watch_label = $sformatf("lane %0d alone, deskew %0d %0d %0d %0d", lone, deskew[0], deskew[1], deskew[2],
                              deskew[3]);
      watched = 4'(1 << lone);
      for (int lane = 0; lane < LANES; lane++) begin
        starve[lane_map[2*lane+:2]] = (lane != lone);
      end
      wait_included(4'(1 << lone), 100, watch_label);
      // the lane goes on at its rate of ten bits in 1,066.3 ps, 9,378 bits in 1,000 cycles
      run(2);
      bits_seen = 0;
      expect_bits = 1'b1;
      run(1000);
      expect_bits = 1'b0;
      if (included != 4'(1 << lone) || bits_seen < 9000) begin
        error($sformatf("%s: included %b, %0d bits in 1,000 entries", watch_label, included, bits_seen));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        starve[lane] = 1'b0;
      end
      wait_included(4'hF, 200, watch_label);
      watched = 4'h0;
      failed_trials += int'(broken != 4'h0 || included != 4'hF);
    end
    $display("  %0d of %0d trials with the running lane leaving or the starved lanes staying", failed_trials,
             lone_trials);

    $display("step 13: lanes in step with the same bits, DESKEW0 to DESKEW3 in turn raised and lowered %0d times",
             rounds);
    printed = 0;
    restart_in_step("same bits, every lane written");
    clear_pairs();
    check_pairs = 1'b1;
    failed_trials = 0;
    for (int first = 0; first < rounds; first += rounds_per_trial) begin
      int count;
      count = (rounds - first < rounds_per_trial) ? rounds - first : rounds_per_trial;
      deskew_rounds(first, count);
      $display("  after %0d rounds: largest shift %0d bits", first + count, largest_shift());
    end
    check_pairs = 1'b0;
    report_pairs();
    $display("  %0d of %0d rounds with another lane leaving", failed_trials, rounds);

    $display("step 14: lanes in step, DESKEW0 to DESKEW3 in turn set to 64, each after at least %0d rounds",
             rounds_per_trial);
    printed = 0;
    restart_in_step("same bits, before DESKEW 64");
    clear_pairs();
    check_pairs = 1'b1;
    failed_trials = 0;
    begin
      int late;
      int turn;
      late = 0;
      turn = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int cycles;
        int count;

        // End the rounds on this lane, so that it is the youngest and writing it leaves the
        // reference lane in place.
        count = rounds_per_trial + (lane - (turn + rounds_per_trial - 1) % LANES + LANES) % LANES;
        deskew_rounds(turn, count);
        turn += count;
        broken = '0;
        watch_label = $sformatf("DESKEW%0d at 64 after round %0d", lane, turn - 1);
        watched = ~(4'(1) << lane);
        deskew[lane] = 7'd64;
        time_rejoin(lane, 2000, watch_label, cycles);
        if (included[lane]) begin
          $display("  %s: joined after %0d cycles, largest shift so far %0d bits", watch_label, cycles,
                   largest_shift());
        end else begin
          late++;
          $display("  %s: not joined after %0d cycles, largest shift so far %0d bits", watch_label, cycles,
                   largest_shift());
          error($sformatf("%s: lane %0d not included after %0d cycles", watch_label, lane, cycles));
        end
        run(100);
        deskew[lane] = '0;
        wait_rejoin(lane, $sformatf("DESKEW%0d back to 0", lane));
        run(100);
        watched = 4'h0;
        failed_trials += int'(broken != 4'h0);
        if (included != 4'hF) begin
          error($sformatf("DESKEW%0d back to 0: included %b", lane, included));
        end
      end
      check_pairs = 1'b0;
      report_pairs();
      $display("  %0d of %0d lanes not joined at DESKEW 64, %0d of %0d rounds and trials with another lane leaving",
               late, LANES, failed_trials, turn + LANES);
    end

    $display("step 15: maps E4 and 1B, each lane in turn first to join, then its DESKEW raised and lowered %0d times",
             reference_rounds / LANES);
    printed = 0;
    begin
      logic [7:0] maps [2];
      string map_name;
      string led_label;
      int exact_total;
      int worst_total;
      exact_total = 0;
      worst_total = 0;

      // Repeat the restarts with the lanes reversed. A map entry that leaks into the reference
      // lane while another lane joins first shows only in the bits where that entry holds a
      // 1, and E4 and 1B between them hold a 1 in every bit of every entry.
      maps = '{8'hE4, 8'h1B};
      foreach (maps[pass]) begin
        map_name = $sformatf("%h", maps[pass]);
        map_name = map_name.toupper();
        for (int lead = 0; lead < LANES; lead++) begin
          int reference_lane;
          int exact;
          int worst;
          int rejoins;
          restart_led(lead, maps[pass], $sformatf("map %s, lane %0d led the restart", map_name, lead));
          if (first_joined != lead) begin
            error($sformatf("map %s: lane %0d joined first, expected lane %0d", map_name, first_joined, lead));
          end
          reference_lane = (first_joined < 0) ? lead : first_joined;
          led_label = $sformatf("map %s, lane %0d led", map_name, reference_lane);
          exact = 0;
          worst = 0;
          rejoins = 0;

          // The reference lane must rejoin at m exactly, at its raised deskew and back at 0,
          // while one other lane leaves and joins again a few cycles ahead of it.
          for (int turn = 0; turn < reference_rounds / LANES; turn++) begin
            int other;
            int untouched;
            int reference_raised;
            int other_raised;
            do begin
              other = $urandom_range(LANES - 1, 0);
            end while (other == reference_lane);
            untouched = 0;
            while (untouched == reference_lane || untouched == other) begin
              untouched++;
            end
            reference_raised = $urandom_range(63, 20);
            other_raised = $urandom_range(63, 20);
            for (int half = 0; half < 2; half++) begin
              longint left_key;
              longint joined_key;
              longint shift;
              int gap;
              gap = $urandom_range(8, 0);
              broken = '0;
              watch_label = $sformatf("%s, round %0d, DESKEW%0d to %0d, DESKEW%0d to %0d %0d cycles before", led_label,
                                      turn, reference_lane, (half == 0) ? reference_raised : 0, other,
                                      (half == 0) ? other_raised : 0, gap);
              watched = ~((4'(1) << reference_lane) | (4'(1) << other));
              relative_key(reference_lane, untouched, watch_label, left_key);

              deskew[other] = (half == 0) ? 7'(other_raised) : '0;
              run(gap);
              deskew[reference_lane] = (half == 0) ? 7'(reference_raised) : '0;
              wait_rejoin(reference_lane, watch_label);
              wait_included(4'hF, 200, watch_label);
              run(30);

              relative_key(reference_lane, untouched, watch_label, joined_key);
              watched = 4'h0;
              shift = joined_key - left_key;
              rejoins++;
              if (shift == 0) begin
                exact++;
              end else begin
                error($sformatf("%s: lane %0d rejoined %0d bits from where it left", watch_label, reference_lane,
                                shift));
              end
              shift = (shift < 0) ? -shift : shift;
              worst = (shift > longint'(worst)) ? int'(shift) : worst;
            end
          end
          $display("  map %s, lane %0d first to join: %0d of %0d rejoins exact, largest shift %0d bits", map_name,
                   reference_lane, exact, rejoins, worst);
          exact_total += exact;
          worst_total = (worst > worst_total) ? worst : worst_total;
        end
      end
      $display("  %0d of %0d rejoins of the reference lane exact, largest shift %0d bits", exact_total,
               $size(maps) * 2 * (reference_rounds / LANES) * LANES, worst_total);
    end

    $display("step 16: lanes in step with the same bits, physical lanes 0 to 3 in turn stopped and run again %0d times",
             rounds);
    printed = 0;
    traffic = LANE_CLOCKED;
    first_joined = -1;
    restart_in_step("same bits, before the stops");
    if (first_joined < 0) begin
      error("no lane joined after the restart");
      first_joined = 0;
    end
    reference_physical = int'(lane_map[2*first_joined+:2]);
    reference_stops = 0;
    first_miss = -1;
    begin
      string map_name;
      map_name = $sformatf("%h", lane_map);
      map_name = map_name.toupper();
      $display("  map %s, reference at the start: logical lane %0d on physical lane %0d", map_name, first_joined,
               reference_physical);
    end
    clear_pairs();
    check_pairs = 1'b1;
    failed_trials = 0;
    for (int first = 0; first < rounds; first += rounds_per_trial) begin
      int count;
      count = (rounds - first < rounds_per_trial) ? rounds - first : rounds_per_trial;
      stop_rounds(first, count);
      $display("  after %0d rounds: largest shift %0d bits, %0d rounds stopped the reference lane", first + count,
               largest_shift(), reference_stops);
    end
    check_pairs = 1'b0;
    report_pairs();
    if (first_miss >= 0) begin
      $display("  first shift over %0d bits in round %0d", 2 * DECISION_SLOTS, first_miss);
    end
    $display("  %0d of %0d rounds stopped the reference lane, %0d with another lane leaving", reference_stops, rounds,
             failed_trials);

    $display("checked bits per lane: %0d %0d %0d %0d, joins %0d %0d %0d %0d, triggers %0d",
             checked_bits[0], checked_bits[1], checked_bits[2], checked_bits[3],
             joins[0], joins[1], joins[2], joins[3], fires);
    if (fires == 0) begin
      error("the pattern never fired");
    end
    if (errors == 0) begin
      $display("PASS tb_lane_crossbar (%0d entries)", entries);
    end else begin
      $display("FAIL tb_lane_crossbar: %0d errors", errors);
    end
    $finish;
  end

endmodule
