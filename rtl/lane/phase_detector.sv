// Phase detector

module phase_detector
  import cdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [DECISION_SLOTS+3:0][11:0]     grid,
  input  logic [10:0]                         half_period,
  input  logic                                crossing_valid,
  input  logic [SAMPLES-1:0]                  crossing,
  input  logic [SAMPLES-1:0][3:0]             fraction,
  input  logic [7:0]                          kp,
  output logic                                perr_valid,
  output logic [PERR_BITS-1:0]                perr_value,
  output logic [17:0]                         correction
);

  localparam int POINTS = DECISION_SLOTS + 4;
  localparam int MEAN_BITS = 10;
  localparam int PRODUCT_BITS = MEAN_BITS + 8;

  // floor(1024 / C) for C = 1 to 32, and 0 for no crossing
  function automatic logic [33*11-1:0] reciprocal_table();
    reciprocal_table = '0;
    for (int c = 1; c <= 32; c++) begin
      reciprocal_table[11*c +: 11] = 11'(1024 / c);
    end
  endfunction

  localparam logic [33*11-1:0] RECIPROCAL = reciprocal_table();

  logic [POINTS-1:0][11:0]      grid_3;
  logic [POINTS-1:0][11:0]      grid_4;
  logic [10:0]                  half_3;
  logic [10:0]                  half_4;

  logic                         valid_5;
  logic                         valid_6;
  logic                         valid_7;
  logic [SAMPLES-1:0][5:0]      error_5;
  logic [5:0]                   crossings_5;
  logic [10:0]                  error_sum_6;
  logic [10:0]                  reciprocal_6;
  logic [MEAN_BITS-1:0]         mean_7;
  logic [PRODUCT_BITS-1:0]      correction_8;
  logic signed [PRODUCT_BITS-1:0] gain_product;

  logic [SAMPLES-1:0][5:0]      error;
  logic [5:0]                   crossings;
  logic [10:0]                  error_sum;
  logic signed [15:0]           scaled;

  // center grid of the word, held to edge 4
  always_ff @(posedge clk) begin
    grid_3 <= grid;
    grid_4 <= grid_3;
    half_3 <= half_period;
    half_4 <= half_3;
  end

  // Measure each crossing against the first center after it, moved back
  // by half a period to the edge before that center.
  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      logic signed [9:0]  crossing_time;
      logic [POINTS-1:0]  later;
      logic [POINTS-1:0]  first;
      logic [11:0]        center;
      logic signed [13:0] distance;
      logic [5:0]         limited;
      crossing_time = $signed({6'(i - 1), fraction[i]});
      for (int u = 0; u < POINTS; u++) begin
        later[u] = $signed(grid_4[u]) > 12'(crossing_time);
      end
      later[POINTS-1] = 1'b1;
      first = later & ~(later - 1'b1);
      center = '0;
      for (int u = 0; u < POINTS; u++) begin
        center = center | ({12{first[u]}} & grid_4[u]);
      end
      distance = 14'(crossing_time) - 14'($signed(center)) + $signed({3'b000, half_4});
      limited = (distance < -14'sd32) ? 6'b100000 : (distance > 14'sd31) ? 6'b011111 : distance[5:0];
      error[i] = {6{crossing[i]}} & limited;
    end
    crossings = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      crossings = crossings + 6'(crossing[i]);
    end
  end

  // per-crossing errors and crossing count, edge 5
  always_ff @(posedge clk) begin
    error_5 <= error;
    crossings_5 <= crossings;
  end

  // word error sum E and R(C), edge 6
  always_comb begin
    error_sum = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      error_sum = error_sum + 11'($signed(error_5[i]));
    end
  end

  always_ff @(posedge clk) begin
    error_sum_6 <= error_sum;
    reciprocal_6 <= RECIPROCAL[11*crossings_5 +: 11];
  end

  // Scale to the mean error M, edge 7. M lies within -512 to 496 because
  // every error is limited to 32, so ten bits hold it.
  assign scaled = $signed(error_sum_6) * $signed({1'b0, reciprocal_6});

  always_ff @(posedge clk) begin
    mean_7 <= MEAN_BITS'(scaled >>> 6);
  end

  assign perr_valid = valid_7;
  assign perr_value = PERR_BITS'($signed(mean_7));

  // correction kp x M, edge 8, zero in a cycle without a word
  assign gain_product = $signed({1'b0, kp}) * $signed(mean_7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_8 <= '0;
    end else begin
      correction_8 <= valid_7 ? gain_product : '0;
    end
  end

  assign correction = correction_8;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_5 <= crossing_valid;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
  end

endmodule
