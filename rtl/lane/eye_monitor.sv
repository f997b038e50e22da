// Eye margin monitor

module eye_monitor
  import cdr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              margin_valid,
  input  logic [DECISION_SLOTS-1:0][11:0]   margin,
  input  logic [4:0]                        eye_window,
  output logic                              eye_update,
  output logic [11:0]                       eye_margin
);

  localparam int GROUPS = (DECISION_SLOTS + 3) / 4;
  localparam int WINDOW_BITS = 31;

  logic [4*GROUPS-1:0][11:0]     padded;
  logic                          group_valid;
  logic [GROUPS-1:0][11:0]       group_minimum;
  logic [11:0]                   word_minimum;
  logic [11:0]                   window_minimum;
  logic [11:0]                   running;
  logic [WINDOW_BITS-1:0]        words;
  logic [WINDOW_BITS-1:0]        last_word;
  logic                          window_end;

  function automatic logic [11:0] smaller(input logic [11:0] a, input logic [11:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  // pad the slots to whole groups with the largest margin
  always_comb begin
    padded = '1;
    padded[DECISION_SLOTS-1:0] = margin;
  end

  // smallest margin of each group of four slots
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_minimum[g] <= smaller(smaller(padded[4*g], padded[4*g+1]), smaller(padded[4*g+2], padded[4*g+3]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= margin_valid;
    end
  end

  // smallest margin of the word and of the window so far
  always_comb begin
    word_minimum = 12'hFFF;
    for (int g = 0; g < GROUPS; g++) begin
      word_minimum = smaller(word_minimum, group_minimum[g]);
    end
    window_minimum = smaller(running, word_minimum);
  end

  // Close the window once 2^w words are taken. A window already past a
  // smaller w closes with its next word.
  assign last_word = WINDOW_BITS'((32'd1 << eye_window) - 32'd1);
  assign window_end = words >= last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words <= '0;
      running <= 12'hFFF;
      eye_update <= 1'b0;
    end else begin
      eye_update <= group_valid && window_end;
      if (group_valid) begin
        words <= window_end ? '0 : words + 1'b1;
        running <= window_end ? 12'hFFF : window_minimum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && window_end) begin
      eye_margin <= window_minimum;
    end
  end

endmodule
