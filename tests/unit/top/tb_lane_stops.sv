// Lane stop and restart test of the top

module tb_lane_stops;

  // commands and registers
  localparam logic [3:0] OP_WRITE_TOP = 4'h1;
  localparam logic [3:0] OP_WRITE_LANE = 4'h2;
  localparam logic [3:0] OP_READ_TOP = 4'h3;
  localparam logic [3:0] OP_READ_LANE = 4'h4;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_FREQ_INIT = 8'h01;
  localparam logic [7:0] REG_LANE_MAP = 8'h03;
  localparam logic [7:0] REG_DESKEW0 = 8'h04;
  localparam logic [7:0] REG_PRE_TRIGGER = 8'h0C;
  localparam logic [7:0] REG_CAPTURE = 8'h0D;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FREQ_WORD = 8'h11;
  localparam logic [7:0] REG_ID = 8'h1F;
  localparam logic [7:0] LANE_CONTROL = 8'h0;
  localparam logic [7:0] LANE_KP = 8'h2;
  localparam logic [7:0] LANE_STATUS = 8'h0;
  localparam logic [31:0] FOUR_SAMPLES = 32'h0400_0000;

  // run shape
  localparam int CORE_PERIOD_PS = 1000;
  localparam int ROUNDS = 120;
  localparam int ROUNDS_PER_CAPTURE = 12;
  localparam int SETTLE_CYCLES = 400;
  localparam int ROUND_CYCLES = 600;
  localparam int ENTRIES = 1024;
  localparam int STREAM_BITS = ENTRIES * 12;

  // A word is the 8 bits decided from 32 samples at 4.0 samples per bit.
  localparam int WORD_BITS = 8;
  localparam int PAIR_LIMIT = 2 * WORD_BITS;
  localparam int SEARCH_BITS = 100;

  // samples
  localparam int PRBS_PERIOD = 32767;
  localparam logic [7:0] LEVEL_HIGH = 8'd200;
  localparam logic [7:0] LEVEL_LOW = 8'd56;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         cmd_ready;
  logic         cap_valid;
  logic [127:0] cap_data;
  logic         cap_ready = 1'b1;
  logic [3:0]   lane_clk = '0;
  logic [3:0]   lane_rst_n = '0;
  logic [3:0]   lane_valid = '0;
  logic [255:0] lane_data [4] = '{default: '0};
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
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  // run settings
  int          seed = 1;
  longint      lane_ppm;
  int          lane_start_ps [4];
  int          prbs_start;
  int unsigned random_state;
  int          errors = 0;
  bit          prbs [PRBS_PERIOD];
  bit          sources_ready = 1'b0;

  // report a line at once, since the runner shows progress as it comes
  function automatic void say(string text);
    $display("%s", text);
    $fflush();
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 40) begin
      say($sformatf("ERROR %0.3f us: %s", $realtime / 1us, text));
    end
  endfunction

  function automatic string signed_text(int value);
    return (value > 0) ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // PRBS15, x^15 + x^14 + 1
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

  // Form the word of a lane's n-th edge. Bit b covers samples 4b - 2 to 4b + 1, so that
  // a lane stepping from A = 0 with P = 4.0 decides bit 8n + j at sample 4j of word n.
  function automatic logic [255:0] word_of(longint n);
    logic [255:0] data;
    longint sample;
    longint bit_index;
    for (int i = 0; i < 32; i++) begin
      sample = 32 * n + i;
      bit_index = (sample + 2) / 4 + prbs_start;
      data[8*i +: 8] = prbs[int'(bit_index % PRBS_PERIOD)] ? LEVEL_HIGH : LEVEL_LOW;
    end
    return data;
  endfunction

  // core clock
  initial begin
    wait (sources_ready);
    forever begin
      #((CORE_PERIOD_PS / 2) * 1ps);
      core_clk = ~core_clk;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Run every lane clock at one frequency from time 0, each at its own phase. Edges are
  // placed by an integer accumulator, so the mean period is exact to the ppm.
  longint edge_count [4] = '{default: 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      longint half_cycles;
      longint edge_ps;
      longint last_ps;
      half_cycles = 0;
      wait (sources_ready);
      #(lane_start_ps[lane] * 1ps);
      last_ps = lane_start_ps[lane];
      lane_clk[lane] = 1'b1;
      forever begin
        half_cycles++;

        // Keep every operand 64-bit signed. Verilator 5.046 gives 0 for this quotient
        // when the divisor is a 32-bit int.
        edge_ps = lane_start_ps[lane] + half_cycles * 64'sd8_000_000_000 / (64'sd15 * (64'sd1_000_000 + lane_ppm));
        #((edge_ps - last_ps) * 1ps);
        last_ps = edge_ps;
        lane_clk[lane] = ~lane_clk[lane];
      end
    end

    // the samples follow the edge count, which runs on through resets and disables
    always @(posedge lane_clk[lane]) begin
      lane_data[lane] <= word_of(edge_count[lane]);
      lane_valid[lane] <= 1'b1;
      edge_count[lane] <= edge_count[lane] + 1;
    end
  end

  // ------------------------------------------------------------------
  // Command stream

  logic [63:0] command_queue [$];
  int          commands_issued = 0;
  int          commands_accepted = 0;
  bit          command_going = 1'b0;
  int          tag = 0;

  // Present commands at the falling edge. cmd_ready is a flop output, so the value seen
  // here is the one that the next rising edge takes.
  always @(negedge core_clk) begin
    if (cmd_valid && command_going) begin
      void'(command_queue.pop_front());
      commands_accepted++;
    end
    if (command_queue.size() != 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
    end else begin
      cmd_valid = 1'b0;
    end
    command_going = cmd_ready;
  end

  task automatic issue(logic [3:0] op, int lane, logic [7:0] address, logic [31:0] data);
    int sequence_number;
    int waited;
    tag = (tag + 1) % 65536;
    command_queue.push_back({op, 2'b00, 2'(lane), address, 16'(tag), data});
    commands_issued++;
    sequence_number = commands_issued;
    waited = 0;
    while (commands_accepted < sequence_number && waited < 10000) begin
      @(negedge core_clk);
      waited++;
    end
    if (commands_accepted < sequence_number) begin
      error($sformatf("command %h was never accepted", {op, 2'b00, 2'(lane), address}));
    end
  endtask

  task automatic write_top(logic [7:0] address, logic [31:0] data);
    issue(OP_WRITE_TOP, 0, address, data);
  endtask

  task automatic write_lane(int lane, logic [7:0] address, logic [31:0] data);
    issue(OP_WRITE_LANE, lane, address, data);
  endtask

  // ------------------------------------------------------------------
  // Capture and reply stream, with cap_ready held at 1

  logic [127:0] readout [ENTRIES];
  int           readout_count = 0;
  bit           readout_open = 1'b0;
  logic [31:0]  reply_queue [$];

  always @(negedge core_clk) begin
    if (core_rst_n && cap_valid && cap_ready) begin
      if (cap_data[127]) begin
        reply_queue.push_back(cap_data[31:0]);
      end else if (readout_open && readout_count < ENTRIES) begin
        readout[readout_count] = cap_data;
        readout_count++;
      end else begin
        error("capture beat outside a readout");
      end
    end
  end

  task automatic read_register(logic [3:0] op, int lane, logic [7:0] address, output logic [31:0] value);
    int waited;
    reply_queue.delete();
    issue(op, lane, address, 32'd0);
    waited = 0;
    while (reply_queue.size() == 0 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (reply_queue.size() == 0) begin
      error($sformatf("no reply to a read of %h", address));
      value = '0;
    end else begin
      value = reply_queue.pop_front();
    end
  endtask

  // ------------------------------------------------------------------
  // Capture analysis

  bit  stream [4][STREAM_BITS];
  int  stream_bits;
  int  shift [4];
  bit  shift_found [4];
  int  largest_pair = 0;
  int  largest_pair_capture = -1;
  int  largest_pair_lanes [2];
  int  captures_done = 0;

  // Find s with lane bit i equal to lane 3 bit i + s over the whole overlap
  function automatic void find_shift(int lane);
    int from;
    int to;
    int wrong;
    int best_wrong;
    int best_shift;
    shift_found[lane] = 1'b0;
    shift[lane] = 0;
    best_wrong = STREAM_BITS;
    best_shift = 0;
    for (int s = -SEARCH_BITS; s <= SEARCH_BITS; s++) begin
      from = (s < 0) ? -s : 0;
      to = (s > 0) ? stream_bits - s : stream_bits;
      wrong = 0;
      for (int i = from; i < to; i++) begin
        if (stream[lane][i] != stream[3][i + s]) begin
          wrong++;
          if (wrong >= best_wrong) begin
            break;
          end
        end
      end
      if (wrong < best_wrong) begin
        best_wrong = wrong;
        best_shift = s;
      end
      if (wrong == 0) begin
        break;
      end
    end
    if (best_wrong == 0) begin
      shift_found[lane] = 1'b1;
      shift[lane] = best_shift;
    end else begin
      error($sformatf("capture %0d: lane %0d matches lane 3 at no shift within %0d bits; best %0d with %0d of %0d bits wrong",
                      captures_done, lane, SEARCH_BITS, best_shift, best_wrong, stream_bits - (best_shift < 0 ? -best_shift : best_shift)));
    end
  endfunction

  function automatic void analyze_capture(string label, bit before_rounds);
    logic [29:0] field;
    int          count;
    int          left_out [4];
    int          joins [4];
    int          pair;
    int          worst;
    int          worst_lanes [2];
    string       shifts;

    // unpack the lanes' aligned bits
    stream_bits = 0;
    for (int lane = 0; lane < 4; lane++) begin
      left_out[lane] = 0;
      joins[lane] = 0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      count = int'(readout[entry][123:120]);
      if (count > 12 || readout[entry][127:124] != '0) begin
        error($sformatf("capture %0d entry %0d is malformed: %h", captures_done, entry, readout[entry]));
        count = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        field = readout[entry][30*lane +: 30];
        if (!field[29]) begin
          left_out[lane]++;
        end
        if (field[28]) begin
          joins[lane]++;
        end
        for (int j = 0; j < count; j++) begin
          stream[lane][stream_bits + j] = field[j];
        end
      end
      stream_bits += count;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (left_out[lane] != 0 || joins[lane] != 0) begin
        error($sformatf("capture %0d: lane %0d left out of %0d entries, %0d joins", captures_done, lane,
                        left_out[lane], joins[lane]));
      end
    end
    if (stream_bits < 4 * SEARCH_BITS) begin
      error($sformatf("capture %0d holds only %0d bits per lane", captures_done, stream_bits));
    end

    // shifts against lane 3, then of every pair
    shift[3] = 0;
    shift_found[3] = 1'b1;
    shifts = "";
    for (int lane = 0; lane < 3; lane++) begin
      find_shift(lane);
      shifts = {shifts, shift_found[lane] ? {" ", signed_text(shift[lane])} : " -"};
      if (before_rounds && shift_found[lane] && (shift[lane] > WORD_BITS || shift[lane] < -WORD_BITS)) begin
        error($sformatf("capture %0d: lane %0d is %0d bits from lane 3 before any stop, %0d allowed", captures_done,
                        lane, shift[lane], WORD_BITS));
      end
    end
    worst = 0;
    worst_lanes = '{0, 3};
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = lane + 1; other < 4; other++) begin
        if (!shift_found[lane] || !shift_found[other]) begin
          continue;
        end
        pair = shift[lane] - shift[other];
        pair = (pair < 0) ? -pair : pair;
        if (pair > worst) begin
          worst = pair;
          worst_lanes = '{lane, other};
        end
        if (pair > PAIR_LIMIT) begin
          error($sformatf("capture %0d: lanes %0d and %0d are %0d bits apart, %0d allowed", captures_done, lane,
                          other, pair, PAIR_LIMIT));
        end
      end
    end
    if (worst > largest_pair || largest_pair_capture < 0) begin
      largest_pair = worst;
      largest_pair_capture = captures_done;
      largest_pair_lanes = worst_lanes;
    end
    say($sformatf("capture %0d %s: %0d bits a lane, lanes 0 1 2 against lane 3:%s bits, largest pair %0d (lanes %0d and %0d)",
                  captures_done, label, stream_bits, shifts, worst, worst_lanes[0], worst_lanes[1]));
    if (!shift_found[0] || !shift_found[1] || !shift_found[2]) begin
      say($sformatf("capture %0d %s: the largest pair covers only the lanes whose shift was found", captures_done,
                    label));
    end
    captures_done++;
  endfunction

  // Arm, force the trigger and read the 1,024 entries out
  task automatic capture(string label, bit before_rounds);
    int waited;
    readout_count = 0;
    readout_open = 1'b1;
    write_top(REG_CAPTURE, 32'd0);
    write_top(REG_CAPTURE, 32'd1);
    waited = 0;
    while (readout_count < ENTRIES && waited < 6 * ENTRIES) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(8);
    readout_open = 1'b0;
    if (readout_count < ENTRIES) begin
      error($sformatf("capture %0d %s: readout stopped at %0d of %0d entries", captures_done, label, readout_count,
                      ENTRIES));
      captures_done++;
    end else begin
      analyze_capture(label, before_rounds);
    end
  endtask

  // ------------------------------------------------------------------
  // Lane stops

  int resets_done = 0;
  int disables_done = 0;

  task automatic stop_lane(int lane);
    int length;
    if (random_between(0, 1) == 0) begin
      length = random_between(10, 40);
      @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= 1'b0;
      repeat (length) @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= 1'b1;
      resets_done++;
    end else begin
      length = random_between(30, 60);
      write_lane(lane, LANE_CONTROL, 32'd0);
      wait_cycles(length);
      write_lane(lane, LANE_CONTROL, 32'd1);
      disables_done++;
    end
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    logic [31:0] value;

    // draw the run's settings from the seed
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h9E37_79B9 : int'(seed);
    repeat (4) void'(random_next());
    lane_ppm = random_between(-300, 300);
    for (int lane = 0; lane < 4; lane++) begin
      lane_start_ps[lane] = random_between(0, 1066);
    end
    prbs_start = random_between(0, PRBS_PERIOD - 1);
    prbs_fill();
    say($sformatf("seed %0d: lane clocks at 937.5 MHz %s ppm, first edges at %0d %0d %0d %0d ps, PRBS15 from bit %0d",
                  seed, signed_text(int'(lane_ppm)), lane_start_ps[0], lane_start_ps[1], lane_start_ps[2], lane_start_ps[3],
                  prbs_start));
    sources_ready = 1'b1;

    // reset both domains, the lane clocks running
    say("step 1: reset, integrator held at 4.0 samples, KP 0, LANE_MAP E4, no deskew");
    wait_cycles(16);
    for (int lane = 0; lane < 4; lane++) begin
      @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= 1'b1;
    end
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_cycles(8);

    // configure and enable
    read_register(OP_READ_TOP, 0, REG_ID, value);
    say($sformatf("  ID %h, %0d decision slots", value, value[7:0]));
    write_top(REG_CONTROL, 32'd1);
    write_top(REG_FREQ_INIT, FOUR_SAMPLES);
    write_top(REG_LANE_MAP, 32'hE4);
    for (int lane = 0; lane < 4; lane++) begin
      write_top(REG_DESKEW0 + 8'(lane), 32'd0);
      write_lane(lane, LANE_KP, 32'd0);
    end
    write_top(REG_PRE_TRIGGER, 32'd0);
    for (int lane = 0; lane < 4; lane++) begin
      write_lane(lane, LANE_CONTROL, 32'd1);
    end
    wait_cycles(SETTLE_CYCLES);
    read_register(OP_READ_TOP, 0, REG_FREQ_WORD, value);
    if (value != FOUR_SAMPLES) begin
      error($sformatf("FREQ_WORD reads %h with the integrator held at %h", value, FOUR_SAMPLES));
    end

    // lanes in step before any stop
    say("step 2: capture before the rounds, every lane within a word of lane 3");
    capture("before the rounds", 1'b1);

    // stop and restart each lane in turn, by lane reset or disable
    say($sformatf("step 3: %0d rounds, lane r mod 4 reset for 10 to 40 lane clocks or disabled for 30 to 60 cycles, %0d cycles apart",
                  ROUNDS, ROUND_CYCLES));
    for (int round = 0; round < ROUNDS; round++) begin
      stop_lane(round % 4);
      wait_cycles(ROUND_CYCLES);
      if ((round + 1) % ROUNDS_PER_CAPTURE == 0) begin
        say($sformatf("  rounds to %0d: %0d lane resets and %0d disables so far", round, resets_done,
                      disables_done));
        capture($sformatf("after round %0d", round), 1'b0);
      end
    end

    // lanes still enabled and running, with no slip or overflow
    for (int lane = 0; lane < 4; lane++) begin
      read_register(OP_READ_LANE, lane, LANE_STATUS, value);
      if (value[1:0] != 2'b11 || value[3:2] != 2'b00) begin
        error($sformatf("lane %0d STATUS %h at the end: enable, running, slip, overflow %b %b %b %b", lane,
                        value[4:0], value[0], value[1], value[2], value[3]));
      end
    end
    read_register(OP_READ_TOP, 0, REG_STATUS, value);
    if (value[7:4] != 4'hF || value[11:8] != 4'hF) begin
      error($sformatf("STATUS %h at the end: running %b, included %b", value[15:0], value[7:4], value[11:8]));
    end
    read_register(OP_READ_TOP, 0, REG_FREQ_WORD, value);
    if (value != FOUR_SAMPLES) begin
      error($sformatf("FREQ_WORD reads %h at the end", value));
    end

    say($sformatf("largest pair shift %0d bits (lanes %0d and %0d, capture %0d), %0d allowed; %0d captures, %0d lane resets, %0d disables",
                  largest_pair, largest_pair_lanes[0], largest_pair_lanes[1], largest_pair_capture, PAIR_LIMIT,
                  captures_done, resets_done, disables_done));
    if (errors == 0) begin
      say($sformatf("PASS tb_lane_stops seed %0d", seed));
    end else begin
      say($sformatf("FAIL tb_lane_stops seed %0d: %0d errors", seed, errors));
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(2_000_000 * 1ns);
    error("watchdog: the run did not end within 2 ms");
    say($sformatf("FAIL tb_lane_stops seed %0d: %0d errors", seed, errors));
    $finish;
  end

endmodule
