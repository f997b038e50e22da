// Top control unit test

module tb_top_control;
  import cdr_pkg::*;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                ready_rst_n;
  logic                                cmd_valid = 1'b0;
  logic [63:0]                         cmd_data = '0;
  logic                                cmd_ready;
  logic                                cap_valid;
  logic [CAPTURE_BITS-1:0]             cap_data;
  logic                                cap_ready = 1'b1;
  logic                                hold;
  logic [ACC_BITS-1:0]                 freq_init;
  logic                                freq_load;
  logic [7:0]                          ki;
  logic [7:0]                          lane_map;
  logic [LANES-1:0][6:0]               deskew;
  logic [LANES-1:0]                    lane_changed;
  logic [63:0]                         pattern;
  logic [63:0]                         mask;
  logic [9:0]                          pre_trigger;
  logic                                capture_arm;
  logic                                capture_force;
  logic                                capture_abort;
  logic [LANES-1:0]                    realign_clear;
  logic [1:0]                          capture_state;
  logic [9:0]                          trigger_address;
  logic [LANES-1:0]                    running = 4'b0101;
  logic [LANES-1:0]                    included = 4'b0011;
  logic [LANES-1:0]                    realign = 4'b1001;
  logic [ACC_BITS-1:0]                 freq_word;
  logic [LANES-1:0]                    cfg_valid;
  logic [CFG_ADDR_BITS-1:0]            cfg_addr;
  logic [CFG_DATA_BITS-1:0]            cfg_data;
  logic [CFG_ADDR_BITS-1:0]            stat_addr;
  logic [LANES-1:0][CFG_DATA_BITS-1:0] stat_data;
  logic                                reply_valid;
  logic [31:0]                         reply_tag;
  logic [31:0]                         reply_value;
  logic                                reply_ready;
  logic                                reply_sent;
  logic [CAPTURE_BITS-1:0]             entry = '0;
  logic                                fire = 1'b0;
  logic                                scan_en = 1'b0;
  logic [LANES-1:0]                    perr_valid = '0;
  logic [LANES-1:0][PERR_BITS-1:0]     perr_value = '0;

  // The unit parser takes ready's reset from rst_n itself. In the top it comes a cycle
  // earlier, from the first synchronizer stage, which steps 10 and 11 check at the pins.
  assign ready_rst_n = rst_n;

  command_parser u_parser (.*);

  freq_integrator u_integrator (
    .clk        (clk),
    .rst_n      (rst_n),
    .perr_valid (perr_valid),
    .perr_value (perr_value),
    .running    (running),
    .ki         (ki),
    .hold       (hold),
    .load       (freq_load),
    .freq_init  (freq_init),
    .freq_word  (freq_word)
  );

  capture_ring u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid_rst_n     (rst_n),
    .scan_en         (scan_en),
    .entry           (entry),
    .fire            (fire),
    .capture_arm     (capture_arm),
    .capture_force   (capture_force),
    .capture_abort   (capture_abort),
    .pre_trigger     (pre_trigger),
    .state           (capture_state),
    .trigger_address (trigger_address),
    .reply_valid     (reply_valid),
    .reply_tag       (reply_tag),
    .reply_value     (reply_value),
    .reply_ready     (reply_ready),
    .reply_sent      (reply_sent),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data),
    .cap_ready       (cap_ready)
  );

  always #1 clk = ~clk;

  // top with stand-in lanes, for resets at its pins
  logic         core_rst_n = 1'b0;
  logic         top_cmd_valid = 1'b0;
  logic [63:0]  top_cmd_data = '0;
  logic         top_cmd_ready;
  logic         top_cap_valid;
  logic [127:0] top_cap_data;
  logic [23:0]  top_scan_out;

  cdr_top u_top (
    .core_clk    (clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (top_cmd_valid),
    .cmd_data    (top_cmd_data),
    .cmd_ready   (top_cmd_ready),
    .cap_valid   (top_cap_valid),
    .cap_data    (top_cap_data),
    .cap_ready   (1'b1),
    .lane_clk0   (1'b0),
    .lane_clk1   (1'b0),
    .lane_clk2   (1'b0),
    .lane_clk3   (1'b0),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .lane_valid0 (1'b0),
    .lane_valid1 (1'b0),
    .lane_valid2 (1'b0),
    .lane_valid3 (1'b0),
    .lane_data0  ('0),
    .lane_data1  ('0),
    .lane_data2  ('0),
    .lane_data3  ('0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (top_scan_out)
  );

  // Count core_clk edges, and sample the top's streams at the falling edge, where the
  // values that the next rising edge takes are settled.
  int          top_edge = 0;
  int          accept_edge [int];
  logic [31:0] top_reply [int];
  int          top_tag = 1;
  bit          top_taken = 1'b0;
  bit          top_stream = 1'b0;

  always @(posedge clk) begin
    top_edge++;
  end

  always @(negedge clk) begin
    if (top_cmd_valid && top_cmd_ready) begin
      accept_edge[int'(top_cmd_data[47:32])] = top_edge + 1;
      top_taken = 1'b1;
    end
    if (top_cap_valid && top_cap_data[127]) begin
      top_reply[int'(top_cap_data[79:64])] = top_cap_data[31:0];
    end
  end

  // In stream mode present a READ_TOP of KI in every cycle, with a new tag once one is taken.
  always @(posedge clk) begin
    #0.1;
    if (top_stream && (!top_cmd_valid || top_taken)) begin
      top_cmd_valid = 1'b1;
      top_cmd_data = {OP_READ_TOP, 4'd0, TOP_KI, 16'(top_tag), 32'd0};
      top_tag++;
      top_taken = 1'b0;
    end
  end

  // lanes: registers behind the port registers, status two cycles after its address
  logic [LANES-1:0][3:0]        port_stat_addr;
  logic [LANES-1:0][3:0]        lane_stat_addr;
  logic [LANES-1:0][31:0]       lane_stat_data;
  logic [LANES-1:0]             port_cfg_valid;
  logic [LANES-1:0][3:0]        port_cfg_addr;
  logic [LANES-1:0][31:0]       port_cfg_data;
  logic [31:0]                  lane_register [LANES][16];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_stat_addr[lane] <= stat_addr;
      port_cfg_valid[lane] <= cfg_valid[lane];
      port_cfg_addr[lane] <= cfg_addr;
      port_cfg_data[lane] <= cfg_data;
      if (port_cfg_valid[lane]) begin
        lane_register[lane][port_cfg_addr[lane]] <= port_cfg_data[lane];
      end
      lane_stat_addr[lane] <= port_stat_addr[lane];
      lane_stat_data[lane] <= lane_register[lane][lane_stat_addr[lane]] ^ {lane[7:0], 24'd0};
      stat_data[lane] <= lane_stat_data[lane];
    end
  end

  // entries carry a entry_number number, and the trigger input follows its entry by a cycle
  int unsigned entry_number = 0;
  int unsigned fire_at = '1;

  always @(posedge clk) begin
    entry_number <= entry_number + 1;
    entry <= {96'd0, 32'(entry_number + 1)};
    fire <= (entry_number == fire_at);
  end

  int errors = 0;
  int realign_clears = 0;

  always @(posedge clk) begin
    if (realign_clear != 4'h0) begin
      realign_clears += (realign_clear == 4'h5) ? 1 : 100;
    end
  end
  int unsigned next_tag = 1;

  // check the change flags against the register outputs of the cycle before
  logic [7:0]                          map_before = 8'hE4;
  logic [LANES-1:0][6:0]               deskew_before = '0;
  int                                  change_flags = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && lane_changed[lane] !== ((lane_map[2*lane+:2] != map_before[2*lane+:2])
                                         || (deskew[lane] != deskew_before[lane]))) begin
        error($sformatf("lane %0d change flag %b with map %h after %h", lane, lane_changed[lane], lane_map, map_before));
      end
      change_flags += int'(lane_changed[lane]);
    end
    map_before <= lane_map;
    deskew_before <= deskew;
  end

  task automatic error(string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // capture stream monitor
  logic [31:0] reply_values [$];
  logic [31:0] reply_tags [$];
  logic [31:0] beats [$];
  int          reply_at_beat = 0;
  int          stall_percent = 0;
  logic        last_valid = 1'b0;
  logic [127:0] last_data;
  logic        last_ready = 1'b1;

  always @(posedge clk) begin
    if (!rst_n && cap_valid) begin
      error("cap_valid in reset");
    end
    if (last_valid && !last_ready && (!cap_valid || cap_data != last_data)) begin
      error("a waiting beat changed");
    end
    if (cap_valid && cap_ready) begin
      if (cap_data[127]) begin
        if (cap_data[126:96] != '0 || cap_data[63:32] != '0) begin
          error("reply with nonzero reserved bits");
        end
        reply_tags.push_back(cap_data[95:64]);
        if (reply_at_beat < 0) begin
          reply_at_beat = beats.size();
        end
        reply_values.push_back(cap_data[31:0]);
      end else begin
        beats.push_back(cap_data[31:0]);
      end
    end
    last_valid <= cap_valid;
    last_data <= cap_data;
    last_ready <= cap_ready;
  end

  always @(negedge clk) begin
    cap_ready <= ($urandom_range(99, 0) >= stall_percent);
  end

  // command driver
  task automatic send(logic [3:0] opcode, logic [1:0] lane, logic [7:0] address, logic [31:0] data);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = {opcode, 2'd0, lane, address, 16'(next_tag), data};
    next_tag++;
    begin
      bit taken;
      taken = 1'b0;
      while (!taken) begin
        taken = cmd_ready;
        @(negedge clk);
      end
    end
    cmd_valid = 1'b0;
  endtask

  task automatic write_top(logic [7:0] address, logic [31:0] data);
    send(OP_WRITE_TOP, 2'd0, address, data);
  endtask

  // read and wait for the reply
  task automatic read(logic [3:0] opcode, logic [1:0] lane, logic [7:0] address, output logic [31:0] value);
    int count;
    logic [31:0] tag;
    count = reply_values.size();
    tag = {opcode, 2'd0, lane, address, 16'(next_tag)};
    send(opcode, lane, address, 32'hDEAD_BEEF);
    while (reply_values.size() == count) begin
      @(posedge clk);
    end
    value = reply_values[count];
    if (reply_tags[count] != tag) begin
      error($sformatf("reply tag %h, expected %h", reply_tags[count], tag));
    end
  endtask

  task automatic expect_top(logic [7:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    read(OP_READ_TOP, 2'd0, address, value);
    if (value != expected) begin
      error($sformatf("%s reads %h, expected %h", label, value, expected));
    end
  endtask

  // send one command to the top just after an edge and wait until it is taken
  task automatic top_send(logic [3:0] opcode, logic [1:0] lane, logic [7:0] address, logic [31:0] data,
                          output int tag);
    int cycles;
    @(posedge clk);
    #0.1;
    tag = top_tag;
    top_tag++;
    top_cmd_valid = 1'b1;
    top_cmd_data = {opcode, 2'd0, lane, address, 16'(tag), data};
    top_taken = 1'b0;
    cycles = 0;
    while (!top_taken && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    #0.1;
    top_cmd_valid = 1'b0;
    if (!top_taken) begin
      error($sformatf("top command %h not taken in 100 cycles", top_cmd_data));
    end
  endtask

  task automatic top_read(logic [7:0] address, output logic [31:0] value);
    int tag;
    int cycles;
    top_send(OP_READ_TOP, 2'd0, address, 32'd0, tag);
    cycles = 0;
    while (!top_reply.exists(tag) && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    value = top_reply.exists(tag) ? top_reply[tag] : 32'hXXXX_XXXX;
    if (!top_reply.exists(tag)) begin
      error($sformatf("no reply to the top's read of %h", address));
    end
  endtask

  task automatic wait_state(logic [1:0] state, int limit);
    int cycles;
    cycles = 0;
    while (capture_state != state && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (capture_state != state) begin
      error($sformatf("capture state %0d, expected %0d", capture_state, state));
    end
  endtask

  // check a readout of 1,024 consecutive entries with the trigger entry at pre_count
  task automatic check_readout(int pre_count, int unsigned trigger_sequence, string label);
    wait_state(2'd3, 20000);
    wait_state(2'd0, 20000);
    repeat (10) @(posedge clk);
    if (beats.size() != 1024) begin
      error($sformatf("%s: %0d beats", label, beats.size()));
    end else begin
      for (int index = 1; index < 1024; index++) begin
        if (beats[index] != beats[index - 1] + 1) begin
          error($sformatf("%s: beat %0d holds entry %0d after %0d", label, index, beats[index], beats[index - 1]));
          break;
        end
      end
      if (trigger_sequence != 0 && beats[pre_count] != trigger_sequence) begin
        error($sformatf("%s: trigger entry %0d at beat %0d, expected %0d", label, beats[pre_count], pre_count,
                        trigger_sequence));
      end
    end
    $display("  %s: %0d beats, trigger at %0d", label, beats.size(), trigger_address);
    beats.delete();
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    logic [35:0] f;
    int base;
    int sent_count;

    $display("step 1: reset");
    repeat (4) @(posedge clk);
    if (cmd_ready) begin
      error("cmd_ready in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    cmd_valid = 1'b1;
    cmd_data = {OP_READ_TOP, 4'd0, TOP_ID, 16'hABCD, 32'd0};
    @(negedge clk);
    while (!cmd_ready) @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
    repeat (20) @(posedge clk);
    if (reply_values.size() != 1 || reply_values[0] != 32'h4344_520A) begin
      error($sformatf("%0d replies after reset", reply_values.size()));
    end

    $display("step 2: top registers");
    expect_top(TOP_FREQ_INIT, 32'h0334_8348, "FREQ_INIT");
    expect_top(TOP_KI, 32'd16, "KI");
    expect_top(TOP_LANE_MAP, 32'hE4, "LANE_MAP");
    expect_top(TOP_PRE_TRIGGER, 32'd512, "PRE_TRIGGER");
    expect_top(TOP_FREQ_WORD, 32'h0334_8348, "FREQ_WORD");
    expect_top(TOP_STATUS, 32'h0000_9350, "STATUS");
    expect_top(TOP_REALIGN, 32'h9, "REALIGN");
    expect_top(8'h1E, 32'd0, "unknown address");
    write_top(TOP_DESKEW2, 32'd100);
    expect_top(TOP_DESKEW2, 32'd64, "DESKEW2 limited");
    write_top(TOP_DESKEW1, 32'd33);
    expect_top(TOP_DESKEW1, 32'd33, "DESKEW1");
    write_top(TOP_PATTERN_LOW, 32'h1111_2222);
    write_top(TOP_PATTERN_HIGH, 32'h3333_4444);
    write_top(TOP_MASK_LOW, 32'h5555_6666);
    write_top(TOP_MASK_HIGH, 32'h7777_8888);
    write_top(TOP_LANE_MAP, 32'h1B);
    write_top(TOP_CONTROL, 32'h1);
    write_top(TOP_STATUS, 32'hFFFF);
    expect_top(TOP_PATTERN_LOW, 32'h1111_2222, "PATTERN_LOW");
    expect_top(TOP_PATTERN_HIGH, 32'h3333_4444, "PATTERN_HIGH");
    expect_top(TOP_MASK_LOW, 32'h5555_6666, "MASK_LOW");
    expect_top(TOP_MASK_HIGH, 32'h7777_8888, "MASK_HIGH");
    expect_top(TOP_LANE_MAP, 32'h1B, "LANE_MAP");
    expect_top(TOP_CONTROL, 32'h1, "CONTROL");
    expect_top(TOP_CAPTURE, 32'h0, "CAPTURE");
    if (pattern != 64'h3333_4444_1111_2222 || mask != 64'h7777_8888_5555_6666 || deskew[2] != 7'd64) begin
      error("register outputs differ");
    end

    // rewrite the same map and deskew, which must flag no lane
    write_top(TOP_LANE_MAP, 32'h1B);
    write_top(TOP_DESKEW2, 32'd90);
    write_top(TOP_DESKEW1, 32'd33);
    write_top(TOP_REALIGN, 32'h5);
    repeat (4) @(posedge clk);
    if (realign_clears != 1) begin
      error($sformatf("%0d realign clears", realign_clears));
    end

    $display("step 3: lane writes and reads");
    for (int lane = 0; lane < LANES; lane++) begin
      send(OP_WRITE_LANE, 2'(lane), 8'h2, 32'h100 + lane);
      read(OP_READ_LANE, 2'(lane), 8'h2, value);
      if (value != ((32'h100 + lane) ^ {lane[7:0], 24'd0})) begin
        error($sformatf("lane %0d reads %h", lane, value));
      end
    end

    $display("step 4: replies held by cap_ready");
    stall_percent = 100;
    repeat (2) @(posedge clk);
    base = reply_values.size();
    sent_count = 0;
    fork
      begin
        for (int index = 0; index < 12; index++) begin
          send(OP_READ_TOP, 2'd0, (index % 2 == 0) ? TOP_KI : TOP_ID, 32'd0);
          sent_count++;
        end
      end
      begin
        repeat (60) @(posedge clk);
        if (reply_values.size() != base) begin
          error($sformatf("%0d replies taken while cap_ready was low", reply_values.size() - base));
        end
        if (cmd_ready || sent_count != 4) begin
          error($sformatf("%0d reads accepted with the stream held, cmd_ready %b", sent_count, cmd_ready));
        end
        stall_percent = 30;
      end
    join
    repeat (60) @(posedge clk);
    if (reply_values.size() != base + 12) begin
      error($sformatf("%0d replies, expected 12", reply_values.size() - base));
    end
    for (int index = base; index < reply_values.size(); index++) begin
      expected = ((index - base) % 2 == 0) ? 32'd16 : 32'h4344_520A;
      if (reply_values[index] != expected || reply_tags[index][15:0] != reply_tags[index - 1][15:0] + 16'd1) begin
        error($sformatf("reply %0d is %h tag %h", index, reply_values[index], reply_tags[index]));
      end
    end

    $display("step 4b: back-to-back commands under back-pressure");
    stall_percent = 70;
    base = reply_values.size();
    @(negedge clk);
    for (int index = 0; index < 40; index++) begin
      cmd_valid = 1'b1;
      cmd_data = {(index % 3 == 2) ? OP_WRITE_TOP : OP_READ_TOP, 4'd0, TOP_KI, 16'(1000 + index), 32'(index)};
      begin
        bit taken;
        taken = 1'b0;
        while (!taken) begin
          taken = cmd_ready;
          @(negedge clk);
        end
      end
    end
    cmd_valid = 1'b0;
    stall_percent = 0;
    repeat (100) @(posedge clk);
    begin
      int reply;
      logic [31:0] ki_value;
      reply = base;
      ki_value = 32'd16;
      for (int index = 0; index < 40; index++) begin
        if (index % 3 == 2) begin
          ki_value = 32'(index);
        end else begin
          if (reply >= reply_values.size() || reply_tags[reply][15:0] != 16'(1000 + index)
              || reply_values[reply] != ki_value) begin
            error($sformatf("burst reply for command %0d missing or wrong: %0d of %0d, tag %h value %h", index, reply, reply_values.size(), reply_tags[reply], reply_values[reply]));
            break;
          end
          reply++;
        end
      end
      if (reply != reply_values.size()) begin
        error("extra burst replies");
      end
    end
    write_top(TOP_KI, 32'd16);

    $display("step 5: forced trigger held until the pre-trigger entries are written");
    write_top(TOP_PRE_TRIGGER, 32'd100);
    write_top(TOP_CAPTURE, 32'd0);
    write_top(TOP_CAPTURE, 32'd1);
    repeat (20) @(posedge clk);
    if (capture_state != 2'd1) begin
      error("not armed");
    end
    wait_state(2'd3, 2000);
    if (trigger_address != 10'd100) begin
      error($sformatf("trigger address %0d, expected 100", trigger_address));
    end
    check_readout(100, 0, "forced");

    $display("step 6: pattern trigger, status reads during the readout");
    write_top(TOP_PRE_TRIGGER, 32'd700);
    write_top(TOP_CAPTURE, 32'd0);
    fire_at = entry_number + 300;
    repeat (500) @(posedge clk);
    fire_at = entry_number + 900;
    wait_state(2'd3, 3000);
    repeat (50) @(posedge clk);
    expect_top(TOP_STATUS, 32'h0000_9353, "STATUS in readout");
    send(OP_READ_TOP, 2'd0, TOP_TRIGGER_ADDRESS, 32'd0);
    write_top(TOP_CAPTURE, 32'd0);
    check_readout(700, fire_at, "pattern");
    expect_top(TOP_STATUS, 32'h0000_9350, "STATUS idle");

    $display("step 6b: a reply takes the beat after the one waiting on the pins");
    write_top(TOP_PRE_TRIGGER, 32'd10);
    write_top(TOP_CAPTURE, 32'd0);
    write_top(TOP_CAPTURE, 32'd1);
    wait_state(2'd3, 3000);
    while (beats.size() < 300) @(posedge clk);
    stall_percent = 100;
    repeat (10) @(posedge clk);
    base = beats.size();
    send(OP_READ_TOP, 2'd0, TOP_KI, 32'd0);
    repeat (30) @(posedge clk);
    reply_at_beat = -1;
    stall_percent = 0;
    wait_state(2'd0, 3000);
    repeat (10) @(posedge clk);
    if (reply_at_beat != base + 1) begin
      error($sformatf("reply after beat %0d, expected after beat %0d", reply_at_beat, base + 1));
    end
    beats.delete();

    $display("step 7: no pre-trigger entries, and none after the trigger");
    write_top(TOP_PRE_TRIGGER, 32'd0);
    write_top(TOP_CAPTURE, 32'd1);
    write_top(TOP_CAPTURE, 32'd0);
    fire_at = entry_number + 40;
    check_readout(0, fire_at, "pre-trigger 0");
    write_top(TOP_PRE_TRIGGER, 32'd1023);
    write_top(TOP_CAPTURE, 32'd0);
    repeat (100) @(posedge clk);
    write_top(TOP_CAPTURE, 32'd0);
    repeat (1100) @(posedge clk);
    fire_at = entry_number + 5;
    check_readout(1023, fire_at, "pre-trigger 1023");

    $display("step 8: abort in the readout and while armed");
    stall_percent = 50;
    write_top(TOP_PRE_TRIGGER, 32'd10);
    write_top(TOP_CAPTURE, 32'd0);
    write_top(TOP_CAPTURE, 32'd1);
    wait_state(2'd3, 3000);
    repeat (300) @(posedge clk);
    write_top(TOP_CAPTURE, 32'd2);
    wait_state(2'd0, 100);
    repeat (50) @(posedge clk);
    if (beats.size() < 100 || beats.size() > 400) begin
      error($sformatf("%0d beats before the abort", beats.size()));
    end
    $display("  aborted after %0d beats", beats.size());
    beats.delete();
    write_top(TOP_CAPTURE, 32'd0);
    repeat (20) @(posedge clk);
    write_top(TOP_CAPTURE, 32'd2);
    repeat (50) @(posedge clk);
    if (capture_state != 2'd0 || beats.size() != 0) begin
      error("abort while armed");
    end
    stall_percent = 0;

    $display("step 9: integrator");
    write_top(TOP_CONTROL, 32'h0);
    write_top(TOP_KI, 32'd200);
    perr_value[2] = 16'sd300;
    perr_value[1] = 16'sd1000;
    f = {32'h0334_8348, 4'd0};
    expected = 32'((f + 36'(200 * 300)) >> 4);
    @(negedge clk);
    perr_valid = 4'b0100;
    @(negedge clk);
    perr_valid = 4'b0000;

    // check that the error reaches F at the fifth edge: input register, sum, two product stages
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (freq_word != f[35:4]) begin
      error("freq_word changed before the fifth edge");
    end
    @(negedge clk);
    if (freq_word != expected) begin
      error($sformatf("freq_word is %h after the fifth edge, expected %h", freq_word, expected));
    end
    $display("  error reached freq_word after 5 edges");
    repeat (5) @(posedge clk);
    expect_top(TOP_FREQ_WORD, expected, "FREQ_WORD after one error");
    perr_value[2] = 16'h8000;
    write_top(TOP_KI, 32'd255);
    perr_valid = 4'b0100;
    repeat (2000) @(posedge clk);
    perr_valid = 4'b0000;
    expect_top(TOP_FREQ_WORD, 32'h0280_0000, "FREQ_WORD at its lower limit");
    perr_value[2] = 16'h7FFF;
    perr_valid = 4'b0100;
    repeat (2000) @(posedge clk);
    write_top(TOP_CONTROL, 32'h1);
    perr_valid = 4'b0000;
    expect_top(TOP_FREQ_WORD, 32'h0400_0000, "FREQ_WORD at its upper limit");
    write_top(TOP_FREQ_INIT, 32'h0500_0000);
    expect_top(TOP_FREQ_WORD, 32'h0500_0000, "FREQ_WORD loaded as written while held");
    write_top(TOP_CONTROL, 32'h0);
    expect_top(TOP_FREQ_WORD, 32'h0400_0000, "FREQ_WORD limited at the next update");

    $display("step 10: core resets of 1, 2 and 3 cycles while every lane sends phase errors");
    for (int trial = 0; trial < 9; trial++) begin
      int length;
      int tag;
      real offset;
      logic [31:0] status;
      length = trial % 3 + 1;
      offset = real'($urandom_range(1900, 100)) / 1000.0;
      for (int lane = 0; lane < LANES; lane++) begin
        top_send(OP_WRITE_LANE, 2'(lane), {4'd0, LANE_KP}, 32'd32, tag);
        top_send(OP_WRITE_LANE, 2'(lane), {4'd0, LANE_CONTROL}, 32'd1, tag);
      end
      repeat (30) @(posedge clk);
      top_read(TOP_STATUS, status);
      if (status[7:4] != 4'hF) begin
        error($sformatf("running lanes %b before the reset", status[7:4]));
      end
      top_read(TOP_FREQ_WORD, value);
      if (value == 32'h0334_8348) begin
        error("FREQ_WORD still at its reset value, so no phase error reached the integrator");
      end

      // pull core_rst_n low for exactly the length, from a random point in the cycle
      @(posedge clk);
      #(offset);
      core_rst_n = 1'b0;
      #(2.0 * length);
      core_rst_n = 1'b1;

      // read once the reset has passed the synchronizer, apart from step 11's case
      repeat (8) @(posedge clk);
      top_read(TOP_FREQ_WORD, value);
      if (value != 32'h0334_8348) begin
        error($sformatf("FREQ_WORD %h after a %0d-cycle reset, expected 03348348", value, length));
      end
      top_read(TOP_STATUS, status);
      if (status[7:4] != 4'h0) begin
        error($sformatf("running lanes %b after the reset", status[7:4]));
      end
      $display("  %0d-cycle reset from %.1f ns into the cycle: FREQ_WORD %h", length, offset, value);
    end

    $display("step 11: a command in every cycle around core resets of 1, 2 and 3 cycles");
    for (int length = 1; length <= 3; length++) begin
      int tag;
      int start;
      int first_after;
      int answered;
      top_send(OP_WRITE_TOP, 2'd0, TOP_KI, 32'd99, tag);
      top_read(TOP_KI, value);
      if (value != 32'd99) begin
        error($sformatf("KI reads %0d before the reset, expected 99", value));
      end

      // present reads from six cycles before the fall, which comes just after edge E0
      accept_edge.delete();
      top_stream = 1'b1;
      repeat (6) @(posedge clk);
      #0.1;
      start = top_edge;
      core_rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #0.1;
      core_rst_n = 1'b1;
      repeat (12) @(posedge clk);
      #0.05;
      top_stream = 1'b0;
      top_cmd_valid = 1'b0;
      repeat (40) @(posedge clk);

      // The synchronized reset acts at edges E3 to E(length + 2). Ready is set at the next
      // edge, the first out of reset, so the first read after the reset is taken at E(length + 4).
      first_after = 0;
      answered = 0;
      foreach (accept_edge[tag_index]) begin
        int at;
        at = accept_edge[tag_index] - start;
        if (at >= 3 && at <= length + 2) begin
          error($sformatf("%0d-cycle reset: a read taken at E%0d, while the command logic is in reset",
                          length, at));
        end
        if (at >= 3 && (first_after == 0 || at < first_after)) begin
          first_after = at;
        end
        if (at >= 3 && !top_reply.exists(tag_index)) begin
          error($sformatf("%0d-cycle reset: no reply to the read taken at E%0d", length, at));
        end else if (at >= 3 && top_reply[tag_index] != 32'd16) begin
          error($sformatf("%0d-cycle reset: the read taken at E%0d returns %0d, expected 16", length, at,
                          top_reply[tag_index]));
        end else if (at >= 3) begin
          answered++;
        end
        if (at < 3 && top_reply.exists(tag_index) && top_reply[tag_index] != 32'd99) begin
          error($sformatf("%0d-cycle reset: the read taken at E%0d returns %0d, expected 99 or no reply",
                          length, at, top_reply[tag_index]));
        end
      end
      if (first_after != length + 4) begin
        error($sformatf("%0d-cycle reset: first read taken from E3 on is at E%0d, expected E%0d", length,
                        first_after, length + 4));
      end
      $display("  %0d-cycle reset: first read taken from E3 on is at E%0d, %0d reads answered with 16",
               length, first_after, answered);
    end

    if (change_flags < 6) begin
      error($sformatf("%0d lane change flags, expected at least 6", change_flags));
    end

    if (errors == 0) begin
      $display("PASS tb_top_control");
    end else begin
      $display("FAIL tb_top_control: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #500000;
    $display("FAIL tb_top_control: timeout");
    $finish;
  end

endmodule

// Lane partition stand-in

module cdr_lane
  import cdr_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      lane_clk,
  input  logic                      lane_rst_n,
  input  logic                      lane_valid,
  input  logic [WORD_BITS-1:0]      lane_data,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]  cfg_data,
  input  logic [CFG_ADDR_BITS-1:0]  stat_addr,
  output logic [CFG_DATA_BITS-1:0]  stat_data,
  output logic                      perr_valid,
  output logic [PERR_BITS-1:0]      perr_value,
  input  logic [ACC_BITS-1:0]       freq_word,
  output logic                      dec_valid,
  output logic [COUNT_BITS-1:0]     dec_count,
  output logic [DECISION_SLOTS-1:0] dec_bits,
  output logic [PHASE_BITS-1:0]     dec_phase,
  output logic                      dec_slip,
  output logic                      dec_running,
  input  logic                      scan_en,
  input  logic [4:0]                scan_in,
  output logic [4:0]                scan_out
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic                     core_reset_n;
  logic                     cfg_valid_pin;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_pin;
  logic [CFG_DATA_BITS-1:0] cfg_data_pin;
  logic [CFG_ADDR_BITS-1:0] stat_addr_pin;
  logic                     enable;
  logic [7:0]               kp;
  logic [31:0]              status_value;

  // register the pins
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    cfg_valid_pin <= cfg_valid;
    cfg_addr_pin <= cfg_addr;
    cfg_data_pin <= cfg_data;
    stat_addr_pin <= stat_addr;
  end

  // enable and KP
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
      kp <= 8'd32;
    end else if (cfg_valid_pin && cfg_addr_pin == LANE_CONTROL) begin
      enable <= cfg_data_pin[0];
    end else if (cfg_valid_pin && cfg_addr_pin == LANE_KP) begin
      kp <= cfg_data_pin[7:0];
    end
  end

  // status two cycles after its address
  always_comb begin
    case (stat_addr_pin)
      LANE_STATUS: status_value = {30'd0, enable, enable};
      LANE_CONFIG_KP: status_value = {24'd0, kp};
      default: status_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    stat_data <= status_value;
  end

  // send a nonzero phase error and a full word in every cycle while enabled
  always_ff @(posedge core_clk) begin
    perr_valid <= core_reset_n && enable;
    perr_value <= ($urandom_range(1, 0) == 1) ? PERR_BITS'($urandom_range(2000, 1)) : -PERR_BITS'($urandom_range(2000, 1));
    dec_valid <= core_reset_n && enable;
    dec_count <= COUNT_BITS'(DECISION_SLOTS);
    dec_bits <= DECISION_SLOTS'($urandom);
    dec_phase <= PHASE_BITS'($urandom);
    dec_slip <= 1'b0;
    dec_running <= core_reset_n && enable;
  end

  assign scan_out = '0;

endmodule
