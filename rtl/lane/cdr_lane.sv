// Lane partition

module cdr_lane
  import cdr_pkg::*;
(
  // lane side
  input  logic                      lane_clk,
  input  logic                      lane_rst_n,
  input  logic                      lane_valid,
  input  logic [WORD_BITS-1:0]      lane_data,

  // clock and reset
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // configuration
  input  logic                      cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]  cfg_data,
  input  logic [CFG_ADDR_BITS-1:0]  stat_addr,
  output logic [CFG_DATA_BITS-1:0]  stat_data,

  // loop
  output logic                      perr_valid,
  output logic [PERR_BITS-1:0]      perr_value,
  input  logic [ACC_BITS-1:0]       freq_word,

  // decisions
  output logic                      dec_valid,
  output logic [COUNT_BITS-1:0]     dec_count,
  output logic [DECISION_SLOTS-1:0] dec_bits,
  output logic [PHASE_BITS-1:0]     dec_phase,
  output logic                      dec_slip,
  output logic                      dec_running,

  // scan
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                scan_out
);

  logic                      lane_reset_n;
  logic                      core_reset_n;
  logic                      lane_enable_sync;
  logic                      write_clk;
  logic                      input_valid;
  logic [WORD_BITS-1:0]      input_data;
  logic                      lane_enable;
  logic                      datapath_enable;
  logic [3:0]                drain_count;
  logic                      datapath_clock_enable;
  logic                      overflow_clear;
  logic                      overflow;
  logic                      halted;
  logic                      running;
  logic                      word_valid;
  logic [WORD_BITS-1:0]      word_data;
  logic [7:0]                threshold;
  logic [7:0]                kp;
  logic [4:0]                eye_window;
  logic [7:0]                crossing_threshold;
  logic [7:0]                decision_threshold;
  logic [7:0]                detector_kp;
  logic [ACC_BITS-1:0]       freq_word_port;
  logic [ACC_BITS-1:0]       period;
  logic                      clk_detect;
  logic                      clk_error;
  logic                      clk_loop;
  logic                      clk_decide;
  logic                      datapath_perr_valid;
  logic [PERR_BITS-1:0]      datapath_perr_value;
  logic                      datapath_dec_valid;
  logic [COUNT_BITS-1:0]     datapath_dec_count;
  logic [DECISION_SLOTS-1:0] datapath_dec_bits;
  logic [PHASE_BITS-1:0]     datapath_dec_phase;
  logic                      datapath_dec_slip;
  logic [1:0]                slip_count;
  logic                      eye_update;
  logic [11:0]               eye_margin;
  logic [ACC_BITS-1:0]       phase;

  // synchronize the lane reset
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_lane_reset (
    .clk         (lane_clk),
    .async_rst_n (lane_rst_n),
    .early_rst_n (),
    .sync_rst_n  (lane_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register the core reset at its pin
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // Keep the datapath clocks running for nine cycles after a disable, so the
  // words already read leave the pipeline and no valid flop stops while set.
  // The longest valid chain is eight flops, and the last word read enters it
  // a cycle after the disable.
  localparam int DRAIN_CYCLES = 9;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      drain_count <= '0;
    end else if (lane_enable) begin
      drain_count <= 4'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign datapath_clock_enable = datapath_enable | (drain_count != '0);

  // clock gates
  clock_gate u_gate_write (
    .clk       (lane_clk),
    .enable    (lane_enable_sync),
    .reset     (!lane_reset_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  clock_gate u_gate_detect (
    .clk       (core_clk),
    .enable    (datapath_clock_enable),
    .reset     (!core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (clk_detect)
  );

  clock_gate u_gate_error (
    .clk       (core_clk),
    .enable    (datapath_clock_enable),
    .reset     (!core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (clk_error)
  );

  clock_gate u_gate_loop (
    .clk       (core_clk),
    .enable    (datapath_clock_enable),
    .reset     (!core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (clk_loop)
  );

  clock_gate u_gate_decide (
    .clk       (core_clk),
    .enable    (datapath_clock_enable),
    .reset     (!core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (clk_decide)
  );

  // lane word at the pins
  lane_input u_input (
    .lane_clk   (lane_clk),
    .write_clk  (write_clk),
    .rst_n      (lane_reset_n),
    .enable     (lane_enable_sync),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .word_valid (input_valid),
    .word_data  (input_data)
  );

  // elastic buffer and reset handshake
  elastic_buffer u_buffer (
    .lane_clk         (lane_clk),
    .write_clk        (write_clk),
    .lane_rst_n       (lane_reset_n),
    .write_valid      (input_valid),
    .write_data       (input_data),
    .lane_enable_sync (lane_enable_sync),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .lane_enable      (lane_enable),
    .overflow_clear   (overflow_clear),
    .halted           (halted),
    .read_valid       (word_valid),
    .read_data        (word_data),
    .overflow         (overflow)
  );

  // registers and status
  lane_registers u_registers (
    .clk             (core_clk),
    .port_rst_n      (core_rst_n),
    .rst_n           (core_reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data),
    .lane_enable     (lane_enable),
    .datapath_enable (datapath_enable),
    .overflow_clear  (overflow_clear),
    .threshold       (threshold),
    .kp              (kp),
    .eye_window      (eye_window),
    .halted          (halted),
    .overflow        (overflow),
    .dec_valid       (datapath_dec_valid),
    .dec_slip        (datapath_dec_slip),
    .slip_count      (slip_count),
    .eye_update      (eye_update),
    .eye_margin      (eye_margin),
    .phase           (phase),
    .running         (running)
  );

  // Give each unit that uses the threshold or kp its own copy, placed beside
  // its loads, so that no register drives the whole datapath. A write
  // reaches the copies one cycle after the register. keep stops synthesis
  // from merging the two threshold copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      crossing_threshold <= 8'd128;
      decision_threshold <= 8'd128;
      detector_kp <= 8'd32;
    end else begin
      crossing_threshold <= threshold;
      decision_threshold <= threshold;
      detector_kp <= kp;
    end
  end

  // frequency word at its pin
  always_ff @(posedge core_clk) begin
    freq_word_port <= freq_word;
  end

  // Retime the frequency word beside the multiples of P, because the pin
  // register alone cannot drive them across the partition in one cycle.
  always_ff @(posedge core_clk) begin
    period <= freq_word_port;
  end

  // datapath
  lane_datapath u_datapath (
    .clk_detect         (clk_detect),
    .clk_error          (clk_error),
    .clk_loop           (clk_loop),
    .clk_decide         (clk_decide),
    .rst_n              (core_reset_n),
    .halted             (halted),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .crossing_threshold (crossing_threshold),
    .decision_threshold (decision_threshold),
    .kp                 (detector_kp),
    .eye_window         (eye_window),
    .freq_word          (period),
    .perr_valid         (datapath_perr_valid),
    .perr_value         (datapath_perr_value),
    .dec_valid          (datapath_dec_valid),
    .dec_count          (datapath_dec_count),
    .dec_bits           (datapath_dec_bits),
    .dec_phase          (datapath_dec_phase),
    .dec_slip           (datapath_dec_slip),
    .slip_count         (slip_count),
    .eye_update         (eye_update),
    .eye_margin         (eye_margin),
    .phase              (phase)
  );

  // output port registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      perr_valid <= 1'b0;
      dec_valid <= 1'b0;
      dec_running <= 1'b0;
    end else begin
      perr_valid <= datapath_perr_valid;
      dec_valid <= datapath_dec_valid;
      dec_running <= running;
    end
  end

  always_ff @(posedge core_clk) begin
    perr_value <= datapath_perr_value;
    dec_count <= datapath_dec_count;
    dec_bits <= datapath_dec_bits;
    dec_phase <= datapath_dec_phase;
    dec_slip <= datapath_dec_slip;
  end

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
