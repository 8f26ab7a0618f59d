package daphnite_pkg;

  localparam int INPUTS = 4;
  localparam int OUTPUTS = 4;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int CREDIT_BITS = 8;

  // fifo word kinds
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_TAIL = 2'd3;

  // tail flags
  localparam int TAIL_CRC_ERROR = 8;
  localparam int TAIL_LENGTH_ERROR = 9;
  localparam int TAIL_OVERFLOW = 10;
  localparam int TAIL_CUT = 11;

  // egress head flags
  localparam int HEAD_INVERT_CRC = 32;
  localparam int HEAD_FIRST = 33;

  localparam logic [7:0] MISSING_SOURCE = 8'hFF;

  // register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_TIMEOUT = 7'h02;
  localparam logic [6:0] REG_CREDIT_INIT01 = 7'h03;
  localparam logic [6:0] REG_CREDIT_INIT23 = 7'h04;
  localparam logic [6:0] REG_BIST_CONTROL = 7'h05;
  localparam logic [6:0] REG_BIST_STATUS = 7'h06;
  localparam logic [6:0] REG_IN_FRAGMENTS = 7'h10;
  localparam logic [6:0] REG_IN_ERRORS = 7'h14;
  localparam logic [6:0] REG_IN_DROPS = 7'h18;
  localparam logic [6:0] REG_IN_LATE = 7'h1C;
  localparam logic [6:0] REG_OUT_SLICES = 7'h20;
  localparam logic [6:0] REG_OUT_TIMEOUTS = 7'h24;
  localparam logic [6:0] REG_CREDIT = 7'h28;

  localparam logic [15:0] CHIP_ID = 16'hDA01;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;
  localparam logic [7:0] CREDIT_INIT_RESET = 8'd4;

  typedef struct packed {
    logic                               assign_mode;
    logic [15:0]                        timeout;
    logic [OUTPUTS-1:0][CREDIT_BITS-1:0] credit_init;
  } config_t;

  // shared march bus to the bist ports of all nine macros
  typedef struct packed {
    logic        enable;
    logic        select;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [63:0] data;
  } bist_bus_t;

endpackage
