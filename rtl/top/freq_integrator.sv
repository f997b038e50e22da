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
  localparam int PRODUCT_BITS = SUM_BITS + 9;
  localparam int F_BITS = ACC_BITS + 4;
  localparam logic [F_BITS-1:0] F_MIN = 36'h0_2800_0000;
  localparam logic [F_BITS-1:0] F_MAX = 36'h0_4000_0000;
  localparam logic [F_BITS-1:0] F_RESET = {32'h0334_8348, 4'h0};

  logic                           sum_valid;
  logic signed [SUM_BITS-1:0]     sum;
  logic                           product_valid;
  logic signed [PRODUCT_BITS-1:0] product;
  logic [F_BITS-1:0]              f;
  logic signed [F_BITS:0]         f_step;
  logic [F_BITS-1:0]              f_next;
  logic [LANES-1:0]               counted;
  logic signed [SUM_BITS-1:0]     lane_sum;

  // add the errors of the running lanes
  assign counted = perr_valid & running;

  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (counted[lane]) begin
        lane_sum = lane_sum + SUM_BITS'(signed'(perr_value[lane]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      sum_valid <= |counted;
      product_valid <= sum_valid;
    end
  end

  // scale by ki
  always_ff @(posedge clk) begin
    sum <= lane_sum;
    product <= signed'({1'b0, ki}) * sum;
  end

  // Integrate and limit P to 2.5 .. 4.0 samples. A load takes FREQ_INIT as written, and the
  // next update limits it.
  assign f_step = product_valid ? signed'({1'b0, f}) + (F_BITS + 1)'(product)
                                : signed'({1'b0, f});

  always_comb begin
    if (f_step > signed'({1'b0, F_MAX})) begin
      f_next = F_MAX;
    end else if (f_step < signed'({1'b0, F_MIN})) begin
      f_next = F_MIN;
    end else begin
      f_next = f_step[F_BITS-1:0];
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
