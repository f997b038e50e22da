// Lane word input registers

module lane_input
  import cdr_pkg::*;
(
  input  logic                 lane_clk,
  input  logic                 write_clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 lane_valid,
  input  logic [WORD_BITS-1:0] lane_data,
  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word_data
);

  // The valid flop runs on the ungated clock and takes the gate's enable, so
  // a word left behind a closed gate is never offered a second time.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_valid & enable;
    end
  end

  // capture the word behind the write gate
  always_ff @(posedge write_clk) begin
    word_data <= lane_data;
  end

endmodule
