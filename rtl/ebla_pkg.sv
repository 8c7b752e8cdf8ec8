package ebla_pkg;

  // stack geometry
  localparam int CELLS = 64;
  localparam int CELL_BITS = 6;
  localparam int BINS = 128;
  localparam int BIN_BITS = 7;
  localparam int BEATS = 64;
  localparam int GROUPS = 4;
  localparam int ADDRESS_BITS = 11;

  // samples and accumulators
  localparam int SAMPLE_BITS = 12;
  localparam int PRODUCT_BITS = 24;
  localparam int SUM_BITS = 25;
  localparam int WORD_BITS = 32;
  localparam int BANK_BITS = 4 * WORD_BITS;
  localparam int MACRO_BITS = 2 * WORD_BITS;

  // stream fields
  localparam int BEAT_DATA_BITS = 96;
  localparam int USER_BITS = 20;
  localparam int SHIFT_BITS = 8;
  localparam int EXPONENT_BITS = 4;
  localparam int DIFFERENCE_BITS = 5;
  localparam int LOOK_BITS = 9;
  localparam int MAXIMUM_LOOKS = 256;

  // output fifo word: {last, user, data}
  localparam int FIFO_BITS = 1 + USER_BITS + BANK_BITS;
  localparam int FIFO_DEPTH = 8;
  localparam int POINTER_BITS = 4;

  localparam int COUNTER_BITS = 16;

  // configuration addresses
  localparam logic [7:0] ADDRESS_LOOK_LIMIT = 8'h00;
  localparam logic [7:0] ADDRESS_HEADROOM = 8'h01;
  localparam logic [7:0] ADDRESS_CLOSE = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;

  localparam logic [EXPONENT_BITS-1:0] DEFAULT_HEADROOM = 4'd2;

  // A beat that leaves the ingress at edge m has written back its last bin by edge
  // m + 8: the second bin one cycle behind the first, the lane's input register,
  // products, bank read, read data, add, write-back, and one cycle in the
  // write-back register.
  localparam int LANE_LATENCY = 8;

  typedef enum logic [2:0] {
    STACK_IDLE,
    STACK_OPEN,
    STACK_CLOSING,
    STACK_CLOSED,
    STACK_DRAINING
  } stack_state_t;

endpackage
