// Decision slots

module decision_slots
  import cdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [WORD_BITS+31:0]               samples,
  input  logic                                grid_valid,
  input  logic [DECISION_SLOTS+3:0][11:0]     grid,
  input  logic [COUNT_BITS-1:0]               grid_count,
  input  logic [1:0]                          grid_slips,
  input  logic [SAMPLE_BITS-1:0]              threshold,
  output logic                                margin_valid,
  output logic [DECISION_SLOTS-1:0][11:0]     margin,
  output logic                                dec_valid,
  output logic [COUNT_BITS-1:0]               dec_count,
  output logic [DECISION_SLOTS-1:0]           dec_bits,
  output logic [PHASE_BITS-1:0]               dec_phase,
  output logic                                dec_slip,
  output logic [1:0]                          slip_count
);

  localparam int SLOTS = DECISION_SLOTS;
  localparam int TAPS = SAMPLES + 4;

  logic [WORD_BITS+31:0]                samples_2;
  logic [WORD_BITS+31:0]                samples_3;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]     tap;

  logic                                 valid_3;
  logic                                 valid_4;
  logic                                 valid_5;
  logic                                 valid_6;
  logic [COUNT_BITS-1:0]                count_3;
  logic [COUNT_BITS-1:0]                count_4;
  logic [COUNT_BITS-1:0]                count_5;
  logic [COUNT_BITS-1:0]                count_6;
  logic [1:0]                           slips_3;
  logic [1:0]                           slips_4;
  logic [1:0]                           slips_5;
  logic [1:0]                           slips_6;
  logic [PHASE_BITS-1:0]                phase_3;
  logic [PHASE_BITS-1:0]                phase_4;
  logic [PHASE_BITS-1:0]                phase_5;
  logic [PHASE_BITS-1:0]                phase_6;

  logic [SLOTS-1:0][5:0]                index_3;
  logic [SLOTS-1:0][3:0]                weight_3;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]    low_4;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]    high_4;
  logic [SLOTS-1:0][3:0]                weight_4;
  logic [SLOTS-1:0][11:0]               amplitude_5;
  logic [SLOTS-1:0]                     bit_6;
  logic [SLOTS-1:0][11:0]               margin_6;

  // word samples, held to edge 3
  always_ff @(posedge clk) begin
    samples_2 <= samples;
    samples_3 <= samples_2;
  end

  always_comb begin
    for (int p = 0; p < TAPS; p++) begin
      tap[p] = samples_3[SAMPLE_BITS*p +: SAMPLE_BITS];
    end
  end

  // Split each center into sample index xi + 4 and fraction f. A center
  // below -4 is taken as -4, which only happens after P stayed below
  // 32 / (DECISION_SLOTS + 2) long enough to pull A under -4. A decided
  // center lies below 31, so six index bits hold it.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [11:0] center;
      logic        below;
      center = grid[j+1];
      below = $signed(center) < -12'sd64;
      index_3[j] <= below ? 6'd0 : center[9:4] + 6'd4;
      weight_3[j] <= below ? 4'd0 : center[3:0];
    end
    count_3 <= grid_count;
    slips_3 <= grid_slips;
    phase_3 <= grid[1][PHASE_BITS-1:0];
  end

  // select the samples on each side of the center, edge 4
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [SAMPLE_BITS-1:0] low;
      logic [SAMPLE_BITS-1:0] high;
      low = '0;
      high = '0;
      for (int p = 0; p < TAPS - 1; p++) begin
        low = low | ({SAMPLE_BITS{index_3[j] == 6'(p)}} & tap[p]);
        high = high | ({SAMPLE_BITS{index_3[j] == 6'(p)}} & tap[p+1]);
      end
      low_4[j] <= low;
      high_4[j] <= high;
      weight_4[j] <= weight_3[j];
    end
    count_4 <= count_3;
    slips_4 <= slips_3;
    phase_4 <= phase_3;
  end

  // interpolate the center amplitudes, edge 5
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      logic signed [SAMPLE_BITS:0]   step;
      logic signed [11:0]            amplitude;
      step = $signed({1'b0, high_4[j]}) - $signed({1'b0, low_4[j]});
      amplitude = $signed({low_4[j], 4'b0000}) + step * $signed({1'b0, weight_4[j]});
      amplitude_5[j] <= amplitude;
    end
    count_5 <= count_4;
    slips_5 <= slips_4;
    phase_5 <= phase_4;
  end

  // Decide and measure the margin of each decided center, edge 6. Slots
  // past the count read 0 and carry the largest margin.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      logic        decided;
      logic        high;
      logic [11:0] distance;
      decided = COUNT_BITS'(j) < count_5;
      high = amplitude_5[j] >= {threshold, 4'b0000};
      distance = high ? amplitude_5[j] - {threshold, 4'b0000} : {threshold, 4'b0000} - amplitude_5[j];
      bit_6[j] <= decided && high;
      margin_6[j] <= decided ? distance : 12'hFFF;
    end
    count_6 <= count_5;
    slips_6 <= slips_5;
    phase_6 <= phase_5;
  end

  assign margin_valid = valid_6;
  assign margin = margin_6;

  // assemble the word's decisions, edge 7
  always_ff @(posedge clk) begin
    dec_count <= count_6;
    dec_bits <= bit_6;
    dec_phase <= phase_6;
    dec_slip <= |slips_6;
    slip_count <= slips_6;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      valid_3 <= grid_valid;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      dec_valid <= valid_6;
    end
  end

endmodule
