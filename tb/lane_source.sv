// Lane clock and sample source

`ifndef LANE_SOURCE_SV
`define LANE_SOURCE_SV

module lane_source
  import cdr_tb_pkg::*;
(
  input  int           lane,
  output logic         lane_clk,
  output logic         lane_valid,
  output logic [255:0] lane_data
);

  logic   word_clk;
  longint half_cycles;
  longint edge_ps;
  longint last_ps;

  // Run a word clock at the lane's own frequency and gate it onto the pin.
  // Edges are placed by an integer accumulator, so the mean period is exact
  // to the ppm even though each edge lands on the 1 ps grid.
  initial begin
    word_clk = 1'b0;
    lane_clk = 1'b0;
    lane_valid = 1'b0;
    lane_data = '0;
    half_cycles = 0;
    last_ps = 0;
    wait (sources_loaded);
    forever begin
      half_cycles++;
      edge_ps = source_clock_start_ps[lane]
                + half_cycles * 64'd8_000_000_000 / (15 * (1_000_000 + source_ppm[lane]));
      #((edge_ps - last_ps) * 1ps);
      last_ps = edge_ps;
      word_clk = ~word_clk;
      if (word_clk) begin
        lane_clk = source_clock_run[lane];
      end else begin
        lane_clk = 1'b0;
      end
    end
  end

  // form one word per lane clock, whether or not the pin clock runs
  always @(posedge word_clk) begin
    if (exact_mode) begin
      release_exact();
    end else begin
      send_word();
    end
  end

  // open loop: each word goes out once, gap lane clocks apart
  task automatic release_exact();
    logic [255:0] word;
    if (exact_remaining[lane] == 0 || !source_clock_run[lane]) begin
      lane_valid <= 1'b0;
    end else if (exact_wait[lane] > 0) begin
      exact_wait[lane]--;
      lane_valid <= 1'b0;
    end else begin
      word = exact_word(lane);
      if (source_words_sent[lane] < HASH_WORDS) begin
        source_hash[lane] = fnv_word(source_hash[lane], word);
      end
      source_words_sent[lane]++;
      source_word[lane]++;
      exact_remaining[lane]--;
      exact_wait[lane] = exact_gap[lane] - 1;
      lane_data <= word;
      lane_valid <= 1'b1;
    end
  endtask

  task automatic send_word();
    logic [255:0] word;
    word = make_word(lane);
    if (source_word[lane] <= HASH_WORDS) begin
      source_hash[lane] = fnv_word(source_hash[lane], word);
    end
    if (source_clock_run[lane] && source_valid_run[lane]) begin
      source_words_sent[lane]++;
    end
    lane_data <= word;
    lane_valid <= source_valid_run[lane];
  endtask

endmodule

`endif
