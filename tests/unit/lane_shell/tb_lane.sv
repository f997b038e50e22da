// Lane shell testbench: elastic buffer, resets and handshake

`timescale 1ps / 1fs

module tb_lane;
  import cdr_pkg::*;

  // clocks
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  real  core_half = 500.0;
  real  lane_half = 533.0;
  bit   core_run = 1'b1;

  always begin
    #(core_half);
    if (core_run) core_clk = !core_clk;
  end

  always begin
    #(lane_half);
    lane_clk = !lane_clk;
  end

  // ports
  logic                      lane_rst_n = 1'b0;
  logic                      lane_valid = 1'b0;
  logic [WORD_BITS-1:0]      lane_data = '0;
  logic                      core_rst_n = 1'b0;
  logic                      cfg_valid = 1'b0;
  logic [CFG_ADDR_BITS-1:0]  cfg_addr = '0;
  logic [CFG_DATA_BITS-1:0]  cfg_data = '0;
  logic [CFG_ADDR_BITS-1:0]  stat_addr = '0;
  logic [CFG_DATA_BITS-1:0]  stat_data;
  logic                      perr_valid;
  logic [PERR_BITS-1:0]      perr_value;
  logic [ACC_BITS-1:0]       freq_word = 32'h0334_8348;
  logic                      dec_valid;
  logic [COUNT_BITS-1:0]     dec_count;
  logic [DECISION_SLOTS-1:0] dec_bits;
  logic [PHASE_BITS-1:0]     dec_phase;
  logic                      dec_slip;
  logic                      dec_running;
  logic [4:0]                scan_out;

  cdr_lane dut (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data),
    .perr_valid  (perr_valid),
    .perr_value  (perr_value),
    .freq_word   (freq_word),
    .dec_valid   (dec_valid),
    .dec_count   (dec_count),
    .dec_bits    (dec_bits),
    .dec_phase   (dec_phase),
    .dec_slip    (dec_slip),
    .dec_running (dec_running),
    .scan_en     (1'b0),
    .scan_in     (5'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // words carry a sequence number in every bank
  function automatic logic [WORD_BITS-1:0] make_word(input int unsigned seq);
    logic [WORD_BITS-1:0] word;
    for (int b = 0; b < EB_BANKS; b++) begin
      word[64 * b +: 64] = {seq, seq ^ (32'h5A5A_0000 | b)};
    end
    return word;
  endfunction

  function automatic bit word_ok(input logic [WORD_BITS-1:0] word, output int unsigned seq);
    seq = word[63:32];
    for (int b = 0; b < EB_BANKS; b++) begin
      if (word[64 * b +: 64] !== {seq, seq ^ (32'h5A5A_0000 | b)}) return 1'b0;
    end
    return 1'b1;
  endfunction

  // lane traffic
  int unsigned seq_sent = 0;
  int          density = 0;
  int          burst = 0;
  int unsigned marked_seq = 0;
  bit          mark_next = 1'b0;

  always @(negedge lane_clk) begin
    lane_valid <= 1'b0;
    if (burst > 0 || $urandom_range(99, 0) < density) begin
      if (burst > 0) burst--;
      seq_sent++;
      lane_valid <= 1'b1;
      lane_data <= make_word(seq_sent);
      if (mark_next) begin
        marked_seq = seq_sent;
        mark_next = 1'b0;
      end
    end
  end

  // scoreboard
  int unsigned entry_seq [EB_DEPTH];
  longint      entry_time [EB_DEPTH];
  bit          entry_read [EB_DEPTH];
  longint      last_clear = 0;
  int unsigned last_read = 0;
  int unsigned expected_seq = 0;
  bit          read_pending = 1'b0;
  bit          contiguous = 1'b0;
  bit          contiguous_started = 1'b0;
  int          reads = 0;
  int          writes = 0;
  int          marked_written = 0;
  int          race_cycles = 0;
  bit          request_sync_before = 1'b0;
  logic [EB_PTR_BITS-1:0] live_pointer [6] = '{default: '0};
  bit          recent;

  // writes, checked against unread entries
  always @(posedge lane_clk) begin
    int unsigned seq;
    int address;
    if (!dut.u_buffer.lane_clear) begin
      for (int i = 5; i > 0; i--) live_pointer[i] = live_pointer[i - 1];
      live_pointer[0] = dut.u_buffer.write_pointer;
    end
    if (dut.u_buffer.write_enable) begin
      address = int'(dut.u_buffer.write_pointer[EB_ADDR_BITS-1:0]);
      if (!word_ok(dut.u_buffer.write_data, seq)) fail("corrupt word at the write port");
      if (entry_time[address] > last_clear && !entry_read[address]) begin
        fail($sformatf("write over unread entry %0d (seq %0d)", address, entry_seq[address]));
      end
      if (marked_seq != 0 && seq == marked_seq) marked_written++;
      entry_seq[address] = seq;
      entry_time[address] = $time;
      entry_read[address] = 1'b0;
      writes++;
    end
  end

  // reads, checked for stale entries
  always @(posedge core_clk) begin
    int unsigned seq;
    int address;

    // data of the read one cycle earlier
    if (read_pending) begin
      if (!dut.u_buffer.read_valid) fail("read_valid missing after a read");
      if (!word_ok(dut.u_buffer.read_data, seq) || seq != expected_seq) begin
        fail($sformatf("read data seq %0d, expected %0d", seq, expected_seq));
      end
    end else if (dut.u_buffer.read_valid) begin
      fail("read_valid without a read");
    end
    read_pending = 1'b0;

    if (dut.u_buffer.core_clear) last_clear = $time;

    if (dut.u_buffer.read_enable) begin
      address = int'(dut.u_buffer.read_pointer[EB_ADDR_BITS-1:0]);
      if (entry_time[address] <= last_clear) begin
        fail($sformatf("stale read of entry %0d (seq %0d written before the last clear)", address, entry_seq[address]));
      end else if (entry_read[address]) begin
        fail($sformatf("entry %0d read twice (seq %0d)", address, entry_seq[address]));
      end else if (entry_seq[address] <= last_read) begin
        fail($sformatf("read out of order, seq %0d after %0d", entry_seq[address], last_read));
      end else if (contiguous && contiguous_started && entry_seq[address] != last_read + 1) begin
        fail($sformatf("word lost in clean traffic, seq %0d after %0d", entry_seq[address], last_read));
      end
      contiguous_started = contiguous;
      entry_read[address] = 1'b1;
      last_read = entry_seq[address];
      expected_seq = entry_seq[address];
      read_pending = 1'b1;
      reads++;
    end

    // cleared write pointer already in the copy when the lane request arrives
    recent = dut.u_buffer.write_pointer_copy == live_pointer[0] + 7'd1;
    for (int i = 0; i < 6; i++) begin
      if (live_pointer[i] == dut.u_buffer.write_pointer_copy) recent = 1'b1;
    end
    if (dut.u_buffer.lane_request_sync && !request_sync_before && !recent &&
        !dut.u_buffer.core_hold && !dut.u_buffer.core_pending && !dut.u_buffer.core_request &&
        !dut.u_buffer.core_acknowledge) begin
      race_cycles++;
    end
    request_sync_before = dut.u_buffer.lane_request_sync;
  end

  // Follow every word read from the buffer (u_buffer.read_enable) to the
  // ports, tagged with the number of halted cycles (u_buffer.halted) seen
  // before its read. A word whose tag is behind the count was read before a
  // halt and must leave while dec_running is low. A core reset empties the
  // pipeline.
  localparam int RISE_LIMIT = 16;

  int unsigned halt_count = 0;
  int unsigned dec_tags [$];
  int unsigned perr_tags [$];
  int          stale_words = 0;
  int          stale_running = 0;
  int          fresh_running = 0;
  int          open_cycles = 0;
  bit          open_before = 1'b0;
  bit          running_before = 1'b0;
  logic [CFG_ADDR_BITS-1:0] status_address [2] = '{default: '0};

  task automatic port_word(input string port, input logic running, ref int unsigned tags [$]);
    int unsigned tag;
    if (tags.size() == 0) begin
      fail($sformatf("%s without a word read", port));
      return;
    end
    tag = tags.pop_front();
    if (tag != halt_count) begin
      stale_words++;
      if (running !== 1'b0) begin
        stale_running++;
        fail($sformatf("%s of a word read before a halt left with dec_running high", port));
      end
    end else if (running === 1'b1 && port == "dec_valid") begin
      fresh_running++;
    end
  endtask

  always @(posedge core_clk) begin
    bit stale_inside;

    // STATUS bit 1 while a word read before a halt is inside
    stale_inside = 1'b0;
    foreach (dec_tags[i]) if (dec_tags[i] != halt_count) stale_inside = 1'b1;
    if (status_address[1] == LANE_STATUS && stale_inside && stat_data[1] === 1'b1) begin
      fail("STATUS shows running while a word read before a halt is in the pipeline");
    end
    status_address[1] = status_address[0];
    status_address[0] = stat_addr;

    // words leaving the partition
    if (dec_valid === 1'b1) port_word("dec_valid", dec_running, dec_tags);
    if (perr_valid === 1'b1) port_word("perr_valid", dec_running, perr_tags);

    // running only while enabled and out of the halt
    if (dec_running === 1'b1 && !open_before) fail("dec_running high a cycle after a halt or disable");
    if (running_before && dec_running === 1'b0 && open_before) fail("dec_running fell without a halt or disable");
    if (open_cycles == RISE_LIMIT + 1 && dec_running !== 1'b1) begin
      fail($sformatf("dec_running still low %0d cycles after the halt ended", RISE_LIMIT));
    end
    running_before = dec_running === 1'b1;
    open_before = dut.u_registers.lane_enable === 1'b1 && dut.u_buffer.halted === 1'b0;
    if (open_before) open_cycles++;
    else open_cycles = 0;

    // tag the read of this cycle
    if (dut.core_reset_n !== 1'b1) begin
      dec_tags.delete();
      perr_tags.delete();
    end
    if (dut.u_buffer.halted === 1'b1) halt_count++;
    if (dut.u_buffer.read_enable === 1'b1) begin
      dec_tags.push_back(halt_count);
      perr_tags.push_back(halt_count);
    end
  end

  // configuration access, presented for one cycle
  task automatic cfg_write(input logic [3:0] address, input logic [31:0] data);
    @(negedge core_clk);
    cfg_valid <= 1'b1;
    cfg_addr <= address;
    cfg_data <= data;
    @(negedge core_clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic stat_read(input logic [3:0] address, output logic [31:0] data);
    @(negedge core_clk);
    stat_addr <= address;
    @(negedge core_clk);
    @(negedge core_clk);
    data = stat_data;
  endtask

  task automatic wait_running(input int limit);
    int cycles = 0;
    while (!(dut.u_buffer.halted === 1'b0 && dut.u_buffer.lane_halted === 1'b0) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) fail("buffer still halted");
  endtask

  task automatic wait_dec_running();
    int cycles = 0;
    while (dec_running !== 1'b1 && cycles < RISE_LIMIT + 4) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dec_running !== 1'b1) fail("dec_running did not rise after the handshake");
  endtask

  task automatic wait_drained();
    density = 0;
    burst = 0;
    repeat (100) @(posedge core_clk);
    for (int a = 0; a < EB_DEPTH; a++) begin
      if (entry_time[a] > last_clear && !entry_read[a]) fail($sformatf("entry %0d never read", a));
    end
  endtask

  // clean traffic: every word written must be read, in order
  task automatic clean_traffic(input int cycles, input string name);
    int reads_before = reads;
    contiguous = 1'b1;
    contiguous_started = 1'b0;
    density = 90;
    repeat (cycles) @(posedge core_clk);
    wait_drained();
    if (last_read != seq_sent) fail($sformatf("%s: last word %0d not read (last read %0d)", name, seq_sent, last_read));
    if (reads - reads_before < cycles / 2) fail($sformatf("%s: only %0d words read", name, reads - reads_before));
    contiguous = 1'b0;
    $display("  %s: %0d words read in order", name, reads - reads_before);
  endtask

  task automatic core_reset(input int cycles, input bit reenable_first);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n <= 1'b1;
    if (reenable_first) begin
      // write in the first cycle after the reset ends
      cfg_valid <= 1'b1;
      cfg_addr <= LANE_CONTROL;
      cfg_data <= 32'd1;
      @(negedge core_clk);
      cfg_valid <= 1'b0;
    end
  endtask

  task automatic lane_reset(input int cycles, input bit word_first);
    @(negedge lane_clk);
    lane_rst_n <= 1'b0;
    repeat (cycles - 1) @(negedge lane_clk);
    @(posedge lane_clk);

    // offer a word in the first cycle after the reset ends
    if (word_first) begin
      marked_written = 0;
      mark_next = 1'b1;
      burst = 1;
    end
    @(negedge lane_clk);
    lane_rst_n <= 1'b1;
    @(negedge lane_clk);
    @(negedge lane_clk);
  endtask

  // stored entries at a reset of one side
  task automatic reset_with_stored(input bit lane_side, input int cycles, input int stored);
    logic [31:0] status;
    logic [EB_PTR_BITS-1:0] held;
    density = 0;
    wait_drained();
    core_run = 1'b0;
    burst = stored;
    while (burst > 0) @(posedge lane_clk);
    repeat (6) @(posedge lane_clk);
    held = dut.u_buffer.write_pointer - dut.u_buffer.read_pointer_copy;
    if (held != 7'(stored)) fail($sformatf("%0d entries stored, %0d wanted", held, stored));
    if (lane_side) begin
      fork
        lane_reset(cycles, 1'b1);
        begin
          repeat ($urandom_range(2, 0)) @(posedge lane_clk);
          core_run = 1'b1;
        end
      join
    end else begin
      core_run = 1'b1;
      core_reset(cycles, 1'b1);
    end
    wait_running(200);
    if (lane_side && marked_written != 0) fail("word in the first cycle after the lane reset was written");
    wait_dec_running();
    stat_read(LANE_STATUS, status);
    if (status[4] !== 1'b0 || status[1] !== 1'b1) fail($sformatf("STATUS %h after the handshake", status));
    clean_traffic(150, $sformatf("%0s reset of %0d cycles with %0d stored", lane_side ? "lane" : "core", cycles, stored));
  endtask

  // lane reset of whole lane periods from a random point of the cycle
  task automatic lane_reset_anywhere(input int periods);
    @(posedge lane_clk);
    #(real'($urandom_range(999, 1)) / 1000.0 * 2.0 * lane_half);
    lane_rst_n = 1'b0;
    #(periods * 2.0 * lane_half);
    lane_rst_n = 1'b1;
  endtask

  // one short halt, then new words must leave with dec_running high
  task automatic short_halt(input int kind, input int length);
    int unsigned halts_before;
    int          cycles = 0;
    repeat ($urandom_range(60, 30)) @(posedge core_clk);
    halts_before = halt_count;
    case (kind)
      0: lane_reset_anywhere(length);
      1: core_reset(length, 1'b1);
      2: begin
           @(negedge core_clk);
           cfg_valid <= 1'b1;
           cfg_addr <= LANE_CONTROL;
           cfg_data <= 32'h0;
           repeat (length) @(negedge core_clk);
           cfg_valid <= 1'b1;
           cfg_data <= 32'h1;
           @(negedge core_clk);
           cfg_valid <= 1'b0;
         end
      3: fork
           core_reset(1, 1'b1);
           lane_reset_anywhere(length);
         join
      default: begin
           lane_reset_anywhere(1);
           wait (dut.u_buffer.halted === 1'b1);
           wait (dut.u_buffer.halted === 1'b0);
           repeat ($urandom_range(6, 0)) @(posedge core_clk);
           lane_reset_anywhere(length);
         end
    endcase

    // wait for the halt to end
    while ((halt_count == halts_before || dut.u_buffer.halted !== 1'b0) && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 400) fail("buffer still halted after a short halt");

    // new words with dec_running high
    fresh_running = 0;
    cycles = 0;
    while (fresh_running < 10 && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    if (fresh_running < 10) fail("new words did not leave with dec_running high after a short halt");
  endtask

  task automatic short_halts(input string name, input int kind, input int first, input int last,
                             input int repeats, input bit stale_expected);
    int stale_before = stale_words;
    int running_before_group = stale_running;
    for (int length = first; length <= last; length++) begin
      repeat (repeats) short_halt(kind, length);
    end
    $display("  %s: %0d words read before the halt left, %0d port cycles with dec_running high",
             name, stale_words - stale_before, stale_running - running_before_group);
    if (stale_expected && stale_words == stale_before) fail($sformatf("%s: no word read before the halt reached the ports", name));
  endtask

  // overflow events, seen inside the buffer
  realtime last_overflow = 0;

  always @(posedge lane_clk) begin
    if (dut.u_buffer.write_offered === 1'b1 && dut.u_buffer.full === 1'b1) last_overflow = $realtime;
  end

  // Fill the buffer with the core clock stopped until it drops words, then
  // clear the flag with writes GAP cycles apart (0 for one write). The writes
  // stop before the core clock restarts, so no overflow follows the clears.
  // The overflow of the next trial comes at least 60 cycles after the clears,
  // with the core clock running, so the clears reach the lane side first. An
  // overflow closer to a clear is not tried, because a clear queued behind an
  // earlier one reaches the lane side only while the core clock runs, and the
  // order of the two events is then not defined.
  int unsigned overflows_counted = 0;

  task automatic clear_after_overflow(input int gap, output bit flag_left);
    logic [31:0] status;
    logic [31:0] count;
    realtime     clear_time;

    // overflow with the core clock stopped
    density = 100;
    @(negedge core_clk);
    core_run = 1'b0;
    #(real'($urandom_range(150_000, 90_000)));
    density = 0;
    repeat (4) @(posedge lane_clk);

    // Restart at a random point of the lane cycle and wait a random number of
    // cycles, so the clears meet every phase of the lane clock.
    #(real'($urandom_range(1066, 0)));
    core_run = 1'b1;
    repeat ($urandom_range(115, 100)) @(negedge core_clk);

    // the new overflow is flagged and counted once
    stat_read(LANE_STATUS, status);
    if (status[3] !== 1'b1) fail("overflow after the last clear left STATUS bit 3 low");
    stat_read(LANE_OVERFLOW_COUNT, count);
    if (count !== overflows_counted + 1) begin
      fail($sformatf("OVERFLOW_COUNT %0d after an overflow, expected %0d", count, overflows_counted + 1));
    end
    overflows_counted = count;

    // write CONTROL = 0x5 once or twice
    @(negedge core_clk);
    clear_time = $realtime;
    cfg_valid <= 1'b1;
    cfg_addr <= LANE_CONTROL;
    cfg_data <= 32'h5;
    for (int c = 1; c <= gap; c++) begin
      @(negedge core_clk);
      cfg_valid <= c == gap;
    end
    @(negedge core_clk);
    cfg_valid <= 1'b0;

    // flag low 60 cycles later
    repeat (60) @(negedge core_clk);
    stat_read(LANE_STATUS, status);
    flag_left = status[3] !== 1'b0;
    if (flag_left || status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h after %s at a lane period of %.1f ps", status,
                     gap == 0 ? "one clear" : $sformatf("two clears %0d cycles apart", gap), 2.0 * lane_half));
    end
    if (last_overflow > clear_time) fail("overflow after the clears, so the flag may be set again");
  endtask

  int unsigned seed;
  int          stress_events;

  initial begin
    logic [31:0] status;
    logic [31:0] count;
    int          write_edges;
    int          clears_tried [6] = '{default: 0};
    int          clears_failed [6] = '{default: 0};
    int          left;
    int          gap;
    bit          flag_left;
    int          kind;
    int          event_kinds [7] = '{default: 0};

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("events=%d", stress_events)) stress_events = 60;
    void'($urandom(seed));
    $timeformat(-12, 0, " ps", 0);
    $display("tb_lane: seed %0d", seed);

    // power-up reset of both sides, enable in the first cycle after it
    repeat (10) @(negedge core_clk);
    lane_rst_n <= 1'b1;
    core_reset(1, 1'b1);
    wait_running(200);
    wait_dec_running();
    stat_read(LANE_STATUS, status);
    if (status !== 32'h3) fail($sformatf("STATUS %h after enable, expected 3", status));
    $display("step: power-up and enable");
    clean_traffic(300, "traffic after power-up");

    // single resets in mid-traffic
    $display("step: core reset in mid-traffic");
    density = 90;
    repeat (50) @(posedge core_clk);
    core_reset(3, 1'b1);
    wait_running(200);
    clean_traffic(200, "traffic after core reset");

    $display("step: lane reset in mid-traffic");
    density = 90;
    repeat (50) @(posedge core_clk);
    lane_reset(3, 1'b1);
    if (marked_written != 0) fail("word in the first cycle after the lane reset was written");
    wait_running(200);
    if (marked_written != 0) fail("word in the first cycle after the lane reset was written");
    clean_traffic(200, "traffic after lane reset");

    // reset lengths with 1 and 63 entries stored
    $display("step: resets with 1 and 63 entries stored");
    for (int side = 0; side < 2; side++) begin
      for (int length = 0; length < 3; length++) begin
        for (int fill = 0; fill < 2; fill++) begin
          reset_with_stored(side == 1, length == 0 ? 1 : (length == 1 ? 3 : 20), fill == 0 ? 1 : 63);
        end
      end
    end

    // overflow flag, count and clear
    $display("step: overflow");
    wait_drained();
    core_run = 1'b0;
    burst = 70;
    while (burst > 0) @(posedge lane_clk);
    repeat (4) @(posedge lane_clk);
    core_run = 1'b1;
    contiguous = 1'b1;
    contiguous_started = 1'b0;
    wait_drained();
    contiguous = 1'b0;
    if (last_read != seq_sent - 6) fail($sformatf("overflow: last read %0d, expected %0d", last_read, seq_sent - 6));
    stat_read(LANE_STATUS, status);
    stat_read(LANE_OVERFLOW_COUNT, count);
    if (status[3] !== 1'b1 || count !== 32'd1) fail($sformatf("overflow: STATUS %h, OVERFLOW_COUNT %0d", status, count));
    cfg_write(LANE_CONTROL, 32'h5);
    repeat (10) @(posedge core_clk);
    stat_read(LANE_STATUS, status);
    stat_read(LANE_OVERFLOW_COUNT, count);
    if (status[3] !== 1'b0 || status[0] !== 1'b1 || count !== 32'd1) begin
      fail($sformatf("overflow clear: STATUS %h, OVERFLOW_COUNT %0d", status, count));
    end
    core_run = 1'b0;
    burst = 66;
    while (burst > 0) @(posedge lane_clk);
    repeat (4) @(posedge lane_clk);
    core_run = 1'b1;
    wait_drained();
    stat_read(LANE_OVERFLOW_COUNT, count);
    if (count !== 32'd2) fail($sformatf("second overflow: OVERFLOW_COUNT %0d", count));
    $display("  overflow flag set, cleared and counted twice");
    clean_traffic(100, "traffic after overflow");

    // clears one to five cycles apart and single clears, each after an
    // overflow, with the lane clock swept across its tolerance
    $display("step: overflow clears at lane periods of 1066.0 to 1067.0 ps");
    cfg_write(LANE_CONTROL, 32'h5);
    repeat (60) @(negedge core_clk);
    stat_read(LANE_STATUS, status);
    stat_read(LANE_OVERFLOW_COUNT, count);
    if (status[3] !== 1'b0) fail($sformatf("STATUS %h before the overflow clears", status));
    overflows_counted = count;
    for (int p = 0; p < 9; p++) begin
      lane_half = p == 0 ? 533.0 : 533.1 + 0.05 * p;
      left = 0;
      for (int trial = 0; trial < 16; trial++) begin
        gap = trial < 8 ? 1 : (trial < 10 ? 2 : (trial < 12 ? 3 : (trial < 14 ? 5 : 0)));
        clear_after_overflow(gap, flag_left);
        left += int'(flag_left);
        if (flag_left) clears_failed[gap]++;
        clears_tried[gap]++;
      end
      $display("  lane period %.1f ps: 16 overflows cleared, flag left set %0d times", 2.0 * lane_half, left);
    end
    for (int apart = 0; apart <= 5; apart++) begin
      if (clears_tried[apart] != 0) begin
        $display("  %s: flag left set after %0d of %0d",
                 apart == 0 ? "single clears" : (apart == 1 ? "clears in consecutive cycles" : $sformatf("clears %0d cycles apart", apart)),
                 clears_failed[apart], clears_tried[apart]);
      end
    end
    lane_half = 533.0;
    clean_traffic(100, "traffic after overflow clears");

    // lane disable and enable in mid-traffic
    $display("step: lane disable and enable");
    density = 90;
    repeat (50) @(posedge core_clk);
    cfg_write(LANE_CONTROL, 32'h0);
    repeat (20) @(posedge core_clk);
    stat_read(LANE_STATUS, status);
    if ({status[4], status[1:0]} !== 3'b100) fail($sformatf("disabled: STATUS %h", status));
    write_edges = 0;
    fork
      begin
        repeat (100) @(posedge core_clk);
      end
      begin
        forever begin
          @(posedge dut.write_clk);
          write_edges++;
        end
      end
    join_any
    disable fork;
    if (write_edges != 0) fail($sformatf("write clock ran %0d times while disabled", write_edges));
    if (dut.u_buffer.write_enable || dut.u_buffer.read_enable) fail("buffer active while disabled");
    cfg_write(LANE_CONTROL, 32'h1);
    wait_running(200);
    clean_traffic(200, "traffic after enable");

    // second reset of one side just as the request of its first falls
    $display("step: back-to-back resets");
    density = 80;
    for (int offset = 0; offset < 9; offset++) begin
      for (int side = 0; side < 2; side++) begin
        repeat (30) @(posedge core_clk);
        if (side == 0) begin
          core_reset(2, 1'b1);
          wait (dut.u_buffer.core_request == 1'b1);
          wait (dut.u_buffer.core_request == 1'b0);
          repeat (offset) @(posedge core_clk);
          core_reset(1, 1'b1);
        end else begin
          lane_reset(2, 1'b0);
          wait (dut.u_buffer.lane_request == 1'b1);
          wait (dut.u_buffer.lane_request == 1'b0);
          repeat (offset) @(posedge lane_clk);
          lane_reset(1, 1'b0);
        end
      end
    end
    wait_running(400);
    clean_traffic(200, "traffic after back-to-back resets");

    // halts shorter than the pipeline, with a word every lane cycle
    $display("step: short halts in mid-traffic");
    density = 100;
    @(negedge core_clk);
    stat_addr <= LANE_STATUS;
    short_halts("lane resets of 1 to 8 lane cycles", 0, 1, 8, 3, 1'b1);
    short_halts("core resets of 1 and 2 cycles", 1, 1, 2, 2, 1'b0);
    short_halts("disable and enable 1 to 3 cycles apart", 2, 1, 3, 2, 1'b1);
    short_halts("core reset with a lane reset of 1 to 2 lane cycles", 3, 1, 2, 2, 1'b0);
    short_halts("lane reset during the wait after a lane reset", 4, 1, 2, 3, 1'b1);
    clean_traffic(200, "traffic after short halts");

    // random resets and disables in mid-traffic
    $display("step: %0d random events in mid-traffic", stress_events);
    density = 80;
    for (int event_index = 0; event_index < stress_events; event_index++) begin
      kind = $urandom_range(6, 0);
      event_kinds[kind]++;
      repeat ($urandom_range(80, 1)) @(posedge core_clk);
      case (kind)
        0: core_reset($urandom_range(25, 1), 1'b1);
        1: lane_reset($urandom_range(25, 1), 1'b0);
        2: fork
             core_reset($urandom_range(8, 1), 1'b1);
             lane_reset($urandom_range(8, 1), 1'b0);
           join
        3: begin
             cfg_write(LANE_CONTROL, 32'h0);
             repeat ($urandom_range(20, 1)) @(posedge core_clk);
             cfg_write(LANE_CONTROL, 32'h1);
           end
        // second reset just as the request of the first falls
        4: begin
             core_reset($urandom_range(3, 1), 1'b1);
             wait (dut.u_buffer.core_request == 1'b1);
             wait (dut.u_buffer.core_request == 1'b0);
             repeat ($urandom_range(8, 0)) @(posedge core_clk);
             core_reset(1, 1'b1);
           end
        5: begin
             lane_reset($urandom_range(3, 1), 1'b0);
             wait (dut.u_buffer.lane_request == 1'b1);
             wait (dut.u_buffer.lane_request == 1'b0);
             repeat ($urandom_range(8, 0)) @(posedge lane_clk);
             lane_reset(1, 1'b0);
           end
        default: begin
             core_half = 470.0 + real'($urandom_range(60, 0));
             lane_half = 503.0 + real'($urandom_range(60, 0));
           end
      endcase
    end
    core_half = 500.0;
    lane_half = 533.0;
    $display("  events of each kind: %0d %0d %0d %0d %0d %0d %0d", event_kinds[0], event_kinds[1], event_kinds[2],
             event_kinds[3], event_kinds[4], event_kinds[5], event_kinds[6]);
    wait_running(400);
    clean_traffic(200, "traffic after random events");

    $display("  cleared write pointer in the copy as the lane request arrives: %0d times", race_cycles);
    $display("  %0d writes, %0d reads checked", writes, reads);
    if ($test$plusargs("expect_race") && race_cycles == 0) fail("cleared pointer never arrived with the request");
    if (errors == 0) begin
      $display("PASS tb_lane");
    end else begin
      $display("FAIL tb_lane: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("FAIL tb_lane: timeout");
    $finish;
  end

endmodule
