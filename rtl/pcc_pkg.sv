package pcc_pkg;

  // build size
  parameter int LANES = 2;
  parameter int TAPS = 32;
  parameter int BRANCHES = 32;
  parameter int SLOT_CYCLES = (LANES == 2) ? 34 : 66;
  parameter int TAP_WORDS = (LANES == 2) ? 512 : 1024;
  parameter int TAP_ADDR_BITS = (LANES == 2) ? 9 : 10;
  parameter int WORDS_PER_LANE = TAPS / LANES;

  // symbol queue
  parameter int QUEUE_BANKS = 8;
  parameter int QUEUE_WORDS = 2048;
  parameter int SYMBOL_INDEX_BITS = 18;
  parameter int WINDOW = 34;
  parameter int FRAME_ENTRIES = 64;
  parameter int HEADER_SYMBOLS = 90;

  // delay range in symbols
  parameter int DELAY_MIN = 64;
  parameter int DELAY_MAX = 262080;

  // number formats
  parameter int SAMPLE_BITS = 12;
  parameter int SYMBOL_BITS = 10;
  parameter int TAP_BITS = 16;
  parameter int ERROR_BITS = 6;
  parameter int PHASE_BITS = 24;
  parameter int NCO_BITS = 16;

endpackage
