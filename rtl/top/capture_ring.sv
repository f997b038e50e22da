// Capture ring and capture stream

module capture_ring
  import cdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    valid_rst_n,
  input  logic                    scan_en,

  // aligned entries and the pattern trigger
  input  logic [CAPTURE_BITS-1:0] entry,
  input  logic                    fire,

  // control
  input  logic                    capture_arm,
  input  logic                    capture_force,
  input  logic                    capture_abort,
  input  logic [9:0]              pre_trigger,
  output logic [1:0]              state,
  output logic [9:0]              trigger_address,

  // replies
  input  logic                    reply_valid,
  input  logic [31:0]             reply_tag,
  input  logic [31:0]             reply_value,
  output logic                    reply_ready,
  output logic                    reply_sent,

  // capture stream pins
  output logic                    cap_valid,
  output logic [CAPTURE_BITS-1:0] cap_data,
  input  logic                    cap_ready
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] READOUT = 2'd3;
  localparam int FIFO_DEPTH = 4;
  localparam int STORED_BITS = CAPTURE_BITS - 1;

  // control
  logic                    arm;
  logic                    force_trigger;
  logic                    abort;
  logic [1:0]              state_next;
  logic                    active;
  logic [9:0]              address;
  logic [9:0]              address_next;
  logic [9:0]              pre_count;
  logic                    pre_done;
  logic                    force_pending;
  logic [9:0]              last_address;
  logic                    take;
  logic                    writing;
  logic                    writing_next;
  logic                    reading;
  logic                    reading_next;
  logic [CAPTURE_BANKS-1:0] bank_enable;
  logic [10:0]             issued;
  logic                    returning;
  logic [1:0]              return_bank;

  // memories and clocks
  logic                    capture_clock;
  logic [CAPTURE_BANKS-1:0] bank_clock;
  logic [CAPTURE_BITS-1:0] read_data [CAPTURE_BANKS];
  logic [CAPTURE_BITS-1:0] capture_entry;

  // readout buffer
  logic [STORED_BITS-1:0]  fifo_data [FIFO_DEPTH];
  logic [2:0]              fifo_count;
  logic [2:0]              fifo_count_next;
  logic [1:0]              fifo_read;
  logic [1:0]              fifo_write;
  logic                    fifo_push;
  logic                    fifo_pop;

  // stream
  logic                    reply_fire;
  logic [CAPTURE_BITS-1:0] reply_data;
  logic                    reply_hold_valid;
  logic [CAPTURE_BITS-1:0] reply_hold_data;
  logic                    reply_next;
  logic                    capture_fire;
  logic                    skid_valid;
  logic [STORED_BITS-1:0]  skid_data;
  logic                    skid_keep;
  logic                    output_free;

  // Register the requests here, so that the gate ahead of the entry register is open in the
  // cycle before an arm takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      force_trigger <= 1'b0;
      abort <= 1'b0;
    end else begin
      arm <= capture_arm;
      force_trigger <= capture_force;
      abort <= capture_abort;
    end
  end

  // take a trigger once enough entries are written
  assign take = (state == ARMED) && pre_done && (fire || force_pending || force_trigger);

  // sequence capture and readout
  always_comb begin
    state_next = state;
    address_next = address + 10'(writing || reading);
    writing_next = 1'b0;
    reading_next = 1'b0;
    if (abort) begin
      state_next = IDLE;
    end else if (arm && (state != READOUT)) begin
      state_next = ARMED;
      address_next = '0;
      writing_next = 1'b1;
    end else begin
      case (state)
        ARMED: begin
          if (take && (~pre_count == 10'd0)) begin
            state_next = READOUT;
          end else if (take) begin
            state_next = TRIGGERED;
            writing_next = 1'b1;
          end else begin
            writing_next = 1'b1;
          end
        end
        TRIGGERED: begin
          if (address == last_address) begin
            state_next = READOUT;
          end else begin
            writing_next = 1'b1;
          end
        end
        READOUT: begin
          reading_next = !issued[10] && (fifo_count + 3'(returning) + 3'(reading) < 3'(FIFO_DEPTH));
          if (issued[10] && !reading && !returning && (fifo_count_next == 3'd0)) begin
            state_next = IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      active <= 1'b0;
      address <= '0;
      writing <= 1'b0;
      reading <= 1'b0;
      bank_enable <= '0;
      returning <= 1'b0;
      pre_count <= '0;
      pre_done <= 1'b0;
      force_pending <= 1'b0;
      last_address <= '0;
      trigger_address <= '0;
      issued <= '0;
    end else begin
      state <= state_next;
      active <= (state_next != IDLE) || capture_arm;
      address <= address_next;
      writing <= writing_next;
      reading <= reading_next;
      for (int bank = 0; bank < CAPTURE_BANKS; bank++) begin
        bank_enable[bank] <= (writing_next || reading_next) && (address_next[9:8] == 2'(bank));
      end
      returning <= reading && !abort;
      if (arm && (state != READOUT)) begin
        pre_count <= pre_trigger;
        pre_done <= (pre_trigger == 10'd0);
        force_pending <= force_trigger;
      end else if (take) begin
        force_pending <= 1'b0;
        trigger_address <= address;
        last_address <= address + ~pre_count;
      end else if (state == ARMED) begin
        pre_done <= pre_done || ({1'b0, address} + 11'd1 == {1'b0, pre_count});
        force_pending <= force_pending || force_trigger;
      end
      if (state != READOUT) begin
        issued <= '0;
      end else begin
        issued <= issued + 11'(reading_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= address[9:8];
  end

  // clock the capture path only while a capture or readout runs
  clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (active),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_entry <= entry;
  end

  // banks, each clocked only when accessed
  clock_gate u_gate_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clock[0])
  );

  clock_gate u_gate_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clock[1])
  );

  clock_gate u_gate_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clock[2])
  );

  clock_gate u_gate_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clock[3])
  );

  sram_1p_256x128 u_bank0 (
    .clk        (bank_clock[0]),
    .enable     (bank_enable[0]),
    .write      (writing),
    .address    (address[7:0]),
    .write_data (capture_entry),
    .read_data  (read_data[0])
  );

  sram_1p_256x128 u_bank1 (
    .clk        (bank_clock[1]),
    .enable     (bank_enable[1]),
    .write      (writing),
    .address    (address[7:0]),
    .write_data (capture_entry),
    .read_data  (read_data[1])
  );

  sram_1p_256x128 u_bank2 (
    .clk        (bank_clock[2]),
    .enable     (bank_enable[2]),
    .write      (writing),
    .address    (address[7:0]),
    .write_data (capture_entry),
    .read_data  (read_data[2])
  );

  sram_1p_256x128 u_bank3 (
    .clk        (bank_clock[3]),
    .enable     (bank_enable[3]),
    .write      (writing),
    .address    (address[7:0]),
    .write_data (capture_entry),
    .read_data  (read_data[3])
  );

  // Buffer the read data. A read issues only when its slot is free, counting the two reads
  // in flight, and an abort drops whatever is buffered.
  assign fifo_push = returning && !abort;
  assign fifo_count_next = abort ? 3'd0 : fifo_count + 3'(fifo_push) - 3'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      if (abort) begin
        fifo_read <= fifo_write;
      end else begin
        fifo_read <= fifo_read + 2'(fifo_pop);
        fifo_write <= fifo_write + 2'(fifo_push);
      end
    end
  end

  always_ff @(posedge capture_clock) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= read_data[return_bank][STORED_BITS-1:0];
    end
  end

  // Hold the output register while its beat waits for cap_ready. A reply and a capture beat
  // that arrive meanwhile wait in their own registers, so that both ready signals stay
  // registered and the reply still takes the next beat.
  assign reply_ready = !reply_hold_valid;
  assign reply_fire = reply_valid && !reply_hold_valid;
  assign reply_data = {1'b1, 31'd0, reply_tag, 32'd0, reply_value};
  assign capture_fire = !abort && (fifo_count != 3'd0) && !skid_valid;
  assign fifo_pop = capture_fire;
  assign output_free = !cap_valid || cap_ready;
  assign reply_next = reply_hold_valid || reply_fire;

  // An abort drops capture data in the skid register but never the beat on the pins.
  assign skid_keep = skid_valid && !abort;

  // count the replies that leave on the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_sent <= 1'b0;
    end else begin
      reply_sent <= cap_valid && cap_ready && cap_data[CAPTURE_BITS-1];
    end
  end

  // valid_rst_n is the reset synchronizer's output, a cycle ahead of rst_n, so that cap_valid
  // falls at the first edge that sees it low and is 0 in the cycle before each edge at which
  // rst_n resets the ring
  always_ff @(posedge clk) begin
    if (!rst_n || !valid_rst_n) begin
      cap_valid <= 1'b0;
    end else if (output_free) begin
      cap_valid <= reply_next || skid_keep || capture_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_hold_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      reply_hold_valid <= 1'b0;
      skid_valid <= reply_next && (skid_keep || capture_fire);
    end else begin
      reply_hold_valid <= reply_next;
      skid_valid <= skid_keep || capture_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (reply_hold_valid) begin
        cap_data <= reply_hold_data;
      end else if (reply_fire) begin
        cap_data <= reply_data;
      end else if (skid_valid) begin
        cap_data <= {1'b0, skid_data};
      end else begin
        cap_data <= {1'b0, fifo_data[fifo_read]};
      end
    end
    if (reply_fire) begin
      reply_hold_data <= reply_data;
    end
    if (capture_fire) begin
      skid_data <= fifo_data[fifo_read];
    end
  end

endmodule
