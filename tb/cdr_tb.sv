// Nyasa-CDR top-level testbench

module cdr_tb;

  import cdr_tb_pkg::*;

  // opcodes and registers as the interface description gives them
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_WRITE_TOP = 4'h1;
  localparam logic [3:0] OP_WRITE_LANE = 4'h2;
  localparam logic [3:0] OP_READ_TOP = 4'h3;
  localparam logic [3:0] OP_READ_LANE = 4'h4;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_FREQ_INIT = 8'h01;
  localparam logic [7:0] REG_KI = 8'h02;
  localparam logic [7:0] REG_LANE_MAP = 8'h03;
  localparam logic [7:0] REG_DESKEW = 8'h04;
  localparam logic [7:0] REG_PATTERN_LOW = 8'h08;
  localparam logic [7:0] REG_PATTERN_HIGH = 8'h09;
  localparam logic [7:0] REG_MASK_LOW = 8'h0A;
  localparam logic [7:0] REG_MASK_HIGH = 8'h0B;
  localparam logic [7:0] REG_PRE_TRIGGER = 8'h0C;
  localparam logic [7:0] REG_CAPTURE = 8'h0D;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FREQ_WORD = 8'h11;
  localparam logic [7:0] REG_TRIGGER_ADDRESS = 8'h12;
  localparam logic [7:0] REG_REALIGN = 8'h13;
  localparam logic [7:0] REG_ID = 8'h1F;
  localparam logic [7:0] LANE_CONTROL = 8'h0;
  localparam logic [7:0] LANE_THRESHOLD = 8'h1;
  localparam logic [7:0] LANE_KP = 8'h2;
  localparam logic [7:0] LANE_EYE_WINDOW = 8'h3;
  localparam logic [7:0] LANE_STATUS = 8'h0;
  localparam logic [7:0] LANE_SLIP_COUNT = 8'h1;
  localparam logic [7:0] LANE_OVERFLOW_COUNT = 8'h2;
  localparam logic [7:0] LANE_EYE_MARGIN = 8'h3;
  localparam logic [7:0] LANE_WORD_COUNT = 8'h4;
  localparam logic [7:0] LANE_PHASE = 8'h5;
  localparam logic [7:0] LANE_THRESHOLD_READ = 8'h8;
  localparam logic [7:0] LANE_KP_READ = 8'h9;
  localparam logic [7:0] LANE_EYE_WINDOW_READ = 8'hA;
  localparam logic [31:0] FREQ_INIT_RESET = 32'h0334_8348;
  localparam logic [31:0] ID_RESET = 32'h4344_520A;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_TRIGGERED = 2'd2;
  localparam logic [1:0] STATE_READOUT = 2'd3;
  localparam int ENTRIES = 1024;
  localparam int STREAM_BITS = ENTRIES * 12;
  localparam int EYE_WINDOW = 8;
  localparam int ALIGN_TOLERANCE = 40;
  localparam int SEARCH_BITS = 64;
  localparam real WATCHDOG_NS = 150_000.0;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_ready;
  logic         cap_valid;
  logic [127:0] cap_data;
  logic         cap_ready;
  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_n;
  logic [3:0]   lane_valid;
  logic [255:0] lane_data [4];
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  cdr_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .cap_valid   (cap_valid),
    .cap_data    (cap_data),
    .cap_ready   (cap_ready),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_valid0 (lane_valid[0]),
    .lane_valid1 (lane_valid[1]),
    .lane_valid2 (lane_valid[2]),
    .lane_valid3 (lane_valid[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  lane_source u_source0 (.lane(0), .lane_clk(lane_clk[0]), .lane_valid(lane_valid[0]), .lane_data(lane_data[0]));
  lane_source u_source1 (.lane(1), .lane_clk(lane_clk[1]), .lane_valid(lane_valid[1]), .lane_data(lane_data[1]));
  lane_source u_source2 (.lane(2), .lane_clk(lane_clk[2]), .lane_valid(lane_valid[2]), .lane_data(lane_data[2]));
  lane_source u_source3 (.lane(3), .lane_clk(lane_clk[3]), .lane_valid(lane_valid[3]), .lane_data(lane_data[3]));

  // run settings
  string       test_name;
  int          seed;
  real         period_ns;
  int          core_period_ps;
  int          errors;
  int          decision_slots;
  int unsigned random_state;
  bit          finished;

  // ------------------------------------------------------------------
  // Reporting

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s: %s", now_ns() / 1000.0, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%9.3f us] %s: ERROR %s", now_ns() / 1000.0, test_name, message);
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // ------------------------------------------------------------------
  // Core clock, whose period a run may change while it goes

  initial begin
    core_clk = 1'b0;
    wait (sources_loaded);
    forever begin
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b1;
      #((core_period_ps - core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  longint cycle;
  always @(negedge core_clk) begin
    cycle++;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    real limit;
    limit = now_ns() + ns;
    while (now_ns() < limit) begin
      @(negedge core_clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Command stream

  logic [63:0] queue_word [$];
  int          queue_sequence [$];
  int          issued;
  int          accepted;
  int          command_gap_percent;
  bit          command_hold;
  int          tag;
  longint      accept_cycle [int];
  real         accept_ns [int];
  longint      accept_beats [int];

  // replies awaited, in command order
  int          await_sequence [$];
  logic [31:0] await_header [$];
  bit          await_check [$];
  logic [31:0] await_value [$];
  logic [31:0] await_mask [$];
  string       await_name [$];
  logic [31:0] reply_value [int];
  longint      reply_beats [int];
  int          reply_readout_count [int];

  function automatic int issue(logic [3:0] op, int lane, logic [7:0] address, logic [31:0] data,
                               bit check = 1'b0, logic [31:0] expected = '0,
                               logic [31:0] mask = '1, string name = "");
    logic [63:0] word;
    int sequence_number;
    tag = (tag + 1) % 65536;
    word = {op, 2'b00, 2'(lane), address, 16'(tag), data};
    sequence_number = issued;
    issued++;
    queue_word.push_back(word);
    queue_sequence.push_back(sequence_number);
    if (op == OP_READ_TOP || op == OP_READ_LANE) begin
      await_sequence.push_back(sequence_number);
      await_header.push_back(word[63:32]);
      await_check.push_back(check);
      await_value.push_back(expected);
      await_mask.push_back(mask);
      await_name.push_back(name);
    end
    return sequence_number;
  endfunction

  // present commands with random gaps, holding each until it is taken
  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      accept_cycle[queue_sequence[0]] = cycle;
      accept_ns[queue_sequence[0]] = now_ns();
      accept_beats[queue_sequence[0]] = data_beats;
      void'(queue_word.pop_front());
      void'(queue_sequence.pop_front());
      accepted++;
    end
    if (cmd_valid && !cmd_ready) begin
      cmd_valid <= 1'b1;
    end else if (command_hold || queue_word.size() == 0 || random_below(100) < command_gap_percent) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= 1'b1;
      cmd_data <= queue_word[0];
    end
  end

  task automatic wait_accepted(int sequence_number);
    int waited;
    waited = 0;
    while (!accept_cycle.exists(sequence_number) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!accept_cycle.exists(sequence_number)) begin
      fail($sformatf("command %0d was never accepted", sequence_number));
    end
  endtask

  task automatic wait_reply(int sequence_number, output logic [31:0] value);
    int waited;
    waited = 0;
    while (!reply_value.exists(sequence_number) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (reply_value.exists(sequence_number)) begin
      value = reply_value[sequence_number];
    end else begin
      fail($sformatf("no reply to command %0d", sequence_number));
      value = '0;
    end
  endtask

  task automatic wait_commands_done();
    int waited;
    waited = 0;
    while ((queue_word.size() != 0 || await_sequence.size() != 0) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (queue_word.size() != 0 || await_sequence.size() != 0) begin
      fail($sformatf("%0d commands and %0d replies still outstanding",
                     queue_word.size(), await_sequence.size()));
    end
  endtask

  task automatic write_top(logic [7:0] address, logic [31:0] data);
    wait_accepted(issue(OP_WRITE_TOP, 0, address, data));
  endtask

  task automatic write_lane(int lane, logic [7:0] address, logic [31:0] data);
    wait_accepted(issue(OP_WRITE_LANE, lane, address, data));
  endtask

  task automatic read_top(logic [7:0] address, output logic [31:0] value);
    wait_reply(issue(OP_READ_TOP, 0, address, '0), value);
  endtask

  task automatic read_lane(int lane, logic [7:0] address, output logic [31:0] value);
    wait_reply(issue(OP_READ_LANE, lane, address, '0), value);
  endtask

  function automatic void expect_top(logic [7:0] address, logic [31:0] value, logic [31:0] mask,
                                     string name);
    void'(issue(OP_READ_TOP, 0, address, '0, 1'b1, value, mask, name));
  endfunction

  function automatic void expect_lane(int lane, logic [7:0] address, logic [31:0] value,
                                      logic [31:0] mask, string name);
    void'(issue(OP_READ_LANE, lane, address, '0, 1'b1, value, mask,
                $sformatf("lane %0d %s", lane, name)));
  endfunction

  // ------------------------------------------------------------------
  // Capture and reply stream

  logic [127:0] readout [ENTRIES];
  int           readout_count;
  bit           readout_open;
  int           readout_spare;
  longint       data_beats;
  int           replies_seen;
  int           ready_percent;
  bit           ready_hold;
  int           ready_hold_at;
  bit           beat_waiting;
  logic [127:0] waiting_data;
  int           core_reset_cycles;

  function automatic void take_reply(logic [127:0] beat);
    int sequence_number;
    if (await_sequence.size() == 0) begin
      fail($sformatf("reply %h with no read outstanding", beat));
      return;
    end
    sequence_number = await_sequence.pop_front();
    if (beat[95:64] != await_header[0] || beat[126:96] != '0 || beat[63:32] != '0) begin
      fail($sformatf("reply %h to command %0d (header %h) is out of order or malformed",
                     beat, sequence_number, await_header[0]));
    end
    if (await_check[0] && ((beat[31:0] ^ await_value[0]) & await_mask[0]) != '0) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", await_name[0], beat[31:0],
                     await_value[0], await_mask[0]));
    end
    void'(await_header.pop_front());
    void'(await_check.pop_front());
    void'(await_value.pop_front());
    void'(await_mask.pop_front());
    void'(await_name.pop_front());
    reply_value[sequence_number] = beat[31:0];
    reply_readout_count[sequence_number] = readout_count;
    if (accept_beats.exists(sequence_number)) begin
      reply_beats[sequence_number] = data_beats - accept_beats[sequence_number];
    end
    replies_seen++;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_cycles = 0;
    end else begin
      core_reset_cycles++;
    end

    // no transfer while the core is held in reset
    if (core_reset_cycles >= 4 && (cmd_ready || cap_valid)) begin
      fail($sformatf("cmd_ready %b and cap_valid %b during core reset", cmd_ready, cap_valid));
    end

    // a waiting beat stays until it is taken
    if (beat_waiting && core_reset_cycles == 0 && (!cap_valid || cap_data != waiting_data)) begin
      fail("a capture beat changed while it waited for cap_ready");
    end

    if (cap_valid && cap_ready) begin
      if (cap_data[127]) begin
        take_reply(cap_data);
      end else begin
        data_beats++;
        if (readout_open && readout_count < ENTRIES) begin
          readout[readout_count] = cap_data;
          readout_count++;
        end else if (readout_spare > 0) begin
          readout_spare--;
        end else begin
          fail($sformatf("capture beat %0d outside a readout", data_beats));
        end
      end
    end
    beat_waiting = cap_valid && !cap_ready && core_reset_cycles == 0;
    waiting_data = cap_data;

    if (ready_hold || (ready_hold_at >= 0 && readout_count >= ready_hold_at)) begin
      cap_ready <= 1'b0;
    end else begin
      cap_ready <= random_below(100) < ready_percent;
    end
  end

  // ------------------------------------------------------------------
  // Resets

  task automatic hold_commands();
    wait_commands_done();
    command_hold = 1'b1;
    @(negedge core_clk);
  endtask

  // Hold core_rst_n low for a number of cycles and present a command in
  // the first cycle after it rises
  task automatic core_reset(int length, logic [63:0] first_op_address_data, output int first);
    hold_commands();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    first = issue(first_op_address_data[63:60], int'(first_op_address_data[57:56]),
                  first_op_address_data[55:48], first_op_address_data[31:0]);
    command_hold = 1'b0;
    readout_open = 1'b0;
    readout_count = 0;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
  endtask

  task automatic lane_reset(int lane, int length);
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= 1'b0;
    repeat (length) @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= 1'b1;
    @(negedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Lane bookkeeping, by logical lane unless named physical

  int     deskew [4];
  int     lane_map [4];
  bit     tracked [4];
  longint tracked_offset [4];
  bit     realigned [4];
  bit     alignment_unknown [4];
  real    relock_ns [4];
  longint phase0 [4];
  int     slip_lanes;
  bit     phase_check;

  longint capture_offset [4];
  bit     capture_offset_valid [4];
  bit     capture_continuing [4];
  longint capture_end_offset [4];
  bit     capture_end_valid [4];
  longint capture_slips [4];
  int     capture_joins [4];
  int     capture_absent [4];
  longint capture_bits;
  real    capture_arm_ns;
  real    capture_period_ns;
  longint tx_at_arm [4];
  real    phase_sum [4];
  int     phase_count [4];
  real    phase_low [4];
  real    phase_high [4];
  int     carried_seen [4];
  int     captures_done;
  int     pattern_lanes;
  logic [63:0] pattern_value;
  logic [63:0] pattern_mask;

  // throughput window
  real    measure_start_ns;
  longint measure_start_offset [4];
  bit     measure_valid [4];
  real    measure_end_ns;
  longint measure_end_offset [4];

  bit stream [4][STREAM_BITS];
  int entry_position [ENTRIES];
  int entry_count [ENTRIES];

  function automatic longint expected_relative(int lane, int other);
    return (source_skew[lane_map[lane]] - deskew[lane]) - (source_skew[lane_map[other]] - deskew[other]);
  endfunction

  function automatic bit slip_lane(int lane);
    return bit'(slip_lanes >> lane_map[lane]);
  endfunction

  function automatic logic [29:0] field_of(int entry, int lane);
    return readout[entry][30*lane +: 30];
  endfunction

  // compare stream bits of a logical lane against its source at an offset
  function automatic int mismatches(int lane, longint offset, int from_bit, int to_bit, int limit);
    int count;
    count = 0;
    for (int b = from_bit; b < to_bit; b++) begin
      if (stream[lane][b] != tx_bit(lane_map[lane], b + offset)) begin
        count++;
        if (count >= limit) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  // Check one segment of a lane: entries first..last, in which the lane is
  // included without a break. Returns the offset at its first checked bit.
  function automatic bit check_segment(int lane, int first, int last, bit joined,
                                       output longint found_offset, output longint end_offset);
    int physical;
    int checked_entry;
    int from_bit;
    int to_bit;
    int tail_from;
    int candidates;
    longint offset;
    longint low;
    longint high;
    int credits;
    int credit_limit;
    int bit_errors;
    logic [29:0] field;
    int position;
    int start_bit;
    real center;
    real true_center;
    real error_ui;
    real phase_value;
    longint k;
    longint w;
    bit periodic;
    physical = lane_map[lane];

    // skip entries written while the lane's loop relocks
    checked_entry = first;
    while (checked_entry <= last && capture_arm_ns + checked_entry * capture_period_ns < relock_ns[physical]) begin
      checked_entry++;
    end
    if (checked_entry > last) begin
      return 1'b0;
    end
    from_bit = entry_position[checked_entry];
    to_bit = entry_position[last] + entry_count[last];
    if (to_bit - from_bit < 32) begin
      return 1'b0;
    end

    // search near the source's position at arming; a match must also hold at the
    // segment's end where a run switches from a periodic pattern to PRBS
    low = tx_at_arm[physical] - 6000;
    high = tx_at_arm[physical] + 600;
    periodic = periodic_between(physical, low + from_bit, high + to_bit);
    tail_from = (to_bit - SEARCH_BITS > from_bit) ? to_bit - SEARCH_BITS : from_bit;
    candidates = 0;
    found_offset = 0;
    for (offset = low; offset <= high; offset++) begin
      if (mismatches(lane, offset, from_bit, (from_bit + SEARCH_BITS < to_bit) ? from_bit + SEARCH_BITS : to_bit, 1) == 0
          && (slip_lane(lane) || !periodic || mismatches(lane, offset, tail_from, to_bit, 1) == 0)) begin
        if (candidates == 0) begin
          found_offset = offset;
        end
        candidates++;
        if (!periodic) begin
          break;
        end
      end
    end
    if (candidates == 0) begin
      fail($sformatf("lane %0d: no alignment of entries %0d to %0d (%0d bits) with source %0d near bit %0d",
                     lane, checked_entry, last, to_bit - from_bit, physical, tx_at_arm[physical]));
      return 1'b0;
    end
    if (candidates > 1) begin
      note($sformatf("lane %0d: %0d alignments of a periodic pattern, first taken", lane, candidates));
    end

    // walk the bits; a marked slip allows one dropped UI after the marked word
    offset = found_offset;
    credits = 0;
    credit_limit = 0;
    bit_errors = 0;
    for (int entry = checked_entry; entry <= last; entry++) begin
      field = field_of(entry, lane);
      if (credits > 0 && entry_position[entry] > credit_limit) begin
        fail($sformatf("lane %0d: a slip marked before entry %0d dropped no UI", lane, entry));
        credits = 0;
      end
      if (field[27]) begin
        if (!slip_lane(lane)) begin
          fail($sformatf("lane %0d: slip marked in entry %0d, none expected", lane, entry));
        end else begin
          credits++;
          capture_slips[lane]++;
          credit_limit = entry_position[entry] + entry_count[entry] + 32;
        end
      end
      for (int j = 0; j < entry_count[entry]; j++) begin
        position = entry_position[entry] + j;
        if (stream[lane][position] != tx_bit(physical, position + offset)) begin
          if (credits > 0 && stream[lane][position] == tx_bit(physical, position + offset + 1)) begin
            credits--;
            offset++;
          end else begin
            bit_errors++;
            if (bit_errors <= 3) begin
              fail($sformatf("lane %0d: entry %0d bit %0d is %0d, source %0d bit %0d is %0d",
                             lane, entry, j, stream[lane][position], physical, position + offset,
                             tx_bit(physical, position + offset)));
            end
          end
        end
      end

      // the phase of the first word that starts here, against the eye center
      if (field[26]) begin
        start_bit = entry_position[entry] + int'(field[25:22]);
        phase_value = real'($signed(field[21:12]));
        if (phase_value < -16.0) begin
          carried_seen[lane]++;
        end
        if (phase_check && !slip_lane(lane) && credits == 0 && !periodic_between(physical, start_bit + offset - 20, start_bit + offset + 20)
            || phase_check && !slip_lane(lane) && credits == 0 && candidates == 1) begin
          k = start_bit + offset;
          center = (phase_value + 0.5) / 16.0;
          true_center = ((real'(k) + 0.5) * 4294967296.0 + real'(source_rise[physical]) / 2.0
                         - real'(phase0[physical])) / real'(source_step[physical]);
          w = longint'((true_center - center) / 32.0);
          error_ui = (32.0 * real'(w) + center - true_center) * real'(source_step[physical]) / 4294967296.0;
          if (error_ui > 0.25 || error_ui < -0.25) begin
            fail($sformatf("lane %0d: word starting at bit %0d has phase %0.2f samples, %0.3f UI from the eye center",
                           lane, k, center, error_ui));
          end
          if (mode_at(physical, k) != MODE_PRBS || segment_count[physical] == 1) begin
            phase_sum[lane] += error_ui;
            phase_count[lane]++;
            if (error_ui < phase_low[lane]) begin
              phase_low[lane] = error_ui;
            end
            if (error_ui > phase_high[lane]) begin
              phase_high[lane] = error_ui;
            end
          end
        end
      end
    end
    if (bit_errors > 0) begin
      fail($sformatf("lane %0d: %0d bit errors in entries %0d to %0d", lane, bit_errors, checked_entry, last));
    end
    end_offset = offset;
    if (candidates > 1) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check a whole readout against the sources
  task automatic analyze_capture(string label);
    logic [29:0] field;
    logic [29:0] previous;
    int c;
    int first;
    bit in_segment;
    bit segment_joined;
    longint offset;
    longint end_offset;
    bit valid;
    int words;
    longint difference;
    capture_bits = 0;
    for (int lane = 0; lane < 4; lane++) begin
      capture_offset_valid[lane] = 1'b0;
      capture_end_valid[lane] = 1'b0;
      capture_continuing[lane] = 1'b0;
      capture_slips[lane] = 0;
      capture_joins[lane] = 0;
      capture_absent[lane] = 0;
      phase_sum[lane] = 0.0;
      phase_count[lane] = 0;
      phase_low[lane] = 1.0;
      phase_high[lane] = -1.0;
    end

    // entry format and the stream of each lane
    for (int entry = 0; entry < ENTRIES; entry++) begin
      c = int'(readout[entry][123:120]);
      entry_position[entry] = int'(capture_bits);
      entry_count[entry] = (c > 12) ? 12 : c;
      if (c > 12 || readout[entry][127:124] != '0 || readout[entry][119] != 1'b0) begin
        fail($sformatf("%s entry %0d is malformed: %h", label, entry, readout[entry]));
      end
      for (int lane = 0; lane < 4; lane++) begin
        field = field_of(entry, lane);
        if (c < 12 && (field[11:0] >> c) != '0) begin
          fail($sformatf("%s entry %0d lane %0d has bits at and above the count %0d", label, entry, lane, c));
        end
        if (!field[29] && field[11:0] != '0) begin
          fail($sformatf("%s entry %0d lane %0d is left out but has bits", label, entry, lane));
        end
        if (field[26] && (!field[29] || int'(field[25:22]) >= c)) begin
          fail($sformatf("%s entry %0d lane %0d marks a word start at offset %0d of %0d bits",
                         label, entry, lane, field[25:22], c));
        end
        if (field[28] && !field[29]) begin
          fail($sformatf("%s entry %0d lane %0d joins without being included", label, entry, lane));
        end
        if (entry > 0) begin
          previous = field_of(entry - 1, lane);
          if (field[29] && !previous[29] && !field[28]) begin
            fail($sformatf("%s entry %0d lane %0d is included again without a join mark", label, entry, lane));
          end
          if (field[28] && previous[29]) begin
            fail($sformatf("%s entry %0d lane %0d joins while already included", label, entry, lane));
          end
        end
        if (!field[29]) begin
          capture_absent[lane]++;
        end
        if (field[28]) begin
          capture_joins[lane]++;
        end
        for (int j = 0; j < 12; j++) begin
          if (j < entry_count[entry]) begin
            stream[lane][capture_bits + j] = field[j];
          end
        end
      end
      capture_bits += entry_count[entry];
    end

    // segments of each lane
    for (int lane = 0; lane < 4; lane++) begin
      in_segment = 1'b0;
      first = 0;
      segment_joined = 1'b0;
      for (int entry = 0; entry <= ENTRIES; entry++) begin
        if (entry < ENTRIES) begin
          field = field_of(entry, lane);
        end else begin
          field = '0;
        end
        if (in_segment && (!field[29] || field[28])) begin
          valid = check_segment(lane, first, entry - 1, segment_joined, offset, end_offset);
          if (first == 0 && !segment_joined && valid) begin
            capture_offset[lane] = offset;
            capture_offset_valid[lane] = 1'b1;
          end
          capture_end_valid[lane] = valid && entry == ENTRIES;
          capture_end_offset[lane] = end_offset;
          in_segment = 1'b0;
        end
        if (!in_segment && field[29]) begin
          in_segment = 1'b1;
          first = entry;
          segment_joined = field[28];
        end
      end
      capture_continuing[lane] = capture_offset_valid[lane] && tracked[lane] && !realigned[lane]
                                 && !alignment_unknown[lane];
    end

    // lanes stay aligned to one another: exactly while they run on, and near
    // their deskews after any of them joins
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = lane + 1; other < 4; other++) begin
        if (slip_lane(lane) || slip_lane(other)) begin
          continue;
        end
        if (capture_continuing[lane] && capture_continuing[other]) begin
          difference = (capture_offset[lane] - capture_offset[other]) - (tracked_offset[lane] - tracked_offset[other]);
          if (difference != 0) begin
            fail($sformatf("%s: lanes %0d and %0d moved %0d UI against each other since the last capture",
                           label, lane, other, difference));
          end
        end
        if (capture_end_valid[lane] && capture_end_valid[other] && !alignment_unknown[lane]
            && !alignment_unknown[other]) begin
          difference = (capture_end_offset[lane] - capture_end_offset[other]) - expected_relative(lane, other);
          if (difference > ALIGN_TOLERANCE || difference < -ALIGN_TOLERANCE) begin
            fail($sformatf("%s: lanes %0d and %0d are %0d UI from their deskews", label, lane, other, difference));
          end
        end
      end
    end

    // carry the alignment to the next capture
    words = 0;
    for (int lane = 0; lane < 4; lane++) begin
      tracked[lane] = capture_end_valid[lane];
      tracked_offset[lane] = capture_end_offset[lane];
      realigned[lane] = 1'b0;
      if (phase_count[lane] > 0) begin
        words += phase_count[lane];
      end
    end
    captures_done++;
    note($sformatf("%s: %0d entries, %0d bits per lane, %0.3f bits per ns; offsets %0d %0d %0d %0d; joins %0d %0d %0d %0d; slips %0d %0d %0d %0d",
                   label, ENTRIES, capture_bits, real'(capture_bits) / (ENTRIES * capture_period_ns),
                   capture_end_offset[0] - tx_at_arm[lane_map[0]], capture_end_offset[1] - tx_at_arm[lane_map[1]],
                   capture_end_offset[2] - tx_at_arm[lane_map[2]], capture_end_offset[3] - tx_at_arm[lane_map[3]],
                   capture_joins[0], capture_joins[1], capture_joins[2], capture_joins[3],
                   capture_slips[0], capture_slips[1], capture_slips[2], capture_slips[3]));
    if (words > 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (phase_count[lane] > 0) begin
          note($sformatf("%s: lane %0d phase error over %0d words: mean %0.4f UI, range %0.4f to %0.4f UI",
                         label, lane, phase_count[lane], phase_sum[lane] / phase_count[lane],
                         phase_low[lane], phase_high[lane]));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Capture control

  task automatic read_realign(output logic [3:0] value);
    logic [31:0] register;
    read_top(REG_REALIGN, register);
    value = register[3:0];
    for (int lane = 0; lane < 4; lane++) begin
      if (value[lane]) begin
        realigned[lane] = 1'b1;
      end
    end
    if (value != '0) begin
      write_top(REG_REALIGN, {28'd0, value});
    end
  endtask

  task automatic expect_realign(logic [3:0] expected, string what);
    logic [3:0] value;
    read_realign(value);
    if (value != expected) begin
      fail($sformatf("REALIGN is %b after %s, expected %b", value, what, expected));
    end
  endtask

  task automatic arm_capture(bit force_trigger);
    logic [3:0] realign;
    int sequence_number;
    read_realign(realign);
    readout_count = 0;
    readout_open = 1'b1;
    sequence_number = issue(OP_WRITE_TOP, 0, REG_CAPTURE, 32'd0);
    wait_accepted(sequence_number);
    capture_arm_ns = accept_ns[sequence_number];
    capture_period_ns = core_period_ps / 1000.0;
    for (int lane = 0; lane < 4; lane++) begin
      tx_at_arm[lane] = source_bit_now(lane);
    end
    if (force_trigger) begin
      write_top(REG_CAPTURE, 32'd1);
    end
  endtask

  task automatic wait_readout(int beats);
    int waited;
    waited = 0;
    while (readout_count < beats && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (readout_count < beats) begin
      fail($sformatf("readout stopped at %0d of %0d beats", readout_count, beats));
    end
  endtask

  task automatic finish_capture(string label);
    wait_readout(ENTRIES);
    wait_cycles(8);
    readout_open = 1'b0;
    if (readout_count == ENTRIES) begin
      analyze_capture(label);
    end
  endtask

  task automatic capture(string label);
    arm_capture(1'b1);
    finish_capture(label);
  endtask

  // mark the start of the throughput window, or its end
  function automatic void measure(bit at_end);
    for (int lane = 0; lane < 4; lane++) begin
      if (!at_end) begin
        measure_start_offset[lane] = capture_offset[lane];
        measure_valid[lane] = capture_offset_valid[lane];
      end else begin
        measure_end_offset[lane] = capture_offset[lane];
        measure_valid[lane] = measure_valid[lane] && capture_continuing[lane];
      end
    end
    if (!at_end) begin
      measure_start_ns = capture_arm_ns;
    end else begin
      measure_end_ns = capture_arm_ns;
    end
  endfunction

  // ------------------------------------------------------------------
  // Registers

  task automatic expect_top_resets();
    expect_top(REG_CONTROL, 32'd0, 32'h1, "CONTROL");
    expect_top(REG_FREQ_INIT, FREQ_INIT_RESET, '1, "FREQ_INIT");
    expect_top(REG_KI, 32'd16, 32'hFF, "KI");
    expect_top(REG_LANE_MAP, 32'hE4, 32'hFF, "LANE_MAP");
    for (int lane = 0; lane < 4; lane++) begin
      expect_top(REG_DESKEW + 8'(lane), 32'd0, 32'h7F, $sformatf("DESKEW%0d", lane));
    end
    expect_top(REG_PATTERN_LOW, 32'd0, '1, "PATTERN_LOW");
    expect_top(REG_PATTERN_HIGH, 32'd0, '1, "PATTERN_HIGH");
    expect_top(REG_MASK_LOW, 32'd0, '1, "MASK_LOW");
    expect_top(REG_MASK_HIGH, 32'd0, '1, "MASK_HIGH");
    expect_top(REG_PRE_TRIGGER, 32'd512, 32'h3FF, "PRE_TRIGGER");
    expect_top(REG_CAPTURE, 32'd0, '1, "CAPTURE");
    expect_top(REG_STATUS, 32'd0, 32'hFFFF, "STATUS");
    expect_top(REG_FREQ_WORD, FREQ_INIT_RESET, '1, "FREQ_WORD");
    expect_top(REG_REALIGN, 32'd0, 32'hF, "REALIGN");
    expect_top(REG_ID, ID_RESET, 32'hFFFF_FF00, "ID");
    wait_commands_done();
  endtask

  task automatic expect_absent_registers();
    logic [7:0] top_absent [7];
    logic [7:0] lane_absent [7];
    top_absent = '{8'h0E, 8'h0F, 8'h14, 8'h1E, 8'h20, 8'h7F, 8'hFF};
    lane_absent = '{8'h6, 8'h7, 8'hB, 8'hC, 8'hD, 8'hE, 8'hF};
    for (int i = 0; i < 7; i++) begin
      expect_top(top_absent[i], 32'd0, '1, $sformatf("absent top register %h", top_absent[i]));
      expect_lane(i % 4, lane_absent[i], 32'd0, '1, $sformatf("absent register %h", lane_absent[i]));
    end
    wait_commands_done();
  endtask

  task automatic expect_lane_resets(int lane);
    expect_lane(lane, LANE_STATUS, 32'h10, 32'h1F, "STATUS after reset");
    expect_lane(lane, LANE_SLIP_COUNT, 32'd0, '1, "SLIP_COUNT");
    expect_lane(lane, LANE_OVERFLOW_COUNT, 32'd0, '1, "OVERFLOW_COUNT");
    expect_lane(lane, LANE_WORD_COUNT, 32'd0, '1, "WORD_COUNT");
    expect_lane(lane, LANE_PHASE, 32'd0, '1, "PHASE");
    expect_lane(lane, LANE_THRESHOLD_READ, 32'd128, 32'hFF, "THRESHOLD");
    expect_lane(lane, LANE_KP_READ, 32'd32, 32'hFF, "KP");
    expect_lane(lane, LANE_EYE_WINDOW_READ, 32'd10, 32'h1F, "EYE_WINDOW");
  endtask

  task automatic expect_all_resets();
    expect_top_resets();
    for (int lane = 0; lane < 4; lane++) begin
      expect_lane_resets(lane);
    end
    wait_commands_done();
  endtask

  // every writable register reads back what was written, in command order
  task automatic check_register_access();
    logic [31:0] value;
    write_top(REG_CONTROL, 32'h1);
    expect_top(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
    for (int i = 0; i < 3; i++) begin
      value = random_next();
      void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, value));
      expect_top(REG_FREQ_INIT, value, '1, "FREQ_INIT");
      value = random_next();
      void'(issue(OP_WRITE_TOP, 0, REG_KI, value));
      expect_top(REG_KI, value, 32'hFF, "KI");
      for (int lane = 0; lane < 4; lane++) begin
        value = random_below(65);
        void'(issue(OP_WRITE_TOP, 0, REG_DESKEW + 8'(lane), value));
        expect_top(REG_DESKEW + 8'(lane), value, 32'h7F, $sformatf("DESKEW%0d", lane));
      end
      for (int j = 0; j < 4; j++) begin
        value = random_next();
        void'(issue(OP_WRITE_TOP, 0, REG_PATTERN_LOW + 8'(j), value));
        expect_top(REG_PATTERN_LOW + 8'(j), value, '1, "PATTERN or MASK");
      end
      value = random_next();
      void'(issue(OP_WRITE_TOP, 0, REG_PRE_TRIGGER, value));
      expect_top(REG_PRE_TRIGGER, value, 32'h3FF, "PRE_TRIGGER");
      value = random_next();
      void'(issue(OP_WRITE_TOP, 0, REG_LANE_MAP, value));
      expect_top(REG_LANE_MAP, value, 32'hFF, "LANE_MAP");
      for (int lane = 0; lane < 4; lane++) begin
        value = random_next();
        void'(issue(OP_WRITE_LANE, lane, LANE_THRESHOLD, value));
        expect_lane(lane, LANE_THRESHOLD_READ, value, 32'hFF, "THRESHOLD");
        value = random_next();
        void'(issue(OP_WRITE_LANE, lane, LANE_KP, value));
        expect_lane(lane, LANE_KP_READ, value, 32'hFF, "KP");
        value = random_below(21);
        void'(issue(OP_WRITE_LANE, lane, LANE_EYE_WINDOW, value));
        expect_lane(lane, LANE_EYE_WINDOW_READ, value, 32'h1F, "EYE_WINDOW");
      end
    end

    // large deskews read and act as 64
    void'(issue(OP_WRITE_TOP, 0, REG_DESKEW, 32'd100));
    expect_top(REG_DESKEW, 32'd64, 32'h7F, "DESKEW0 written 100");
    void'(issue(OP_WRITE_TOP, 0, REG_DESKEW + 8'd3, 32'd127));
    expect_top(REG_DESKEW + 8'd3, 32'd64, 32'h7F, "DESKEW3 written 127");

    // held integrator shows the loaded word to the lanes
    void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, 32'h0340_0000));
    wait_commands_done();
    wait_cycles(20);
    expect_top(REG_FREQ_WORD, 32'h0340_0000, '1, "FREQ_WORD with the integrator held");

    // ignored opcodes and addresses give no reply and change nothing
    void'(issue(OP_NOP, 0, REG_KI, 32'd99));
    void'(issue(4'h5, 0, REG_KI, 32'd99));
    void'(issue(4'hF, 0, REG_KI, 32'd99));
    void'(issue(OP_WRITE_TOP, 0, REG_STATUS, 32'hFFFF));
    void'(issue(OP_WRITE_TOP, 0, REG_ID, 32'd0));
    expect_top(REG_ID, ID_RESET, 32'hFFFF_FF00, "ID after a write");
    wait_commands_done();
    expect_absent_registers();

    // defaults back
    void'(issue(OP_WRITE_TOP, 0, REG_CONTROL, 32'd0));
    void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, FREQ_INIT_RESET));
    void'(issue(OP_WRITE_TOP, 0, REG_KI, 32'd16));
    void'(issue(OP_WRITE_TOP, 0, REG_LANE_MAP, 32'hE4));
    void'(issue(OP_WRITE_TOP, 0, REG_PRE_TRIGGER, 32'd512));
    for (int j = 0; j < 4; j++) begin
      void'(issue(OP_WRITE_TOP, 0, REG_DESKEW + 8'(j), 32'd0));
      void'(issue(OP_WRITE_TOP, 0, REG_PATTERN_LOW + 8'(j), 32'd0));
      void'(issue(OP_WRITE_LANE, j, LANE_THRESHOLD, 32'd128));
      void'(issue(OP_WRITE_LANE, j, LANE_KP, 32'd32));
      void'(issue(OP_WRITE_LANE, j, LANE_EYE_WINDOW, 32'd10));
    end
    expect_top(REG_KI, 32'd16, 32'hFF, "KI restored");
    wait_commands_done();
    note("register access checked");
  endtask

  // ------------------------------------------------------------------
  // Run set-up

  task automatic apply_resets();
    command_hold = 1'b1;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    wait_cycles(16);
    for (int lane = 0; lane < 4; lane++) begin
      @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= 1'b1;
    end
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_cycles(8);
    command_hold = 1'b0;
  endtask

  task automatic set_deskews(int d0, int d1, int d2, int d3);
    deskew[0] = d0;
    deskew[1] = d1;
    deskew[2] = d2;
    deskew[3] = d3;
    for (int lane = 0; lane < 4; lane++) begin
      void'(issue(OP_WRITE_TOP, 0, REG_DESKEW + 8'(lane), deskew[lane]));
    end
    wait_commands_done();
  endtask

  task automatic set_lane_map(logic [7:0] map);
    for (int lane = 0; lane < 4; lane++) begin
      lane_map[lane] = int'(map[2*lane +: 2]);
    end
    write_top(REG_LANE_MAP, {24'd0, map});
  endtask

  task automatic enable_lanes(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        void'(issue(OP_WRITE_LANE, lane, LANE_EYE_WINDOW, EYE_WINDOW));
        void'(issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd1));
      end
    end
    wait_commands_done();
  endtask

  task automatic start_traffic();
    logic [31:0] value;
    apply_resets();
    read_top(REG_ID, value);
    decision_slots = int'(value[7:0]);
    if (value[31:8] != ID_RESET[31:8] || decision_slots < 9 || decision_slots > 12) begin
      fail($sformatf("ID reads %h", value));
    end
    lane_map = '{0, 1, 2, 3};
    set_deskews(int'(case_word[CASE_DESKEW]), int'(case_word[CASE_DESKEW + 1]),
                int'(case_word[CASE_DESKEW + 2]), int'(case_word[CASE_DESKEW + 3]));
  endtask

  task automatic lock_lanes(real settle_ns);
    logic [3:0] realign;
    enable_lanes(4'hF);
    note($sformatf("lanes enabled, %0.0f ns to lock", settle_ns));
    wait_ns(settle_ns);
    read_realign(realign);
    for (int lane = 0; lane < 4; lane++) begin
      tracked[lane] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Run-wide checks

  task automatic check_sources();
    for (int lane = 0; lane < 4; lane++) begin
      if (source_word[lane] < HASH_WORDS) begin
        fail($sformatf("source %0d made only %0d words", lane, source_word[lane]));
      end else if (source_hash[lane] != 32'(lane_field(lane, FIELD_HASH))) begin
        fail($sformatf("source %0d words hash to %h, the Python generator's to %h", lane,
                       source_hash[lane], lane_field(lane, FIELD_HASH)));
      end
    end
  endtask

  // lane status at the end of a run: enabled, running, no unexpected slip or overflow
  task automatic check_lane_status(bit overflow_expected);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      read_lane(lane, LANE_STATUS, value);
      if (value[1:0] != 2'b11 || value[4] || value[3] != overflow_expected
          || value[2] != bit'(slip_lanes >> lane)) begin
        fail($sformatf("lane %0d STATUS %h", lane, value[4:0]));
      end
      read_lane(lane, LANE_SLIP_COUNT, value);
      if ((value != 0) != bit'(slip_lanes >> lane)) begin
        fail($sformatf("lane %0d SLIP_COUNT %0d", lane, value));
      end
      if (!bit'(slip_lanes >> lane)) begin
        expect_lane(lane, LANE_OVERFLOW_COUNT, overflow_expected ? 32'd1 : 32'd0, '1, "OVERFLOW_COUNT");
      end
    end
    wait_commands_done();
  endtask

  // eye margin after at least two windows, against the model's over its own windows
  task automatic check_eye(int lane, int low, int high);
    logic [31:0] value;
    read_lane(lane, LANE_EYE_MARGIN, value);
    if (int'(value[11:0]) < low || int'(value[11:0]) > high) begin
      fail($sformatf("lane %0d EYE_MARGIN %0d, expected %0d to %0d", lane, value[11:0], low, high));
    end else begin
      note($sformatf("lane %0d EYE_MARGIN %0d", lane, value[11:0]));
    end
  endtask

  // frequency word near the mean UI period of the lanes
  task automatic check_freq_word(real expected, real tolerance_ppm, string what);
    logic [31:0] value;
    real deviation;
    read_top(REG_FREQ_WORD, value);
    deviation = (real'(value) - expected) / expected * 1.0e6;
    if (deviation > tolerance_ppm || deviation < -tolerance_ppm) begin
      fail($sformatf("FREQ_WORD %h is %0.0f ppm from %0.0f %s", value, deviation, expected, what));
    end else begin
      note($sformatf("FREQ_WORD %h, %0.0f ppm from the lanes' mean %s", value, deviation, what));
    end
  endtask

  function automatic real mean_period_now();
    real sum;
    sum = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      sum += 72057594037927936.0 / real'(word_step(lane, source_word[lane]));
    end
    return sum / 4.0;
  endfunction

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    logic [31:0] value;
    real gbps;
    real slowest;
    apply_resets();
    note("reset values");
    expect_all_resets();
    check_register_access();
    start_traffic();
    lock_lanes(3000.0);
    capture("first capture");
    measure(1'b0);
    for (int i = 0; i < 4; i++) begin
      wait_ns(1000.0);
      capture($sformatf("capture %0d", i + 2));
    end
    measure(1'b1);

    // decided bits over the window between the first and last capture
    slowest = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      if (!measure_valid[lane]) begin
        fail($sformatf("lane %0d was not aligned across the measurement window", lane));
        continue;
      end
      gbps = real'(measure_end_offset[lane] - measure_start_offset[lane]) / (measure_end_ns - measure_start_ns);
      note($sformatf("lane %0d decided %0d bits in %0.1f ns: %0.4f Gb/s", lane,
                     measure_end_offset[lane] - measure_start_offset[lane], measure_end_ns - measure_start_ns, gbps));
      if (gbps < slowest) begin
        slowest = gbps;
      end
    end
    $display("FIGURE lane_gbps %0.4f", slowest);
    $display("FIGURE decision_slots %0d", decision_slots);
    if (slowest < 9.35) begin
      fail($sformatf("slowest lane decides %0.4f Gb/s against a constant 9.36 Gb/s source", slowest));
    end

    for (int lane = 0; lane < 4; lane++) begin
      check_eye(lane, int'(lane_field(lane, FIELD_EYE_MARGIN)) - 64, int'(lane_field(lane, FIELD_EYE_MARGIN)));
    end
    check_freq_word(real'(case_word[CASE_MEAN_PERIOD]), 400.0, "after the workload");

    // integrator held by KI = 0 and by CONTROL
    write_top(REG_KI, 32'd0);
    read_top(REG_FREQ_WORD, value);
    wait_ns(500.0);
    expect_top(REG_FREQ_WORD, value, '1, "FREQ_WORD with KI 0");
    write_top(REG_KI, 32'd16);
    write_top(REG_CONTROL, 32'd1);
    read_top(REG_FREQ_WORD, value);
    wait_ns(500.0);
    expect_top(REG_FREQ_WORD, value, '1, "FREQ_WORD held");
    write_top(REG_CONTROL, 32'd0);
    check_lane_status(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    logic [31:0] value;
    string case_path;
    int mismatched;
    errors = 0;
    finished = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cap_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    issued = 0;
    accepted = 0;
    tag = 0;
    command_hold = 1'b1;
    command_gap_percent = 20;
    readout_count = 0;
    readout_open = 1'b0;
    readout_spare = 0;
    data_beats = 0;
    replies_seen = 0;
    ready_percent = 75;
    ready_hold = 1'b0;
    ready_hold_at = -1;
    beat_waiting = 1'b0;
    core_reset_cycles = 0;
    captures_done = 0;
    for (int lane = 0; lane < 4; lane++) begin
      deskew[lane] = 0;
      lane_map[lane] = lane;
      tracked[lane] = 1'b0;
      realigned[lane] = 1'b0;
      alignment_unknown[lane] = 1'b0;
      relock_ns[lane] = 0.0;
      measure_valid[lane] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    core_period_ps = int'(period_ns * 1000.0 + 0.5);

    // lane sources from the generated case
    prbs_fill();
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_word[i] = '0;
    end
    case_path = {"tests/cases/", test_name, ".hex"};
    $readmemh(case_path, case_word);
    if (case_word[0] != CASE_MAGIC) begin
      $display("ERROR no case file %s for this run", case_path);
      $display("BENCH FAIL");
      $finish;
    end
    mismatched = load_sources();
    for (int lane = 0; lane < 4; lane++) begin
      phase0[lane] = source_phase[lane];
    end
    slip_lanes = int'(case_word[CASE_SLIP_LANES]);
    phase_check = case_word[CASE_PHASE_CHECK][0];
    sources_loaded = 1'b1;
    note($sformatf("case %s, seed %0d, core clock %0.3f ns", case_path, seed, period_ns));
    if (mismatched != 0) begin
      fail($sformatf("%0d source settings differ from the Python generator's", mismatched));
    end

    case (test_name)
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_commands_done();
    check_sources();
    finished = 1'b1;
    note($sformatf("%0d commands, %0d replies, %0d capture beats, %0d captures checked",
                   issued, replies_seen, data_beats, captures_done));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog on simulated time
  initial begin
    #(WATCHDOG_NS * 1ns);
    if (!finished) begin
      $display("ERROR watchdog: %s still running at %0.1f us", test_name, now_ns() / 1000.0);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
