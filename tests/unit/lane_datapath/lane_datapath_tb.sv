// Lane datapath unit testbench

module lane_datapath_tb;
  import cdr_pkg::*;

  logic                      clk;
  logic                      rst_n;
  logic                      halted;
  logic                      word_valid;
  logic [WORD_BITS-1:0]      word_data;
  logic [7:0]                threshold;
  logic [7:0]                kp;
  logic [4:0]                eye_window;
  logic [ACC_BITS-1:0]       freq_word;
  logic                      perr_valid;
  logic [PERR_BITS-1:0]      perr_value;
  logic                      dec_valid;
  logic [COUNT_BITS-1:0]     dec_count;
  logic [DECISION_SLOTS-1:0] dec_bits;
  logic [PHASE_BITS-1:0]     dec_phase;
  logic                      dec_slip;
  logic [1:0]                slip_count;
  logic                      eye_update;
  logic [11:0]               eye_margin;
  logic [ACC_BITS-1:0]       phase;

  int stimulus;
  int response;
  int fields;
  int cycles;
  logic [31:0] control;

  lane_datapath u_dut (
    .clk_detect         (clk),
    .clk_error          (clk),
    .clk_loop           (clk),
    .clk_decide         (clk),
    .rst_n              (rst_n),
    .halted             (halted),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .crossing_threshold (threshold),
    .decision_threshold (threshold),
    .kp                 (kp),
    .eye_window         (eye_window),
    .freq_word          (freq_word),
    .perr_valid         (perr_valid),
    .perr_value         (perr_value),
    .dec_valid          (dec_valid),
    .dec_count          (dec_count),
    .dec_bits           (dec_bits),
    .dec_phase          (dec_phase),
    .dec_slip           (dec_slip),
    .slip_count         (slip_count),
    .eye_update         (eye_update),
    .eye_margin         (eye_margin),
    .phase              (phase)
  );

  // read one input vector per edge and write the outputs seen after it
  initial begin
    clk = 1'b0;
    cycles = 0;
    stimulus = $fopen("stimulus.hex", "r");
    response = $fopen("response.hex", "w");
    if (stimulus == 0 || response == 0) begin
      $display("FAIL: cannot open stimulus.hex or response.hex");
      $finish;
    end
    forever begin
      fields = $fscanf(stimulus, "%h %h %h %h\n", control, word_data, freq_word, threshold);
      if (fields != 4) begin
        break;
      end
      rst_n = control[0];
      halted = control[1];
      word_valid = control[2];
      kp = control[15:8];
      eye_window = control[20:16];
      #1 clk = 1'b1;
      #1 $fwrite(response, "%0d %h %0d %h %h %h %0d %0d %0d %h %h\n",
                 perr_valid, perr_value, dec_valid, dec_count, dec_bits, dec_phase,
                 dec_slip, slip_count, eye_update, eye_margin, phase);
      #1 clk = 1'b0;
      cycles = cycles + 1;
    end
    $fclose(response);
    $display("simulated %0d cycles", cycles);
    $finish;
  end

endmodule
