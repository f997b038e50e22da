// Phase accumulator

module phase_accumulator
  import cdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                halted,
  input  logic [ACC_BITS-1:0]                 freq_word,
  input  logic                                step,
  input  logic [ACC_BITS-1:0]                 correction,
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
  // fraction of k P is kept once for all three.
  logic [POINTS-1:0][ACC_BITS-1:0] multiple;
  logic [POINTS-1:0][ACC_FRAC-1:0] multiple_fraction;
  logic [POINTS-1:0][INT_BITS-1:0] multiple_31;
  logic [POINTS-1:0][INT_BITS-1:0] multiple_32;
  logic [1:0][INT_BITS-1:0]        multiple_28;
  logic [10:0]                     period_half;

  logic [ACC_BITS-1:0]             accumulator;
  logic [ACC_BITS-1:0]             accumulator_next;

  logic [POINTS-1:0][ACC_BITS:0]   early_sum;
  logic [SLOTS+2:0][ACC_BITS-1:0]  step_sum;
  logic [1:0][ACC_BITS:0]          limit_sum;
  logic [SLOTS-1:0]                reached;
  logic [SLOTS+2:0]                select;
  logic                            carried;
  logic [COUNT_BITS-1:0]           count;
  logic [1:0]                      slips;
  logic [ACC_BITS-1:0]             stepped;

  // form the multiples of P
  always_comb begin
    multiple[0] = '0 - freq_word;
    for (int u = 1; u < POINTS; u++) begin
      multiple[u] = freq_word * ACC_BITS'(u - 1);
    end
  end

  // register the multiples, frequency path cycle 7
  always_ff @(posedge clk) begin
    for (int u = 0; u < POINTS; u++) begin
      multiple_fraction[u] <= multiple[u][ACC_FRAC-1:0];
      multiple_31[u] <= multiple[u][ACC_BITS-1:ACC_FRAC] - INT_BITS'(31);
      multiple_32[u] <= multiple[u][ACC_BITS-1:ACC_FRAC] - INT_BITS'(32);
    end
    for (int k = 0; k < 2; k++) begin
      multiple_28[k] <= multiple[SLOTS+k+1][ACC_BITS-1:ACC_FRAC] - INT_BITS'(28);
    end
    period_half <= freq_word[ACC_BITS-1:ACC_FRAC-3];
  end

  // Form A + k P - 31 for every point, A + k P - 32 + corr for every step
  // length and A + k P - 28 + corr for the two lengths that can carry. The
  // compared sums have one bit more than A, so that their signs stay exact
  // when A itself is near the end of its range.
  always_comb begin
    for (int u = 0; u < POINTS; u++) begin
      early_sum[u] = {accumulator[ACC_BITS-1], accumulator}
                   + {multiple_31[u][INT_BITS-1], multiple_31[u], multiple_fraction[u]};
    end
    for (int k = 0; k <= SLOTS + 2; k++) begin
      step_sum[k] = accumulator + correction + {multiple_32[k+1], multiple_fraction[k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      limit_sum[k] = {accumulator[ACC_BITS-1], accumulator}
                   + {correction[ACC_BITS-1], correction}
                   + {multiple_28[k][INT_BITS-1], multiple_28[k], multiple_fraction[SLOTS+k+1]};
    end
  end

  // Select the step by sign. A word with fewer centers than slots always
  // lands at -3 or above, because corr is above -2, so only a full word
  // searches S(SLOTS) to S(SLOTS + 2).
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      reached[k] = !early_sum[k+1][ACC_BITS];
    end
    carried = !(|reached);
    select = '0;
    count = COUNT_BITS'(SLOTS);
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (reached[k]) begin
        select = '0;
        select[k] = 1'b1;
        count = COUNT_BITS'(k);
      end
    end
    select[SLOTS] = carried && !limit_sum[0][ACC_BITS];
    select[SLOTS+1] = carried && limit_sum[0][ACC_BITS] && !limit_sum[1][ACC_BITS];
    select[SLOTS+2] = carried && limit_sum[0][ACC_BITS] && limit_sum[1][ACC_BITS];
    slips = {select[SLOTS+2], select[SLOTS+1]};
    stepped = '0;
    for (int k = 0; k <= SLOTS + 2; k++) begin
      stepped = stepped | ({ACC_BITS{select[k]}} & step_sum[k]);
    end
    accumulator_next = step ? stepped : accumulator + correction;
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
    grid_slips <= slips;
    half_period <= period_half;
  end

endmodule
