// Lane register block testbench

`timescale 1ps / 1ps

module tb_registers;
  import cdr_pkg::*;

  logic                     clk = 1'b0;
  logic                     port_rst_n = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     cfg_valid = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [CFG_DATA_BITS-1:0] cfg_data = '0;
  logic [CFG_ADDR_BITS-1:0] stat_addr = '0;
  logic [CFG_DATA_BITS-1:0] stat_data;
  logic                     lane_enable;
  logic                     datapath_enable;
  logic                     overflow_clear;
  logic [7:0]               threshold;
  logic [7:0]               kp;
  logic [4:0]               eye_window;
  logic                     halted = 1'b1;
  logic                     overflow = 1'b0;
  logic                     dec_valid = 1'b0;
  logic                     dec_slip = 1'b0;
  logic [1:0]               slip_count = '0;
  logic                     eye_update = 1'b0;
  logic [11:0]              eye_margin = '0;
  logic [ACC_BITS-1:0]      phase = '0;
  logic                     running;

  always #500 clk = !clk;

  // reset pipeline as in the partition
  always @(posedge clk) rst_n <= port_rst_n;

  lane_registers dut (.*);

  int errors = 0;

  // Words reach the partition's port registers eight cycles after their read,
  // so running must stay low for eight cycles from the start of every halt,
  // however short the halt. It must rise again soon after the halt ends.
  localparam int PIPELINE_CYCLES = 8;
  localparam int RISE_LIMIT = 16;

  int halt_start_age = 1000;
  int open_cycles = 0;
  bit halted_before = 1'b0;

  always @(posedge clk) begin
    if (halted && !halted_before) halt_start_age = 0;
    else if (halt_start_age < 1000) halt_start_age++;
    halted_before = halted;

    if (running && (halted || !lane_enable)) begin
      errors++;
      $display("ERROR %0t ps: running high while halted or disabled", $time);
    end
    if (running && halt_start_age < PIPELINE_CYCLES) begin
      errors++;
      $display("ERROR %0t ps: running high %0d cycles after a halt began", $time, halt_start_age);
    end

    // count cycles since the halt ended
    if (lane_enable && !halted && rst_n) open_cycles++;
    else open_cycles = 0;
    if (open_cycles == RISE_LIMIT + 1 && !running) begin
      errors++;
      $display("ERROR %0t ps: running still low %0d cycles after the halt ended", $time, RISE_LIMIT);
    end
  end

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      $display("ERROR %0t ps: %s is %h, expected %h", $time, name, actual, expected);
    end
  endtask

  task automatic write(input logic [3:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= address;
    cfg_data <= data;
    @(negedge clk);
    cfg_valid <= 1'b0;
  endtask

  // status two cycles after the address
  task automatic read(input logic [3:0] address, output logic [31:0] data);
    @(negedge clk);
    stat_addr <= address;
    @(negedge clk);
    stat_addr <= 4'hF;
    @(negedge clk);
    data = stat_data;
  endtask

  task automatic expect_status(input logic [3:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    check(name, data, expected);
  endtask

  task automatic word(input bit slip, input logic [1:0] slips);
    @(negedge clk);
    dec_valid <= 1'b1;
    dec_slip <= slip;
    slip_count <= slips;
    @(negedge clk);
    dec_valid <= 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    $display("tb_registers: start");
    repeat (4) @(negedge clk);

    // write in reset is ignored, write in the first cycle after it is taken
    $display("step: writes around reset");
    cfg_valid <= 1'b1;
    cfg_addr <= LANE_KP;
    cfg_data <= 32'h11;
    @(negedge clk);
    cfg_addr <= LANE_THRESHOLD;
    cfg_data <= 32'h22;
    port_rst_n <= 1'b1;
    @(negedge clk);
    cfg_valid <= 1'b0;
    expect_status(LANE_CONFIG_KP, 32'd32, "KP after write in reset");
    expect_status(LANE_CONFIG_THRESHOLD, 32'h22, "THRESHOLD written in first cycle");
    expect_status(LANE_CONFIG_EYE_WINDOW, 32'd10, "EYE_WINDOW reset");
    expect_status(LANE_STATUS, 32'h10, "STATUS after reset");

    // write takes effect the cycle after it is presented
    $display("step: write and read timing");
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= LANE_EYE_WINDOW;
    cfg_data <= 32'hFFFF_FFF4;
    @(negedge clk);
    cfg_valid <= 1'b0;
    check("EYE_WINDOW in the cycle after", 32'(eye_window), 32'd10);
    @(negedge clk);
    check("EYE_WINDOW two cycles after", 32'(eye_window), 32'h14);

    // status is selected two cycles earlier
    @(negedge clk);
    stat_addr <= LANE_CONFIG_KP;
    @(negedge clk);
    stat_addr <= LANE_CONFIG_EYE_WINDOW;
    check("stat_data one cycle after", stat_data !== 32'd32 ? 32'd1 : 32'd0, 32'd1);
    @(negedge clk);
    stat_addr <= LANE_CONFIG_THRESHOLD;
    check("stat_data two cycles after", stat_data, 32'd32);
    @(negedge clk);
    check("stat_data next address", stat_data, 32'h14);

    // enable, datapath clock held one cycle after disable
    $display("step: enable and running");
    write(LANE_CONTROL, 32'h1);
    halted <= 1'b0;
    repeat (RISE_LIMIT) @(negedge clk);
    expect_status(LANE_STATUS, 32'h3, "STATUS enabled");
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= LANE_CONTROL;
    cfg_data <= 32'h0;
    @(negedge clk);
    cfg_valid <= 1'b0;
    check("enable before the write", {31'd0, lane_enable}, 32'd1);
    @(negedge clk);
    check("enable after the write", {31'd0, lane_enable}, 32'd0);
    check("datapath clock one cycle after", {31'd0, datapath_enable}, 32'd1);
    @(negedge clk);
    check("datapath clock two cycles after", {31'd0, datapath_enable}, 32'd0);
    write(LANE_CONTROL, 32'h1);

    // slip count, sticky bit and clear
    $display("step: slips");
    word(1'b1, 2'd2);
    word(1'b0, 2'd0);
    word(1'b1, 2'd3);
    expect_status(LANE_SLIP_COUNT, 32'd5, "SLIP_COUNT");
    expect_status(LANE_WORD_COUNT, 32'd3, "WORD_COUNT");
    expect_status(LANE_STATUS, 32'h7, "STATUS sticky slip");
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= LANE_CONTROL;
    cfg_data <= 32'h3;
    @(negedge clk);
    cfg_valid <= 1'b0;
    dec_valid <= 1'b1;
    dec_slip <= 1'b1;
    slip_count <= 2'd1;
    @(negedge clk);
    dec_valid <= 1'b0;
    expect_status(LANE_SLIP_COUNT, 32'd1, "SLIP_COUNT after clear meeting a slip");
    expect_status(LANE_STATUS, 32'h7, "STATUS after clear meeting a slip");
    write(LANE_CONTROL, 32'h3);
    expect_status(LANE_SLIP_COUNT, 32'd0, "SLIP_COUNT after clear");
    expect_status(LANE_STATUS, 32'h3, "STATUS after clear");

    // overflow count on rising edges, clear request pulse
    $display("step: overflow");
    @(negedge clk);
    overflow <= 1'b1;
    repeat (3) @(negedge clk);
    overflow <= 1'b0;
    @(negedge clk);
    overflow <= 1'b1;
    expect_status(LANE_OVERFLOW_COUNT, 32'd2, "OVERFLOW_COUNT");
    expect_status(LANE_STATUS, 32'hB, "STATUS overflow");
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= LANE_CONTROL;
    cfg_data <= 32'h5;
    @(negedge clk);
    cfg_valid <= 1'b0;
    @(negedge clk);
    check("overflow clear pulse", {31'd0, overflow_clear}, 32'd1);
    @(negedge clk);
    check("overflow clear pulse ends", {31'd0, overflow_clear}, 32'd0);

    // core reset with the flag still set does not count again
    @(negedge clk);
    port_rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    port_rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    expect_status(LANE_OVERFLOW_COUNT, 32'd0, "OVERFLOW_COUNT after reset");
    overflow <= 1'b0;
    write(LANE_CONTROL, 32'h1);

    // halts shorter than the pipeline, with the lane enabled
    $display("step: running after short halts");
    for (int length = 1; length <= PIPELINE_CYCLES + 1; length++) begin
      @(negedge clk);
      halted <= 1'b1;
      repeat (length) @(negedge clk);
      halted <= 1'b0;
      if (length == 1) expect_status(LANE_STATUS, 32'h1, "STATUS read just after a halt of one cycle");
      repeat (RISE_LIMIT + 2) @(negedge clk);
      expect_status(LANE_STATUS, 32'h3, $sformatf("STATUS after a halt of %0d cycles", length));
    end

    // eye margin, phase, unused addresses
    $display("step: eye margin, phase, unused");
    @(negedge clk);
    eye_update <= 1'b1;
    eye_margin <= 12'hABC;
    @(negedge clk);
    eye_update <= 1'b0;
    eye_margin <= 12'h123;
    phase <= 32'hDEAD_BEEF;
    expect_status(LANE_EYE_MARGIN, 32'hABC, "EYE_MARGIN");
    expect_status(LANE_PHASE, 32'hDEAD_BEEF, "PHASE");
    expect_status(4'h6, 32'd0, "address 6");
    expect_status(4'hF, 32'd0, "address F");
    write(4'h7, 32'hFF);
    expect_status(LANE_CONFIG_KP, 32'd32, "KP after write to address 7");
    write(LANE_KP, 32'h1FF);
    expect_status(LANE_CONFIG_KP, 32'hFF, "KP");

    if (errors == 0) begin
      $display("PASS tb_registers");
    end else begin
      $display("FAIL tb_registers: %0d errors", errors);
    end
    $finish;
  end

endmodule
