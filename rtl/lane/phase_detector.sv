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
  localparam int BOUNDS = SAMPLES + 1;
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

  logic [BOUNDS-1:0][11:0]      edge_point;
  logic [BOUNDS-1:0][11:0]      edge_point_3;
  logic [10:0]                  half_3;
  logic [BOUNDS-1:0][6:0]       base_4;
  logic [SAMPLES-1:0][3:0]      lead_4;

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

  logic [BOUNDS-1:0][6:0]       base;
  logic [SAMPLES-1:0][3:0]      lead;
  logic [SAMPLES-1:0][5:0]      error;
  logic [5:0]                   crossings;
  logic [10:0]                  error_sum;
  logic signed [15:0]           scaled;

  // Find L(b), the first grid point above the boundary 16 (b - 1), for
  // b = 0 to 32, or the last point if none is. For P from 1 to 6 the points
  // are more than 16 apart and span less than 1,552, so at most one lies
  // inside an interval, and a grid that wraps past 2047 puts its first point
  // above every boundary. A crossing in interval i thus meets L(i), or
  // L(i + 1) when L(i) lies in the interval at or before it.
  always_comb begin
    for (int b = 0; b < BOUNDS; b++) begin
      logic [POINTS-1:0] above;
      logic [POINTS-1:0] first;
      for (int u = 0; u < POINTS; u++) begin
        above[u] = $signed(grid[u]) > $signed(12'(16 * (b - 1)));
      end
      first[0] = above[0];
      for (int u = 1; u < POINTS - 1; u++) begin
        first[u] = above[u] && !above[u-1];
      end
      first[POINTS-1] = !above[POINTS-2] && !above[0];
      edge_point[b] = '0;
      for (int u = 0; u < POINTS; u++) begin
        edge_point[b] = edge_point[b] | ({12{first[u]}} & grid[u]);
      end
    end
  end

  // grid point of each boundary, edge 3
  always_ff @(posedge clk) begin
    edge_point_3 <= edge_point;
    half_3 <= half_period;
  end

  // base(b) = 16 (b - 1) + H - G(L(b)) is limited to -47 to 47, which still
  // gives every limited error exactly.
  always_comb begin
    for (int b = 0; b < BOUNDS; b++) begin
      logic signed [13:0] distance;
      distance = 14'(16 * (b - 1)) + $signed({3'b000, half_3}) - 14'($signed(edge_point_3[b]));
      base[b] = (distance < -14'sd47) ? -7'sd47 : (distance > 14'sd47) ? 7'sd47 : distance[6:0];
      if (b < SAMPLES) begin
        lead[b] = (edge_point_3[b][11:4] == 8'(b - 1)) ? edge_point_3[b][3:0] : 4'd0;
      end
    end
  end

  // boundary terms, edge 4
  always_ff @(posedge clk) begin
    base_4 <= base;
    lead_4 <= lead;
  end

  // Measure each crossing against the edge before the first center after
  // it. Taking the later edge moves the boundary on by 16.
  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      logic               later;
      logic signed [6:0]  offset;
      logic signed [6:0]  distance;
      logic [5:0]         limited;
      later = (lead_4[i] != 4'd0) && (lead_4[i] <= fraction[i]);
      offset = later ? base_4[i+1] : base_4[i];
      distance = offset + $signed({{2{later}}, later, fraction[i]});
      limited = (distance < -7'sd32) ? 6'b100000 : (distance > 7'sd31) ? 6'b011111 : distance[5:0];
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
