// Lane crossbar equivalence testbench

module tb_crossbar_equivalence;
  import cdr_pkg::*;

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic [7:0]                           lane_map = 8'hE4;
  logic [LANES-1:0][6:0]                deskew = '0;
  logic [LANES-1:0]                     lane_changed;
  logic [1:0]                           map_seen [LANES];
  logic [6:0]                           deskew_seen [LANES];
  logic [LANES-1:0]                     realign_clear = '0;
  logic [LANES-1:0]                     dec_valid = '0;
  logic [LANES-1:0][COUNT_BITS-1:0]     dec_count = '0;
  logic [LANES-1:0][DECISION_SLOTS-1:0] dec_bits = '0;
  logic [LANES-1:0][PHASE_BITS-1:0]     dec_phase = '0;
  logic [LANES-1:0]                     dec_slip = '0;
  logic [LANES-1:0]                     dec_running = '0;
  logic [CAPTURE_BITS-1:0]              entry;
  logic [LANES-1:0]                     included;
  logic [LANES-1:0]                     realign;
  logic [CAPTURE_BITS-1:0]              reference_entry;
  logic [LANES-1:0]                     reference_included;
  logic [LANES-1:0]                     reference_realign;

  lane_crossbar u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_map      (lane_map),
    .deskew        (deskew),
    .lane_changed  (lane_changed),
    .realign_clear (realign_clear),
    .dec_valid     (dec_valid),
    .dec_count     (dec_count),
    .dec_bits      (dec_bits),
    .dec_phase     (dec_phase),
    .dec_slip      (dec_slip),
    .dec_running   (dec_running),
    .entry         (entry),
    .included      (included),
    .realign       (realign)
  );

  lane_crossbar_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_map      (lane_map),
    .deskew        (deskew),
    .realign_clear (realign_clear),
    .dec_valid     (dec_valid),
    .dec_count     (dec_count),
    .dec_bits      (dec_bits),
    .dec_phase     (dec_phase),
    .dec_slip      (dec_slip),
    .dec_running   (dec_running),
    .entry         (reference_entry),
    .included      (reference_included),
    .realign       (reference_realign)
  );

  always #1 clk = ~clk;

  // Flag a changed map entry or deskew in the cycle that it appears, as the command
  // parser does for every write.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      map_seen[lane] <= rst_n ? lane_map[2*lane+:2] : 2'(lane);
      deskew_seen[lane] <= rst_n ? deskew[lane] : '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_changed[lane] = (map_seen[lane] != lane_map[2*lane+:2]) || (deskew_seen[lane] != deskew[lane]);
    end
  end

  // scenario of the current segment
  int          scenario;
  int          segment_left;
  int          valid_percent [LANES];
  int          count_low [LANES];
  int          count_high [LANES];
  int          stopped_left [LANES];
  int          reset_left;

  // run totals
  longint      cycles;
  longint      checked;
  longint      mismatches;
  longint      joins;
  longint      overflows;
  longint      starvations;
  longint      ahead_drops;
  longint      trims;
  longint      leaves;
  longint      full_advances;
  longint      overwrites;
  longint      resets;

  function automatic logic [7:0] random_permutation();
    int order [LANES];
    logic [7:0] map;
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    order.shuffle();
    for (int lane = 0; lane < LANES; lane++) begin
      map[2*lane+:2] = 2'(order[lane]);
    end
    return map;
  endfunction

  // The command parser limits every deskew to 64, so the crossbar never sees more.
  function automatic logic [6:0] random_deskew();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 20) begin
      return 7'd0;
    end else if (pick < 30) begin
      return 7'd64;
    end else if (pick < 40) begin
      return 7'($urandom_range(64, 56));
    end
    return 7'($urandom_range(64, 0));
  endfunction

  // choose the traffic of the next segment
  task automatic new_segment();
    int odd_lane;
    scenario = $urandom_range(5, 0);
    segment_left = $urandom_range(20000, 300);
    odd_lane = $urandom_range(LANES - 1, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      case (scenario)
        0: begin
          // steady traffic near the rating
          valid_percent[lane] = 94;
          count_low[lane] = 9;
          count_high[lane] = 10;
        end
        1: begin
          // one lane starves, the others fill until the overflow rule fires
          valid_percent[lane] = (lane == odd_lane) ? $urandom_range(20, 0) : 100;
          count_low[lane] = 8;
          count_high[lane] = 12;
        end
        2: begin
          // one lane runs ahead of the others
          valid_percent[lane] = 100;
          count_low[lane] = (lane == odd_lane) ? 12 : 7;
          count_high[lane] = (lane == odd_lane) ? 12 : 11;
        end
        3: begin
          // random rates and counts
          valid_percent[lane] = $urandom_range(100, 0);
          count_low[lane] = $urandom_range(12, 0);
          count_high[lane] = $urandom_range(12, count_low[lane]);
        end
        4: begin
          // short words with frequent stops
          valid_percent[lane] = $urandom_range(100, 50);
          count_low[lane] = 0;
          count_high[lane] = $urandom_range(12, 1);
        end
        default: begin
          // full words on every lane
          valid_percent[lane] = 100;
          count_low[lane] = 12;
          count_high[lane] = 12;
        end
      endcase
    end
  endtask

  // drive the inputs of the next cycle
  task automatic drive_cycle();
    if (segment_left == 0) begin
      new_segment();
    end
    segment_left--;

    // rare resets
    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(99999, 0) == 0) begin
      reset_left = $urandom_range(5, 1);
      resets++;
    end
    rst_n = (reset_left == 0);

    // rare map and deskew writes
    if ($urandom_range(4999, 0) == 0) begin
      lane_map = ($urandom_range(3, 0) == 0) ? 8'($urandom()) : random_permutation();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if ($urandom_range(2999, 0) == 0) begin
        deskew[lane] = random_deskew();
      end
    end

    // lanes that stop running for a while
    for (int lane = 0; lane < LANES; lane++) begin
      if (stopped_left[lane] > 0) begin
        stopped_left[lane]--;
      end else if ($urandom_range(2999, 0) == 0) begin
        stopped_left[lane] = $urandom_range(400, 1);
      end
      dec_running[lane] = (stopped_left[lane] == 0) || ($urandom_range(9, 0) == 0);
    end

    // words
    for (int lane = 0; lane < LANES; lane++) begin
      dec_valid[lane] = ($urandom_range(99, 0) < valid_percent[lane]);
      dec_count[lane] = COUNT_BITS'($urandom_range(count_high[lane], count_low[lane]));
      dec_bits[lane] = DECISION_SLOTS'($urandom());
      dec_phase[lane] = PHASE_BITS'($urandom());
      dec_slip[lane] = ($urandom_range(7, 0) == 0);
      realign_clear[lane] = ($urandom_range(199, 0) == 0);
    end
  endtask

  // count the cases that the reference takes at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      count_cases();
    end
  end

  task automatic count_cases();
    if (u_reference.joining != '0) begin
      joins++;
    end
    if (u_reference.near && (u_reference.dropped != '0)) begin
      overflows++;
    end
    if ((u_reference.dropped & u_reference.starving) != '0) begin
      starvations++;
    end
    if ((u_reference.dropped & u_reference.ahead) != '0) begin
      ahead_drops++;
    end
    if (u_reference.trimming != '0) begin
      trims++;
    end
    if ((u_reference.leave & u_reference.included) != '0) begin
      leaves++;
    end
    if (u_reference.common == 8'(SLOT_MAX)) begin
      full_advances++;
    end

    // a word landing on the bits being read of a lane that stays overwrites them
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_reference.kept[lane] && int'(u_reference.fill[lane]) + int'(u_reference.landed[lane]) > 128) begin
        overwrites++;
        if (overwrites <= 10) begin
          $display("OVERWRITE cycle %0d: lane %0d holds %0d bits and %0d land", cycles, lane,
                   u_reference.fill[lane], u_reference.landed[lane]);
        end
      end
    end
  endtask

  // compare every output
  task automatic compare_outputs();
    checked++;
    if (entry !== reference_entry || included !== reference_included || realign !== reference_realign) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH cycle %0d: entry %h included %b realign %b, reference entry %h included %b realign %b",
                 cycles, entry, included, realign, reference_entry, reference_included, reference_realign);
      end
    end
  endtask

  initial begin
    int seed;
    longint total;
    longint progress;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", total)) begin
      total = 2000000;
    end
    void'($urandom(seed));
    progress = (total >= 10) ? total / 10 : 1;
    $display("step seed %0d: %0d cycles", seed, total);
    for (int lane = 0; lane < LANES; lane++) begin
      deskew[lane] = random_deskew();
    end
    lane_map = random_permutation();
    new_segment();
    reset_left = 3;

    while (cycles < total && mismatches < 10) begin
      @(negedge clk);
      if (cycles > 0) begin
        compare_outputs();
      end
      drive_cycle();
      cycles++;
      if (cycles % progress == 0) begin
        $display("  cycle %0d: checked %0d, joins %0d, overflow drops %0d (starving %0d, ahead %0d), trims %0d, leaves %0d, full advances %0d, resets %0d",
                 cycles, checked, joins, overflows, starvations, ahead_drops, trims, leaves, full_advances, resets);
      end
    end

    // a run that never reaches a case has not tested it
    if (mismatches == 0 && (joins == 0 || overflows == 0 || starvations == 0 || ahead_drops == 0 || trims == 0
                            || leaves == 0 || full_advances == 0)) begin
      $display("FAIL seed %0d: a case was never reached", seed);
    end else if (overwrites != 0) begin
      $display("FAIL seed %0d: %0d overwrites of bits being read", seed, overwrites);
    end else if (mismatches != 0) begin
      $display("FAIL seed %0d: %0d mismatches in %0d cycles", seed, mismatches, checked);
    end else begin
      $display("PASS seed %0d: %0d cycles compared", seed, checked);
    end
    $finish;
  end

endmodule
