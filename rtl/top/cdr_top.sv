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
  input  logic [23:0]          scan_in,
  output logic [23:0]          scan_out
);

endmodule
