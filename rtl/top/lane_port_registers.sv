// Lane interface registers

module lane_port_registers
  import cdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // toward the partition
  input  logic                      cfg_valid_in,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr_in,
  input  logic [CFG_DATA_BITS-1:0]  cfg_data_in,
  input  logic [CFG_ADDR_BITS-1:0]  stat_addr_in,
  input  logic [ACC_BITS-1:0]       freq_word_in,
  output logic                      lane_core_rst_n,
  output logic                      lane_cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]  lane_cfg_addr,
  output logic [CFG_DATA_BITS-1:0]  lane_cfg_data,
  output logic [CFG_ADDR_BITS-1:0]  lane_stat_addr,
  output logic [ACC_BITS-1:0]       lane_freq_word,

  // from the partition
  input  logic [CFG_DATA_BITS-1:0]  lane_stat_data,
  input  logic                      lane_perr_valid,
  input  logic [PERR_BITS-1:0]      lane_perr_value,
  input  logic                      lane_dec_valid,
  input  logic [COUNT_BITS-1:0]     lane_dec_count,
  input  logic [DECISION_SLOTS-1:0] lane_dec_bits,
  input  logic [PHASE_BITS-1:0]     lane_dec_phase,
  input  logic                      lane_dec_slip,
  input  logic                      lane_dec_running,
  output logic [CFG_DATA_BITS-1:0]  stat_data,
  output logic                      perr_valid,
  output logic [PERR_BITS-1:0]      perr_value,
  output logic                      dec_valid,
  output logic [COUNT_BITS-1:0]     dec_count,
  output logic [DECISION_SLOTS-1:0] dec_bits,
  output logic [PHASE_BITS-1:0]     dec_phase,
  output logic                      dec_slip,
  output logic                      dec_running
);

  logic lane_reset_seen;

  // copy the synchronized reset beside the partition
  always_ff @(posedge clk) begin
    lane_core_rst_n <= rst_n;
    lane_reset_seen <= lane_core_rst_n;
  end

  // Register the control bits. The partition registers its reset once more, so its outputs
  // are ignored until that reset has reached its port registers, which a one-cycle reset
  // would otherwise leave running with stale errors and words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cfg_valid <= 1'b0;
    end else begin
      lane_cfg_valid <= cfg_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_core_rst_n || !lane_reset_seen) begin
      perr_valid <= 1'b0;
      dec_valid <= 1'b0;
      dec_running <= 1'b0;
    end else begin
      perr_valid <= lane_perr_valid;
      dec_valid <= lane_dec_valid;
      dec_running <= lane_dec_running;
    end
  end

  // register the data toward and from the partition
  always_ff @(posedge clk) begin
    lane_cfg_addr <= cfg_addr_in;
    lane_cfg_data <= cfg_data_in;
    lane_stat_addr <= stat_addr_in;
    lane_freq_word <= freq_word_in;
    stat_data <= lane_stat_data;
    perr_value <= lane_perr_value;
    dec_count <= lane_dec_count;
    dec_bits <= lane_dec_bits;
    dec_phase <= lane_dec_phase;
    dec_slip <= lane_dec_slip;
  end

endmodule
