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
  // The offsets -31, -34 and -30 touch only the integer bits, so the
  // fraction of k P is kept once for all three.
  logic [ACC_BITS-1:0]             multiple [POINTS];
  logic [POINTS-1:0][ACC_FRAC-1:0] multiple_fraction;
  logic [INT_BITS-1:0]             multiple_31 [POINTS];
  logic [POINTS-1:0][INT_BITS-1:0] multiple_34;
  logic [INT_BITS-1:0]             multiple_30 [2];
  logic [10:0]                     period_half;

  logic [ACC_BITS-1:0]             accumulator;
  logic [ACC_BITS-1:0]             accumulator_next;
  logic [ACC_BITS-1:0]             corr;
  logic [ACC_BITS-1:0]             corr_biased;

  logic [ACC_BITS-1:0]             early_sum [POINTS];
  logic [POINTS-1:0]               early_negative;
  logic [SLOTS+2:0][ACC_BITS-1:0]  step_sum;
  logic [ACC_BITS-1:0]             plain_sum;
  logic [1:0]                      limit_negative;
  logic [SLOTS-1:0]                reached;
  logic [SLOTS-1:0]                first;
  logic                            carried;
  logic [COUNT_BITS-1:0]           count;
  logic [1:0]                      slips;
  logic [ACC_BITS-1:0]             short_step;
  logic [ACC_BITS-1:0]             long_step;

  // Kogge-Stone carries of a + b, bit i holding the carry into bit i. The
  // adders of the update use this tree rather than the + operator, so that
  // synthesis starts from five prefix levels and not a ripple chain.
  function automatic logic [ACC_BITS:0] prefix_carry(
    input logic [ACC_BITS-1:0] a,
    input logic [ACC_BITS-1:0] b
  );
    logic [ACC_BITS-1:0] carry_generate;
    logic [ACC_BITS-1:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int distance = 1; distance < ACC_BITS; distance = distance * 2) begin
      for (int i = ACC_BITS - 1; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-distance];
      end
    end
    return {carry_generate, 1'b0};
  endfunction

  // a + b modulo 2^32 on the same tree
  function automatic logic [ACC_BITS-1:0] prefix_sum(
    input logic [ACC_BITS-1:0] a,
    input logic [ACC_BITS-1:0] b
  );
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ACC_BITS:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */
    carry = prefix_carry(a, b);
    return a ^ b ^ carry[ACC_BITS-1:0];
  endfunction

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
      multiple_34[u] <= INT_BITS'((multiple[u] - {INT_BITS'(34), ACC_FRAC'(0)}) >> ACC_FRAC);
    end
    for (int k = 0; k < 2; k++) begin
      multiple_30[k] <= INT_BITS'((multiple[SLOTS+k+1] - {INT_BITS'(30), ACC_FRAC'(0)}) >> ACC_FRAC);
    end
    period_half <= freq_word[ACC_BITS-1:ACC_FRAC-3];
  end

  // corr = kp x M << 8
  assign corr = {{(ACC_BITS - 26){correction[17]}}, correction, 8'h00};

  // The step sums take corr with its sign bit inverted, which is corr + 2,
  // and the multiples take the 2 back. The sign then drives one column of
  // each sum instead of the seven top columns.
  assign corr_biased = {{(ACC_BITS - 26){1'b0}}, !correction[17], correction[16:0], 8'h00};

  // Form A + k P - 31 for every point, A + k P - 32 + corr for every step
  // length and A + k P - 28 + corr for the two lengths that can carry. The
  // signs are taken as if the sums had one bit more than A, so that they stay
  // exact when A itself is near the end of its range. Three-operand sums are
  // reduced by one carry-save row first.
  always_comb begin
    for (int u = 0; u < POINTS; u++) begin
      logic [ACC_BITS-1:0] addend;
      logic [ACC_BITS:0]   carry;
      addend = {multiple_31[u], multiple_fraction[u]};
      carry = prefix_carry(accumulator, addend);
      early_sum[u] = accumulator ^ addend ^ carry[ACC_BITS-1:0];
      early_negative[u] = accumulator[ACC_BITS-1] ^ addend[ACC_BITS-1] ^ carry[ACC_BITS];
    end
    for (int k = 0; k <= SLOTS + 2; k++) begin
      logic [ACC_BITS-1:0] addend;
      logic [ACC_BITS-1:0] partial_sum;
      logic [ACC_BITS-2:0] partial_carry;
      addend = {multiple_34[k+1], multiple_fraction[k+1]};
      partial_sum = accumulator ^ corr_biased ^ addend;
      partial_carry = (accumulator[ACC_BITS-2:0] & corr_biased[ACC_BITS-2:0])
                    | (accumulator[ACC_BITS-2:0] & addend[ACC_BITS-2:0])
                    | (corr_biased[ACC_BITS-2:0] & addend[ACC_BITS-2:0]);
      step_sum[k] = prefix_sum(partial_sum, {partial_carry, 1'b0});
    end
    for (int k = 0; k < 2; k++) begin
      logic [ACC_BITS-1:0] addend;
      logic [ACC_BITS-1:0] partial_sum;
      logic [ACC_BITS-1:0] partial_carry;
      logic [ACC_BITS:0]   carry;
      addend = {multiple_30[k], multiple_fraction[SLOTS+k+1]};
      partial_sum = accumulator ^ corr_biased ^ addend;
      partial_carry = (accumulator & corr_biased) | (accumulator & addend) | (corr_biased & addend);
      carry = prefix_carry(partial_sum, {partial_carry[ACC_BITS-2:0], 1'b0});
      limit_negative[k] = partial_sum[ACC_BITS-1] ^ partial_carry[ACC_BITS-1] ^ carry[ACC_BITS];
    end
    plain_sum = prefix_sum(accumulator, corr);
  end

  // Select the step by sign. A word with fewer centers than slots always
  // lands at -3 or above, because corr is above -2, so only a full word
  // searches S(SLOTS) to S(SLOTS + 2). The long steps depend on corr and
  // come last, so they are picked in the final mux. The signs rise with k,
  // so the first point reached is where the sign changes.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      reached[k] = !early_negative[k+1];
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
    slips[0] = limit_negative[0] && !limit_negative[1];
    slips[1] = limit_negative[0] && limit_negative[1];
    long_step = slips[1] ? step_sum[SLOTS+2] : slips[0] ? step_sum[SLOTS+1] : step_sum[SLOTS];
    accumulator_next = !step ? plain_sum : carried ? long_step : short_step;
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
