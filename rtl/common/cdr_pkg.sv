// Nyasa-CDR shared definitions

package cdr_pkg;

  // sizing
  localparam int DECISION_SLOTS = 10;
  localparam int SLOT_MAX = 12;
  localparam int LANES = 4;
  localparam int SAMPLES = 32;
  localparam int SAMPLE_BITS = 8;
  localparam int WORD_BITS = SAMPLES * SAMPLE_BITS;

  // elastic buffer
  localparam int EB_DEPTH = 64;
  localparam int EB_ADDR_BITS = 6;
  localparam int EB_PTR_BITS = 7;
  localparam int EB_BANKS = 4;
  localparam int EB_BANK_BITS = 64;

  // lane datapath number formats
  localparam int ACC_BITS = 32;
  localparam int ACC_FRAC = 24;
  localparam int TIME_BITS = 10;
  localparam int PHASE_BITS = 10;
  localparam int PERR_BITS = 16;
  localparam int COUNT_BITS = 4;

  // lane configuration bus
  localparam int CFG_ADDR_BITS = 4;
  localparam int CFG_DATA_BITS = 32;

  // lane registers, written over cfg_
  localparam logic [3:0] LANE_CONTROL = 4'h0;
  localparam logic [3:0] LANE_THRESHOLD = 4'h1;
  localparam logic [3:0] LANE_KP = 4'h2;
  localparam logic [3:0] LANE_EYE_WINDOW = 4'h3;

  // lane status, read over stat_
  localparam logic [3:0] LANE_STATUS = 4'h0;
  localparam logic [3:0] LANE_SLIP_COUNT = 4'h1;
  localparam logic [3:0] LANE_OVERFLOW_COUNT = 4'h2;
  localparam logic [3:0] LANE_EYE_MARGIN = 4'h3;
  localparam logic [3:0] LANE_WORD_COUNT = 4'h4;
  localparam logic [3:0] LANE_PHASE = 4'h5;
  localparam logic [3:0] LANE_CONFIG_THRESHOLD = 4'h8;
  localparam logic [3:0] LANE_CONFIG_KP = 4'h9;
  localparam logic [3:0] LANE_CONFIG_EYE_WINDOW = 4'hA;

  // command opcodes, cmd_data[63:60]
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_WRITE_TOP = 4'h1;
  localparam logic [3:0] OP_WRITE_LANE = 4'h2;
  localparam logic [3:0] OP_READ_TOP = 4'h3;
  localparam logic [3:0] OP_READ_LANE = 4'h4;

  // top registers, cmd_data[55:48]
  localparam logic [7:0] TOP_CONTROL = 8'h00;
  localparam logic [7:0] TOP_FREQ_INIT = 8'h01;
  localparam logic [7:0] TOP_KI = 8'h02;
  localparam logic [7:0] TOP_LANE_MAP = 8'h03;
  localparam logic [7:0] TOP_DESKEW0 = 8'h04;
  localparam logic [7:0] TOP_DESKEW1 = 8'h05;
  localparam logic [7:0] TOP_DESKEW2 = 8'h06;
  localparam logic [7:0] TOP_DESKEW3 = 8'h07;
  localparam logic [7:0] TOP_PATTERN_LOW = 8'h08;
  localparam logic [7:0] TOP_PATTERN_HIGH = 8'h09;
  localparam logic [7:0] TOP_MASK_LOW = 8'h0A;
  localparam logic [7:0] TOP_MASK_HIGH = 8'h0B;
  localparam logic [7:0] TOP_PRE_TRIGGER = 8'h0C;
  localparam logic [7:0] TOP_CAPTURE = 8'h0D;

  // top status, read only
  localparam logic [7:0] TOP_STATUS = 8'h10;
  localparam logic [7:0] TOP_FREQ_WORD = 8'h11;
  localparam logic [7:0] TOP_TRIGGER_ADDRESS = 8'h12;
  localparam logic [7:0] TOP_REALIGN = 8'h13;
  localparam logic [7:0] TOP_ID = 8'h1F;

  localparam logic [31:0] DESIGN_ID = 32'h4344_520A;

  // capture ring
  localparam int CAPTURE_DEPTH = 1024;
  localparam int CAPTURE_BANKS = 4;
  localparam int CAPTURE_BITS = 128;

endpackage
