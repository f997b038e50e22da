// Lane map and deskew crossbar

module lane_crossbar
  import cdr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // configuration
  input  logic [7:0]                           lane_map,
  input  logic [LANES-1:0][6:0]                deskew,
  input  logic [LANES-1:0]                     lane_changed,
  input  logic [LANES-1:0]                     realign_clear,

  // decisions of the physical lanes
  input  logic [LANES-1:0]                     dec_valid,
  input  logic [LANES-1:0][COUNT_BITS-1:0]     dec_count,
  input  logic [LANES-1:0][DECISION_SLOTS-1:0] dec_bits,
  input  logic [LANES-1:0][PHASE_BITS-1:0]     dec_phase,
  input  logic [LANES-1:0]                     dec_slip,
  input  logic [LANES-1:0]                     dec_running,

  // aligned entry, one per cycle
  output logic [CAPTURE_BITS-1:0]              entry,
  output logic [LANES-1:0]                     included,
  output logic [LANES-1:0]                     realign
);

  localparam int BUFFER_BITS = 128;
  localparam int POINTER_BITS = 7;
  localparam int FILL_BITS = 8;
  localparam int FIELD_BITS = 30;
  localparam int PLACE_BITS = 24;
  localparam int SELECT_BITS = 32;
  localparam logic [FILL_BITS-1:0] NEAR_FILL = 8'd104;
  localparam logic [FILL_BITS-1:0] FILLING_MAX = 8'd116;
  localparam logic signed [FILL_BITS+1:0] AHEAD_LEAD = 10'sd40;
  localparam logic [FILL_BITS-1:0] COMMON_MAX = 8'(SLOT_MAX);

  // mapped decisions
  logic [LANES-1:0]                     x_valid;
  logic [LANES-1:0]                     x_running;
  logic [COUNT_BITS-1:0]                x_count [LANES];
  logic [DECISION_SLOTS-1:0]            x_bits [LANES];
  logic [PHASE_BITS-1:0]                x_phase [LANES];
  logic [LANES-1:0]                     x_slip;
  logic [6:0]                           deskew_copy [LANES];
  logic [LANES-1:0]                     changed;

  // words on their way into the bit buffers
  logic [LANES-1:0]                     w_valid;
  logic [COUNT_BITS-1:0]                w_count [LANES];
  logic [POINTER_BITS-1:0]              w_position [LANES];
  logic [PLACE_BITS-1:0]                w_bits [LANES];
  logic [PLACE_BITS-1:0]                w_mask [LANES];
  logic [SELECT_BITS-1:0]               w_bits_wide [LANES];
  logic [SELECT_BITS-1:0]               w_mask_wide [LANES];
  logic [PHASE_BITS-1:0]                w_phase [LANES];
  logic [LANES-1:0]                     w_slip;
  logic [LANES-1:0]                     landing;
  logic [LANES-1:0]                     fed;
  logic [LANES-1:0]                     fed_before;
  logic [POINTER_BITS-1:0]              v_position [LANES];
  logic [PHASE_BITS-1:0]                v_phase [LANES];

  // bit buffers
  logic [BUFFER_BITS-1:0]               buffer_bits [LANES];
  logic [BUFFER_BITS-1:0]               buffer_start [LANES];
  logic [BUFFER_BITS-1:0]               buffer_slip [LANES];
  logic [PHASE_BITS-1:0]                start_phase [LANES][BUFFER_BITS];
  logic [3:0]                           byte_offset [LANES][BUFFER_BITS];
  logic [4:0]                           place_select [LANES][BUFFER_BITS];
  logic [BUFFER_BITS-1:0]               place_write [LANES];
  logic [BUFFER_BITS-1:0]               place_bit [LANES];
  logic [BUFFER_BITS-1:0]               place_start [LANES];
  logic [POINTER_BITS-1:0]              write_pointer [LANES];
  logic [POINTER_BITS-1:0]              read_pointer [LANES];
  logic [FILL_BITS-1:0]                 fill [LANES];

  // common advance
  logic signed [FILL_BITS:0]            available [LANES];
  logic [POINTER_BITS-1:0]              deskew_pointer [LANES];
  logic [LANES-1:0]                     leave;
  logic [LANES-1:0]                     active;
  logic [LANES-1:0]                     full;
  logic [LANES-1:0]                     starving;
  logic [LANES-1:0]                     supplied;
  logic signed [FILL_BITS+1:0]          lead [LANES][LANES];
  logic [LANES-1:0]                     ahead;
  logic [LANES-1:0]                     dropped;
  logic [LANES-1:0]                     kept;
  logic [LANES-1:0]                     minimum;
  logic [LANES-1:0]                     earlier [LANES];
  logic [LANES-1:0]                     oldest_kept;
  logic [LANES-1:0]                     fits;
  logic [LANES-1:0]                     reached;
  logic [LANES-1:0]                     joining;
  logic [LANES-1:0]                     advancing;
  logic [LANES-1:0]                     included_copy;
  logic [LANES-1:0]                     at_most [LANES];
  logic [3:0]                           capped [LANES];
  logic [FILL_BITS-1:0]                 join_excess [LANES][LANES];
  logic [FILL_BITS-1:0]                 landed [LANES];
  logic [FILL_BITS-1:0]                 fill_landed [LANES];
  logic [FILL_BITS-1:0]                 deskew_landed [LANES];
  logic signed [FILL_BITS:0]            available_landed [LANES];
  logic [FILL_BITS-1:0]                 candidate_fill [LANES][LANES];
  logic signed [FILL_BITS:0]            candidate_available [LANES][LANES];
  logic [POINTER_BITS-1:0]              candidate_pointer [LANES][LANES];
  logic [POINTER_BITS-1:0]              candidate_position [LANES][LANES];
  logic [FILL_BITS-1:0]                 advanced_fill [LANES];
  logic signed [FILL_BITS:0]            advanced_available [LANES];
  logic [POINTER_BITS-1:0]              advanced_pointer [LANES];
  logic [POINTER_BITS-1:0]              advanced_position [LANES];
  logic [FILL_BITS-1:0]                 held_fill [LANES];
  logic signed [FILL_BITS:0]            held_available [LANES];
  logic [FILL_BITS-1:0]                 fill_next [LANES];
  logic signed [FILL_BITS:0]            available_next [LANES];
  logic [POINTER_BITS-1:0]              read_next [LANES];
  logic [POINTER_BITS-1:0]              position_next [LANES];
  logic [2:0]                           supplied_count;
  logic [2:0]                           ahead_count;
  logic                                 ahead_most;
  logic                                 near;
  logic                                 none_kept;
  logic [3:0]                           common;

  // reference of the joins
  logic [LANES-1:0]                     stream_valid;
  logic [LANES-1:0]                     stream_running;
  logic [COUNT_BITS-1:0]                stream_count [LANES];
  logic [LANES-1:0]                     stream_landing;
  logic [COUNT_BITS-1:0]                stream_landed [LANES];
  logic                                 reference_valid;
  logic [1:0]                           reference_lane;
  logic signed [FILL_BITS:0]            reference_count;
  logic [FILL_BITS-1:0]                 reference_landed;
  logic signed [FILL_BITS+1:0]          spread [LANES];
  logic [LANES-1:0]                     near_reference;
  logic [LANES-1:0]                     oldest_active;
  logic [LANES-1:0]                     below;
  logic                                 counted;
  logic                                 reference_least;
  logic [3:0]                           capped_reference;
  logic [FILL_BITS-1:0]                 reference_excess [LANES];
  logic [FILL_BITS-1:0]                 reference_fill [LANES];
  logic signed [FILL_BITS:0]            reference_available [LANES];
  logic [POINTER_BITS-1:0]              reference_pointer [LANES];
  logic [POINTER_BITS-1:0]              reference_position [LANES];
  logic                                 reference_above;
  logic                                 holds;
  logic [LANES-1:0]                     first_joining;
  logic signed [FILL_BITS:0]            reference_candidate [LANES];
  logic signed [FILL_BITS:0]            held_reference;
  logic signed [FILL_BITS:0]            passed_reference;
  logic [1:0]                           passed_lane;
  logic signed [FILL_BITS:0]            first_reference;
  logic [1:0]                           first_lane;

  // middle of the counts in step, the target of joins once the reference has passed
  logic                                 reference_passed;
  logic signed [FILL_BITS+1:0]          member_count [LANES+1];
  logic [LANES:0]                       member;
  logic [LANES:0]                       no_greater [LANES+1];
  logic [LANES:0]                       lowest;
  logic [LANES:0]                       highest;
  logic signed [FILL_BITS+1:0]          pair_sum [LANES+1][LANES+1];
  logic signed [FILL_BITS+1:0]          middle_sum;
  logic signed [FILL_BITS+1:0]          middle_before;
  logic                                 middle_valid;
  logic signed [FILL_BITS:0]            middle;
  logic [LANES-1:0]                     joining_first;
  logic signed [FILL_BITS:0]            kept_available [LANES][LANES];
  logic                                 middle_above;
  logic [LANES-1:0]                     on_reference;
  logic signed [FILL_BITS:0]            target [LANES];
  logic [LANES-1:0]                     above;

  // reads
  logic [LANES*POINTER_BITS-1:0]        r_bits_position;
  logic [LANES*POINTER_BITS-1:0]        r_start_position;
  logic [LANES*POINTER_BITS-1:0]        r_slip_position;
  logic [LANES-1:0]                     r_included;
  logic [LANES-1:0]                     r_joined;
  logic [3:0]                           r_count;
  logic [SLOT_MAX-1:0]                  r_mask;
  logic [PLACE_BITS-1:0]                window_bits [LANES];
  logic [PLACE_BITS-1:0]                window_start [LANES];
  logic [PLACE_BITS-1:0]                window_slip [LANES];
  logic [SLOT_MAX-1:0]                  read_bits [LANES];
  logic [SLOT_MAX-1:0]                  read_starts [LANES];
  logic [SLOT_MAX-1:0]                  read_slips [LANES];
  logic [3:0]                           read_offset [LANES];

  // read bits on their way into the entry
  logic [LANES-1:0]                     s_included;
  logic [LANES-1:0]                     s_joined;
  logic [3:0]                           s_count;
  logic [SLOT_MAX-1:0]                  s_bits [LANES];
  logic [LANES-1:0]                     s_started;
  logic [LANES-1:0]                     s_slipped;
  logic [3:0]                           s_offset [LANES];
  logic [POINTER_BITS-1:0]              s_position [LANES];
  logic [POINTER_BITS-1:0]              start_index [LANES];
  logic [PHASE_BITS-1:0]                read_phase [LANES];
  logic [FIELD_BITS-1:0]                field [LANES];
  logic [3:0]                           entry_count;
  logic [FIELD_BITS-1:0]                entry_field [LANES];

  // map physical to logical lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= '0;
      x_running <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        x_valid[lane] <= dec_valid[lane_map[2*lane+:2]] && dec_running[lane_map[2*lane+:2]];
        x_running[lane] <= dec_running[lane_map[2*lane+:2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      x_count[lane] <= dec_count[lane_map[2*lane+:2]];
      x_bits[lane] <= dec_bits[lane_map[2*lane+:2]];
      x_phase[lane] <= dec_phase[lane_map[2*lane+:2]];
      x_slip[lane] <= dec_slip[lane_map[2*lane+:2]];
    end
  end

  // Count each physical lane's decided bits in step with the mapped words. The reference
  // of the joins runs on these, so that map and deskew writes never move it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
      stream_running <= '0;
      stream_landing <= '0;
    end else begin
      stream_valid <= dec_valid & dec_running;
      stream_running <= dec_running;
      stream_landing <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stream_count[lane] <= dec_count[lane];
      stream_landed[lane] <= stream_count[lane];
    end
  end

  // A map or deskew write empties the lanes that it changes. The mapped word already in
  // the pipeline belongs to the old setting and is dropped with the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        deskew_copy[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        deskew_copy[lane] <= deskew[lane];
      end
    end
  end

  assign changed = lane_changed;
  assign leave = changed | ~x_running;

  // shift each word to its bit position within a byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
    end else begin
      w_valid <= x_valid & ~leave;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      w_count[lane] <= x_count[lane];
      w_position[lane] <= write_pointer[lane];
      w_bits[lane] <= PLACE_BITS'(x_bits[lane]) << write_pointer[lane][2:0];
      w_mask[lane] <= ((PLACE_BITS'(1) << x_count[lane]) - PLACE_BITS'(1)) << write_pointer[lane][2:0];
      w_phase[lane] <= x_phase[lane];
      w_slip[lane] <= x_slip[lane];
    end
  end

  // place each word at its byte in the circular buffer, with its first bit marked
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      w_bits_wide[lane] = SELECT_BITS'(w_bits[lane]);
      w_mask_wide[lane] = SELECT_BITS'(w_mask[lane]);
      for (int position = 0; position < BUFFER_BITS; position++) begin
        byte_offset[lane][position] = 4'(position / 8) - w_position[lane][6:3];
        place_select[lane][position] = {byte_offset[lane][position][1:0], 3'(position % 8)};
        place_write[lane][position] = w_valid[lane] && (byte_offset[lane][position] < 4'd3)
                                      && w_mask_wide[lane][place_select[lane][position]];
        place_bit[lane][position] = w_bits_wide[lane][place_select[lane][position]];
        place_start[lane][position] = (w_position[lane] == 7'(position));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < BUFFER_BITS; position++) begin
        if (place_write[lane][position]) begin
          buffer_bits[lane][position] <= place_bit[lane][position];
          buffer_start[lane][position] <= place_start[lane][position];
          buffer_slip[lane][position] <= place_start[lane][position] && w_slip[lane];
        end
      end
    end
  end

  // mark the words that bring decided bits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      landing[lane] = w_valid[lane] && (w_count[lane] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fed <= '0;
      fed_before <= '0;
    end else begin
      fed <= landing;
      fed_before <= fed;
    end
  end

  // Store each word's phase at the position of its first bit, one cycle after its bits. The
  // phase is read a cycle after the bits, and a word landing next to a full buffer can start
  // on the first bit just read.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      v_position[lane] <= w_position[lane];
      v_phase[lane] <= w_phase[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < BUFFER_BITS; position++) begin
        if (fed[lane] && (v_position[lane] == 7'(position))) begin
          start_phase[lane][position] <= v_phase[lane];
        end
      end
    end
  end

  // find the lanes that stay in the common advance
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      active[lane] = included[lane] && !leave[lane];
      full[lane] = active[lane] && (fill[lane] > NEAR_FILL);
    end
  end

  assign near = |full;

  // A lane starves after two cycles running without decided bits, up to this cycle. A lane at
  // its rating idles for one cycle at most, while lanes in step can trail one another by
  // several words, so the counts alone cannot tell a starving lane.
  always_comb begin
    supplied_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      starving[lane] = active[lane] && !fed[lane] && (!landing[lane] || !fed_before[lane]);
      supplied[lane] = active[lane] && !starving[lane];
      supplied_count = supplied_count + 3'(supplied[lane]);
    end
  end

  // A supplied lane is ahead when its count leads the smallest count of the supplied lanes by
  // more than 40, which is the same as leading any one of them by that much.
  always_comb begin
    ahead_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ahead[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        lead[lane][other] = (FILL_BITS+2)'(available[lane]) - (FILL_BITS+2)'(available[other]);
        ahead[lane] = ahead[lane] || (supplied[other] && (lead[lane][other] > AHEAD_LEAD));
      end
      ahead[lane] = ahead[lane] && supplied[lane];
      ahead_count = ahead_count + 3'(ahead[lane]);
    end
  end

  // With an overflow near, leave out the starving lanes, however many, and of the supplied
  // lanes the others if the lanes ahead are at least as many, else the lanes ahead. Every
  // lane left out is emptied.
  assign ahead_most = {ahead_count, 1'b0} >= {1'b0, supplied_count};

  always_comb begin
    if (!near) begin
      dropped = '0;
    end else if (ahead_most) begin
      dropped = starving | (supplied & ~ahead);
    end else begin
      dropped = starving | ahead;
    end
  end

  assign kept = active & ~dropped;
  assign none_kept = ~|kept;

  // The reference lane counts in the common advance as an included lane would, while no
  // overflow is near and m lies within 40 of the oldest active lane's count, so that c
  // never passes m and a lane can always join at m. With no overflow near, the active lanes
  // are the kept ones, which keeps this test off the overflow rule's path.
  always_comb begin
    counted = 1'b0;
    reference_least = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      oldest_active[lane] = active[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          oldest_active[lane] = oldest_active[lane] && !(active[other] && earlier[other][lane]);
        end
      end
      spread[lane] = (FILL_BITS+2)'(reference_count) - (FILL_BITS+2)'(available[lane]);
      near_reference[lane] = (spread[lane] <= AHEAD_LEAD) && (spread[lane] >= -AHEAD_LEAD);
      below[lane] = (reference_count < available[lane]);
      counted = counted || (oldest_active[lane] && near_reference[lane]);
      reference_least = reference_least && (!active[lane] || below[lane]);
    end
    counted = counted && !near && reference_valid && stream_running[reference_lane];
    reference_least = reference_least && counted;
    if (reference_count[FILL_BITS]) begin
      capped_reference = '0;
    end else if (reference_count > signed'((FILL_BITS+1)'(COMMON_MAX))) begin
      capped_reference = 4'(COMMON_MAX);
    end else begin
      capped_reference = reference_count[3:0];
    end
  end

  // compare all pairs of available counts
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        at_most[other][lane] = (available[other] <= available[lane]);
      end
    end
  end

  // take the kept lane with the smallest count, the lower index on a tie, unless m is smaller
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      minimum[lane] = kept[lane] && !(counted && below[lane]);
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          minimum[lane] = minimum[lane] && !(kept[other] && at_most[other][lane]);
        end else if (other > lane) begin
          minimum[lane] = minimum[lane] && !(kept[other] && !at_most[lane][other]);
        end
      end
    end
  end

  // cap each count at 12, then select the common count
  always_comb begin
    common = {4{reference_least}} & capped_reference;
    for (int lane = 0; lane < LANES; lane++) begin
      capped[lane] = (available[lane][FILL_BITS-1:0] > COMMON_MAX) ? 4'(COMMON_MAX) : available[lane][3:0];
      common = common | ({4{minimum[lane]}} & capped[lane]);
    end
  end

  // Order the lanes by their last join. earlier[a][b] is set when lane a joined before
  // lane b, the lower index first when both joined in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          earlier[lane][other] <= (lane < other);
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (joining[lane] || joining[other]) begin
            earlier[lane][other] <= !joining[lane] || (joining[other] && (lane < other));
          end
        end
      end
    end
  end

  // take the kept lane that joined first
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      oldest_kept[lane] = kept[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          oldest_kept[lane] = oldest_kept[lane] && !(kept[other] && earlier[other][lane]);
        end
      end
    end
  end

  // The reference count m is the count that the reference lane's bits would give it in
  // the common advance, kept whether or not a logical lane on it is included. It holds
  // while that lane runs and m stays within 40 of the oldest kept lane's count, and it
  // must be at least the common count for a join, so that the joining lane's count is
  // never negative. The kept lanes' counts and m stand in for the common count there.
  always_comb begin
    reference_landed = stream_landing[reference_lane] ? FILL_BITS'(stream_landed[reference_lane]) : '0;
    reference_above = (reference_count >= signed'((FILL_BITS+1)'(COMMON_MAX))) || (counted && !reference_count[FILL_BITS]);
    holds = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      reference_above = reference_above || (kept[lane] && (available[lane] <= reference_count));
      holds = holds || (oldest_kept[lane] && near_reference[lane]);
    end
    holds = holds && reference_valid && stream_running[reference_lane];
  end

  // Once the reference has passed to another lane, m carries that lane's own join error, so
  // lanes join at the middle of the counts in step instead. A lane on the reference lane's
  // physical lane still joins at m, and before any pass every lane does.
  always_comb begin
    middle_above = (middle >= signed'((FILL_BITS+1)'(COMMON_MAX)))
                   || (counted && !middle[FILL_BITS] && (reference_count <= middle));
    for (int lane = 0; lane < LANES; lane++) begin
      middle_above = middle_above || (kept[lane] && (available[lane] <= middle));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      on_reference[lane] = !reference_passed || !middle_valid || (lane_map[2*lane+:2] == reference_lane);
      target[lane] = on_reference[lane] ? reference_count : middle;
      above[lane] = on_reference[lane] ? reference_above : middle_above;
      fits[lane] = (signed'((FILL_BITS+2)'(target[lane])) + signed'((FILL_BITS+2)'(deskew_copy[lane])))
                   <= signed'((FILL_BITS+2)'(NEAR_FILL));
    end
  end

  // Join a filling lane once its count reaches its target, dropping its oldest bits beyond
  // that, while the reference holds and the target + d(L) is at most 104, so that the lane
  // ends its join cycle with at most 116 bits. With no lane kept it joins at 0. An empty lane waits for
  // its first word, because a lane that joined before its decisions arrive would stall
  // the others by its pipeline delay.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      reached[lane] = (none_kept && !available[lane][FILL_BITS])
                      || (holds && above[lane] && fits[lane] && (available[lane] >= target[lane]));
      joining[lane] = !included[lane] && !leave[lane] && (fill[lane] != '0) && reached[lane];
      advancing[lane] = kept[lane] || joining[lane];
    end
  end

  // Form the next fill, count and pointers of an advancing lane for each lane that can be
  // the minimum. The bits of a lane end at the previous write pointer, so a joining lane
  // reads from that pointer less its deskew and its target.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        join_excess[lane][other] = target[lane][FILL_BITS-1:0] - FILL_BITS'(capped[other]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      landed[lane] = w_valid[lane] ? FILL_BITS'(w_count[lane]) : '0;
      fill_landed[lane] = fill[lane] + landed[lane];
      deskew_landed[lane] = FILL_BITS'(deskew_copy[lane]) + landed[lane];
      available_landed[lane] = available[lane] + signed'({1'b0, landed[lane]});
      for (int other = 0; other < LANES; other++) begin
        if (included_copy[lane]) begin
          candidate_fill[lane][other] = fill_landed[lane] - FILL_BITS'(capped[other]);
          candidate_available[lane][other] = available_landed[lane] - signed'((FILL_BITS+1)'(capped[other]));
          candidate_pointer[lane][other] = read_pointer[lane] + POINTER_BITS'(capped[other]);
          candidate_position[lane][other] = read_pointer[lane];
        end else begin
          candidate_fill[lane][other] = deskew_landed[lane] + join_excess[lane][other];
          candidate_available[lane][other] = signed'({1'b0, landed[lane]}) + signed'({1'b0, join_excess[lane][other]});
          candidate_pointer[lane][other] = deskew_pointer[lane] - join_excess[lane][other][POINTER_BITS-1:0];
          candidate_position[lane][other] = deskew_pointer[lane] - target[lane][POINTER_BITS-1:0];
        end
      end
    end
  end

  // the same, for a common count taken from m
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      reference_excess[lane] = target[lane][FILL_BITS-1:0] - FILL_BITS'(capped_reference);
      if (included_copy[lane]) begin
        reference_fill[lane] = fill_landed[lane] - FILL_BITS'(capped_reference);
        reference_available[lane] = available_landed[lane] - signed'((FILL_BITS+1)'(capped_reference));
        reference_pointer[lane] = read_pointer[lane] + POINTER_BITS'(capped_reference);
        reference_position[lane] = read_pointer[lane];
      end else begin
        reference_fill[lane] = deskew_landed[lane] + reference_excess[lane];
        reference_available[lane] = signed'({1'b0, landed[lane]}) + signed'({1'b0, reference_excess[lane]});
        reference_pointer[lane] = deskew_pointer[lane] - reference_excess[lane][POINTER_BITS-1:0];
        reference_position[lane] = deskew_pointer[lane] - target[lane][POINTER_BITS-1:0];
      end
    end
  end

  // select the advancing candidate by the one-hot minimum
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      advanced_fill[lane] = ({FILL_BITS{none_kept}} & deskew_landed[lane])
                            | ({FILL_BITS{reference_least}} & reference_fill[lane]);
      advanced_available[lane] = ({(FILL_BITS+1){none_kept}} & signed'({1'b0, landed[lane]}))
                                 | ({(FILL_BITS+1){reference_least}} & reference_available[lane]);
      advanced_pointer[lane] = ({POINTER_BITS{none_kept}} & deskew_pointer[lane])
                               | ({POINTER_BITS{reference_least}} & reference_pointer[lane]);
      advanced_position[lane] = ({POINTER_BITS{none_kept}} & deskew_pointer[lane])
                                | ({POINTER_BITS{reference_least}} & reference_position[lane]);
      for (int other = 0; other < LANES; other++) begin
        advanced_fill[lane] = advanced_fill[lane] | ({FILL_BITS{minimum[other]}} & candidate_fill[lane][other]);
        advanced_available[lane] = advanced_available[lane]
                                   | ({(FILL_BITS+1){minimum[other]}} & candidate_available[lane][other]);
        advanced_pointer[lane] = advanced_pointer[lane] | ({POINTER_BITS{minimum[other]}} & candidate_pointer[lane][other]);
        advanced_position[lane] = advanced_position[lane]
                                  | ({POINTER_BITS{minimum[other]}} & candidate_position[lane][other]);
      end
    end
  end

  // A dropped lane discards all it holds. A filling lane keeps its newest 116 bits rather
  // than 128, so that the word landing in a join cycle never wraps onto the bits being read.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (included_copy[lane]) begin
        held_fill[lane] = landed[lane];
        held_available[lane] = signed'({1'b0, landed[lane]}) - signed'(9'(deskew_copy[lane]));
      end else if (fill_landed[lane] > FILLING_MAX) begin
        held_fill[lane] = FILLING_MAX;
        held_available[lane] = signed'({1'b0, FILLING_MAX}) - signed'(9'(deskew_copy[lane]));
      end else begin
        held_fill[lane] = fill_landed[lane];
        held_available[lane] = available_landed[lane];
      end
    end
  end

  // Choose the next state of each lane. A lane that does not advance holds its read pointer,
  // because its bits are not read and the pointer is set afresh when it joins.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (leave[lane]) begin
        fill_next[lane] = '0;
        available_next[lane] = -signed'(9'(deskew[lane]));
        read_next[lane] = read_pointer[lane];
        position_next[lane] = read_pointer[lane];
      end else if (advancing[lane]) begin
        fill_next[lane] = advanced_fill[lane];
        available_next[lane] = advanced_available[lane];
        read_next[lane] = advanced_pointer[lane];
        position_next[lane] = advanced_position[lane];
      end else begin
        fill_next[lane] = held_fill[lane];
        available_next[lane] = held_available[lane];
        read_next[lane] = read_pointer[lane];
        position_next[lane] = read_pointer[lane];
      end
    end
  end

  // Carry m on the reference lane's bits. When it no longer holds, it passes to the oldest
  // kept lane with that lane's next count, and with no lane kept to the first lane that
  // joins at 0. A kept lane is included, so its next count is its available count with the
  // landed bits less the common count; and with no lane kept, holds is clear, so a lane
  // joins exactly when it is filling with a count of at least 0. Both are formed here
  // apart from the join, so that the reference does not wait for the join's targets.
  always_comb begin
    held_reference = {(FILL_BITS+1){reference_least}}
                     & (reference_count + signed'({1'b0, reference_landed}) - signed'((FILL_BITS+1)'(capped_reference)));
    passed_reference = '0;
    passed_lane = '0;
    first_reference = '0;
    first_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      joining_first[lane] = !included[lane] && !leave[lane] && (fill[lane] != '0) && !available[lane][FILL_BITS];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      first_joining[lane] = joining_first[lane];
      for (int other = 0; other < lane; other++) begin
        first_joining[lane] = first_joining[lane] && !joining_first[other];
      end
      reference_candidate[lane] = reference_count + signed'({1'b0, reference_landed})
                                  - signed'((FILL_BITS+1)'(capped[lane]));
      held_reference = held_reference | ({(FILL_BITS+1){minimum[lane]}} & reference_candidate[lane]);
      for (int other = 0; other < LANES; other++) begin
        kept_available[lane][other] = available_landed[lane] - signed'((FILL_BITS+1)'(capped[other]));
        passed_reference = passed_reference
                           | ({(FILL_BITS+1){oldest_kept[lane] && minimum[other]}} & kept_available[lane][other]);
      end
      passed_lane = passed_lane | ({2{oldest_kept[lane]}} & lane_map[2*lane+:2]);
      first_reference = first_reference | ({(FILL_BITS+1){first_joining[lane]}} & signed'({1'b0, landed[lane]}));
      first_lane = first_lane | ({2{first_joining[lane]}} & lane_map[2*lane+:2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      reference_passed <= 1'b0;
      reference_lane <= '0;
      reference_count <= '0;
    end else if (none_kept) begin
      reference_valid <= |joining_first;
      reference_passed <= 1'b0;
      reference_lane <= first_lane;
      reference_count <= first_reference;
    end else if (holds) begin
      reference_count <= held_reference;
    end else begin
      reference_valid <= 1'b1;
      reference_passed <= 1'b1;
      reference_lane <= passed_lane;
      reference_count <= passed_reference;
    end
  end

  // The counts in step are those of the lanes kept in the last cycle, and m if it held
  // then: each of them is its count before that cycle's advance with the landed bits, less
  // the common count of that cycle. Their middle is the middle of the lowest and highest
  // counts before the advance, the lower index first on a tie, less that common count, so
  // the comparisons and the sum of every pair are formed a cycle ahead from the registered
  // counts, the late kept flags select one pair, and the half sum is registered.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      member[lane] = kept[lane];
      member_count[lane] = (FILL_BITS+2)'(available_landed[lane]);
    end
    member[LANES] = holds;
    member_count[LANES] = (FILL_BITS+2)'(reference_count + signed'({1'b0, reference_landed}));
    for (int index = 0; index <= LANES; index++) begin
      for (int other = 0; other <= LANES; other++) begin
        no_greater[other][index] = (member_count[other] <= member_count[index]);
        if (other >= index) begin
          pair_sum[index][other] = member_count[index] + member_count[other];
        end else begin
          pair_sum[index][other] = pair_sum[other][index];
        end
      end
    end
    for (int index = 0; index <= LANES; index++) begin
      lowest[index] = member[index];
      highest[index] = member[index];
      for (int other = 0; other <= LANES; other++) begin
        if (other < index) begin
          lowest[index] = lowest[index] && !(member[other] && no_greater[other][index]);
          highest[index] = highest[index] && !(member[other] && no_greater[index][other]);
        end else if (other > index) begin
          lowest[index] = lowest[index] && !(member[other] && !no_greater[index][other]);
          highest[index] = highest[index] && !(member[other] && !no_greater[other][index]);
        end
      end
    end
    middle_sum = '0;
    for (int index = 0; index <= LANES; index++) begin
      for (int other = 0; other <= LANES; other++) begin
        middle_sum = middle_sum | ({(FILL_BITS+2){lowest[index] && highest[other]}} & pair_sum[index][other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_before <= '0;
    end else begin
      middle_valid <= !none_kept;
      middle_before <= middle_sum >>> 1;
    end
  end

  // r_count holds the last cycle's common count
  assign middle = (FILL_BITS+1)'(middle_before - signed'((FILL_BITS+2)'(r_count)));

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
        deskew_pointer[lane] <= '0;
        fill[lane] <= '0;
        available[lane] <= '0;
      end
      realign <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (x_valid[lane] && !leave[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + POINTER_BITS'(x_count[lane]);
        end
        read_pointer[lane] <= read_next[lane];
        deskew_pointer[lane] <= write_pointer[lane] - POINTER_BITS'(deskew[lane]);
        fill[lane] <= fill_next[lane];
        available[lane] <= available_next[lane];
      end
      realign <= (realign & ~realign_clear) | joining;
    end
  end

  // The candidate selects take their own copy of the included flags, so that the loop control
  // does not wait for a flop that drives several hundred inputs. The keep stops the merge.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      included <= '0;
      included_copy <= '0;
    end else begin
      included <= advancing;
      included_copy <= advancing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_included <= '0;
      r_joined <= '0;
      r_count <= '0;
    end else begin
      r_included <= advancing;
      r_joined <= joining;
      r_count <= common;
    end
  end

  // Each read position drives several hundred select inputs, so it is registered once for
  // each buffer. The keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      r_bits_position[POINTER_BITS*lane+:POINTER_BITS] <= position_next[lane];
      r_start_position[POINTER_BITS*lane+:POINTER_BITS] <= position_next[lane];
      r_slip_position[POINTER_BITS*lane+:POINTER_BITS] <= position_next[lane];
    end
  end

  // read the common count of bits, a byte-aligned window first, then the bit within the byte
  assign r_mask = SLOT_MAX'((13'd1 << r_count) - 13'd1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_bits[lane] = PLACE_BITS'({buffer_bits[lane], buffer_bits[lane]} >> {r_bits_position[POINTER_BITS*lane+3+:4], 3'd0});
      window_start[lane] = PLACE_BITS'({buffer_start[lane], buffer_start[lane]} >> {r_start_position[POINTER_BITS*lane+3+:4], 3'd0});
      window_slip[lane] = PLACE_BITS'({buffer_slip[lane], buffer_slip[lane]} >> {r_slip_position[POINTER_BITS*lane+3+:4], 3'd0});
      read_bits[lane] = SLOT_MAX'(window_bits[lane] >> r_bits_position[POINTER_BITS*lane+:3]) & r_mask;
      read_starts[lane] = SLOT_MAX'(window_start[lane] >> r_start_position[POINTER_BITS*lane+:3]) & r_mask;
      read_slips[lane] = SLOT_MAX'(window_slip[lane] >> r_slip_position[POINTER_BITS*lane+:3]) & r_mask;
    end
  end

  // find the first word start in the read bits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_offset[lane] = '0;
      for (int index = SLOT_MAX - 1; index >= 0; index--) begin
        if (read_starts[lane][index]) begin
          read_offset[lane] = 4'(index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_included <= '0;
      s_joined <= '0;
      s_count <= '0;
    end else begin
      s_included <= r_included;
      s_joined <= r_joined;
      s_count <= r_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s_bits[lane] <= read_bits[lane];
      s_started[lane] <= |read_starts[lane];
      s_slipped[lane] <= |read_slips[lane];
      s_offset[lane] <= read_offset[lane];
      s_position[lane] <= r_start_position[POINTER_BITS*lane+:POINTER_BITS];
    end
  end

  // take the phase stored at the first word start
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start_index[lane] = s_position[lane] + POINTER_BITS'(s_offset[lane]);
      read_phase[lane] = s_started[lane] ? start_phase[lane][start_index[lane]] : '0;
      if (s_included[lane]) begin
        field[lane] = {1'b1, s_joined[lane], s_slipped[lane], s_started[lane], s_offset[lane],
                       read_phase[lane], s_bits[lane]};
      end else begin
        field[lane] = '0;
      end
    end
  end

  // Register the entry. Only the count needs a reset, since no bit counts while it is 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= s_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry_field[lane] <= field[lane];
    end
  end

  assign entry = {4'd0, entry_count, entry_field[3], entry_field[2], entry_field[1], entry_field[0]};

endmodule
