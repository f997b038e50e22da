// Threshold crossing detector

module crossing_detector
  import cdr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          halted,
  input  logic                          word_valid,
  input  logic [WORD_BITS-1:0]          word_data,
  input  logic [SAMPLE_BITS-1:0]        threshold,
  output logic                          sample_valid,
  output logic [WORD_BITS+31:0]         samples,
  output logic                          crossing_valid,
  output logic [SAMPLES-1:0]            crossing,
  output logic [SAMPLES-1:0][3:0]       fraction
);

  localparam int TAIL_BITS = 4 * SAMPLE_BITS;

  logic [WORD_BITS-1:0]      word;
  logic [TAIL_BITS-1:0]      held;
  logic [TAIL_BITS-1:0]      last_tail;
  logic                      valid_1;
  logic                      valid_2;
  logic                      valid_3;
  logic                      valid_4;

  logic [SAMPLES:0][SAMPLE_BITS-1:0] sample;
  logic [SAMPLES:0]                  level;
  logic [SAMPLES:0][SAMPLE_BITS:0]   above;

  logic [SAMPLES-1:0]                  crossing_2;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0] numerator_2;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0] denominator_2;

  logic [SAMPLES-1:0]                  crossing_3;
  logic [SAMPLES-1:0][1:0]             quotient_3;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0] remainder_3;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0] denominator_3;

  logic [SAMPLES-1:0]                  crossing_4;
  logic [SAMPLES-1:0][3:0]             quotient_4;

  // One restoring division step. The remainder never exceeds the
  // denominator, so it stays within eight bits.
  function automatic logic [SAMPLE_BITS:0] divide_step(
    input logic [SAMPLE_BITS-1:0] remainder,
    input logic [SAMPLE_BITS-1:0] denominator
  );
    logic [SAMPLE_BITS:0]   doubled;
    logic [SAMPLE_BITS+1:0] difference;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, denominator};
    if (difference[SAMPLE_BITS+1]) begin
      divide_step = {1'b0, doubled[SAMPLE_BITS-1:0]};
    end else begin
      divide_step = {1'b1, difference[SAMPLE_BITS-1:0]};
    end
  endfunction

  // word register, edge 1
  always_ff @(posedge clk) begin
    word <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= word_valid;
    end
  end

  // Keep samples 28 to 31 of the last word taken. A halt clears them, and
  // words already read go on through the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n || halted) begin
      last_tail <= '0;
      held <= '0;
    end else begin
      held <= valid_1 ? word[WORD_BITS-1 -: TAIL_BITS] : last_tail;
      if (valid_1) begin
        last_tail <= word[WORD_BITS-1 -: TAIL_BITS];
      end
    end
  end

  assign sample_valid = valid_1;
  assign samples = {word, held};

  // samples s[-1] to s[31], their levels and distances from the threshold
  always_comb begin
    sample[0] = held[TAIL_BITS-1 -: SAMPLE_BITS];
    for (int i = 0; i < SAMPLES; i++) begin
      sample[i+1] = word[SAMPLE_BITS*i +: SAMPLE_BITS];
    end
    for (int i = 0; i <= SAMPLES; i++) begin
      above[i] = {1'b0, sample[i]} - {1'b0, threshold};
      level[i] = !above[i][SAMPLE_BITS];
    end
  end

  // Form num and den both ways round and pick by level, so that no
  // negation follows the threshold compare. Only intervals with a crossing
  // use them, and there the step from s[i-1] to s[i] has the sign that
  // level[i-1] gives.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SAMPLES; i++) begin
      logic [SAMPLE_BITS-1:0] below;
      logic [SAMPLE_BITS-1:0] rise;
      logic [SAMPLE_BITS-1:0] fall;
      below = threshold - sample[i];
      rise = sample[i+1] - sample[i];
      fall = sample[i] - sample[i+1];
      crossing_2[i] <= level[i] ^ level[i+1];
      numerator_2[i] <= level[i] ? above[i][SAMPLE_BITS-1:0] : below;
      denominator_2[i] <= level[i] ? fall : rise;
    end
  end

  // quotient bits 3 and 2, edge 3
  always_ff @(posedge clk) begin
    for (int i = 0; i < SAMPLES; i++) begin
      logic [SAMPLE_BITS:0] first;
      logic [SAMPLE_BITS:0] second;
      first = divide_step(numerator_2[i], denominator_2[i]);
      second = divide_step(first[SAMPLE_BITS-1:0], denominator_2[i]);
      crossing_3[i] <= crossing_2[i];
      quotient_3[i] <= {first[SAMPLE_BITS], second[SAMPLE_BITS]};
      remainder_3[i] <= second[SAMPLE_BITS-1:0];
      denominator_3[i] <= denominator_2[i];
    end
  end

  // quotient bits 1 and 0, edge 4
  always_ff @(posedge clk) begin
    for (int i = 0; i < SAMPLES; i++) begin
      logic [SAMPLE_BITS:0] third;
      logic [SAMPLE_BITS:0] fourth;
      third = divide_step(remainder_3[i], denominator_3[i]);
      fourth = divide_step(third[SAMPLE_BITS-1:0], denominator_3[i]);
      crossing_4[i] <= crossing_3[i];
      quotient_4[i] <= {quotient_3[i], third[SAMPLE_BITS], fourth[SAMPLE_BITS]};
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign crossing_valid = valid_4;
  assign crossing = crossing_4;
  assign fraction = quotient_4;

endmodule
