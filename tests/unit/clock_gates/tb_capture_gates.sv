// Capture ring clock gates

`timescale 1ns / 1ps

module tb_capture_gates;
  import cdr_pkg::*;

  localparam int CYCLES = 400000;
  localparam logic [1:0] IDLE = 2'd0;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    valid_rst_n;

  // the ring's output reset follows its reset in this test
  assign valid_rst_n = rst_n;
  logic                    scan_en = 1'b0;
  logic [CAPTURE_BITS-1:0] entry = '0;
  logic                    fire = 1'b0;
  logic                    capture_arm = 1'b0;
  logic                    capture_force = 1'b0;
  logic                    capture_abort = 1'b0;
  logic [9:0]              pre_trigger = 10'd512;
  logic [1:0]              state;
  logic [9:0]              trigger_address;
  logic                    reply_valid = 1'b0;
  logic [31:0]             reply_tag = '0;
  logic [31:0]             reply_value = '0;
  logic                    reply_ready;
  logic                    reply_sent;
  logic                    cap_valid;
  logic [CAPTURE_BITS-1:0] cap_data;
  logic                    cap_ready = 1'b1;

  capture_ring u_dut (.*);

  always #0.5 clk = ~clk;

  // count the edges that each gate passes
  int capture_edges = 0;
  int bank_edges [CAPTURE_BANKS];

  initial begin
    for (int bank = 0; bank < CAPTURE_BANKS; bank++) begin
      bank_edges[bank] = 0;
    end
  end

  always @(posedge u_dut.capture_clock) capture_edges++;
  always @(posedge u_dut.bank_clock[0]) bank_edges[0]++;
  always @(posedge u_dut.bank_clock[1]) bank_edges[1]++;
  always @(posedge u_dut.bank_clock[2]) bank_edges[2]++;
  always @(posedge u_dut.bank_clock[3]) bank_edges[3]++;

  // arm request as the ring registers it
  logic arm_held = 1'b0;

  always @(posedge clk) begin
    arm_held <= rst_n && capture_arm;
  end

  int errors = 0;
  int closed_cycles = 0;
  int open_cycles = 0;
  int arm_only_cycles = 0;
  int needed_cycles = 0;
  int scan_cycles = 0;
  int reset_cycles = 0;
  int captures = 0;
  int state_cycles [4];
  int reset_left = 0;
  int scan_left = 0;

  function automatic string verdict(input logic open);
    return open ? "blocked an edge that the rule opens" : "passed an edge that the rule closes";
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  initial begin
    logic expect_capture;
    logic expect_bank [CAPTURE_BANKS];
    logic needed;
    int   capture_before;
    int   bank_before [CAPTURE_BANKS];

    for (int index = 0; index < 4; index++) begin
      state_cycles[index] = 0;
    end
    expect_capture = 1'b1;
    for (int bank = 0; bank < CAPTURE_BANKS; bank++) begin
      expect_bank[bank] = 1'b1;
      bank_before[bank] = 0;
    end
    capture_before = 0;
    $display("step: capture ring gates, %0d cycles", CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // check the edge that ended the last cycle
      if (cycle > 0) begin
        if ((capture_edges != capture_before) != expect_capture) begin
          report_error({"capture gate ", verdict(expect_capture)});
        end
        for (int bank = 0; bank < CAPTURE_BANKS; bank++) begin
          if ((bank_edges[bank] != bank_before[bank]) != expect_bank[bank]) begin
            report_error($sformatf("bank %0d gate %s", bank, verdict(expect_bank[bank])));
          end
        end
      end
      capture_before = capture_edges;
      for (int bank = 0; bank < CAPTURE_BANKS; bank++) begin
        bank_before[bank] = bank_edges[bank];
      end

      // reset and scan shift, now and then
      if (reset_left > 0) begin
        reset_left--;
      end else if (cycle < 4 || $urandom_range(2999) == 0) begin
        reset_left = $urandom_range(4, 1);
      end
      rst_n = (reset_left == 0);
      if (scan_left > 0) begin
        scan_left--;
      end else if ($urandom_range(1999) == 0) begin
        scan_left = $urandom_range(20, 1);
      end
      scan_en = (scan_left != 0);

      // capture requests, more often while idle
      capture_arm = $urandom_range(state == IDLE ? 99 : 1999) == 0;
      capture_force = $urandom_range(499) == 0;
      capture_abort = $urandom_range(2999) == 0 || (capture_arm && $urandom_range(19) == 0);
      fire = $urandom_range(299) == 0;
      if ($urandom_range(9) == 0) begin
        pre_trigger = $urandom_range(1) ? 10'($urandom_range(1023)) : 10'($urandom_range(1023, 1000));
      end
      entry = {$urandom, $urandom, $urandom, $urandom};
      cap_ready = $urandom_range(3) != 0;
      reply_valid = $urandom_range(199) == 0;
      reply_tag = $urandom;
      reply_value = $urandom;

      // Expect the gates for the edge that ends this cycle. The latch takes
      // the enable in the low phase, so all inputs are settled here.
      #0.1;
      expect_capture = scan_en || !rst_n || (state != IDLE) || arm_held;
      for (int bank = 0; bank < CAPTURE_BANKS; bank++) begin
        expect_bank[bank] = scan_en || !rst_n || u_dut.bank_enable[bank];
      end

      // The entry register loads in the cycle before each write, and the
      // readout buffer in each cycle that pushes a read.
      needed = u_dut.writing_next || u_dut.fifo_push;
      if (needed && !expect_capture) begin
        report_error("the capture path needs its clock where the rule closes the gate");
      end

      // tally what the run covered
      if (!rst_n) begin
        reset_cycles++;
      end else if (scan_en) begin
        scan_cycles++;
      end else if (expect_capture) begin
        open_cycles++;
        if (state == IDLE) begin
          arm_only_cycles++;
        end
      end else begin
        closed_cycles++;
      end
      needed_cycles += int'(needed);
      state_cycles[state]++;
      captures += int'(rst_n && state == 2'd3 && u_dut.state_next == IDLE);
    end

    $display("  cycles: %0d closed, %0d open, %0d open on an arm alone, %0d needing the clock, %0d scan, %0d reset",
             closed_cycles, open_cycles, arm_only_cycles, needed_cycles, scan_cycles, reset_cycles);
    $display("  states: %0d idle, %0d armed, %0d triggered, %0d readout; %0d readouts ended",
             state_cycles[0], state_cycles[1], state_cycles[2], state_cycles[3], captures);
    if (closed_cycles == 0 || open_cycles == 0 || arm_only_cycles == 0 || captures == 0) begin
      report_error("the run did not reach every case");
    end
    if (errors == 0) begin
      $display("PASS tb_capture_gates");
    end else begin
      $display("FAIL tb_capture_gates: %0d errors", errors);
    end
    $finish;
  end

endmodule
