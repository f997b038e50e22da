// Phase accumulator

module phase_accumulator
  import cdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                halted,
  input  logic [ACC_BITS-1:0]                 freq_word,
  input  logic                                step,
  input  logic [17:0]                         correction,
  output logic [ACC_BITS-1:0]                 phase,
  output logic                                grid_valid,
  output logic [DECISION_SLOTS+3:0][11:0]     grid,
  output logic [COUNT_BITS-1:0]               grid_count,
  output logic [1:0]                          grid_slips,
  output logic [10:0]                         half_period
);

  localparam int SLOTS = DECISION_SLOTS;
  localparam int POINTS = DECISION_SLOTS + 4;
  localparam int INT_BITS = ACC_BITS - ACC_FRAC;

  // Point u stands for the multiple k = u - 1 of P, k = -1 to SLOTS + 2.
  // The offsets -31, -32 and -28 touch only the integer bits, so the
  // fraction of k P is kept once for all three. The registered multiples
  // stay packed, because read_slang takes an unpacked array that a clocked
  // block writes by element as a memory, and synthesis then names its flops
  // by merged words that no longer match the elements.
  logic [ACC_BITS-1:0]             multiple [POINTS];
  logic [POINTS-1:0][ACC_FRAC-1:0] multiple_fraction;
  logic [POINTS-1:0][INT_BITS-1:0] multiple_31;
  logic [POINTS-1:0][INT_BITS-1:0] multiple_32;
  logic [1:0][INT_BITS-1:0]        multiple_28;
  logic [10:0]                     period_half;

  logic [ACC_BITS-1:0]             accumulator;
  logic [ACC_BITS-1:0]             accumulator_next;
  logic [ACC_BITS-1:0]             corr;

  logic [ACC_BITS:0]               early_sum [POINTS];
  logic [SLOTS+2:0][ACC_BITS-1:0]  step_sum;
  logic [1:0][ACC_BITS:0]          limit_sum;
  logic [SLOTS-1:0]                reached;
  logic [SLOTS-1:0]                first;
  logic                            carried;
  logic [COUNT_BITS-1:0]           count;
  logic [1:0]                      slips;
  logic [ACC_BITS-1:0]             short_step;
  logic [ACC_BITS-1:0]             long_step;

  // Form the multiples of P from at most three shifted copies, one per set
  // bit of k, so that each is a short carry-save sum and not a multiplier.
  // The offsets join the same sum rather than following it.
  always_comb begin
    multiple[0] = '0 - freq_word;
    for (int u = 1; u < POINTS; u++) begin
      multiple[u] = '0;
      for (int b = 0; b < 4; b++) begin
        if (((u - 1) >> b) % 2 == 1) begin
          multiple[u] = multiple[u] + (freq_word << b);
        end
      end
    end
  end

  // register the multiples, frequency path cycle 7
  always_ff @(posedge clk) begin
    for (int u = 0; u < POINTS; u++) begin
      multiple_fraction[u] <= multiple[u][ACC_FRAC-1:0];
      multiple_31[u] <= INT_BITS'((multiple[u] - {INT_BITS'(31), ACC_FRAC'(0)}) >> ACC_FRAC);
      multiple_32[u] <= INT_BITS'((multiple[u] - {INT_BITS'(32), ACC_FRAC'(0)}) >> ACC_FRAC);
    end
    for (int k = 0; k < 2; k++) begin
      multiple_28[k] <= INT_BITS'((multiple[SLOTS+k+1] - {INT_BITS'(28), ACC_FRAC'(0)}) >> ACC_FRAC);
    end
    period_half <= freq_word[ACC_BITS-1:ACC_FRAC-3];
  end

  // corr = kp x M << 8
  assign corr = {{(ACC_BITS - 26){correction[17]}}, correction, 8'h00};

  // Form A + k P - 31 for every point, A + k P - 32 + corr for every step
  // length and A + k P - 28 + corr for the two lengths that can carry. The
  // compared sums have one bit more than A, so that their signs stay exact
  // when A itself is near the end of its range. They are sign-extended with
  // $signed, because Icarus rejects a bit select after a variable index into
  // a packed array.
  always_comb begin
    for (int u = 0; u < POINTS; u++) begin
      early_sum[u] = $signed(accumulator) + $signed({multiple_31[u], multiple_fraction[u]});
    end
    for (int k = 0; k <= SLOTS + 2; k++) begin
      step_sum[k] = accumulator + corr + {multiple_32[k+1], multiple_fraction[k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      limit_sum[k] = $signed(accumulator) + $signed(corr)
                   + $signed({multiple_28[k], multiple_fraction[SLOTS+k+1]});
    end
  end

  // Select the step by sign. A word with fewer centers than slots always
  // lands at -3 or above, because corr is above -2, so only a full word
  // searches S(SLOTS) to S(SLOTS + 2). The long steps depend on corr and
  // come last, so they are picked in the final mux. The sums rise with k,
  // so the points reached form a thermometer code and the first one is
  // found from each pair of neighbours rather than by a borrow chain.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      reached[k] = !early_sum[k+1][ACC_BITS];
    end
    carried = !reached[SLOTS-1];
    first[0] = reached[0];
    for (int k = 1; k < SLOTS; k++) begin
      first[k] = reached[k] && !reached[k-1];
    end
    count = COUNT_BITS'(SLOTS);
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (reached[k]) begin
        count = COUNT_BITS'(k);
      end
    end
    short_step = '0;
    for (int k = 0; k < SLOTS; k++) begin
      short_step = short_step | ({ACC_BITS{first[k]}} & step_sum[k]);
    end
    slips[0] = limit_sum[0][ACC_BITS] && !limit_sum[1][ACC_BITS];
    slips[1] = limit_sum[0][ACC_BITS] && limit_sum[1][ACC_BITS];
    long_step = slips[1] ? step_sum[SLOTS+2] : slips[0] ? step_sum[SLOTS+1] : step_sum[SLOTS];
    accumulator_next = !step ? accumulator + corr : carried ? long_step : short_step;
  end

  // accumulator
  always_ff @(posedge clk) begin
    if (!rst_n || halted) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  assign phase = accumulator;

  // grid of the word, edge 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
    end else begin
      grid_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < POINTS; u++) begin
      grid[u] <= early_sum[u][ACC_BITS-1 -: 12] + 12'd496;
    end
    grid_count <= count;
    grid_slips <= carried ? slips : 2'd0;
    half_period <= period_half;
  end

endmodule
