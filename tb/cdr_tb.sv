// Nyasa-CDR top-level testbench

// the package and the lane source come along when only this file is listed
`include "tb/cdr_tb_pkg.sv"
`include "tb/lane_source.sv"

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
  localparam real EYE_WATCHDOG_NS = 400_000.0;

  // a FREQ_INIT write 2000 ppm above P, and how far the next read may be from it
  localparam int FREQ_STEP_PARTS = 500;
  localparam real FREQ_LOAD_PPM = 200.0;

  // The core reset passes the top's two synchronizer stages and then the
  // output flops, so the outputs are judged from the fourth cycle of a reset
  localparam int CORE_RESET_SETTLE = 4;

  // A command presented as the core reset ends waits for cmd_ready, which
  // rises once the reset has passed the synchronizer, and is taken in the
  // fourth cycle
  localparam int CORE_RESET_ACCEPT = 3;

  // entries from the start of a lane reset to the first entry that leaves the lane out
  localparam int LEAVE_ENTRIES = 12;

  // entries kept ahead of the trigger when it follows a core reset
  localparam int HISTORY_PRE_TRIGGER = 32;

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

  typedef struct packed {
    logic [63:0] word;
    logic        check;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] sequence_number;
  } command_t;

  command_t    command_queue [$];
  int          issued;
  int          accepted;
  int          command_gap_percent;
  bit          command_hold;
  int          tag;
  longint      accept_cycle [int];
  real         accept_ns [int];
  longint      accept_beats [int];
  string       command_name [int];

  // reads accepted and awaiting their replies, in command order
  command_t    await_queue [$];
  logic [31:0] reply_value [int];
  longint      reply_beats [int];
  int          reply_readout_count [int];

  function automatic int issue(logic [3:0] op, int lane, logic [7:0] address, logic [31:0] data,
                               bit check = 1'b0, logic [31:0] expected = '0,
                               logic [31:0] mask = '1, string name = "");
    tag = (tag + 1) % 65536;
    command_queue.push_back({{op, 2'b00, 2'(lane), address, 16'(tag), data}, check, expected, mask, 32'(issued)});
    if (check) begin
      command_name[issued] = name;
    end
    issued++;
    return issued - 1;
  endfunction

  // present commands with random gaps, holding each until it is taken
  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      accept_cycle[command_queue[0].sequence_number] = cycle;
      accept_ns[command_queue[0].sequence_number] = now_ns();
      accept_beats[command_queue[0].sequence_number] = data_beats;
      if (command_queue[0].word[63:60] == OP_READ_TOP || command_queue[0].word[63:60] == OP_READ_LANE) begin
        await_queue.push_back(command_queue[0]);
      end
      void'(command_queue.pop_front());
      accepted++;
    end
    if (cmd_valid && !cmd_ready) begin
      cmd_valid <= 1'b1;
    end else if (command_hold || command_queue.size() == 0 || random_below(100) < command_gap_percent) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0].word;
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
    while ((command_queue.size() != 0 || await_queue.size() != 0) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (command_queue.size() != 0 || await_queue.size() != 0) begin
      fail($sformatf("%0d commands and %0d replies still outstanding",
                     command_queue.size(), await_queue.size()));
    end
  endtask

  // Blocking register accesses run in one process, so that Verilator compiles
  // their bodies once instead of copying them into every caller
  bit          access_request;
  logic [3:0]  access_op;
  int          access_lane;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  int          access_sequence;

  initial begin
    access_request = 1'b0;
    forever begin
      wait (access_request);
      access_sequence = issue(access_op, access_lane, access_address, access_data);
      if (access_op == OP_READ_TOP || access_op == OP_READ_LANE) begin
        wait_reply(access_sequence, access_result);
      end else begin
        wait_accepted(access_sequence);
      end
      access_request = 1'b0;
    end
  end

  task automatic access(logic [3:0] op, int lane, logic [7:0] address, logic [31:0] data);
    access_op = op;
    access_lane = lane;
    access_address = address;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  task automatic write_top(logic [7:0] address, logic [31:0] data);
    access(OP_WRITE_TOP, 0, address, data);
  endtask

  task automatic write_lane(int lane, logic [7:0] address, logic [31:0] data);
    access(OP_WRITE_LANE, lane, address, data);
  endtask

  task automatic read_top(logic [7:0] address, output logic [31:0] value);
    access(OP_READ_TOP, 0, address, '0);
    value = access_result;
  endtask

  task automatic read_lane(int lane, logic [7:0] address, output logic [31:0] value);
    access(OP_READ_LANE, lane, address, '0);
    value = access_result;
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
  bit           outputs_reset;

  function automatic void take_reply(logic [127:0] beat);
    command_t read;
    int sequence_number;
    if (await_queue.size() == 0) begin
      fail($sformatf("reply %h with no read outstanding", beat));
      return;
    end
    read = await_queue.pop_front();
    sequence_number = int'(read.sequence_number);
    if (beat[95:64] != read.word[63:32] || beat[126:96] != '0 || beat[63:32] != '0) begin
      fail($sformatf("reply %h to command %0d (header %h) is out of order or malformed",
                     beat, sequence_number, read.word[63:32]));
    end
    if (read.check && ((beat[31:0] ^ read.expected) & read.mask) != '0) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", command_name[sequence_number], beat[31:0],
                     read.expected, read.mask));
    end
    reply_value[sequence_number] = beat[31:0];
    reply_readout_count[sequence_number] = readout_count;
    reply_beats[sequence_number] = data_beats - accept_beats[sequence_number];
    replies_seen++;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_cycles = 0;
    end else begin
      core_reset_cycles++;
    end

    // Judge nothing on the outputs until the first core reset has reached
    // them, because gate-level runs start every flop at a random value
    if (core_reset_cycles >= CORE_RESET_SETTLE) begin
      outputs_reset = 1'b1;
    end

    // no transfer while the core is held in reset
    if (core_reset_cycles >= CORE_RESET_SETTLE && (cmd_ready || cap_valid)) begin
      fail($sformatf("cmd_ready %b and cap_valid %b during core reset", cmd_ready, cap_valid));
    end

    // a waiting beat stays until it is taken
    if (beat_waiting && core_reset_cycles == 0 && (!cap_valid || cap_data != waiting_data)) begin
      fail("a capture beat changed while it waited for cap_ready");
    end

    if (outputs_reset && cap_valid && cap_ready) begin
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
    beat_waiting = outputs_reset && cap_valid && !cap_ready && core_reset_cycles == 0;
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
    int gap;
    longint released;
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

    // present the command with no gap, so that it is on the pins as the reset ends
    gap = command_gap_percent;
    command_gap_percent = 0;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
    command_gap_percent = gap;
    released = cycle;
    if (!cmd_valid || command_queue.size() == 0 || command_queue[0].sequence_number != 32'(first)) begin
      fail("the command is not on the pins in the first cycle after the core reset");
    end

    // cmd_ready rises once the reset has passed the synchronizer
    wait_accepted(first);
    if (accept_cycle.exists(first) && accept_cycle[first] - released != CORE_RESET_ACCEPT) begin
      fail($sformatf("the command in the first cycle after a core reset was accepted in cycle %0d, expected %0d",
                     accept_cycle[first] - released + 1, CORE_RESET_ACCEPT + 1));
    end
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
  longint lane_reset_cycle [4];

  longint capture_offset [4];
  bit     capture_offset_valid [4];
  bit     capture_continuing [4];
  longint capture_end_offset [4];
  bit     capture_end_valid [4];
  longint capture_slips [4];
  int     capture_joins [4];
  int     capture_absent [4];
  int     capture_first_absent [4];
  int     capture_last_join [4];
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
  function automatic bit check_segment(int lane, int first, int last, output longint found_offset,
                                       output longint end_offset);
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
        if (phase_check && !slip_lane(lane) && credits == 0 && candidates == 1) begin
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

  // A lane field in which no word starts carries phase and offset 0, as the
  // reference model packs it
  function automatic void check_no_start(string label, int entry, int lane);
    logic [29:0] field;
    field = field_of(entry, lane);
    if (field[29] && !field[26] && field[25:12] != '0) begin
      fail($sformatf("%s entry %0d lane %0d has no word start but phase %0d and offset %0d", label, entry,
                     lane, $signed(field[21:12]), field[25:22]));
    end
  endfunction

  // lane's stream against its source at arming, at the first and last entry
  function automatic string lane_position(int lane);
    string first;
    string last;
    first = capture_offset_valid[lane] ? $sformatf("%0d", capture_offset[lane] - tx_at_arm[lane_map[lane]]) : "-";
    last = capture_end_valid[lane] ? $sformatf("%0d", capture_end_offset[lane] - tx_at_arm[lane_map[lane]]) : "-";
    return (first == last) ? first : {first, "/", last};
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
      capture_first_absent[lane] = -1;
      capture_last_join[lane] = -1;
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
      if (c > 12 || readout[entry][127:124] != '0) begin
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
        check_no_start(label, entry, lane);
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
          if (capture_absent[lane] == 0) begin
            capture_first_absent[lane] = entry;
          end
          capture_absent[lane]++;
        end
        if (field[28]) begin
          capture_joins[lane]++;
          capture_last_join[lane] = entry;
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
          valid = check_segment(lane, first, entry - 1, offset, end_offset);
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
    note($sformatf("%s: %0d entries, %0d bits per lane, %0.3f bits per ns; lanes at %s %s %s %s UI from their sources at arming",
                   label, ENTRIES, capture_bits, real'(capture_bits) / (ENTRIES * capture_period_ns),
                   lane_position(0), lane_position(1), lane_position(2), lane_position(3)));
    for (int lane = 0; lane < 4; lane++) begin
      if (capture_absent[lane] != 0 || capture_joins[lane] != 0 || capture_slips[lane] != 0) begin
        note($sformatf("%s: lane %0d out of %0d entries from entry %0d, %0d joins, the last in entry %0d, %0d slips",
                       label, lane, capture_absent[lane], capture_first_absent[lane], capture_joins[lane],
                       capture_last_join[lane], capture_slips[lane]));
      end
    end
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

  bit     arm_request;
  bit     arm_force;
  longint capture_arm_cycle;
  longint capture_force_cycle;

  initial begin
    logic [3:0] realign;
    arm_request = 1'b0;
    forever begin
      wait (arm_request);
      read_realign(realign);
      readout_count = 0;
      readout_open = 1'b1;
      write_top(REG_CAPTURE, 32'd0);
      capture_arm_ns = accept_ns[access_sequence];
      capture_arm_cycle = accept_cycle[access_sequence];
      capture_force_cycle = capture_arm_cycle;
      capture_period_ns = core_period_ps / 1000.0;
      for (int lane = 0; lane < 4; lane++) begin
        tx_at_arm[lane] = source_bit_now(lane);
      end
      if (arm_force) begin
        write_top(REG_CAPTURE, 32'd1);
        capture_force_cycle = accept_cycle[access_sequence];
      end
      arm_request = 1'b0;
    end
  end

  task automatic arm_capture(bit force_trigger);
    arm_force = force_trigger;
    arm_request = 1'b1;
    wait (!arm_request);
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

  // Analysis runs in its own process, so that its body is compiled once
  // rather than copied into every run that captures
  bit    analysis_request;
  string analysis_label;
  bit    entry_hit [ENTRIES];

  initial begin
    analysis_request = 1'b0;
    forever begin
      wait (analysis_request);
      analyze_capture(analysis_label);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_hit[entry] = pattern_hit(entry);
      end
      analysis_request = 1'b0;
    end
  end

  task automatic finish_capture(string label);
    wait_readout(ENTRIES);
    wait_cycles(8);
    readout_open = 1'b0;
    if (readout_count == ENTRIES) begin
      analysis_label = label;
      analysis_request = 1'b1;
      wait (!analysis_request);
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
    wait_commands_done();

    // A P outside the limits stays while held, and the next update limits it.
    // With no lane running every update adds 0, so the limit stays. Each read
    // is answered before the next write, because a status read takes its
    // value at the end of its delay.
    void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, 32'h0200_0000));
    wait_commands_done();
    wait_cycles(20);
    expect_top(REG_FREQ_WORD, 32'h0200_0000, '1, "FREQ_WORD held below the limits");
    wait_commands_done();
    void'(issue(OP_WRITE_TOP, 0, REG_CONTROL, 32'd0));
    expect_top(REG_FREQ_WORD, 32'h0280_0000, '1, "FREQ_WORD once the hold is cleared");
    wait_commands_done();
    void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, 32'h0500_0000));
    expect_top(REG_FREQ_WORD, 32'h0400_0000, '1, "FREQ_WORD after a write above the limits");
    wait_commands_done();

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

  // Enable lanes one by one, each once the previous one decides, or all in
  // consecutive commands when spacing is 0
  task automatic enable_lanes(logic [3:0] lanes, int spacing);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        void'(issue(OP_WRITE_LANE, lane, LANE_EYE_WINDOW, EYE_WINDOW));
        void'(issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd1));
        if (spacing > 0) begin
          wait_commands_done();
          wait_cycles(spacing);
        end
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

  task automatic lock_lanes(real settle_ns, int spacing = 60);
    logic [3:0] realign;
    enable_lanes(4'hF, spacing);
    note($sformatf("lanes enabled, %0.0f ns to lock", settle_ns));
    wait_ns(settle_ns);
    read_realign(realign);
    if (realign != 4'hF) begin
      fail($sformatf("REALIGN is %b after the lanes first joined", realign));
    end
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

  // lane status at the end of a run: enabled, running, no unexpected slip;
  // overflow counts are checked when given (not negative)
  task automatic check_lane_status(int overflow_count);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      read_lane(lane, LANE_STATUS, value);
      if (value[1:0] != 2'b11 || value[4] || value[3] || value[2] != bit'(slip_lanes >> lane)) begin
        fail($sformatf("lane %0d STATUS %h at the end", lane, value[4:0]));
      end
      read_lane(lane, LANE_SLIP_COUNT, value);
      if ((value != 0) != bit'(slip_lanes >> lane)) begin
        fail($sformatf("lane %0d SLIP_COUNT %0d at the end", lane, value));
      end
      if (overflow_count >= 0) begin
        expect_lane(lane, LANE_OVERFLOW_COUNT, overflow_count, '1, "OVERFLOW_COUNT");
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

  // the frequency word stays put over a while
  task automatic expect_freq_word_held(string what);
    logic [31:0] first;
    logic [31:0] value;
    wait_cycles(20);
    read_top(REG_FREQ_WORD, first);
    for (int i = 0; i < 8; i++) begin
      wait_ns(100.0);
      read_top(REG_FREQ_WORD, value);
      if (value != first) begin
        fail($sformatf("FREQ_WORD moves from %h to %h %s", first, value, what));
        break;
      end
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
  // Helpers for the runs

  task automatic set_core_period(int period_ps, string why);
    @(negedge core_clk);
    core_period_ps = period_ps;
    note($sformatf("core clock period %0d ps: %s", period_ps, why));
  endtask

  function automatic real lane_frequency_ghz(int physical);
    return 0.9375 * (1.0 + real'(source_ppm[physical]) * 1.0e-6);
  endfunction

  function automatic longint lag_of(int lane);
    return tx_at_arm[lane_map[lane]] - capture_offset[lane];
  endfunction

  // Hold a lane reset for a number of its clock cycles; with a long reset,
  // the core side must show the lane halted while it lasts
  task automatic lane_reset_for(int lane, int length);
    int gap;
    int write_sequence;
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= 1'b0;
    lane_reset_cycle[lane] = cycle;
    for (int i = 1; i <= length; i++) begin
      @(posedge lane_clk[lane]);
      if (i == 8 && length >= 16) begin
        expect_lane(lane, LANE_STATUS, 32'h11, 32'h13, "STATUS during its lane reset");
      end
    end

    // release the reset with a lane write behind it and no gap, so that the
    // write is on the pins in the first core cycle after the reset ends
    gap = command_gap_percent;
    command_gap_percent = 0;
    lane_rst_n[lane] <= 1'b1;
    write_sequence = issue(OP_WRITE_LANE, lane, LANE_EYE_WINDOW, EYE_WINDOW + 1);
    @(posedge core_clk);
    @(negedge core_clk);
    command_gap_percent = gap;
    relock_ns[lane] = now_ns() + 700.0;
    if (!cmd_valid || !cmd_ready || command_queue.size() == 0 || command_queue[0].sequence_number != 32'(write_sequence)) begin
      fail($sformatf("the lane %0d write is not taken in the first core cycle after its lane reset", lane));
    end

    // the core side is not in reset, so the write acts
    expect_lane(lane, LANE_EYE_WINDOW_READ, EYE_WINDOW + 1, 32'h1F, "EYE_WINDOW written as its lane reset ended");
    void'(issue(OP_WRITE_LANE, lane, LANE_EYE_WINDOW, EYE_WINDOW));
    note($sformatf("lane %0d reset for %0d lane clock cycles; a word and a lane write follow in its first cycle",
                   lane, length));
  endtask

  // A lane in reset leaves the common advance within a few entries of the
  // reset's start, counted from the capture's arm
  function automatic void expect_left_at_once(logic [3:0] lanes, string what);
    longint delay;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      delay = longint'(capture_first_absent[lane]) - (lane_reset_cycle[lane] - capture_arm_cycle);
      if (capture_first_absent[lane] < 0 || delay > LEAVE_ENTRIES) begin
        fail($sformatf("lane %0d left the common advance %0d entries after its reset began in %s", lane, delay, what));
      end else begin
        note($sformatf("lane %0d left the common advance %0d entries after its reset began", lane, delay));
      end
    end
  endfunction

  // A lane word in the first lane clock cycle after a lane reset is dropped,
  // and a lone word once the handshake is over is counted. The lane's valid
  // must be stopped and its buffer empty.
  task automatic lone_word_after_lane_reset(int lane);
    logic [31:0] counted;
    logic [31:0] value;
    read_lane(lane, LANE_WORD_COUNT, counted);

    // raise valid for the one word that the source sends as the reset ends
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= 1'b0;
    repeat (2) @(posedge lane_clk[lane]);
    @(negedge lane_clk[lane]);
    source_valid_run[lane] = 1'b1;
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= 1'b1;
    @(negedge lane_clk[lane]);
    source_valid_run[lane] = 1'b0;
    wait_ns(300.0);
    read_lane(lane, LANE_WORD_COUNT, value);
    if (value != counted) begin
      fail($sformatf("lane %0d processed %0d words sent in the first cycle after its lane reset, expected none",
                     lane, value - counted));
    end

    // a lone word after the handshake
    @(negedge lane_clk[lane]);
    source_valid_run[lane] = 1'b1;
    @(negedge lane_clk[lane]);
    source_valid_run[lane] = 1'b0;
    wait_ns(300.0);
    read_lane(lane, LANE_WORD_COUNT, value);
    if (value != counted + 1) begin
      fail($sformatf("lane %0d processed %0d words for a lone word after its lane reset", lane, value - counted));
    end
    note($sformatf("lane %0d: the word in the first cycle after its lane reset was dropped, a later lone word counted",
                   lane));
  endtask

  // Lanes that left the common advance in the last capture and those that
  // joined it again, against those that must
  function automatic void expect_lane_events(logic [3:0] leaving, logic [3:0] joining, string what);
    for (int lane = 0; lane < 4; lane++) begin
      if (leaving[lane] != (capture_absent[lane] != 0)) begin
        fail($sformatf("lane %0d %s the common advance during %s", lane,
                       leaving[lane] ? "did not leave" : "left", what));
      end
      if (joining[lane] != (capture_joins[lane] != 0)) begin
        fail($sformatf("lane %0d %s during %s", lane, joining[lane] ? "did not rejoin" : "joined", what));
      end
    end
  endfunction

  // Refill every lane through a deskew write and back, so that lanes whose
  // buffers held different fills line up again
  task automatic realign_all(string why);
    for (int lane = 0; lane < 4; lane++) begin
      void'(issue(OP_WRITE_TOP, 0, REG_DESKEW + 8'(lane), deskew[lane] ^ 1));
      void'(issue(OP_WRITE_TOP, 0, REG_DESKEW + 8'(lane), deskew[lane]));
    end
    wait_commands_done();
    wait_ns(300.0);
    expect_realign(4'hF, why);
    for (int lane = 0; lane < 4; lane++) begin
      alignment_unknown[lane] = 1'b0;
      tracked[lane] = 1'b0;
    end
  endtask

  // a disabled lane's datapath reads no words
  task automatic expect_words_still(int lane, string what);
    logic [31:0] first;
    logic [31:0] value;
    read_lane(lane, LANE_WORD_COUNT, first);
    wait_ns(200.0);
    read_lane(lane, LANE_WORD_COUNT, value);
    if (value != first) begin
      fail($sformatf("lane %0d WORD_COUNT moves from %0d to %0d %s", lane, first, value, what));
    end
  endtask

  // words read by a lane's datapath since an enable, against its clock: a
  // stale buffer would add its old words at once
  task automatic check_words_after_enable(int lane, logic [31:0] earlier, real enabled_ns);
    logic [31:0] later;
    real expected;
    int read_sequence;
    read_sequence = issue(OP_READ_LANE, lane, LANE_WORD_COUNT, '0);
    wait_reply(read_sequence, later);
    expected = (accept_ns[read_sequence] - enabled_ns) * lane_frequency_ghz(lane);
    if (real'(later - earlier) > expected + 6.0 || real'(later - earlier) < expected - 60.0) begin
      fail($sformatf("lane %0d processed %0d words in the %0.1f ns after its enable, about %0.1f expected",
                     lane, later - earlier, accept_ns[read_sequence] - enabled_ns, expected));
    end else begin
      note($sformatf("lane %0d processed %0d words in the %0.1f ns after its enable", lane, later - earlier,
                     accept_ns[read_sequence] - enabled_ns));
    end
  endtask

  // mean phase error of each lane against the model's and the 1/16 UI limit
  function automatic void check_static(int field, string what);
    real mean;
    real model;
    for (int lane = 0; lane < 4; lane++) begin
      if (phase_count[lane] < 100) begin
        fail($sformatf("lane %0d: only %0d word phases checked with %s", lane, phase_count[lane], what));
        continue;
      end
      mean = phase_sum[lane] / phase_count[lane];
      model = real'(lane_field(lane_map[lane], field)) / 65536.0;
      if (mean >= 0.0625 || mean <= -0.0625) begin
        fail($sformatf("lane %0d: static phase error %0.4f UI with %s, limit 1/16 UI", lane, mean, what));
      end
      if (mean - model > 0.03 || model - mean > 0.03) begin
        fail($sformatf("lane %0d: static phase error %0.4f UI with %s, the model gives %0.4f UI", lane, mean,
                       what, model));
      end
      if (phase_high[lane] - phase_low[lane] > 0.2) begin
        fail($sformatf("lane %0d: phase wanders over %0.3f UI with %s", lane, phase_high[lane] - phase_low[lane],
                       what));
      end
    end
  endfunction

  // entry holds a new bit at which every lane's last 16 bits meet the pattern
  function automatic bit pattern_hit(int entry);
    int position;
    logic [15:0] window;
    bit hit;
    for (int j = 0; j < entry_count[entry]; j++) begin
      position = entry_position[entry] + j;
      if (position < 15) begin
        continue;
      end
      hit = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 16; i++) begin
          window[i] = stream[lane][position - 15 + i];
        end
        if (((window ^ pattern_value[16*lane +: 16]) & pattern_mask[16*lane +: 16]) != '0) begin
          hit = 1'b0;
        end
      end
      if (hit) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic set_pattern(logic [63:0] value, logic [63:0] mask);
    pattern_value = value;
    pattern_mask = mask;
    void'(issue(OP_WRITE_TOP, 0, REG_PATTERN_LOW, value[31:0]));
    void'(issue(OP_WRITE_TOP, 0, REG_PATTERN_HIGH, value[63:32]));
    void'(issue(OP_WRITE_TOP, 0, REG_MASK_LOW, mask[31:0]));
    void'(issue(OP_WRITE_TOP, 0, REG_MASK_HIGH, mask[63:32]));
    wait_commands_done();
  endtask

  task automatic expect_capture_state(logic [1:0] state, string what);
    logic [31:0] value;
    read_top(REG_STATUS, value);
    if (value[1:0] != state) begin
      fail($sformatf("capture state %0d %s, expected %0d", value[1:0], what, state));
    end
  endtask

  // a forced capture starts with the first entry after its arm
  function automatic void expect_lag(longint reference [4], string what);
    longint difference;
    for (int lane = 0; lane < 4; lane++) begin
      if (!capture_offset_valid[lane]) begin
        fail($sformatf("lane %0d not aligned at the start of %s", lane, what));
        continue;
      end
      difference = lag_of(lane) - reference[lane];
      if (difference > 30 || difference < -30) begin
        fail($sformatf("lane %0d: %s starts %0d UI away from the entry after its arm", lane, what, -difference));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Runs

  task automatic run_reset();
    int first;
    logic [31:0] value;
    logic [3:0] realign;
    int lengths [3];
    bit full [3];
    string fill_names [3];
    lengths = '{1, 3, 20};
    full = '{1'b0, 1'b1, 1'b0};
    fill_names = '{"empty", "full", "empty"};
    start_traffic();
    lock_lanes(2500.0);
    capture("before the resets");

    // lane resets with the buffers nearly empty, each alone
    arm_capture(1'b1);
    wait_cycles(150);
    lane_reset_for(0, 1);
    wait_cycles(250);
    lane_reset_for(1, 3);
    wait_cycles(250);
    lane_reset_for(2, 20);
    finish_capture("lane resets, buffers nearly empty");
    expect_lane_events(4'b0111, 4'b0111, "lane resets");
    expect_left_at_once(4'b0111, "lane resets");
    expect_realign(4'b0111, "lane resets");

    // lane resets with the buffers nearly full
    // lanes that rejoin with an empty buffer line up by arrival with lanes
    // whose full buffers delay them, so only their continuity is checked
    for (int lane = 0; lane < 4; lane++) begin
      alignment_unknown[lane] = 1'b1;
    end
    set_core_period(1200, "slower than the lanes, to fill the elastic buffers");
    wait_ns(430.0);
    set_core_period(1067, "at the lanes' rate, to hold the buffers nearly full");
    arm_capture(1'b1);
    wait_cycles(150);
    lane_reset_for(3, 1);
    wait_cycles(250);
    lane_reset_for(0, 3);
    wait_cycles(250);
    lane_reset_for(1, 20);
    finish_capture("lane resets, buffers nearly full");
    set_core_period(1000, "nominal again");
    if (!capture_offset_valid[2] || lag_of(2) < 300) begin
      fail($sformatf("lane 2 latency %0d UI: the buffers did not fill", lag_of(2)));
    end else begin
      note($sformatf("lane 2 latency %0d UI with the buffers nearly full", lag_of(2)));
    end
    expect_lane_events(4'b1011, 4'b1011, "lane resets with full buffers");
    expect_left_at_once(4'b1011, "lane resets with full buffers");
    read_realign(realign);
    for (int lane = 0; lane < 4; lane++) begin
      expect_lane(lane, LANE_OVERFLOW_COUNT, 32'd0, '1, "OVERFLOW_COUNT after nearly full");
      expect_lane(lane, LANE_STATUS, 32'h3, 32'h1B, "STATUS after nearly full");
    end
    wait_ns(1500.0);
    realign_all("the buffers drained");
    capture("buffers drained and lanes realigned");

    // core resets, each with a command in the first cycle after
    for (int i = 0; i < 3; i++) begin
      write_top(REG_KI, 32'd20);
      if (full[i]) begin
        set_core_period(1200, "to fill the elastic buffers before a core reset");
        wait_ns(430.0);
      end
      if (i == 2) begin
        arm_capture(1'b1);
        wait_readout(300);
        note("core reset in mid-readout");
      end
      core_reset(lengths[i], {OP_READ_TOP, 4'd0, REG_KI, 48'd0}, first);
      if (full[i]) begin
        set_core_period(1000, "nominal again");
      end
      wait_reply(first, value);
      if (value != 32'd16) begin
        fail($sformatf("KI reads %0d in the first command after a %0d-cycle core reset", value, lengths[i]));
      end
      note($sformatf("%0d-cycle core reset with the buffers nearly %s; the command in its first cycle was accepted",
                     lengths[i], fill_names[i]));
      if (i == 0) begin
        expect_all_resets();
      end else begin
        expect_top(REG_FREQ_WORD, FREQ_INIT_RESET, '1, "FREQ_WORD after a core reset");
        expect_top(REG_STATUS, 32'd0, 32'hFFFF, "STATUS after a core reset");
        for (int lane = 0; lane < 4; lane++) begin
          expect_lane(lane, LANE_STATUS, 32'h10, 32'h1F, "STATUS after a core reset");
        end
        wait_commands_done();
      end
      start_traffic_after_core_reset();
    end
    capture("after the core resets");
    check_lane_status(0);
  endtask

  task automatic start_traffic_after_core_reset();
    for (int lane = 0; lane < 4; lane++) begin
      tracked[lane] = 1'b0;
      relock_ns[lane] = now_ns() + 1000.0;
    end
    lane_map = '{0, 1, 2, 3};
    set_deskews(int'(case_word[CASE_DESKEW]), int'(case_word[CASE_DESKEW + 1]),
                int'(case_word[CASE_DESKEW + 2]), int'(case_word[CASE_DESKEW + 3]));
    lock_lanes(1500.0);
    expect_top(REG_STATUS, 32'hFF0, 32'hFF3, "STATUS with all lanes back");
    wait_commands_done();
  endtask

  task automatic run_disable();
    logic [31:0] earlier;
    logic [31:0] value;
    real enabled_ns;
    start_traffic();
    lock_lanes(2500.0);
    capture("before the disables");

    // disable and enable a lane in mid-traffic
    arm_capture(1'b1);
    wait_cycles(150);
    write_lane(1, LANE_CONTROL, 32'd0);
    wait_cycles(120);
    expect_lane(1, LANE_STATUS, 32'h10, 32'h13, "STATUS while disabled");
    expect_top(REG_STATUS, 32'hDD0, 32'hFF0, "STATUS with lane 1 disabled");
    expect_words_still(1, "while disabled");
    read_lane(1, LANE_WORD_COUNT, earlier);
    write_lane(1, LANE_CONTROL, 32'd1);
    enabled_ns = now_ns();
    relock_ns[1] = enabled_ns + 700.0;
    wait_ns(300.0);
    check_words_after_enable(1, earlier, enabled_ns);
    finish_capture("lane 1 disabled and enabled");
    expect_lane_events(4'b0010, 4'b0010, "a lane disable");
    expect_realign(4'b0010, "a lane disable");

    // reset a disabled lane, then enable it
    write_lane(2, LANE_CONTROL, 32'd0);
    wait_ns(300.0);
    lane_reset_for(2, 3);
    expect_words_still(2, "while disabled after its lane reset");
    expect_lane(2, LANE_STATUS, 32'h10, 32'h13, "STATUS while disabled after its lane reset");
    arm_capture(1'b1);
    wait_cycles(100);
    read_lane(2, LANE_WORD_COUNT, earlier);
    write_lane(2, LANE_CONTROL, 32'd1);
    enabled_ns = now_ns();
    relock_ns[2] = enabled_ns + 700.0;
    wait_ns(300.0);
    check_words_after_enable(2, earlier, enabled_ns);
    finish_capture("disabled lane 2 reset and enabled");
    expect_realign(4'b0100, "the enable of a reset lane");

    // overflow forced, cleared while it goes on, then cleared
    set_core_period(1500, "far slower than the lanes, to overflow the elastic buffers");
    wait_ns(700.0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_lane(lane, LANE_STATUS, 32'h8, 32'h8, "overflow flag while overflowing");
    end
    write_lane(0, LANE_CONTROL, 32'h5);
    wait_ns(200.0);
    expect_lane(0, LANE_STATUS, 32'h8, 32'h8, "overflow flag cleared while overflowing");
    wait_commands_done();
    set_core_period(1000, "nominal again, the buffers drain");
    wait_ns(1500.0);
    read_lane(0, LANE_OVERFLOW_COUNT, value);
    if (value != 32'd1 && value != 32'd2) begin
      fail($sformatf("lane 0 OVERFLOW_COUNT %0d after one overflow and a clear during it", value));
    end
    for (int lane = 1; lane < 4; lane++) begin
      expect_lane(lane, LANE_OVERFLOW_COUNT, 32'd1, '1, "OVERFLOW_COUNT after one overflow");
    end
    for (int lane = 0; lane < 4; lane++) begin
      void'(issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'h5));
    end
    wait_commands_done();
    wait_ns(100.0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_lane(lane, LANE_STATUS, 32'h3, 32'hB, "STATUS after the overflow clear");
    end
    expect_lane(0, LANE_OVERFLOW_COUNT, value, '1, "OVERFLOW_COUNT after the clear");
    wait_commands_done();
    note("overflow forced, flagged, counted and cleared");

    // words were dropped unevenly, so realign every lane
    for (int lane = 0; lane < 4; lane++) begin
      void'(issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd0));
    end
    wait_commands_done();
    wait_ns(200.0);
    for (int lane = 0; lane < 4; lane++) begin
      tracked[lane] = 1'b0;
      relock_ns[lane] = now_ns() + 700.0;
    end
    lock_lanes(1500.0);
    capture("realigned after the overflow");
    check_lane_status(-1);
  endtask

  task automatic run_stop();
    start_traffic();
    lock_lanes(2500.0);
    capture("before the stops");

    arm_capture(1'b1);
    wait_cycles(200);
    source_clock_run[2] = 1'b0;
    note("lane 2 clock stopped");
    wait_cycles(300);
    expect_top(REG_STATUS, 32'hBF0, 32'hFF0, "STATUS with lane 2 starved");
    finish_capture("lane 2 clock stopped");
    expect_lane_events(4'b0100, 4'b0000, "a clock stop");
    wait_ns(500.0);

    arm_capture(1'b1);
    wait_cycles(150);
    source_clock_run[2] = 1'b1;
    relock_ns[2] = now_ns() + 700.0;
    note("lane 2 clock restarted");
    wait_cycles(350);
    source_valid_run[1] = 1'b0;
    note("lane 1 valid stopped");
    finish_capture("lane 2 back, lane 1 valid stopped");
    expect_lane_events(4'b0110, 4'b0100, "the clock restart and a valid stop");
    expect_realign(4'b0100, "the clock restart");
    wait_ns(500.0);
    lone_word_after_lane_reset(1);

    arm_capture(1'b1);
    wait_cycles(150);
    source_valid_run[1] = 1'b1;
    relock_ns[1] = now_ns() + 700.0;
    note("lane 1 valid restored");
    finish_capture("lane 1 valid restored");
    expect_lane_events(4'b0010, 4'b0010, "the valid restart");
    expect_realign(4'b0010, "the valid restart");
    wait_ns(700.0);
    capture("after the stops");
    expect_lane_events(4'b0000, 4'b0000, "steady traffic");
    check_lane_status(0);
  endtask

  task automatic run_ppm();
    start_traffic();
    note("lanes enabled in consecutive commands");
    lock_lanes(3000.0, 0);
    capture("deskew 0 64 0 64");
    wait_ns(500.0);
    capture("deskew 0 64 0 64 again");
    check_static(FIELD_STATIC_ERROR, "PRBS");

    // a deskew change in mid-capture refills that lane at once
    arm_capture(1'b1);
    wait_cycles(300);
    deskew[1] = 32;
    write_top(REG_DESKEW + 8'd1, 32'd32);
    finish_capture("deskew of lane 1 changed to 32");
    expect_lane_events(4'b0010, 4'b0010, "a deskew change");
    expect_realign(4'b0010, "a deskew change");

    // threshold and kp writes in mid-capture leave every lane in the common advance
    arm_capture(1'b1);
    wait_cycles(300);
    void'(issue(OP_WRITE_LANE, 2, LANE_THRESHOLD, 32'd120));
    void'(issue(OP_WRITE_LANE, 2, LANE_KP, 32'd48));
    finish_capture("threshold and kp of lane 2 changed");
    expect_lane_events(4'b0000, 4'b0000, "threshold and kp writes");
    expect_realign(4'b0000, "threshold and kp writes");
    expect_lane(2, LANE_THRESHOLD_READ, 32'd120, 32'hFF, "THRESHOLD written in mid-capture");
    expect_lane(2, LANE_KP_READ, 32'd48, 32'hFF, "KP written in mid-capture");
    void'(issue(OP_WRITE_LANE, 2, LANE_THRESHOLD, 32'd128));
    void'(issue(OP_WRITE_LANE, 2, LANE_KP, 32'd32));
    wait_commands_done();

    set_deskews(64, 0, 64, 0);
    wait_ns(300.0);
    expect_realign(4'b1111, "new deskews");
    capture("deskew 64 0 64 0");

    set_lane_map(8'h1B);
    wait_ns(300.0);
    expect_realign(4'b1111, "a lane map change");
    capture("lanes mapped in reverse");
    check_static(FIELD_STATIC_ERROR, "PRBS, lanes mapped in reverse");
    check_lane_status(0);
  endtask

  task automatic run_readout();
    logic [31:0] value;
    longint reference [4];
    int sequence_number;
    int was_waiting;
    int trigger_delay;
    longint shifted [4];
    longint forced [4];
    start_traffic();
    lock_lanes(2500.0);
    capture("reference");
    for (int lane = 0; lane < 4; lane++) begin
      reference[lane] = lag_of(lane);
      forced[lane] = reference[lane];
    end
    expect_top(REG_TRIGGER_ADDRESS, 32'd512, 32'h3FF, "TRIGGER_ADDRESS of a forced capture with pre-trigger 512");

    // status read in mid-readout takes the next beat
    arm_capture(1'b1);
    ready_hold_at = 500;
    wait_readout(500);
    wait_cycles(10);
    sequence_number = issue(OP_READ_TOP, 0, REG_STATUS, '0);
    wait_cycles(30);
    ready_hold_at = -1;
    wait_reply(sequence_number, value);
    if (reply_readout_count[sequence_number] != 501) begin
      fail($sformatf("status reply came after %0d capture beats, expected after beat 501",
                     reply_readout_count[sequence_number]));
    end
    if (value[1:0] != STATE_READOUT || value[11:4] != 8'hFF) begin
      fail($sformatf("STATUS %h in mid-readout", value[15:0]));
    end
    finish_capture("status read in mid-readout");
    expect_lag(reference, "the capture with a status read");

    // status read while the last beat waits
    arm_capture(1'b1);
    ready_hold_at = 1023;
    wait_readout(1023);
    wait_cycles(10);
    if (!cap_valid || cap_data[127]) begin
      fail("the last capture beat is not on the stream");
    end
    sequence_number = issue(OP_READ_TOP, 0, REG_STATUS, '0);
    wait_cycles(30);
    ready_hold_at = -1;
    wait_reply(sequence_number, value);
    if (reply_readout_count[sequence_number] != ENTRIES) begin
      fail($sformatf("status reply came after %0d capture beats, expected after the last",
                     reply_readout_count[sequence_number]));
    end
    if (value[1:0] != STATE_READOUT && value[1:0] != STATE_IDLE) begin
      fail($sformatf("capture state %0d at the last beat", value[1:0]));
    end
    finish_capture("status read at the last beat");

    // status read before the last beat is loaded
    arm_capture(1'b1);
    ready_hold_at = 1022;
    wait_readout(1022);
    wait_cycles(10);
    sequence_number = issue(OP_READ_TOP, 0, REG_STATUS, '0);
    wait_cycles(30);
    ready_hold_at = -1;
    wait_reply(sequence_number, value);
    if (reply_readout_count[sequence_number] != ENTRIES - 1) begin
      fail($sformatf("status reply came after %0d capture beats, expected ahead of the last",
                     reply_readout_count[sequence_number]));
    end
    finish_capture("status read ahead of the last beat");

    // four replies at most are pending
    ready_hold = 1'b1;
    sequence_number = accepted;
    was_waiting = replies_seen;
    for (int i = 0; i < 6; i++) begin
      expect_top(REG_ID, ID_RESET, 32'hFFFF_FF00, "ID while replies are held");
    end
    wait_cycles(60);
    if (accepted - sequence_number != 4 || cmd_ready || replies_seen != was_waiting) begin
      fail($sformatf("%0d reads accepted and %0d replies taken with the stream held, cmd_ready %b",
                     accepted - sequence_number, replies_seen - was_waiting, cmd_ready));
    end
    ready_hold = 1'b0;
    wait_commands_done();
    note("four replies pending hold the command stream");

    // a pattern that never occurs in PRBS-15 keeps the capture armed
    set_pattern(64'h0000_0000_0000_FFFF, 64'h0000_0000_0000_FFFF);
    arm_capture(1'b0);
    readout_open = 1'b0;
    wait_cycles(100);
    expect_capture_state(STATE_ARMED, "after an arm");
    wait_cycles(700);
    expect_capture_state(STATE_ARMED, "with no trigger");
    write_top(REG_CAPTURE, 32'd2);
    expect_capture_state(STATE_IDLE, "after an abort while armed");
    wait_cycles(1500);
    note("abort while armed");

    // re-arm while armed, then while triggered
    arm_capture(1'b0);
    wait_cycles(300);
    arm_capture(1'b1);
    finish_capture("re-armed while armed");
    expect_lag(reference, "the re-armed capture");
    arm_capture(1'b1);
    wait_cycles(700);
    expect_capture_state(STATE_TRIGGERED, "after a forced trigger");
    arm_capture(1'b1);
    finish_capture("re-armed while triggered");
    expect_lag(reference, "the capture re-armed while triggered");

    // arm during readout is ignored
    arm_capture(1'b1);
    wait_readout(200);
    write_top(REG_CAPTURE, 32'd0);
    finish_capture("arm during readout");
    expect_lag(reference, "the capture with an arm during its readout");
    expect_capture_state(STATE_IDLE, "after the readout with an ignored arm");

    // abort during readout: the beat on the stream stays until taken
    arm_capture(1'b1);
    wait_readout(200);
    ready_hold = 1'b1;
    wait_cycles(5);
    was_waiting = (cap_valid && !cap_data[127]) ? 1 : 0;
    write_top(REG_CAPTURE, 32'd2);
    wait_cycles(20);
    readout_open = 1'b0;
    readout_spare = was_waiting;
    ready_hold = 1'b0;
    wait_cycles(1500);
    if (readout_spare != 0) begin
      fail("the beat waiting at the abort was dropped");
    end
    readout_spare = 0;
    expect_capture_state(STATE_IDLE, "after an abort in readout");
    note($sformatf("abort during readout, %0d beat waiting", was_waiting));

    // pre-trigger counts at both ends
    // with no pre-trigger count the force is taken as it arrives, so the trigger
    // address counts the cycles between the two commands
    write_top(REG_PRE_TRIGGER, 32'd0);
    capture("pre-trigger 0");
    read_top(REG_TRIGGER_ADDRESS, value);
    if (longint'(value) > capture_force_cycle - capture_arm_cycle
        || longint'(value) < capture_force_cycle - capture_arm_cycle - 1) begin
      fail($sformatf("TRIGGER_ADDRESS %0d for a force %0d cycles after the arm with pre-trigger 0", value,
                     capture_force_cycle - capture_arm_cycle));
    end
    for (int lane = 0; lane < 4; lane++) begin
      shifted[lane] = reference[lane] - longint'(real'(value) * 9.36);
    end
    expect_lag(shifted, "the capture with pre-trigger 0");
    write_top(REG_PRE_TRIGGER, 32'd1023);
    capture("pre-trigger 1023");
    expect_lag(reference, "the capture with pre-trigger 1023");
    expect_top(REG_TRIGGER_ADDRESS, 32'd1023, 32'h3FF, "TRIGGER_ADDRESS of a forced capture with pre-trigger 1023");

    // pattern trigger over three lanes
    write_top(REG_PRE_TRIGGER, 32'd64);
    set_pattern(64'h0000_8000_0100_0005, 64'h0000_8000_0300_0007);
    arm_capture(1'b0);
    finish_capture("pattern trigger");
    if (!entry_hit[64]) begin
      fail("the trigger entry does not hold the pattern");
    end

    // the write address restarts at arming, so the trigger address counts the
    // entries since, and no match may come between pre-trigger and trigger
    read_top(REG_TRIGGER_ADDRESS, value);
    trigger_delay = int'(value[9:0]) - 64;
    if (trigger_delay < 0) begin
      fail($sformatf("TRIGGER_ADDRESS %0d below pre-trigger 64", value));
    end
    for (int entry = 64 - trigger_delay; entry < 64; entry++) begin
      if (entry >= 0 && entry_hit[entry]) begin
        fail($sformatf("the pattern occurs in entry %0d, after pre-trigger and ahead of the trigger", entry));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      reference[lane] -= longint'(real'(trigger_delay) * capture_period_ns * 9.36);
    end
    expect_lag(reference, "the pattern-triggered capture");
    note($sformatf("pattern trigger at address %0d, %0d entries after pre-trigger", value, trigger_delay));

    // A pattern of mask 0 matches every entry, so the held force and the
    // pattern meet in the entry that completes the pre-trigger count
    set_pattern(64'd0, 64'd0);
    capture("pattern and force together");
    expect_top(REG_TRIGGER_ADDRESS, 32'd64, 32'h3FF, "TRIGGER_ADDRESS with a pattern and a force together");
    expect_lag(forced, "the capture with a pattern and a force together");
    expect_capture_state(STATE_IDLE, "after the capture with a pattern and a force together");
    check_lane_status(0);
  endtask

  task automatic run_ssc();
    start_traffic();
    note($sformatf("spread spectrum of %0d ppm down from the rating with a period of %0d words (%0.2f us), compressed in time",
                   ssc_ppm, ssc_period, real'(ssc_period) / 937.5));
    lock_lanes(3000.0);
    for (int i = 0; i < 4; i++) begin
      capture($sformatf("spread spectrum capture %0d", i + 1));
      check_freq_word(mean_period_now(), 3000.0, "following the spread spectrum");
      wait_ns(700.0);
    end
    check_lane_status(0);
  endtask

  task automatic run_overrate();
    logic [31:0] slips_before;
    logic [31:0] words_before;
    logic [31:0] slips_after;
    logic [31:0] words_after;
    real expected;
    real rate;
    int over;
    over = 3;
    start_traffic();
    rate = 32.0 * real'(source_step[over]) / 4294967296.0;
    note($sformatf("lane %0d receives %0.5f UI per word against %0d slots", over, rate, decision_slots));
    lock_lanes(2500.0);
    read_lane(over, LANE_SLIP_COUNT, slips_before);
    read_lane(over, LANE_WORD_COUNT, words_before);
    capture("first capture above the rating");
    wait_ns(300.0);
    capture("second capture above the rating");
    read_lane(over, LANE_SLIP_COUNT, slips_after);
    read_lane(over, LANE_WORD_COUNT, words_after);
    expected = real'(words_after - words_before) * (rate - decision_slots);
    note($sformatf("lane %0d: %0d slips in %0d words, %0.1f expected from the source, %0.1f from the model",
                   over, slips_after - slips_before, words_after - words_before, expected,
                   real'(words_after - words_before) * real'(lane_field(over, FIELD_SLIP_RATE)) / 1.0e6));
    if (real'(slips_after - slips_before) > expected * 1.1 + 3.0
        || real'(slips_after - slips_before) < expected * 0.9 - 3.0) begin
      fail($sformatf("lane %0d counted %0d slips, %0.1f expected", over, slips_after - slips_before, expected));
    end

    // clear the count, and see it count again
    write_lane(over, LANE_CONTROL, 32'h3);
    read_lane(over, LANE_SLIP_COUNT, slips_after);
    if (slips_after > 2) begin
      fail($sformatf("SLIP_COUNT %0d just after its clear", slips_after));
    end
    wait_ns(1500.0);
    check_lane_status(0);
  endtask

  task automatic run_jitter();
    int carried;
    start_traffic();
    note("triangular jitter on lanes with the source at the rating; the first center crosses the word edge");
    lock_lanes(3000.0);
    carried = 0;
    for (int i = 0; i < 3; i++) begin
      capture($sformatf("jitter capture %0d", i + 1));
      carried += carried_seen[0];
      wait_ns(500.0);
    end
    note($sformatf("lane 0: %0d captured words start with a center carried below sample -1", carried));
    if (lane_field(0, FIELD_CARRIED_RATE) > 10000 && carried == 0) begin
      fail("lane 0 never carried a center, so the run missed the word edge");
    end
    check_lane_status(0);
  endtask

  task automatic run_static();
    start_traffic();
    lock_lanes(4000.0);
    check_freq_word(real'(case_word[CASE_MEAN_PERIOD]), 150.0, "with runs of ten");

    // PRBS after the pattern anchors the alignment at the end of the capture
    for (int lane = 0; lane < 4; lane++) begin
      add_segment(lane, source_bit_now(lane) + 6500, MODE_PRBS);
    end
    capture("runs of ten equal bits");
    check_static(FIELD_STATIC_ERROR, "runs of ten equal bits");
    for (int lane = 0; lane < 4; lane++) begin
      add_segment(lane, source_bit_now(lane) + 500, MODE_ALTERNATING);
    end
    wait_ns(3000.0);
    for (int lane = 0; lane < 4; lane++) begin
      add_segment(lane, source_bit_now(lane) + 6500, MODE_PRBS);
    end
    capture("alternating bits");
    check_static(FIELD_STATIC_ALTERNATING, "alternating bits");
    check_lane_status(0);
  endtask

  // ------------------------------------------------------------------
  // Open-loop run: kp 0 or words far apart, integrator held, so that every
  // decision, phase and register is known word by word from the model

  localparam int EXACT_BITS = EXACT_DECISION_STRIDE * 12;
  localparam int EXACT_RUN_MINIMUM = 48;

  bit     exact_bits [4][EXACT_BITS];
  int     exact_start [4][EXACT_BITS];
  int     exact_bit_count [4];
  longint exact_matched [4];
  int     exact_runs;
  int     exact_short_runs;
  int     exact_starts_checked;
  bit     exact_done;
  bit     exact_capturing;
  bit     exact_window_open;
  longint exact_window_end;
  longint exact_armed_cycle;
  int     exact_triggers;
  bit     run_bits [STREAM_BITS];
  int     run_position [ENTRIES];

  function automatic longint exact_decision(int lane, int w);
    return longint'(case_word[EXACT_DECISION_BASE + EXACT_DECISION_STRIDE * lane + w]);
  endfunction

  function automatic longint exact_field(int segment, int field);
    return longint'(case_word[EXACT_SEGMENT_BASE + EXACT_SEGMENT_STRIDE * segment + field]);
  endfunction

  // decided bits of every lane in order under the pattern captures, and the
  // word that starts at each
  function automatic void exact_load();
    longint decision;
    int count;
    for (int lane = 0; lane < 4; lane++) begin
      exact_bit_count[lane] = 0;
      exact_matched[lane] = 0;
      for (int w = 0; w < int'(lane_field(lane, FIELD_EXACT_CAPTURED)); w++) begin
        decision = exact_decision(lane, w);
        count = int'(decision[19:16]);
        if (count > 0) begin
          exact_start[lane][exact_bit_count[lane]] = w + 1;
        end
        for (int j = 0; j < count; j++) begin
          exact_bits[lane][exact_bit_count[lane]] = decision[j];
          if (j > 0) begin
            exact_start[lane][exact_bit_count[lane]] = 0;
          end
          exact_bit_count[lane]++;
        end
      end
    end
  endfunction

  // Place one run of a lane's captured bits, from a join or the start of the
  // capture to its end, in the model's bit sequence, then check the word
  // starts that each entry reports
  function automatic void exact_check_run(int lane, int first, int last, int length);
    longint offset;
    bit found;
    int c;
    int expected_word;
    int expected_offset;
    bit expected_slip;
    longint decision;
    logic [29:0] field;
    int start;
    if (length < EXACT_RUN_MINIMUM) begin
      exact_short_runs++;
      return;
    end
    found = 1'b0;
    offset = 0;
    for (longint o = 0; o + length <= exact_bit_count[lane] && !found; o++) begin
      found = 1'b1;
      for (int i = 0; i < length; i++) begin
        if (run_bits[i] != exact_bits[lane][o + i]) begin
          found = 1'b0;
          break;
        end
      end
      if (found) begin
        offset = o;
      end
    end
    exact_runs++;
    if (!found) begin
      fail($sformatf("lane %0d: the %0d bits captured in entries %0d to %0d are nowhere in the model's decisions",
                     lane, length, first, last));
      return;
    end
    exact_matched[lane] += length;

    for (int entry = first; entry <= last; entry++) begin
      field = field_of(entry, lane);
      c = int'(readout[entry][123:120]);
      expected_word = 0;
      expected_offset = 0;
      expected_slip = 1'b0;
      for (int i = 0; i < c; i++) begin
        start = exact_start[lane][offset + run_position[entry] + i];
        if (start != 0) begin
          if (expected_word == 0) begin
            expected_word = start;
            expected_offset = i;
          end
          decision = exact_decision(lane, start - 1);
          expected_slip = expected_slip | decision[32];
        end
      end
      if (field[26] != (expected_word != 0) || field[27] != expected_slip) begin
        fail($sformatf("lane %0d entry %0d: word start %b slip %b, expected %b %b", lane, entry, field[26],
                       field[27], expected_word != 0, expected_slip));
      end else if (expected_word != 0) begin
        decision = exact_decision(lane, expected_word - 1);
        exact_starts_checked++;
        if (field[21:12] != decision[29:20] || int'(field[25:22]) != expected_offset) begin
          fail($sformatf("lane %0d entry %0d: word %0d phase %0d at offset %0d, expected %0d at %0d", lane, entry,
                         expected_word - 1, $signed(field[21:12]), field[25:22], $signed(decision[29:20]),
                         expected_offset));
        end
      end
    end
  endfunction

  task automatic exact_analysis();
    logic [29:0] field;
    int c;
    int first;
    int length;
    int position;

    // every lane's bits as the trigger sees them, 0 for a lane left out
    position = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      c = int'(readout[entry][123:120]);
      entry_position[entry] = position;
      entry_count[entry] = c;
      for (int i = 0; i < c; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          stream[lane][position] = readout[entry][30*lane + i];
        end
        position++;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      first = -1;
      length = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        field = field_of(entry, lane);
        c = int'(readout[entry][123:120]);
        check_no_start("pattern capture", entry, lane);
        if (first >= 0 && (!field[29] || field[28])) begin
          exact_check_run(lane, first, entry - 1, length);
          first = -1;
        end
        if (!field[29]) begin
          continue;
        end
        if (first < 0) begin
          first = entry;
          length = 0;
        end
        run_position[entry] = length;
        for (int i = 0; i < c; i++) begin
          run_bits[length] = field[i];
          length++;
        end
      end
      if (first >= 0) begin
        exact_check_run(lane, first, ENTRIES - 1, length);
      end
    end
  endtask

  // Capture back to back while the segments run. Each capture triggers on a
  // pattern of bit 15 of every lane, so that a mismatch in any lane's newest
  // bit holds the trigger back.
  task automatic exact_captures();
    logic [31:0] address;
    logic [63:0] pattern;
    longint done_cycle;
    bit aborted;
    int delay;
    write_top(REG_PRE_TRIGGER, 32'd512);
    while (!exact_done) begin
      pattern = {random_next(), random_next()} & 64'h8000_8000_8000_8000;
      set_pattern(pattern, 64'h8000_8000_8000_8000);
      arm_capture(1'b0);
      exact_armed_cycle = capture_arm_cycle;
      exact_window_end = capture_arm_cycle + 1000;
      exact_window_open = 1'b1;
      aborted = 1'b0;
      done_cycle = -1;
      while (readout_count < ENTRIES && !aborted) begin
        @(negedge core_clk);
        if (readout_count > 0) begin
          exact_window_open = 1'b0;
        end
        if (exact_done && done_cycle < 0) begin
          done_cycle = cycle;
        end
        if (done_cycle >= 0 && readout_count == 0 && cycle > done_cycle + 1100) begin
          write_top(REG_CAPTURE, 32'd2);
          aborted = 1'b1;
        end
        if (cycle > exact_armed_cycle + 40000) begin
          fail("a pattern capture never finished its readout");
          aborted = 1'b1;
        end
      end
      exact_window_open = 1'b0;
      wait_cycles(8);
      readout_open = 1'b0;
      if (aborted) begin
        break;
      end
      read_top(REG_TRIGGER_ADDRESS, address);
      exact_analysis();
      captures_done++;

      // the trigger entry holds the first match after the pre-trigger count
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_hit[entry] = pattern_hit(entry);
      end
      delay = int'(address[9:0]) - 512;
      if (delay < 0 || !entry_hit[512]) begin
        fail($sformatf("pattern capture at TRIGGER_ADDRESS %0d, match in its trigger entry %b", address[9:0],
                       entry_hit[512]));
      end
      for (int entry = 512 - delay; entry < 512; entry++) begin
        if (entry >= 0 && entry_hit[entry]) begin
          fail($sformatf("the pattern occurs in entry %0d, after pre-trigger and ahead of the trigger", entry));
        end
      end
      exact_triggers++;
    end
    exact_capturing = 1'b0;
  endtask

  task automatic wait_running(int lane);
    int sequence_number;
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      sequence_number = issue(OP_READ_LANE, lane, LANE_STATUS, '0);
      wait_reply(sequence_number, value);
      tries++;
    end while ((!value[1] || value[4]) && tries < 100);
    if (!value[1] || value[4]) begin
      fail($sformatf("lane %0d STATUS %h, not running after its enable", lane, value[4:0]));
    end
  endtask

  task automatic exact_configure(int segment);
    int last;
    logic [3:0] restart;
    restart = 4'(exact_field(segment, 3));
    if (restart != '0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (restart[lane]) begin
          last = issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd0);
        end
      end
      wait_accepted(last);
      wait_cycles(30);
      for (int lane = 0; lane < 4; lane++) begin
        if (restart[lane]) begin
          last = issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd1);
        end
      end
      wait_accepted(last);
      for (int lane = 0; lane < 4; lane++) begin
        if (restart[lane]) begin
          wait_running(lane);
        end
      end
    end
    void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, 32'(exact_field(segment, 0))));
    for (int lane = 0; lane < 4; lane++) begin
      void'(issue(OP_WRITE_LANE, lane, LANE_KP, 32'(exact_field(segment, 4 + lane))));
      void'(issue(OP_WRITE_LANE, lane, LANE_THRESHOLD, 32'(exact_field(segment, 8 + lane))));
      last = issue(OP_WRITE_LANE, lane, LANE_EYE_WINDOW, 32'(exact_field(segment, 12 + lane)));
    end
    wait_accepted(last);
    wait_cycles(16);
  endtask

  task automatic exact_segment(int segment);
    int waited;
    longint margin;
    longint duration;
    logic [3:0] idle;
    exact_configure(segment);
    idle = 4'(exact_field(segment, 3) >> 4);

    // start only where the capture window holds the whole segment, or once
    // a pattern capture waits past its pre-trigger count
    duration = exact_field(segment, 1) * exact_field(segment, 2) * 17 / 16 + 80;
    waited = 0;
    while (exact_capturing
           && !(exact_window_open && (cycle + duration < exact_window_end || cycle > exact_armed_cycle + 600))
           && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("segment %0d found no capture window", segment));
    end

    // a segment with idle lanes runs inside a forced capture of its own
    if (!exact_capturing && idle != '0) begin
      write_top(REG_PRE_TRIGGER, 32'd0);
      arm_capture(1'b1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      exact_threshold[lane] = int'(exact_field(segment, 8 + lane));
      exact_gap[lane] = int'(exact_field(segment, 2));
      exact_wait[lane] = 0;
      exact_remaining[lane] = idle[lane] ? 0 : int'(exact_field(segment, 1));
    end
    waited = 0;
    while ((exact_remaining[0] | exact_remaining[1] | exact_remaining[2] | exact_remaining[3]) != 0
           && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("segment %0d: the sources never sent their words", segment));
    end

    // read once the last word and its correction have passed
    wait_cycles(60);
    for (int lane = 0; lane < 4; lane++) begin
      expect_lane(lane, LANE_WORD_COUNT, 32'(exact_field(segment, 16 + lane)), '1,
                  $sformatf("WORD_COUNT after segment %0d", segment));
      expect_lane(lane, LANE_PHASE, 32'(exact_field(segment, 20 + lane)), '1,
                  $sformatf("PHASE after segment %0d", segment));
      expect_lane(lane, LANE_SLIP_COUNT, 32'(exact_field(segment, 24 + lane)), '1,
                  $sformatf("SLIP_COUNT after segment %0d", segment));
      margin = exact_field(segment, 28 + lane);
      if (margin[32]) begin
        expect_lane(lane, LANE_EYE_MARGIN, 32'(margin[11:0]), 32'hFFF,
                    $sformatf("EYE_MARGIN after segment %0d", segment));
      end
    end
  endtask

  // A lane that receives words alone while the others are included and idle
  // joins on its first word. Once its fill passes 104 the starving idle lanes
  // are left out, as many words after the join as the model's crossbar gives,
  // and never join again. The lone lane stays included to the end of the
  // capture and keeps every later bit of the segment.
  task automatic exact_solo_check(int segment);
    logic [63:0] run;
    logic [29:0] field;
    longint decision;
    bit captured [$];
    bit expected_bits [$];
    int landed;
    int fill;
    int dropped;
    int first_word;
    int lane;
    int joined;
    bit lone_left;
    int left;
    int idle_in;
    int count;
    int bit_errors;
    real spacing;
    real words;
    wait_readout(ENTRIES);
    wait_cycles(8);
    readout_open = 1'b0;
    if (readout_count != ENTRIES) begin
      return;
    end

    // read this segment's lone lane run from the case
    lane = -1;
    for (int index = 0; index < int'(case_word[EXACT_STAY_COUNT]); index++) begin
      run = case_word[EXACT_STAY_BASE + index];
      if (int'(run[7:0]) == segment) begin
        lane = int'(run[9:8]);
        landed = int'(run[23:16]);
        fill = int'(run[31:24]);
        dropped = int'(run[39:32]);
        first_word = int'(run[55:40]);
      end
    end
    if (lane < 0) begin
      fail($sformatf("segment %0d has idle lanes but no lone lane run in the case", segment));
      return;
    end

    // find the join and the entry that leaves the idle lanes out
    joined = -1;
    lone_left = 1'b0;
    left = -1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      field = field_of(entry, lane);
      idle_in = 0;
      for (int other = 0; other < 4; other++) begin
        check_no_start("lone lane capture", entry, other);
        if (other != lane && readout[entry][30*other + 29]) begin
          idle_in++;
        end
      end
      if (field[28]) begin
        if (joined < 0) begin
          joined = entry;
        end else if (!lone_left) begin
          fail($sformatf("segment %0d: lane %0d joins again in entry %0d", segment, lane, entry));
        end
      end
      if (joined >= 0 && !field[29] && !lone_left) begin
        fail($sformatf("segment %0d: lane %0d left out in entry %0d, after its join in entry %0d", segment, lane,
                       entry, joined));
        lone_left = 1'b1;
      end
      if (joined >= 0 && !lone_left) begin
        count = int'(readout[entry][123:120]);
        for (int i = 0; i < count; i++) begin
          captured.push_back(field[i]);
        end
      end
      if (left < 0 && idle_in < 3) begin
        left = entry;
        if (idle_in != 0) begin
          fail($sformatf("segment %0d: %0d of the idle lanes left out in entry %0d", segment, 3 - idle_in,
                         entry));
        end
      end else if (left >= 0 && idle_in != 0) begin
        fail($sformatf("segment %0d: %0d idle lanes included in entry %0d, after they were left out in entry %0d",
                       segment, idle_in, entry, left));
        break;
      end
    end
    if (joined < 0 || left < 0 || left < joined) begin
      fail($sformatf("segment %0d: lane %0d joins in entry %0d and the idle lanes leave in entry %0d", segment,
                     lane, joined, left));
      return;
    end

    // compare the words from the join to the leave with the model
    spacing = real'(exact_field(segment, 2)) / lane_frequency_ghz(lane) / capture_period_ns;
    words = real'(left - joined) / spacing;
    if (words > landed + 0.5 || words < landed - 0.5) begin
      fail($sformatf("segment %0d: idle lanes left out %0.1f words after lane %0d joined in entry %0d, the model after %0d",
                     segment, words, lane, joined, landed));
    end

    // compare the lone lane's bits after its join with the segment's decisions
    for (int w = 0; w < int'(exact_field(segment, 1)); w++) begin
      decision = exact_decision(lane, first_word + w);
      for (int j = 0; j < int'(decision[19:16]); j++) begin
        expected_bits.push_back(decision[j]);
      end
    end
    for (int j = 0; j < dropped && expected_bits.size() > 0; j++) begin
      void'(expected_bits.pop_front());
    end
    bit_errors = 0;
    for (int j = 0; j < captured.size() && j < expected_bits.size(); j++) begin
      if (captured[j] != expected_bits[j]) begin
        bit_errors++;
      end
    end
    if (bit_errors > 0 || captured.size() != expected_bits.size()) begin
      fail($sformatf("segment %0d: lane %0d captured %0d bits after its join with %0d errors, the model keeps %0d",
                     segment, lane, captured.size(), bit_errors, expected_bits.size()));
    end
    note($sformatf("segment %0d: lane %0d alone, idle lanes left out %0.1f words after its join at fill %0d in the model, %0d bits kept",
                   segment, lane, words, fill, captured.size()));
  endtask

  // After a core reset the trigger history is 0, so a pattern of fifteen
  // zeros ahead of the newest bit matches in the first entry with bits
  task automatic exact_history_check();
    int first;
    logic [31:0] value;
    core_reset(4, {OP_NOP, 60'd0}, first);
    write_top(REG_PRE_TRIGGER, 32'd0);
    set_pattern(64'd0, 64'h7FFF_7FFF_7FFF_7FFF);
    write_top(REG_CAPTURE, 32'd0);
    expect_capture_state(STATE_ARMED, "armed after a core reset");
    for (int lane = 0; lane < 4; lane++) begin
      void'(issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd1));
    end
    wait_commands_done();
    for (int lane = 0; lane < 4; lane++) begin
      wait_running(lane);
    end
    for (int lane = 0; lane < 4; lane++) begin
      exact_threshold[lane] = 128;
      exact_gap[lane] = 1;
      exact_wait[lane] = 0;
      exact_remaining[lane] = 40;
    end
    wait_cycles(200);
    read_top(REG_STATUS, value);
    if (value[1:0] != STATE_TRIGGERED) begin
      fail($sformatf("capture state %0d with a pattern of zeros after a core reset, expected a trigger",
                     value[1:0]));
    end
    write_top(REG_CAPTURE, 32'd2);
    expect_capture_state(STATE_IDLE, "after an abort while triggered");
    note("trigger history cleared by the core reset");
  endtask

  // Release words with THRESHOLD at 0 on every lane, so that every decided bit is 1
  task automatic exact_ones(int words);
    int last;
    int waited;
    for (int lane = 0; lane < 4; lane++) begin
      last = issue(OP_WRITE_LANE, lane, LANE_THRESHOLD, 32'd0);
    end
    wait_accepted(last);
    for (int lane = 0; lane < 4; lane++) begin
      exact_threshold[lane] = 128;
      exact_gap[lane] = 1;
      exact_wait[lane] = 0;
      exact_remaining[lane] = words;
    end
    waited = 0;
    while ((exact_remaining[0] | exact_remaining[1] | exact_remaining[2] | exact_remaining[3]) != 0
           && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail("the sources never sent their words of ones");
    end
    wait_cycles(60);
  endtask

  // After a core reset the trigger history is 0, even where every lane decided
  // only ones before it. The trigger entry must be the first one that the
  // trigger model matches with fifteen zeros ahead of the first bit.
  task automatic exact_history_after_ones(logic [63:0] pattern, string what);
    int first;
    int last;
    int position;
    int count;
    int first_bits;
    int last_bits;
    int first_hit;
    int zeros;
    logic [31:0] value;
    core_reset(4, {OP_NOP, 60'd0}, first);
    for (int lane = 0; lane < 4; lane++) begin
      last = issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd1);
    end
    wait_accepted(last);
    for (int lane = 0; lane < 4; lane++) begin
      wait_running(lane);
    end

    // arm, and send the words once the pre-trigger entries are written
    write_top(REG_PRE_TRIGGER, 32'(HISTORY_PRE_TRIGGER));
    set_pattern(pattern, 64'h7FFF_7FFF_7FFF_7FFF);
    arm_capture(1'b0);
    wait_cycles(HISTORY_PRE_TRIGGER + 8);
    exact_ones(30);
    read_top(REG_STATUS, value);
    if (value[1:0] == STATE_ARMED) begin
      fail($sformatf("no trigger on %s after a core reset that followed ones", what));
      write_top(REG_CAPTURE, 32'd2);
      expect_capture_state(STATE_IDLE, "after an abort while armed");
      return;
    end
    wait_readout(ENTRIES);
    wait_cycles(8);
    readout_open = 1'b0;
    if (readout_count != ENTRIES) begin
      return;
    end

    // run the trigger model over the readout, fifteen zeros ahead of its first bit
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 15; i++) begin
        stream[lane][i] = 1'b0;
      end
    end
    position = 15;
    first_bits = -1;
    last_bits = -1;
    first_hit = -1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      count = int'(readout[entry][123:120]);
      count = (count > 12) ? 12 : count;
      entry_position[entry] = position;
      entry_count[entry] = count;
      for (int i = 0; i < count; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          stream[lane][position + i] = readout[entry][30*lane + i];
        end
      end
      position += count;
      if (count > 0) begin
        if (first_bits < 0) begin
          first_bits = entry;
        end
        last_bits = entry;
      end
      if (first_hit < 0 && pattern_hit(entry)) begin
        first_hit = entry;
      end
    end
    if (first_bits <= 0 || first_hit != HISTORY_PRE_TRIGGER) begin
      fail($sformatf("%s triggers in readout entry %0d after a core reset, where the first bits are in entry %0d and a cleared history first matches in entry %0d",
                     what, HISTORY_PRE_TRIGGER, first_bits, first_hit));
    end

    // check that every lane ends on fifteen ones
    if (last_bits < 0 || last_bits >= ENTRIES - 64) begin
      fail($sformatf("the words of ones run to readout entry %0d, past the end of the capture", last_bits));
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        zeros = 0;
        for (int i = position - 15; i < position; i++) begin
          zeros += stream[lane][i] ? 0 : 1;
        end
        if (zeros != 0) begin
          fail($sformatf("lane %0d ends with %0d zeros in its last fifteen bits, expected ones", lane, zeros));
        end
      end
    end
    note($sformatf("%s after a core reset: first bits in readout entry %0d, trigger in entry %0d", what,
                   first_bits, HISTORY_PRE_TRIGGER));
  endtask

  task automatic run_exact();
    int segments;
    int late_first;
    int last;
    start_traffic();
    exact_load();
    ready_percent = 100;
    segments = int'(case_word[EXACT_SEGMENT_COUNT]);
    late_first = int'(case_word[EXACT_LATE_FIRST]);
    note($sformatf("%0d segments, %0d under pattern captures with %0d, %0d, %0d and %0d decided bits", segments,
                   late_first, exact_bit_count[0], exact_bit_count[1], exact_bit_count[2], exact_bit_count[3]));

    // integrator held at the first period, gains 0, all lanes running
    void'(issue(OP_WRITE_TOP, 0, REG_CONTROL, 32'd1));
    void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, 32'(exact_field(0, 0))));
    for (int lane = 0; lane < 4; lane++) begin
      void'(issue(OP_WRITE_LANE, lane, LANE_KP, 32'd0));
      last = issue(OP_WRITE_LANE, lane, LANE_CONTROL, 32'd1);
    end
    wait_accepted(last);
    for (int lane = 0; lane < 4; lane++) begin
      wait_running(lane);
    end

    // capture back to back while the segments run
    exact_done = 1'b0;
    exact_capturing = 1'b1;
    exact_runs = 0;
    exact_triggers = 0;
    exact_window_open = 1'b0;
    exact_short_runs = 0;
    exact_starts_checked = 0;
    fork
      exact_captures();
    join_none

    for (int segment = 0; segment < late_first; segment++) begin
      exact_segment(segment);
    end
    exact_done = 1'b1;
    wait (!exact_capturing);
    wait_commands_done();
    note($sformatf("%0d runs of captured bits found in the model's decisions, %0d word starts checked, %0d runs too short",
                   exact_runs, exact_starts_checked, exact_short_runs));
    note($sformatf("%0d pattern triggers checked", exact_triggers));
    if (exact_triggers < 4) begin
      fail($sformatf("only %0d pattern captures finished", exact_triggers));
    end
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: %0d of %0d decided bits captured and matched", lane, exact_matched[lane],
                     exact_bit_count[lane]));
      if (exact_matched[lane] < exact_bit_count[lane] * 3 / 4) begin
        fail($sformatf("lane %0d: only %0d bits captured and matched", lane, exact_matched[lane]));
      end
    end
    expect_top(REG_FREQ_WORD, 32'(exact_field(late_first - 1, 0)), '1, "FREQ_WORD held through the segments");
    wait_commands_done();

    // segments with lanes left idle, each in a capture of its own
    for (int segment = late_first; segment < segments; segment++) begin
      exact_segment(segment);
      if ((exact_field(segment, 3) >> 4) != 0) begin
        exact_solo_check(segment);
      end
    end
    wait_commands_done();
    exact_history_check();

    // end on ones ahead of each core reset, so that a history kept through it holds ones
    exact_ones(30);
    exact_history_after_ones(64'h7FFF_7FFF_7FFF_7FFF, "fifteen ones ahead of the newest bit");
    exact_history_after_ones(64'd0, "fifteen zeros ahead of the newest bit");
  endtask


  task automatic run_workload();
    real gbps;
    real slowest;
    real rate;
    int words_first [4];
    int words_last [4];
    int phase_read [4];
    logic [31:0] value;
    logic [31:0] loaded;
    int read_sequence;
    real deviation;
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

    // datapath words against each lane clock, and the accumulator within its window
    for (int lane = 0; lane < 4; lane++) begin
      words_first[lane] = issue(OP_READ_LANE, lane, LANE_WORD_COUNT, '0);
    end
    wait_ns(1000.0);
    for (int lane = 0; lane < 4; lane++) begin
      words_last[lane] = issue(OP_READ_LANE, lane, LANE_WORD_COUNT, '0);
      phase_read[lane] = issue(OP_READ_LANE, lane, LANE_PHASE, '0);
    end
    wait_commands_done();
    for (int lane = 0; lane < 4; lane++) begin
      rate = real'(reply_value[words_last[lane]] - reply_value[words_first[lane]])
             / (accept_ns[words_last[lane]] - accept_ns[words_first[lane]]);
      if (rate > lane_frequency_ghz(lane) * 1.01 || rate < lane_frequency_ghz(lane) * 0.99) begin
        fail($sformatf("lane %0d WORD_COUNT rises %0.4f per ns against its clock of %0.6f GHz", lane, rate,
                       lane_frequency_ghz(lane)));
      end
      if ($signed(reply_value[phase_read[lane]]) < -32'sh0400_0000
          || $signed(reply_value[phase_read[lane]]) >= 32'sh1F00_0000) begin
        fail($sformatf("lane %0d PHASE %h outside [-4, 31) samples", lane, reply_value[phase_read[lane]]));
      end
    end

    // a lower threshold narrows the eye to the low level's side
    write_lane(2, LANE_THRESHOLD, 32'd100);
    wait_ns(900.0);
    check_eye(2, 16 * (100 - level_low) - 64, 16 * (100 - level_low));
    write_lane(2, LANE_THRESHOLD, 32'd128);

    // integrator held by KI = 0 and by CONTROL
    write_top(REG_KI, 32'd0);
    expect_freq_word_held("with KI 0");
    write_top(REG_KI, 32'd16);
    write_top(REG_CONTROL, 32'd1);
    expect_freq_word_held("with CONTROL bit 0 set");
    write_top(REG_CONTROL, 32'd0);

    // FREQ_INIT written while the loops run is loaded as written, and the loops pull P back
    read_top(REG_FREQ_WORD, value);
    loaded = value + value / FREQ_STEP_PARTS;
    void'(issue(OP_WRITE_TOP, 0, REG_FREQ_INIT, loaded));
    read_sequence = issue(OP_READ_TOP, 0, REG_FREQ_WORD, '0);
    wait_reply(read_sequence, value);
    deviation = (real'(value) - real'(loaded)) / real'(loaded) * 1.0e6;
    if (deviation > FREQ_LOAD_PPM || deviation < -FREQ_LOAD_PPM) begin
      fail($sformatf("FREQ_WORD %h just after FREQ_INIT %h was written, %0.0f ppm away", value, loaded, deviation));
    end else begin
      note($sformatf("FREQ_WORD %h just after FREQ_INIT %h was written while the loops run", value, loaded));
    end
    wait_ns(2000.0);
    check_freq_word(real'(case_word[CASE_MEAN_PERIOD]), 400.0, "after a FREQ_INIT write");
    check_lane_status(0);
  endtask

  // Eye windows reach 2^20 words, far more than a run can wait for. A window
  // of 2^19 words on lane 0 alone is closed early instead, by lowering
  // EYE_WINDOW to 18 once it holds more than 2^18 words, so that its count
  // must pass 2^18. Words at threshold 0 hold the margin ahead of the window
  // at 16 times the low level or more, and a stretch at the high level takes
  // the window's own margin to about 0.
  localparam int EYE_LONG_WORDS = 1 << 18;

  task automatic run_eye();
    logic [31:0] opening;
    logic [31:0] margin;
    logic [31:0] start;
    logic [31:0] words;
    start_traffic();

    // lane 0 alone, every word a window at threshold 0
    write_lane(0, LANE_THRESHOLD, 32'd0);
    write_lane(0, LANE_EYE_WINDOW, 32'd0);
    write_lane(0, LANE_CONTROL, 32'd1);
    wait_running(0);
    wait_ns(300.0);
    read_lane(0, LANE_EYE_MARGIN, opening);
    if (int'(opening) < 16 * level_low) begin
      fail($sformatf("lane 0 EYE_MARGIN %0d with threshold 0, below 16 times the low level %0d", opening,
                     level_low));
    end

    // open the long window, then narrow the eye for a while
    write_lane(0, LANE_EYE_WINDOW, 32'd19);
    read_lane(0, LANE_WORD_COUNT, start);
    write_lane(0, LANE_THRESHOLD, 32'(level_high));
    wait_ns(200.0);
    write_lane(0, LANE_THRESHOLD, 32'd128);
    note($sformatf("lane 0 alone: window of 2^19 words from word %0d, EYE_MARGIN %0d before it", start, opening));

    // wait for more than 2^18 words
    wait_ns(real'(EYE_LONG_WORDS) / lane_frequency_ghz(0));
    do begin
      wait_ns(100.0);
      read_lane(0, LANE_WORD_COUNT, words);
    end while (words - start < EYE_LONG_WORDS + 64 && now_ns() < EYE_WATCHDOG_NS - 10_000.0);
    read_lane(0, LANE_EYE_MARGIN, margin);
    if (margin != opening || words - start >= 2 * EYE_LONG_WORDS - 64) begin
      fail($sformatf("lane 0 EYE_MARGIN %0d after %0d words of a window of 2^19, expected %0d", margin,
                     words - start, opening));
    end

    // lower the window to 2^18 words, which the count has passed
    write_lane(0, LANE_EYE_WINDOW, 32'd18);
    wait_ns(100.0);
    read_lane(0, LANE_EYE_MARGIN, margin);
    if (int'(margin) >= 8 * level_low) begin
      fail($sformatf("lane 0 EYE_MARGIN %0d after the window of %0d words closed, expected the high level's margin near 0",
                     margin, words - start));
    end else begin
      note($sformatf("lane 0: window closed after %0d words with EYE_MARGIN %0d", words - start, margin));
    end
    write_lane(0, LANE_EYE_WINDOW, 32'd10);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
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
    outputs_reset = 1'b0;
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
      "reset": run_reset();
      "disable": run_disable();
      "stop": run_stop();
      "ppm": run_ppm();
      "readout": run_readout();
      "ssc": run_ssc();
      "overrate": run_overrate();
      "jitter": run_jitter();
      "static": run_static();
      "exact": run_exact();
      "eye": run_eye();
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

  // watchdog on simulated time, longer for the run that waits for 2^18 words
  initial begin
    #(WATCHDOG_NS * 1ns);
    if (!finished && test_name == "eye") begin
      #((EYE_WATCHDOG_NS - WATCHDOG_NS) * 1ns);
    end
    if (!finished) begin
      $display("ERROR watchdog: %s still running at %0.1f us", test_name, now_ns() / 1000.0);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
