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
  parameter int FRAME_GROUP = 4;
  parameter int HEADER_SYMBOLS = 90;
  parameter int QUEUE_BANK_BITS = $clog2(QUEUE_BANKS);
  parameter int QUEUE_ADDRESS_BITS = $clog2(QUEUE_WORDS);
  parameter int QUEUE_LANE_BITS = SYMBOL_INDEX_BITS - QUEUE_BANK_BITS - QUEUE_ADDRESS_BITS;
  parameter int QUEUE_WORD_BITS = 4 * 2 ** QUEUE_LANE_BITS;
  parameter int FRAME_POINTER_BITS = $clog2(FRAME_ENTRIES) + 1;
  parameter int FRAME_OFFSET_BITS = $clog2(FRAME_GROUP);
  parameter int FRAME_GROUP_BITS = $clog2(FRAME_ENTRIES / FRAME_GROUP);

  // memory test, queue banks first and then tap lanes
  parameter int MEMORY_MACROS = 10;
  parameter logic [MEMORY_MACROS-1:0] MEMORY_PRESENT = (LANES == 2) ? 10'h3FF : 10'h1FF;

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

  // sample engine
  parameter int WORD_BITS = $clog2(WORDS_PER_LANE);
  parameter int TAP_WORD_BITS = 2 * TAP_BITS;
  parameter int SLOT_COUNT_BITS = $clog2(SLOT_CYCLES + 1);
  parameter int PRODUCT_BITS = TAP_BITS + SYMBOL_BITS + 1;
  parameter int ACCUMULATOR_BITS = PRODUCT_BITS + WORD_BITS;
  parameter int ESTIMATE_CYCLE = WORDS_PER_LANE + 7;
  parameter int COMMIT_CYCLE = 2 * WORDS_PER_LANE - 1;

endpackage
