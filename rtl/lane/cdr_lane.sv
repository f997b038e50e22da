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
  input  logic [4:0]                scan_in,
  output logic [4:0]                scan_out
);

endmodule
