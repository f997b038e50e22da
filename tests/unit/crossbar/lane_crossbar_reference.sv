// Lane crossbar equivalence reference

module lane_crossbar_reference
  import cdr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // configuration
  input  logic [7:0]                           lane_map,
  input  logic [LANES-1:0][6:0]                deskew,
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
  localparam logic [FILL_BITS-1:0] COMMON_MAX = 8'(SLOT_MAX);

  // mapped decisions
  logic [LANES-1:0]                     x_valid;
  logic [LANES-1:0]                     x_running;
  logic [COUNT_BITS-1:0]                x_count [LANES];
  logic [DECISION_SLOTS-1:0]            x_bits [LANES];
  logic [PHASE_BITS-1:0]                x_phase [LANES];
  logic [LANES-1:0]                     x_slip;
  logic [1:0]                           map_copy [LANES];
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

  // bit buffers
  logic [BUFFER_BITS-1:0]               buffer_bits [LANES];
  logic [BUFFER_BITS-1:0]               buffer_start [LANES];
  logic [BUFFER_BITS-1:0]               buffer_slip [LANES];
  logic [PHASE_BITS-1:0]                bit_phase [LANES][BUFFER_BITS];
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
  logic [LANES-1:0]                     leave;
  logic [LANES-1:0]                     active;
  logic [LANES-1:0]                     full;
  logic [LANES-1:0]                     fed;
  logic [LANES-1:0]                     fed_before;
  logic [LANES-1:0]                     starving;
  logic [LANES-1:0]                     supplied;
  logic [LANES-1:0]                     ahead;
  logic [LANES-1:0]                     dropped;
  logic [LANES-1:0]                     kept;
  logic [LANES-1:0]                     minimum;
  logic [LANES-1:0]                     joining;
  logic [LANES-1:0]                     trimming;
  logic [LANES-1:0]                     advancing;
  logic [FILL_BITS-1:0]                 landed [LANES];
  logic [FILL_BITS-1:0]                 discard [LANES];
  logic [FILL_BITS-1:0]                 step [LANES];
  logic [2:0]                           supplied_count;
  logic [2:0]                           ahead_count;
  logic                                 near;
  logic signed [FILL_BITS:0]            smallest_supplied;
  logic [FILL_BITS-1:0]                 smallest;
  logic [31:0]                          cycle;
  logic [31:0]                          join_cycle [LANES];
  logic                                 have_oldest;
  logic [1:0]                           oldest_lane;
  logic [FILL_BITS-1:0]                 common;

  // reference of the joins
  logic [LANES-1:0]                     stream_valid;
  logic [LANES-1:0]                     stream_running;
  logic [LANES-1:0]                     stream_landing;
  logic [COUNT_BITS-1:0]                stream_count [LANES];
  logic [COUNT_BITS-1:0]                stream_landed [LANES];
  logic                                 reference_valid;
  logic [1:0]                           reference_lane;
  logic signed [FILL_BITS+1:0]          reference_count;
  logic                                 holds;
  logic                                 counted;
  logic signed [FILL_BITS+1:0]          join_count [LANES];
  logic signed [FILL_BITS+1:0]          target [LANES];
  logic                                 reference_passed;
  logic                                 middle_valid;
  logic signed [FILL_BITS+1:0]          middle;
  logic                                 have_member;
  int                                   lowest;
  int                                   highest;
  int                                   next_count;
  logic                                 have_first;
  logic [1:0]                           first_lane;

  // reads
  logic [LANES*POINTER_BITS-1:0]        r_bits_position;
  logic [LANES*POINTER_BITS-1:0]        r_start_position;
  logic [LANES*POINTER_BITS-1:0]        r_slip_position;
  logic [LANES*POINTER_BITS-1:0]        r_phase_position;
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
  logic [3:0]                           first_offset [LANES];
  logic [PHASE_BITS-1:0]                first_phase [LANES];

  // read bits on their way into the entry
  logic [LANES-1:0]                     s_included;
  logic [LANES-1:0]                     s_joined;
  logic [3:0]                           s_count;
  logic [SLOT_MAX-1:0]                  s_bits [LANES];
  logic [SLOT_MAX-1:0]                  s_starts [LANES];
  logic [SLOT_MAX-1:0]                  s_slips [LANES];
  logic [3:0]                           s_offset [LANES];
  logic [PHASE_BITS-1:0]                s_phase [LANES];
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

  // decided bits of each physical lane, in step with the mapped words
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
        map_copy[lane] <= 2'(lane);
        deskew_copy[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        map_copy[lane] <= lane_map[2*lane+:2];
        deskew_copy[lane] <= deskew[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      changed[lane] = (map_copy[lane] != lane_map[2*lane+:2]) || (deskew_copy[lane] != deskew[lane]);
    end
  end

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

  // place each word at its byte in the circular buffer, with its first bit marked and its phase there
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
      if (w_valid[lane] && w_count[lane] != '0) begin
        bit_phase[lane][w_position[lane]] <= w_phase[lane];
      end
    end
  end

  // find the lanes that stay in the common advance
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      available[lane] = signed'({1'b0, fill[lane]}) - signed'(9'(deskew_copy[lane]));
      active[lane] = included[lane] && !leave[lane];
      full[lane] = active[lane] && (fill[lane] > NEAR_FILL);
    end
  end

  assign near = |full;

  // a lane starves after two cycles running without decided bits, up to this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fed <= '0;
      fed_before <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        fed[lane] <= w_valid[lane] && (w_count[lane] != '0);
      end
      fed_before <= fed;
    end
  end

  always_comb begin
    supplied_count = '0;
    smallest_supplied = 9'sd255;
    for (int lane = 0; lane < LANES; lane++) begin
      starving[lane] = active[lane] && !fed[lane] && (!(w_valid[lane] && (w_count[lane] != '0)) || !fed_before[lane]);
      supplied[lane] = active[lane] && !starving[lane];
      supplied_count = supplied_count + 3'(supplied[lane]);
      if (supplied[lane] && available[lane] < smallest_supplied) begin
        smallest_supplied = available[lane];
      end
    end
  end

  // a supplied lane is ahead when its count leads the smallest supplied count by more than 40
  always_comb begin
    ahead_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ahead[lane] = supplied[lane] && (int'(available[lane]) - int'(smallest_supplied) > 40);
      ahead_count = ahead_count + 3'(ahead[lane]);
    end
  end

  // With an overflow near, the starving lanes are left out, and of the supplied lanes the
  // others if the lanes ahead are at least as many, else the lanes ahead.
  always_comb begin
    if (!near) begin
      dropped = '0;
    end else if (2 * int'(ahead_count) >= int'(supplied_count)) begin
      dropped = starving | (supplied & ~ahead);
    end else begin
      dropped = starving | ahead;
    end
  end

  assign kept = active & ~dropped;

  // take the smallest available count of the kept lanes, comparing all pairs at once
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      minimum[lane] = kept[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          minimum[lane] = minimum[lane] && !(kept[other] && (available[other] <= available[lane]));
        end else if (other > lane) begin
          minimum[lane] = minimum[lane] && !(kept[other] && (available[other] < available[lane]));
        end
      end
    end
    smallest = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (minimum[lane]) begin
        smallest = available[lane][FILL_BITS-1:0];
      end
    end
  end

  // The reference lane counts in the common count as an included lane would while the
  // reference holds and no overflow is near, its count taken as 0 when below.
  assign counted = holds && !near;

  always_comb begin
    common = (smallest > COMMON_MAX) ? COMMON_MAX : smallest;
    if (counted && int'(reference_count) < int'(common)) begin
      common = (reference_count < 0) ? '0 : FILL_BITS'(reference_count);
    end
  end

  // the cycle of each lane's last join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        join_cycle[lane] <= '0;
      end
    end else begin
      cycle <= cycle + 32'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (joining[lane]) begin
          join_cycle[lane] <= cycle;
        end
      end
    end
  end

  // the kept lane that joined first, the lower index on a tie
  always_comb begin
    have_oldest = 1'b0;
    oldest_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (kept[lane] && (!have_oldest || join_cycle[lane] < join_cycle[oldest_lane])) begin
        have_oldest = 1'b1;
        oldest_lane = 2'(lane);
      end
    end
  end

  // The reference count follows the reference lane's own bits, whether or not a lane on it
  // is included. It holds while that lane runs and stays within 40 of the oldest kept
  // lane's count.
  assign holds = reference_valid && stream_running[reference_lane] && have_oldest
                 && (int'(reference_count) - int'(available[oldest_lane]) <= 40)
                 && (int'(available[oldest_lane]) - int'(reference_count) <= 40);

  // Join a filling lane once its count reaches the reference count, while that holds, is
  // at least the common count and with the joining lane's deskew is at most 104, dropping
  // its oldest bits beyond it; with no lane kept, at a count of 0. An empty lane waits for
  // its first word, because a lane that joined before its decisions arrive would stall
  // the others by its pipeline delay. A filling lane keeps its newest 116 bits rather than
  // 128, so that the word landing in a join cycle never wraps onto the bits being read.
  // Once the reference has passed, a lane that is not on the reference lane's physical lane
  // joins at the middle of the counts in step, taken in the last cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      target[lane] = (!reference_passed || !middle_valid || lane_map[2*lane+:2] == reference_lane)
                     ? reference_count : middle;
      join_count[lane] = (kept == '0) ? '0 : target[lane];
      landed[lane] = w_valid[lane] ? FILL_BITS'(w_count[lane]) : '0;
      joining[lane] = !included[lane] && !leave[lane] && (fill[lane] != '0)
                      && ((kept == '0)
                          || (holds && int'(target[lane]) >= int'(common)
                              && int'(target[lane]) + int'(deskew_copy[lane]) <= 104))
                      && (int'(available[lane]) >= int'(join_count[lane]));
      trimming[lane] = !included[lane] && !leave[lane] && !joining[lane]
                       && (fill[lane] + landed[lane] > FILLING_MAX);
      advancing[lane] = kept[lane] || joining[lane];
      if (joining[lane]) begin
        discard[lane] = FILL_BITS'(int'(available[lane]) - int'(join_count[lane]));
      end else if (trimming[lane]) begin
        discard[lane] = fill[lane] + landed[lane] - FILLING_MAX;
      end else if (dropped[lane]) begin
        discard[lane] = fill[lane];
      end else begin
        discard[lane] = '0;
      end
      step[lane] = advancing[lane] ? common : '0;
    end
    have_first = 1'b0;
    first_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (joining[lane]) begin
        have_first = 1'b1;
        first_lane = 2'(lane);
      end
    end
  end

  // Carry the reference count on the reference lane's bits. When it no longer holds, it
  // passes to the oldest kept lane, and with no lane kept to the first lane that joins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      reference_passed <= 1'b0;
      reference_lane <= '0;
      reference_count <= '0;
    end else if (kept == '0) begin
      reference_valid <= have_first;
      reference_passed <= 1'b0;
      reference_lane <= lane_map[2*first_lane+:2];
      reference_count <= have_first ? (FILL_BITS+2)'(landed[first_lane]) : '0;
    end else if (holds) begin
      reference_count <= reference_count
                         + (stream_landing[reference_lane] ? (FILL_BITS+2)'(stream_landed[reference_lane]) : '0)
                         - (FILL_BITS+2)'(common);
    end else begin
      reference_valid <= 1'b1;
      reference_passed <= 1'b1;
      reference_lane <= lane_map[2*oldest_lane+:2];
      reference_count <= (FILL_BITS+2)'(available[oldest_lane]) + (FILL_BITS+2)'(landed[oldest_lane])
                         - (FILL_BITS+2)'(common);
    end
  end

  // the middle of the next counts of the kept lanes and, while it holds, of m
  always_comb begin
    have_member = 1'b0;
    lowest = 0;
    highest = 0;
    for (int index = 0; index <= LANES; index++) begin
      if (index < LANES ? kept[index] : holds) begin
        if (index < LANES) begin
          next_count = int'(available[index]) + int'(landed[index]) - int'(common);
        end else begin
          next_count = int'(reference_count) - int'(common)
                       + (stream_landing[reference_lane] ? int'(stream_landed[reference_lane]) : 0);
        end
        lowest = (!have_member || next_count < lowest) ? next_count : lowest;
        highest = (!have_member || next_count > highest) ? next_count : highest;
        have_member = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle <= '0;
    end else begin
      middle_valid <= have_member;
      middle <= (FILL_BITS+2)'((lowest + highest) >>> 1);
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
        fill[lane] <= '0;
      end
      included <= '0;
      realign <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (x_valid[lane] && !leave[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + POINTER_BITS'(x_count[lane]);
        end
        if (leave[lane]) begin
          read_pointer[lane] <= write_pointer[lane];
          fill[lane] <= '0;
        end else begin
          read_pointer[lane] <= read_pointer[lane] + POINTER_BITS'(discard[lane] + step[lane]);
          fill[lane] <= fill[lane] + landed[lane] - discard[lane] - step[lane];
        end
      end
      included <= advancing;
      realign <= (realign & ~realign_clear) | joining;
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
      r_count <= common[3:0];
    end
  end

  // register the read position of each buffer
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      r_bits_position[POINTER_BITS*lane+:POINTER_BITS] <= read_pointer[lane] + POINTER_BITS'(discard[lane]);
      r_start_position[POINTER_BITS*lane+:POINTER_BITS] <= read_pointer[lane] + POINTER_BITS'(discard[lane]);
      r_slip_position[POINTER_BITS*lane+:POINTER_BITS] <= read_pointer[lane] + POINTER_BITS'(discard[lane]);
      r_phase_position[POINTER_BITS*lane+:POINTER_BITS] <= read_pointer[lane] + POINTER_BITS'(discard[lane]);
    end
  end

  // Read the common count of bits, a byte-aligned window first, then the bit within the byte.
  // The phase of the first word start is taken in the same cycle, before the next word lands.
  assign r_mask = SLOT_MAX'((13'd1 << r_count) - 13'd1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_bits[lane] = PLACE_BITS'({buffer_bits[lane], buffer_bits[lane]} >> {r_bits_position[POINTER_BITS*lane+3+:4], 3'd0});
      window_start[lane] = PLACE_BITS'({buffer_start[lane], buffer_start[lane]} >> {r_start_position[POINTER_BITS*lane+3+:4], 3'd0});
      window_slip[lane] = PLACE_BITS'({buffer_slip[lane], buffer_slip[lane]} >> {r_slip_position[POINTER_BITS*lane+3+:4], 3'd0});
      read_bits[lane] = SLOT_MAX'(window_bits[lane] >> r_bits_position[POINTER_BITS*lane+:3]) & r_mask;
      read_starts[lane] = SLOT_MAX'(window_start[lane] >> r_start_position[POINTER_BITS*lane+:3]) & r_mask;
      read_slips[lane] = SLOT_MAX'(window_slip[lane] >> r_slip_position[POINTER_BITS*lane+:3]) & r_mask;
      first_offset[lane] = '0;
      for (int index = SLOT_MAX - 1; index >= 0; index--) begin
        if (read_starts[lane][index]) begin
          first_offset[lane] = 4'(index);
        end
      end
      first_phase[lane] = bit_phase[lane][7'(r_phase_position[POINTER_BITS*lane+:POINTER_BITS] + 7'(first_offset[lane]))];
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
      s_starts[lane] <= read_starts[lane];
      s_slips[lane] <= read_slips[lane];
      s_offset[lane] <= first_offset[lane];
      s_phase[lane] <= first_phase[lane];
    end
  end

  // the first word start in the read bits gives the offset and the phase
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (s_included[lane]) begin
        field[lane] = {1'b1, s_joined[lane], |s_slips[lane], |s_starts[lane], s_offset[lane],
                       (|s_starts[lane]) ? s_phase[lane] : PHASE_BITS'(0), s_bits[lane]};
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
