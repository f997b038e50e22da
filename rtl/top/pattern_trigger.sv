// Multi-lane pattern trigger

module pattern_trigger
  import cdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [63:0]             pattern,
  input  logic [63:0]             mask,
  input  logic [CAPTURE_BITS-1:0] entry,
  output logic                    fire
);

  localparam int WINDOW_BITS = 16;
  localparam int HISTORY_BITS = WINDOW_BITS - 1;
  localparam int STREAM_BITS = HISTORY_BITS + SLOT_MAX;

  logic [3:0]                            count;
  logic [HISTORY_BITS-1:0]               history [LANES];
  logic [STREAM_BITS-1:0]                stream [LANES];
  logic [SLOT_MAX-1:0]                   match;

  assign count = entry[123:120];

  // append the new bits of each lane to its history, newest at the top
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane] = {entry[30*lane+:SLOT_MAX], history[lane]};
    end
  end

  // compare the window ending at each new bit on all lanes
  always_comb begin
    for (int index = 0; index < SLOT_MAX; index++) begin
      match[index] = (4'(index) < count);
      for (int lane = 0; lane < LANES; lane++) begin
        match[index] = match[index]
                       && (((stream[lane][index+:WINDOW_BITS] ^ pattern[WINDOW_BITS*lane+:WINDOW_BITS])
                            & mask[WINDOW_BITS*lane+:WINDOW_BITS]) == '0);
      end
    end
  end

  // keep the newest 15 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        history[lane] <= '0;
      end
      fire <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        history[lane] <= stream[lane][5'(count)+:HISTORY_BITS];
      end
      fire <= |match;
    end
  end

endmodule
