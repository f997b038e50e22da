// Four-lane CDR and deskew engine

module cdr_top
  import cdr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // command stream
  input  logic                 cmd_valid,
  input  logic [63:0]          cmd_data,
  output logic                 cmd_ready,

  // capture and reply stream
  output logic                 cap_valid,
  output logic [127:0]         cap_data,
  input  logic                 cap_ready,

  // lanes
  input  logic                 lane_clk0,
  input  logic                 lane_clk1,
  input  logic                 lane_clk2,
  input  logic                 lane_clk3,
  input  logic                 lane_rst_n0,
  input  logic                 lane_rst_n1,
  input  logic                 lane_rst_n2,
  input  logic                 lane_rst_n3,
  input  logic                 lane_valid0,
  input  logic                 lane_valid1,
  input  logic                 lane_valid2,
  input  logic                 lane_valid3,
  input  logic [WORD_BITS-1:0] lane_data0,
  input  logic [WORD_BITS-1:0] lane_data1,
  input  logic [WORD_BITS-1:0] lane_data2,
  input  logic [WORD_BITS-1:0] lane_data3,

  // scan
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]          scan_out
);

  logic                                 core_sync_reset_n;
  logic                                 core_reset_n;

  // top registers
  logic                                 hold;
  logic [ACC_BITS-1:0]                  freq_init;
  logic                                 freq_load;
  logic [7:0]                           ki;
  logic [7:0]                           lane_map;
  logic [LANES-1:0][6:0]                deskew;
  logic [LANES-1:0]                     lane_changed;
  logic [63:0]                          pattern;
  logic [63:0]                          mask;
  logic [9:0]                           pre_trigger;
  logic                                 capture_arm;
  logic                                 capture_force;
  logic                                 capture_abort;
  logic [LANES-1:0]                     realign_clear;
  logic [1:0]                           capture_state;
  logic [9:0]                           trigger_address;
  logic [LANES-1:0]                     included;
  logic [LANES-1:0]                     realign;
  logic [ACC_BITS-1:0]                  freq_word;
  logic                                 reply_valid;
  logic [31:0]                          reply_tag;
  logic [31:0]                          reply_value;
  logic                                 reply_ready;
  logic                                 reply_sent;
  logic [CAPTURE_BITS-1:0]              entry;
  logic                                 fire;

  // configuration bus toward the lanes
  logic [LANES-1:0]                     cfg_valid;
  logic [CFG_ADDR_BITS-1:0]             cfg_addr;
  logic [CFG_DATA_BITS-1:0]             cfg_data;
  logic [CFG_ADDR_BITS-1:0]             stat_addr;

  // lane outputs, registered beside each partition
  logic [LANES-1:0][CFG_DATA_BITS-1:0]  stat_data;
  logic [LANES-1:0]                     perr_valid;
  logic [LANES-1:0][PERR_BITS-1:0]      perr_value;
  logic [LANES-1:0]                     dec_valid;
  logic [LANES-1:0][COUNT_BITS-1:0]     dec_count;
  logic [LANES-1:0][DECISION_SLOTS-1:0] dec_bits;
  logic [LANES-1:0][PHASE_BITS-1:0]     dec_phase;
  logic [LANES-1:0]                     dec_slip;
  logic [LANES-1:0]                     dec_running;

  // partition pins
  logic [LANES-1:0]                     lane_core_rst_n;
  logic [LANES-1:0]                     lane_cfg_valid;
  logic [LANES-1:0][CFG_ADDR_BITS-1:0]  lane_cfg_addr;
  logic [LANES-1:0][CFG_DATA_BITS-1:0]  lane_cfg_data;
  logic [LANES-1:0][CFG_ADDR_BITS-1:0]  lane_stat_addr;
  logic [LANES-1:0][ACC_BITS-1:0]       lane_freq_word;
  logic [LANES-1:0][CFG_DATA_BITS-1:0]  lane_stat_data;
  logic [LANES-1:0]                     lane_perr_valid;
  logic [LANES-1:0][PERR_BITS-1:0]      lane_perr_value;
  logic [LANES-1:0]                     lane_dec_valid;
  logic [LANES-1:0][COUNT_BITS-1:0]     lane_dec_count;
  logic [LANES-1:0][DECISION_SLOTS-1:0] lane_dec_bits;
  logic [LANES-1:0][PHASE_BITS-1:0]     lane_dec_phase;
  logic [LANES-1:0]                     lane_dec_slip;
  logic [LANES-1:0]                     lane_dec_running;

  // Synchronize the core reset. Its first stage feeds the second alone, as a
  // synchronizer's must. The logic resets from one more flop, so that
  // cmd_ready, which falls with the synchronizer's output, is 0 in the cycle
  // before every edge at which the command logic resets.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .early_rst_n (),
    .sync_rst_n  (core_sync_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_reset_n;
  end

  // commands, registers and replies
  command_parser u_parser (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .ready_rst_n     (core_sync_reset_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .hold            (hold),
    .freq_init       (freq_init),
    .freq_load       (freq_load),
    .ki              (ki),
    .lane_map        (lane_map),
    .deskew          (deskew),
    .lane_changed    (lane_changed),
    .pattern         (pattern),
    .mask            (mask),
    .pre_trigger     (pre_trigger),
    .capture_arm     (capture_arm),
    .capture_force   (capture_force),
    .capture_abort   (capture_abort),
    .realign_clear   (realign_clear),
    .capture_state   (capture_state),
    .trigger_address (trigger_address),
    .running         (dec_running),
    .included        (included),
    .realign         (realign),
    .freq_word       (freq_word),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data),
    .reply_valid     (reply_valid),
    .reply_tag       (reply_tag),
    .reply_value     (reply_value),
    .reply_ready     (reply_ready),
    .reply_sent      (reply_sent)
  );

  // shared frequency loop
  freq_integrator u_integrator (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .perr_valid (perr_valid),
    .perr_value (perr_value),
    .running    (dec_running),
    .ki         (ki),
    .hold       (hold),
    .load       (freq_load),
    .freq_init  (freq_init),
    .freq_word  (freq_word)
  );

  // map, deskew and align the lanes
  lane_crossbar u_crossbar (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lane_map      (lane_map),
    .deskew        (deskew),
    .lane_changed  (lane_changed),
    .realign_clear (realign_clear),
    .dec_valid     (dec_valid),
    .dec_count     (dec_count),
    .dec_bits      (dec_bits),
    .dec_phase     (dec_phase),
    .dec_slip      (dec_slip),
    .dec_running   (dec_running),
    .entry         (entry),
    .included      (included),
    .realign       (realign)
  );

  pattern_trigger u_trigger (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .pattern (pattern),
    .mask    (mask),
    .entry   (entry),
    .fire    (fire)
  );

  capture_ring u_capture (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .valid_rst_n     (core_sync_reset_n),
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

  // lane 0
  lane_port_registers u_port0 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_valid_in     (cfg_valid[0]),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .stat_addr_in     (stat_addr),
    .freq_word_in     (freq_word),
    .lane_core_rst_n  (lane_core_rst_n[0]),
    .lane_cfg_valid   (lane_cfg_valid[0]),
    .lane_cfg_addr    (lane_cfg_addr[0]),
    .lane_cfg_data    (lane_cfg_data[0]),
    .lane_stat_addr   (lane_stat_addr[0]),
    .lane_freq_word   (lane_freq_word[0]),
    .lane_stat_data   (lane_stat_data[0]),
    .lane_perr_valid  (lane_perr_valid[0]),
    .lane_perr_value  (lane_perr_value[0]),
    .lane_dec_valid   (lane_dec_valid[0]),
    .lane_dec_count   (lane_dec_count[0]),
    .lane_dec_bits    (lane_dec_bits[0]),
    .lane_dec_phase   (lane_dec_phase[0]),
    .lane_dec_slip    (lane_dec_slip[0]),
    .lane_dec_running (lane_dec_running[0]),
    .stat_data        (stat_data[0]),
    .perr_valid       (perr_valid[0]),
    .perr_value       (perr_value[0]),
    .dec_valid        (dec_valid[0]),
    .dec_count        (dec_count[0]),
    .dec_bits         (dec_bits[0]),
    .dec_phase        (dec_phase[0]),
    .dec_slip         (dec_slip[0]),
    .dec_running      (dec_running[0])
  );

  cdr_lane u_lane0 (
    .lane_clk    (lane_clk0),
    .lane_rst_n  (lane_rst_n0),
    .lane_valid  (lane_valid0),
    .lane_data   (lane_data0),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[0]),
    .cfg_valid   (lane_cfg_valid[0]),
    .cfg_addr    (lane_cfg_addr[0]),
    .cfg_data    (lane_cfg_data[0]),
    .stat_addr   (lane_stat_addr[0]),
    .stat_data   (lane_stat_data[0]),
    .perr_valid  (lane_perr_valid[0]),
    .perr_value  (lane_perr_value[0]),
    .freq_word   (lane_freq_word[0]),
    .dec_valid   (lane_dec_valid[0]),
    .dec_count   (lane_dec_count[0]),
    .dec_bits    (lane_dec_bits[0]),
    .dec_phase   (lane_dec_phase[0]),
    .dec_slip    (lane_dec_slip[0]),
    .dec_running (lane_dec_running[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4:0]),
    .scan_out    (scan_out[4:0])
  );

  // lane 1
  lane_port_registers u_port1 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_valid_in     (cfg_valid[1]),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .stat_addr_in     (stat_addr),
    .freq_word_in     (freq_word),
    .lane_core_rst_n  (lane_core_rst_n[1]),
    .lane_cfg_valid   (lane_cfg_valid[1]),
    .lane_cfg_addr    (lane_cfg_addr[1]),
    .lane_cfg_data    (lane_cfg_data[1]),
    .lane_stat_addr   (lane_stat_addr[1]),
    .lane_freq_word   (lane_freq_word[1]),
    .lane_stat_data   (lane_stat_data[1]),
    .lane_perr_valid  (lane_perr_valid[1]),
    .lane_perr_value  (lane_perr_value[1]),
    .lane_dec_valid   (lane_dec_valid[1]),
    .lane_dec_count   (lane_dec_count[1]),
    .lane_dec_bits    (lane_dec_bits[1]),
    .lane_dec_phase   (lane_dec_phase[1]),
    .lane_dec_slip    (lane_dec_slip[1]),
    .lane_dec_running (lane_dec_running[1]),
    .stat_data        (stat_data[1]),
    .perr_valid       (perr_valid[1]),
    .perr_value       (perr_value[1]),
    .dec_valid        (dec_valid[1]),
    .dec_count        (dec_count[1]),
    .dec_bits         (dec_bits[1]),
    .dec_phase        (dec_phase[1]),
    .dec_slip         (dec_slip[1]),
    .dec_running      (dec_running[1])
  );

  cdr_lane u_lane1 (
    .lane_clk    (lane_clk1),
    .lane_rst_n  (lane_rst_n1),
    .lane_valid  (lane_valid1),
    .lane_data   (lane_data1),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[1]),
    .cfg_valid   (lane_cfg_valid[1]),
    .cfg_addr    (lane_cfg_addr[1]),
    .cfg_data    (lane_cfg_data[1]),
    .stat_addr   (lane_stat_addr[1]),
    .stat_data   (lane_stat_data[1]),
    .perr_valid  (lane_perr_valid[1]),
    .perr_value  (lane_perr_value[1]),
    .freq_word   (lane_freq_word[1]),
    .dec_valid   (lane_dec_valid[1]),
    .dec_count   (lane_dec_count[1]),
    .dec_bits    (lane_dec_bits[1]),
    .dec_phase   (lane_dec_phase[1]),
    .dec_slip    (lane_dec_slip[1]),
    .dec_running (lane_dec_running[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:5]),
    .scan_out    (scan_out[9:5])
  );

  // lane 2
  lane_port_registers u_port2 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_valid_in     (cfg_valid[2]),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .stat_addr_in     (stat_addr),
    .freq_word_in     (freq_word),
    .lane_core_rst_n  (lane_core_rst_n[2]),
    .lane_cfg_valid   (lane_cfg_valid[2]),
    .lane_cfg_addr    (lane_cfg_addr[2]),
    .lane_cfg_data    (lane_cfg_data[2]),
    .lane_stat_addr   (lane_stat_addr[2]),
    .lane_freq_word   (lane_freq_word[2]),
    .lane_stat_data   (lane_stat_data[2]),
    .lane_perr_valid  (lane_perr_valid[2]),
    .lane_perr_value  (lane_perr_value[2]),
    .lane_dec_valid   (lane_dec_valid[2]),
    .lane_dec_count   (lane_dec_count[2]),
    .lane_dec_bits    (lane_dec_bits[2]),
    .lane_dec_phase   (lane_dec_phase[2]),
    .lane_dec_slip    (lane_dec_slip[2]),
    .lane_dec_running (lane_dec_running[2]),
    .stat_data        (stat_data[2]),
    .perr_valid       (perr_valid[2]),
    .perr_value       (perr_value[2]),
    .dec_valid        (dec_valid[2]),
    .dec_count        (dec_count[2]),
    .dec_bits         (dec_bits[2]),
    .dec_phase        (dec_phase[2]),
    .dec_slip         (dec_slip[2]),
    .dec_running      (dec_running[2])
  );

  cdr_lane u_lane2 (
    .lane_clk    (lane_clk2),
    .lane_rst_n  (lane_rst_n2),
    .lane_valid  (lane_valid2),
    .lane_data   (lane_data2),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[2]),
    .cfg_valid   (lane_cfg_valid[2]),
    .cfg_addr    (lane_cfg_addr[2]),
    .cfg_data    (lane_cfg_data[2]),
    .stat_addr   (lane_stat_addr[2]),
    .stat_data   (lane_stat_data[2]),
    .perr_valid  (lane_perr_valid[2]),
    .perr_value  (lane_perr_value[2]),
    .freq_word   (lane_freq_word[2]),
    .dec_valid   (lane_dec_valid[2]),
    .dec_count   (lane_dec_count[2]),
    .dec_bits    (lane_dec_bits[2]),
    .dec_phase   (lane_dec_phase[2]),
    .dec_slip    (lane_dec_slip[2]),
    .dec_running (lane_dec_running[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[14:10]),
    .scan_out    (scan_out[14:10])
  );

  // lane 3
  lane_port_registers u_port3 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_valid_in     (cfg_valid[3]),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .stat_addr_in     (stat_addr),
    .freq_word_in     (freq_word),
    .lane_core_rst_n  (lane_core_rst_n[3]),
    .lane_cfg_valid   (lane_cfg_valid[3]),
    .lane_cfg_addr    (lane_cfg_addr[3]),
    .lane_cfg_data    (lane_cfg_data[3]),
    .lane_stat_addr   (lane_stat_addr[3]),
    .lane_freq_word   (lane_freq_word[3]),
    .lane_stat_data   (lane_stat_data[3]),
    .lane_perr_valid  (lane_perr_valid[3]),
    .lane_perr_value  (lane_perr_value[3]),
    .lane_dec_valid   (lane_dec_valid[3]),
    .lane_dec_count   (lane_dec_count[3]),
    .lane_dec_bits    (lane_dec_bits[3]),
    .lane_dec_phase   (lane_dec_phase[3]),
    .lane_dec_slip    (lane_dec_slip[3]),
    .lane_dec_running (lane_dec_running[3]),
    .stat_data        (stat_data[3]),
    .perr_valid       (perr_valid[3]),
    .perr_value       (perr_value[3]),
    .dec_valid        (dec_valid[3]),
    .dec_count        (dec_count[3]),
    .dec_bits         (dec_bits[3]),
    .dec_phase        (dec_phase[3]),
    .dec_slip         (dec_slip[3]),
    .dec_running      (dec_running[3])
  );

  cdr_lane u_lane3 (
    .lane_clk    (lane_clk3),
    .lane_rst_n  (lane_rst_n3),
    .lane_valid  (lane_valid3),
    .lane_data   (lane_data3),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[3]),
    .cfg_valid   (lane_cfg_valid[3]),
    .cfg_addr    (lane_cfg_addr[3]),
    .cfg_data    (lane_cfg_data[3]),
    .stat_addr   (lane_stat_addr[3]),
    .stat_data   (lane_stat_data[3]),
    .perr_valid  (lane_perr_valid[3]),
    .perr_value  (lane_perr_value[3]),
    .freq_word   (lane_freq_word[3]),
    .dec_valid   (lane_dec_valid[3]),
    .dec_count   (lane_dec_count[3]),
    .dec_bits    (lane_dec_bits[3]),
    .dec_phase   (lane_dec_phase[3]),
    .dec_slip    (lane_dec_slip[3]),
    .dec_running (lane_dec_running[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:15]),
    .scan_out    (scan_out[19:15])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[23:20] = 4'd0;

endmodule
