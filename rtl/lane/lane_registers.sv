// Lane registers and status

module lane_registers
  import cdr_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     rst_n,

  // configuration bus
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  // no lane register uses data bits 31 to 8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_BITS-1:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CFG_ADDR_BITS-1:0] stat_addr,
  output logic [CFG_DATA_BITS-1:0] stat_data,

  // configuration
  output logic                     lane_enable,
  output logic                     datapath_enable,
  output logic                     overflow_clear,
  output logic [7:0]               threshold,
  output logic [7:0]               kp,
  output logic [4:0]               eye_window,

  // status sources
  input  logic                     halted,
  input  logic                     overflow,
  input  logic                     dec_valid,
  input  logic                     dec_slip,
  input  logic [1:0]               slip_count,
  input  logic                     eye_update,
  input  logic [11:0]              eye_margin,
  input  logic [ACC_BITS-1:0]      phase,
  output logic                     running
);

  logic                     write_valid;
  logic [CFG_ADDR_BITS-1:0] write_address;
  logic [7:0]               write_data;
  logic [CFG_ADDR_BITS-1:0] status_address;
  logic                     control_write;
  logic                     enable_next;
  logic                     slip_clear;
  logic                     slip_sticky;
  logic [31:0]              slip_total;
  logic [32:0]              slip_sum;
  logic                     overflow_seen;
  logic [31:0]              overflow_total;
  logic [11:0]              margin;
  logic [31:0]              word_total;
  logic [31:0]              status_value;
  logic [3:0]               settle_count;

  // port registers
  // The write port takes the reset at the pin, one cycle ahead of the logic
  // behind it, so a write in the first cycle after reset is accepted.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cfg_addr;
    write_data <= cfg_data[7:0];
    status_address <= stat_addr;
  end

  // decode writes
  assign control_write = write_valid && write_address == LANE_CONTROL;
  assign enable_next = control_write ? write_data[0] : lane_enable;
  assign slip_clear = control_write & write_data[1];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      overflow_clear <= 1'b0;
      threshold <= 8'd128;
      kp <= 8'd32;
      eye_window <= 5'd10;
    end else begin
      lane_enable <= enable_next;
      overflow_clear <= control_write & write_data[2];
      if (write_valid && write_address == LANE_THRESHOLD) begin
        threshold <= write_data[7:0];
      end
      if (write_valid && write_address == LANE_KP) begin
        kp <= write_data[7:0];
      end
      if (write_valid && write_address == LANE_EYE_WINDOW) begin
        eye_window <= write_data[4:0];
      end
    end
  end

  // datapath clock enable
  // The gates open with the write of the enable, a cycle ahead of the enable
  // itself. After a disable the partition holds them open until the pipeline
  // has drained.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= enable_next | lane_enable;
    end
  end

  // Hold running low after every halt until the words read before it have
  // left the pipeline. They reach the port registers up to eight cycles
  // after their read, and a halt can be shorter than that.
  localparam int SETTLE_CYCLES = 9;

  always_ff @(posedge clk) begin
    if (!rst_n || halted) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign running = lane_enable & !halted & (settle_count == '0);

  // slip count and sticky bit
  // A clear that meets a slip keeps the slips of that word.
  assign slip_sum = {1'b0, slip_total} + {31'd0, slip_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_total <= '0;
      slip_sticky <= 1'b0;
    end else if (slip_clear) begin
      slip_total <= dec_valid ? {30'd0, slip_count} : '0;
      slip_sticky <= dec_valid & dec_slip;
    end else if (dec_valid) begin
      slip_total <= slip_sum[32] ? '1 : slip_sum[31:0];
      slip_sticky <= slip_sticky | dec_slip;
    end
  end

  // overflow count, rising edges of the synchronized flag
  // The edge detector resets to 1, so a flag still set from before a core
  // reset is not counted again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 1'b1;
      overflow_total <= '0;
    end else begin
      overflow_seen <= overflow;
      if (overflow && !overflow_seen && overflow_total != '1) begin
        overflow_total <= overflow_total + 32'd1;
      end
    end
  end

  // eye margin of the last window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin <= '0;
    end else if (eye_update) begin
      margin <= eye_margin;
    end
  end

  // words processed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_total <= '0;
    end else if (dec_valid) begin
      word_total <= word_total + 32'd1;
    end
  end

  // select status
  always_comb begin
    case (status_address)
      LANE_STATUS:            status_value = {27'd0, halted, overflow, slip_sticky, running, lane_enable};
      LANE_SLIP_COUNT:        status_value = slip_total;
      LANE_OVERFLOW_COUNT:    status_value = overflow_total;
      LANE_EYE_MARGIN:        status_value = {20'd0, margin};
      LANE_WORD_COUNT:        status_value = word_total;
      LANE_PHASE:             status_value = phase;
      LANE_CONFIG_THRESHOLD:  status_value = {24'd0, threshold};
      LANE_CONFIG_KP:         status_value = {24'd0, kp};
      LANE_CONFIG_EYE_WINDOW: status_value = {27'd0, eye_window};
      default:                status_value = '0;
    endcase
  end

  // status data register
  always_ff @(posedge clk) begin
    stat_data <= status_value;
  end

endmodule
