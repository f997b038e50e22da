// Elastic buffer

module elastic_buffer
  import cdr_pkg::*;
(
  // lane side
  input  logic                 lane_clk,
  input  logic                 write_clk,
  input  logic                 lane_rst_n,
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_data,
  output logic                 lane_enable_sync,

  // core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 lane_enable,
  input  logic                 overflow_clear,
  output logic                 halted,
  output logic                 read_valid,
  output logic [WORD_BITS-1:0] read_data,
  output logic                 overflow
);

  function automatic logic [EB_PTR_BITS-1:0] to_gray(input logic [EB_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [EB_PTR_BITS-1:0] from_gray(input logic [EB_PTR_BITS-1:0] value);
    logic [EB_PTR_BITS-1:0] result;
    result[EB_PTR_BITS-1] = value[EB_PTR_BITS-1];
    for (int i = EB_PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // lane side
  logic                   lane_request;
  logic                   lane_pending;
  logic                   lane_acknowledge;
  logic                   lane_hold;
  logic                   lane_request_next;
  logic                   lane_pending_next;
  logic                   lane_clear;
  logic                   lane_halted;
  logic                   core_request_sync;
  logic                   core_acknowledge_sync;
  logic [EB_PTR_BITS-1:0] write_pointer;
  logic [EB_PTR_BITS-1:0] write_pointer_next;
  logic [EB_PTR_BITS-1:0] write_gray;
  logic [EB_PTR_BITS-1:0] read_gray_sync;
  logic [EB_PTR_BITS-1:0] read_pointer_copy;
  logic                   full;
  logic                   write_offered;
  logic                   write_enable;
  logic                   overflow_flag;
  logic                   clear_request_sync;
  logic                   clear_acknowledge;

  // core side
  logic                   core_request;
  logic                   core_pending;
  logic                   core_acknowledge;
  logic                   core_hold;
  logic                   core_request_next;
  logic                   core_pending_next;
  logic                   core_clear;
  logic                   lane_request_sync;
  logic                   lane_acknowledge_sync;
  logic [EB_PTR_BITS-1:0] read_pointer;
  logic [EB_PTR_BITS-1:0] read_pointer_next;
  logic [EB_PTR_BITS-1:0] read_gray;
  logic [EB_PTR_BITS-1:0] write_gray_sync;
  logic [EB_PTR_BITS-1:0] write_pointer_copy;
  logic                   read_enable;
  logic                   clear_request;
  logic                   clear_pending;
  logic                   clear_request_next;
  logic                   clear_pending_next;
  logic                   clear_acknowledge_sync;

  // synchronize core signals to lane_clk
  sync_2ff u_core_request_sync (
    .clk      (lane_clk),
    .async_in (core_request),
    .sync_out (core_request_sync)
  );

  sync_2ff u_core_acknowledge_sync (
    .clk      (lane_clk),
    .async_in (core_acknowledge),
    .sync_out (core_acknowledge_sync)
  );

  sync_2ff u_lane_enable_sync (
    .clk      (lane_clk),
    .async_in (lane_enable),
    .sync_out (lane_enable_sync)
  );

  sync_2ff u_clear_request_sync (
    .clk      (lane_clk),
    .async_in (clear_request),
    .sync_out (clear_request_sync)
  );

  sync_2ff #(.WIDTH(EB_PTR_BITS)) u_read_pointer_sync (
    .clk      (lane_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // synchronize lane signals to core_clk
  sync_2ff u_lane_request_sync (
    .clk      (core_clk),
    .async_in (lane_request),
    .sync_out (lane_request_sync)
  );

  sync_2ff u_lane_acknowledge_sync (
    .clk      (core_clk),
    .async_in (lane_acknowledge),
    .sync_out (lane_acknowledge_sync)
  );

  sync_2ff u_clear_acknowledge_sync (
    .clk      (core_clk),
    .async_in (clear_acknowledge),
    .sync_out (clear_acknowledge_sync)
  );

  sync_2ff u_overflow_sync (
    .clk      (core_clk),
    .async_in (overflow_flag),
    .sync_out (overflow)
  );

  sync_2ff #(.WIDTH(EB_PTR_BITS)) u_write_pointer_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  // lane request
  // A new request waits until the acknowledge of the previous one has fallen.
  // Raising it earlier could be taken as the old acknowledge and dropped
  // before the core side has cleared its pointer.
  assign lane_hold = !lane_rst_n;
  assign lane_request_next = lane_request ? (lane_hold | !core_acknowledge_sync)
                                          : ((lane_hold | lane_pending) & !core_acknowledge_sync);
  assign lane_pending_next = (lane_hold | lane_pending) & !lane_request_next;

  always_ff @(posedge lane_clk) begin
    lane_request <= lane_request_next;
    lane_pending <= lane_pending_next;
  end

  // lane acknowledge
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      lane_acknowledge <= 1'b0;
    end else begin
      lane_acknowledge <= core_request_sync;
    end
  end

  // halt and clear on the lane side
  assign lane_clear = lane_hold | lane_pending | lane_request | core_request_sync;
  assign lane_halted = lane_clear | lane_acknowledge | core_acknowledge_sync;

  // full when the pointers differ by the depth
  assign full = (write_pointer == {~read_pointer_copy[EB_PTR_BITS-1], read_pointer_copy[EB_PTR_BITS-2:0]});
  assign write_offered = write_valid & lane_enable_sync & !lane_halted;
  assign write_enable = write_offered & !full;
  assign write_pointer_next = write_pointer + EB_PTR_BITS'(1);

  // write pointer and copy of the read pointer
  always_ff @(posedge lane_clk) begin
    if (lane_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_copy <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray <= to_gray(write_pointer_next);
      end
      read_pointer_copy <= from_gray(read_gray_sync);
    end
  end

  // sticky overflow flag
  // The flag clears once, at the rise of the clear request. A new overflow
  // wins over a clear in the same cycle. The core's reset request also
  // clears the flag, because it empties the buffer.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      overflow_flag <= 1'b0;
    end else if (write_offered && full) begin
      overflow_flag <= 1'b1;
    end else if (core_request_sync || (clear_request_sync && !clear_acknowledge)) begin
      overflow_flag <= 1'b0;
    end
  end

  // acknowledge the clear request
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      clear_acknowledge <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request_sync;
    end
  end

  // core request
  // The lane disable raises the request like a core reset, so the buffer
  // is emptied and both pointers start again from zero on the next enable.
  assign core_hold = !core_rst_n | !lane_enable;
  assign core_request_next = core_request ? (core_hold | !lane_acknowledge_sync)
                                          : ((core_hold | core_pending) & !lane_acknowledge_sync);
  assign core_pending_next = (core_hold | core_pending) & !core_request_next;

  always_ff @(posedge core_clk) begin
    core_request <= core_request_next;
    core_pending <= core_pending_next;
  end

  // core acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= lane_request_sync;
    end
  end

  // halt and clear on the core side
  // The synchronized lane request blocks reads in the cycle in which it
  // rises, since the cleared write pointer can arrive in that same cycle.
  assign core_clear = core_hold | core_pending | core_request | lane_request_sync;
  assign halted = core_clear | core_acknowledge | lane_acknowledge_sync;

  // read whenever not empty
  assign read_enable = !halted & (read_pointer != write_pointer_copy);
  assign read_pointer_next = read_pointer + EB_PTR_BITS'(1);

  // read pointer and copy of the write pointer
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_pointer_copy <= '0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= to_gray(read_pointer_next);
      end
      write_pointer_copy <= from_gray(write_gray_sync);
    end
  end

  // registered read enable
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  // overflow clear request
  // A four-phase handshake carries each clear. A clear that arrives while
  // the handshake is busy waits and raises the request again after it, since
  // the lane side may already have cleared the flag for the earlier one.
  assign clear_request_next = clear_request ? !clear_acknowledge_sync
                                            : ((overflow_clear | clear_pending) & !clear_acknowledge_sync);
  assign clear_pending_next = (overflow_clear | clear_pending) & !(clear_request_next & !clear_request);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_request <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      clear_request <= clear_request_next;
      clear_pending <= clear_pending_next;
    end
  end

  // register files, bank b holds bits 64b+63 to 64b
  sram_2clk_64x64 u_bank0 (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[EB_ADDR_BITS-1:0]),
    .write_data    (write_data[0 +: EB_BANK_BITS]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[EB_ADDR_BITS-1:0]),
    .read_data     (read_data[0 +: EB_BANK_BITS])
  );

  sram_2clk_64x64 u_bank1 (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[EB_ADDR_BITS-1:0]),
    .write_data    (write_data[EB_BANK_BITS +: EB_BANK_BITS]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[EB_ADDR_BITS-1:0]),
    .read_data     (read_data[EB_BANK_BITS +: EB_BANK_BITS])
  );

  sram_2clk_64x64 u_bank2 (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[EB_ADDR_BITS-1:0]),
    .write_data    (write_data[2 * EB_BANK_BITS +: EB_BANK_BITS]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[EB_ADDR_BITS-1:0]),
    .read_data     (read_data[2 * EB_BANK_BITS +: EB_BANK_BITS])
  );

  sram_2clk_64x64 u_bank3 (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[EB_ADDR_BITS-1:0]),
    .write_data    (write_data[3 * EB_BANK_BITS +: EB_BANK_BITS]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[EB_ADDR_BITS-1:0]),
    .read_data     (read_data[3 * EB_BANK_BITS +: EB_BANK_BITS])
  );

endmodule
