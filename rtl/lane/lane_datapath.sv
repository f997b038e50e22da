// Lane datapath

module lane_datapath
  import cdr_pkg::*;
(
  input  logic                      clk_detect,
  input  logic                      clk_error,
  input  logic                      clk_loop,
  input  logic                      clk_decide,
  input  logic                      rst_n,
  input  logic                      halted,
  input  logic                      word_valid,
  input  logic [WORD_BITS-1:0]      word_data,
  input  logic [7:0]                crossing_threshold,
  input  logic [7:0]                decision_threshold,
  input  logic [7:0]                kp,
  input  logic [4:0]                eye_window,
  input  logic [ACC_BITS-1:0]       freq_word,
  output logic                      perr_valid,
  output logic [PERR_BITS-1:0]      perr_value,
  output logic                      dec_valid,
  output logic [COUNT_BITS-1:0]     dec_count,
  output logic [DECISION_SLOTS-1:0] dec_bits,
  output logic [PHASE_BITS-1:0]     dec_phase,
  output logic                      dec_slip,
  output logic [1:0]                slip_count,
  output logic                      eye_update,
  output logic [11:0]               eye_margin,
  output logic [ACC_BITS-1:0]       phase
);

  logic                                sample_valid;
  logic [WORD_BITS+31:0]               samples;
  logic                                crossing_valid;
  logic [SAMPLES-1:0]                  crossing;
  logic [SAMPLES-1:0][3:0]             fraction;

  logic [17:0]                         correction;
  logic                                grid_valid;
  logic [DECISION_SLOTS+3:0][11:0]     grid;
  logic [COUNT_BITS-1:0]               grid_count;
  logic [1:0]                          grid_slips;
  logic [10:0]                         half_period;

  logic                                margin_valid;
  logic [DECISION_SLOTS-1:0][11:0]     margin;

  crossing_detector u_crossing_detector (
    .clk            (clk_detect),
    .rst_n          (rst_n),
    .halted         (halted),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .threshold      (crossing_threshold),
    .sample_valid   (sample_valid),
    .samples        (samples),
    .crossing_valid (crossing_valid),
    .crossing       (crossing),
    .fraction       (fraction)
  );

  phase_accumulator u_phase_accumulator (
    .clk         (clk_loop),
    .rst_n       (rst_n),
    .halted      (halted),
    .freq_word   (freq_word),
    .step        (sample_valid),
    .correction  (correction),
    .phase       (phase),
    .grid_valid  (grid_valid),
    .grid        (grid),
    .grid_count  (grid_count),
    .grid_slips  (grid_slips),
    .half_period (half_period)
  );

  phase_detector u_phase_detector (
    .clk            (clk_error),
    .rst_n          (rst_n),
    .grid           (grid),
    .half_period    (half_period),
    .crossing_valid (crossing_valid),
    .crossing       (crossing),
    .fraction       (fraction),
    .kp             (kp),
    .perr_valid     (perr_valid),
    .perr_value     (perr_value),
    .correction     (correction)
  );

  decision_slots u_decision_slots (
    .clk          (clk_decide),
    .rst_n        (rst_n),
    .samples      (samples),
    .grid_valid   (grid_valid),
    .grid         (grid),
    .grid_count   (grid_count),
    .grid_slips   (grid_slips),
    .threshold    (decision_threshold),
    .margin_valid (margin_valid),
    .margin       (margin),
    .dec_valid    (dec_valid),
    .dec_count    (dec_count),
    .dec_bits     (dec_bits),
    .dec_phase    (dec_phase),
    .dec_slip     (dec_slip),
    .slip_count   (slip_count)
  );

  eye_monitor u_eye_monitor (
    .clk          (clk_decide),
    .rst_n        (rst_n),
    .margin_valid (margin_valid),
    .margin       (margin),
    .eye_window   (eye_window),
    .eye_update   (eye_update),
    .eye_margin   (eye_margin)
  );

endmodule
