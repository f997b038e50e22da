// Command parser and top registers

module command_parser
  import cdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ready_rst_n,

  // command stream pins
  input  logic                                cmd_valid,
  input  logic [63:0]                         cmd_data,
  output logic                                cmd_ready,

  // top registers
  output logic                                hold,
  output logic [ACC_BITS-1:0]                 freq_init,
  output logic                                freq_load,
  output logic [7:0]                          ki,
  output logic [7:0]                          lane_map,
  output logic [LANES-1:0][6:0]               deskew,
  output logic [LANES-1:0]                    lane_changed,
  output logic [63:0]                         pattern,
  output logic [63:0]                         mask,
  output logic [9:0]                          pre_trigger,
  output logic                                capture_arm,
  output logic                                capture_force,
  output logic                                capture_abort,
  output logic [LANES-1:0]                    realign_clear,

  // status sources
  input  logic [1:0]                          capture_state,
  input  logic [9:0]                          trigger_address,
  input  logic [LANES-1:0]                    running,
  input  logic [LANES-1:0]                    included,
  input  logic [LANES-1:0]                    realign,
  input  logic [ACC_BITS-1:0]                 freq_word,

  // lane configuration bus
  output logic [LANES-1:0]                    cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]            cfg_addr,
  output logic [CFG_DATA_BITS-1:0]            cfg_data,
  output logic [CFG_ADDR_BITS-1:0]            stat_addr,
  input  logic [LANES-1:0][CFG_DATA_BITS-1:0] stat_data,

  // replies
  output logic                                reply_valid,
  output logic [31:0]                         reply_tag,
  output logic [31:0]                         reply_value,
  input  logic                                reply_ready,
  input  logic                                reply_sent
);

  localparam int READ_DELAY = 6;
  localparam int REPLY_DEPTH = 4;

  logic                   pin_valid;
  logic [63:0]            pin_word;
  logic                   pin_ready;
  logic                   beat;
  logic [3:0]             opcode;
  logic [1:0]             lane;
  logic [7:0]             address;
  logic [31:0]            data;
  logic                   is_read;
  logic                   write_top;
  logic                   write_lane;
  logic                   issue;
  logic [2:0]             outstanding;
  logic                   ready_held;
  logic [2:0]             outstanding_next;
  logic                   reply_pop;

  logic [READ_DELAY:1]    read_valid;
  logic [READ_DELAY:1]    read_lane;
  logic [READ_DELAY:1][1:0] read_physical;
  logic [READ_DELAY:1][3:0] read_address;
  logic [READ_DELAY:1][1:0] read_slot;
  logic                   late_read;
  logic [31:0]            register_value;
  logic [31:0]            status_value;
  logic [31:0]            read_value;

  logic [REPLY_DEPTH-1:0][31:0] reply_tags;
  logic [REPLY_DEPTH-1:0][31:0] reply_values;
  logic [REPLY_DEPTH-1:0] reply_done;
  logic [1:0]             alloc_pointer;
  logic [1:0]             head_pointer;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= cmd_valid;
      pin_ready <= cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_word <= cmd_data;
  end

  assign beat = pin_valid && pin_ready;

  // Every command is taken from the pin register in the cycle after it is accepted, so no
  // buffer is needed behind it. Ready counts the replies pending and one possible read on
  // the pins now, so that no more than four replies are ever pending.
  assign opcode = pin_word[63:60];
  assign lane = pin_word[57:56];
  assign address = pin_word[55:48];
  assign data = pin_word[31:0];
  assign is_read = (opcode == OP_READ_TOP) || (opcode == OP_READ_LANE);
  assign outstanding_next = outstanding + 3'(issue) - 3'(reply_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // ready_rst_n is the reset synchronizer's output, and rst_n the same a cycle later. Ready
  // falls with ready_rst_n, so it is 0 in the cycle before each edge at which rst_n clears
  // the pin register, and no command is accepted at such an edge. The first edge that sees
  // ready_rst_n high is the last edge of the logic's reset, which empties the reply count,
  // so ready rises there and the first command after a reset is accepted at the next edge.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_held <= 1'b0;
    end else if (!rst_n) begin
      ready_held <= 1'b1;
    end else begin
      ready_held <= (outstanding_next + 3'(cmd_ready)) < 3'(REPLY_DEPTH);
    end
  end

  assign cmd_ready = ready_held && ready_rst_n;

  // decode
  assign write_top = beat && (opcode == OP_WRITE_TOP);
  assign write_lane = beat && (opcode == OP_WRITE_LANE);
  assign issue = beat && is_read;

  // write the top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      freq_init <= 32'h0334_8348;
      ki <= 8'd16;
      lane_map <= 8'hE4;
      deskew <= '0;
      pattern <= '0;
      mask <= '0;
      pre_trigger <= 10'd512;
    end else if (write_top) begin
      case (address)
        TOP_CONTROL: hold <= data[0];
        TOP_FREQ_INIT: freq_init <= data;
        TOP_KI: ki <= data[7:0];
        TOP_LANE_MAP: lane_map <= data[7:0];
        TOP_DESKEW0, TOP_DESKEW1, TOP_DESKEW2, TOP_DESKEW3: begin
          deskew[address[1:0]] <= (data[6:0] > 7'd64) ? 7'd64 : data[6:0];
        end
        TOP_PATTERN_LOW: pattern[31:0] <= data;
        TOP_PATTERN_HIGH: pattern[63:32] <= data;
        TOP_MASK_LOW: mask[31:0] <= data;
        TOP_MASK_HIGH: mask[63:32] <= data;
        TOP_PRE_TRIGGER: pre_trigger <= data[9:0];
        default: ;
      endcase
    end
  end

  // Flag each lane whose map entry or deskew a write changes, in the cycle that the new
  // value appears, so that the crossbar's loop starts from a flop rather than a compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_changed <= '0;
    end else begin
      for (int index = 0; index < LANES; index++) begin
        lane_changed[index] <= write_top
          && (((address == TOP_LANE_MAP) && (data[2*index+:2] != lane_map[2*index+:2]))
           || ((address[7:2] == TOP_DESKEW0[7:2]) && (address[1:0] == 2'(index))
               && (((data[6:0] > 7'd64) ? 7'd64 : data[6:0]) != deskew[index])));
      end
    end
  end

  // raise the one-cycle requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq_load <= 1'b0;
      capture_arm <= 1'b0;
      capture_force <= 1'b0;
      capture_abort <= 1'b0;
      realign_clear <= '0;
      cfg_valid <= '0;
    end else begin
      freq_load <= write_top && (address == TOP_FREQ_INIT);
      capture_arm <= write_top && (address == TOP_CAPTURE) && (data == 32'd0);
      capture_force <= write_top && (address == TOP_CAPTURE) && (data == 32'd1);
      capture_abort <= write_top && (address == TOP_CAPTURE) && (data == 32'd2);
      realign_clear <= (write_top && (address == TOP_REALIGN)) ? data[LANES-1:0] : '0;
      for (int index = 0; index < LANES; index++) begin
        cfg_valid[index] <= write_lane && (lane == 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_lane) begin
      cfg_addr <= pin_word[51:48];
      cfg_data <= data;
    end
  end

  // Reads travel a fixed delay, so that top and lane replies return in command order. A
  // register value is taken when the read issues, so no later write reaches it. Status values
  // and lane reads are taken at the end of the delay, after every earlier write has acted. The
  // lane address leaves a cycle after a lane write would, for the same reason.
  assign late_read = (opcode == OP_READ_LANE) || (address[7:2] == TOP_STATUS[7:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_DELAY-1:1], issue && late_read};
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= {read_lane[READ_DELAY-1:1], opcode == OP_READ_LANE};
    read_physical <= {read_physical[READ_DELAY-1:1], lane};
    read_address <= {read_address[READ_DELAY-1:1], address[3:0]};
    read_slot <= {read_slot[READ_DELAY-1:1], alloc_pointer};
  end

  always_ff @(posedge clk) begin
    if (read_valid[1] && read_lane[1]) begin
      stat_addr <= read_address[1];
    end
  end

  // select a top register
  always_comb begin
    case (address)
      TOP_CONTROL: register_value = {31'd0, hold};
      TOP_FREQ_INIT: register_value = freq_init;
      TOP_KI: register_value = {24'd0, ki};
      TOP_LANE_MAP: register_value = {24'd0, lane_map};
      TOP_DESKEW0, TOP_DESKEW1, TOP_DESKEW2, TOP_DESKEW3: begin
        register_value = {25'd0, deskew[address[1:0]]};
      end
      TOP_PATTERN_LOW: register_value = pattern[31:0];
      TOP_PATTERN_HIGH: register_value = pattern[63:32];
      TOP_MASK_LOW: register_value = mask[31:0];
      TOP_MASK_HIGH: register_value = mask[63:32];
      TOP_PRE_TRIGGER: register_value = {22'd0, pre_trigger};
      TOP_ID: register_value = {DESIGN_ID[31:8], 8'(DECISION_SLOTS)};
      default: register_value = 32'd0;
    endcase
  end

  // select a status value
  always_comb begin
    case (read_address[READ_DELAY])
      TOP_STATUS[3:0]: status_value = {16'd0, realign, included, running, 2'd0, capture_state};
      TOP_FREQ_WORD[3:0]: status_value = freq_word;
      TOP_TRIGGER_ADDRESS[3:0]: status_value = {22'd0, trigger_address};
      TOP_REALIGN[3:0]: status_value = {28'd0, realign};
      default: status_value = 32'd0;
    endcase
  end

  assign read_value = read_lane[READ_DELAY] ? stat_data[read_physical[READ_DELAY]] : status_value;

  // Reply slots are taken in command order when a read issues, and a late read fills its
  // slot when its value arrives, so the tag need not travel with the read.
  assign reply_valid = reply_done[head_pointer];
  assign reply_tag = reply_tags[head_pointer];
  assign reply_value = reply_values[head_pointer];
  assign reply_pop = reply_valid && reply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_done <= '0;
      alloc_pointer <= 2'd0;
      head_pointer <= 2'd0;
    end else begin
      if (issue) begin
        alloc_pointer <= alloc_pointer + 2'd1;
        reply_done[alloc_pointer] <= !late_read;
      end
      if (read_valid[READ_DELAY]) begin
        reply_done[read_slot[READ_DELAY]] <= 1'b1;
      end
      if (reply_pop) begin
        reply_done[head_pointer] <= 1'b0;
        head_pointer <= head_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reply_tags[alloc_pointer] <= pin_word[63:32];
      reply_values[alloc_pointer] <= register_value;
    end
    if (read_valid[READ_DELAY]) begin
      reply_values[read_slot[READ_DELAY]] <= read_value;
    end
  end

endmodule
