// Lane shell testbench: elastic buffer, resets and handshake

`timescale 1ps / 1ps

module tb_lane;
  import cdr_pkg::*;

  // clocks
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  int   core_half = 500;
  int   lane_half = 533;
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
    $display("ERROR %0t ps: %s", $time, message);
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
  bit          running_expected = 1'b0;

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

    // running port follows enable and halt
    if (dec_running !== running_expected) fail("dec_running differs from enable and halt");
    running_expected = dut.u_registers.lane_enable & !dut.u_buffer.halted;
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
    stat_read(LANE_STATUS, status);
    if (status[4] !== 1'b0 || status[1] !== 1'b1) fail($sformatf("STATUS %h after the handshake", status));
    clean_traffic(150, $sformatf("%0s reset of %0d cycles with %0d stored", lane_side ? "lane" : "core", cycles, stored));
  endtask

  int unsigned seed;
  int          stress_events;

  initial begin
    logic [31:0] status;
    logic [31:0] count;
    int          write_edges;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("events=%d", stress_events)) stress_events = 60;
    void'($urandom(seed));
    $display("tb_lane: seed %0d", seed);

    // power-up reset of both sides, enable in the first cycle after it
    repeat (10) @(negedge core_clk);
    lane_rst_n <= 1'b1;
    core_reset(1, 1'b1);
    wait_running(200);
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

    // random resets and disables in mid-traffic
    $display("step: %0d random events in mid-traffic", stress_events);
    density = 80;
    for (int event_index = 0; event_index < stress_events; event_index++) begin
      int kind = $urandom_range(6, 0);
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
             core_half = 500 + int'($urandom_range(60, 0)) - 30;
             lane_half = 533 + int'($urandom_range(60, 0)) - 30;
           end
      endcase
    end
    core_half = 500;
    lane_half = 533;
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
    #(50_000_000);
    $display("FAIL tb_lane: timeout");
    $finish;
  end

endmodule
