// Shared frequency integrator

module freq_integrator
  import cdr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0]               perr_valid,
  input  logic [LANES-1:0][PERR_BITS-1:0] perr_value,
  input  logic [LANES-1:0]               running,
  input  logic [7:0]                     ki,
  input  logic                           hold,
  input  logic                           load,
  input  logic [ACC_BITS-1:0]            freq_init,
  output logic [ACC_BITS-1:0]            freq_word
);

  localparam int SUM_BITS = PERR_BITS + 2;
  localparam int PARTIAL_BITS = SUM_BITS + 5;
  localparam int PRODUCT_BITS = SUM_BITS + 9;
  localparam int F_BITS = ACC_BITS + 4;
  localparam int STEP_BITS = F_BITS + 2;
  localparam logic [F_BITS-1:0] F_MIN = 36'h0_2800_0000;
  localparam logic [F_BITS-1:0] F_MAX = 36'h0_4000_0000;
  localparam logic [F_BITS-1:0] F_RESET = {32'h0334_8348, 4'h0};
  localparam logic signed [STEP_BITS-1:0] ABOVE_OFFSET = -signed'({2'b00, F_MAX}) - 1;
  localparam logic signed [STEP_BITS-1:0] BELOW_OFFSET = -signed'({2'b00, F_MIN});

  logic [LANES-1:0]                  counted;
  logic [LANES-1:0][PERR_BITS-1:0]   error;
  logic signed [SUM_BITS-1:0]        lane_sum;
  logic                              sum_valid;
  logic signed [SUM_BITS-1:0]        sum;
  logic                              partial_valid;
  logic signed [PARTIAL_BITS-1:0]    partial_low;
  logic signed [PARTIAL_BITS-1:0]    partial_high;
  logic signed [PRODUCT_BITS-1:0]    product;
  logic [F_BITS-1:0]                 f;
  logic signed [STEP_BITS-1:0]       f_wide;
  logic signed [STEP_BITS-1:0]       product_wide;
  logic [F_BITS-1:0]                 f_step;
  logic signed [STEP_BITS-1:0]       above_sum;
  logic signed [STEP_BITS-1:0]       above_carry;
  logic signed [STEP_BITS-1:0]       above_step;
  logic signed [STEP_BITS-1:0]       below_sum;
  logic signed [STEP_BITS-1:0]       below_carry;
  logic signed [STEP_BITS-1:0]       below_step;
  logic [F_BITS-1:0]                 f_next;

  // register the errors beside the integrator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      counted <= perr_valid & running;
    end
  end

  always_ff @(posedge clk) begin
    error <= perr_value;
  end

  // add the errors of the running lanes
  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (counted[lane]) begin
        lane_sum = lane_sum + SUM_BITS'(signed'(error[lane]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      sum_valid <= |counted;
      partial_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum <= lane_sum;
  end

  // scale by ki, one nibble in each half
  always_ff @(posedge clk) begin
    partial_low <= signed'({1'b0, ki[3:0]}) * sum;
    partial_high <= signed'({1'b0, ki[7:4]}) * sum;
  end

  // Clear the product in reset and while no error is in flight, so that F needs no valid of
  // its own and a product of errors from before a reset never reaches F.
  always_ff @(posedge clk) begin
    if (!rst_n || !partial_valid) begin
      product <= '0;
    end else begin
      product <= PRODUCT_BITS'(partial_low) + (PRODUCT_BITS'(partial_high) <<< 4);
    end
  end

  // Integrate and limit P to 2.5 .. 4.0 samples. Each limit test folds its offset into f and
  // the product with a carry-save row and runs in parallel with the step, because comparing
  // the finished step would put two carry chains in series.
  assign f_wide = signed'({2'b00, f});
  assign product_wide = STEP_BITS'(product);
  assign f_step = f + F_BITS'(product);

  assign above_sum = f_wide ^ product_wide ^ ABOVE_OFFSET;
  assign above_carry = ((f_wide & product_wide) | (f_wide & ABOVE_OFFSET)
                         | (product_wide & ABOVE_OFFSET)) <<< 1;
  assign above_step = above_sum + above_carry;

  assign below_sum = f_wide ^ product_wide ^ BELOW_OFFSET;
  assign below_carry = ((f_wide & product_wide) | (f_wide & BELOW_OFFSET)
                         | (product_wide & BELOW_OFFSET)) <<< 1;
  assign below_step = below_sum + below_carry;

  // A load takes FREQ_INIT as written, and the next update limits it
  always_comb begin
    if (!above_step[STEP_BITS-1]) begin
      f_next = F_MAX;
    end else if (below_step[STEP_BITS-1]) begin
      f_next = F_MIN;
    end else begin
      f_next = f_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f <= F_RESET;
    end else if (load) begin
      f <= {freq_init, 4'h0};
    end else if (!hold) begin
      f <= f_next;
    end
  end

  assign freq_word = f[F_BITS-1:4];

endmodule
