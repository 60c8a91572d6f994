module pcc_estimator
  import pcc_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             sample_accept,
  input  logic                             restart,
  input  logic                             estimate_active,
  input  logic [4:0]                       filter_branch,
  input  logic [NCO_BITS-1:0]              nco_phase,

  input  logic [WINDOW*SYMBOL_BITS-1:0]    window_i,
  input  logic [WINDOW*SYMBOL_BITS-1:0]    window_q,

  output logic                             filter_read,
  output logic [TAP_ADDR_BITS-1:0]         filter_address,
  input  logic [LANES*TAP_WORD_BITS-1:0]   tap_read_data,

  output logic [SLOT_COUNT_BITS-1:0]       slot_cycle,
  output logic                             slot_ready,
  output logic                             slot_idle,

  output logic signed [11:0]               cosine,
  output logic signed [11:0]               sine,
  output logic signed [SAMPLE_BITS-1:0]    estimate_i,
  output logic signed [SAMPLE_BITS-1:0]    estimate_q
);

  localparam int SUM_BITS = PRODUCT_BITS + $clog2(TAPS);
  localparam int FILTER_BITS = 14;
  localparam int ROTATED_BITS = FILTER_BITS + 12;
  localparam logic [SLOT_COUNT_BITS-1:0] LAST_CYCLE = SLOT_COUNT_BITS'(SLOT_CYCLES);
  localparam logic [SLOT_COUNT_BITS-1:0] WORDS = SLOT_COUNT_BITS'(WORDS_PER_LANE);
  localparam logic [SLOT_COUNT_BITS-1:0] SUM_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE - 3);
  localparam logic [SLOT_COUNT_BITS-1:0] ROTATE_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE - 2);
  localparam logic [SLOT_COUNT_BITS-1:0] LOAD_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE - 1);
  localparam logic [SLOT_COUNT_BITS-1:0] ANGLE_CYCLE = 3;

  // slot counter, cycle k of a slot shows k from cycle 1 on
  logic [SLOT_COUNT_BITS-1:0] slot_count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= LAST_CYCLE;
    end else if (sample_accept) begin
      slot_count <= 1;
    end else if (slot_count != LAST_CYCLE) begin
      slot_count <= slot_count + 1'b1;
    end
  end

  assign slot_cycle = slot_count;
  assign slot_ready = slot_count == LAST_CYCLE;
  assign slot_idle = ~sample_accept & (slot_count >= LAST_CYCLE - 1'b1);

  // filter reads, word j in cycle j
  logic [WORD_BITS-1:0] read_word;

  assign filter_read = estimate_active & (sample_accept | (slot_count < WORDS));
  assign read_word = sample_accept ? '0 : slot_count[WORD_BITS-1:0];
  assign filter_address = {filter_branch, read_word};

  // MAC lanes
  logic                        symbol_load;
  logic                        product_load;
  logic                        accumulate_load;
  logic                        accumulate_first;
  logic [SLOT_COUNT_BITS-1:0]  symbol_count;
  logic [WORD_BITS-1:0]        symbol_word;

  assign symbol_load = estimate_active & (slot_count >= 2) & (slot_count < WORDS + 2);
  assign product_load = estimate_active & (slot_count >= 3) & (slot_count < WORDS + 3);
  assign accumulate_load = estimate_active & (slot_count >= 4) & (slot_count < WORDS + 4);
  assign accumulate_first = slot_count == 4;
  assign symbol_count = slot_count - SLOT_COUNT_BITS'(2);
  assign symbol_word = symbol_count[WORD_BITS-1:0];

  logic signed [ACCUMULATOR_BITS-1:0] lane_i [LANES];
  logic signed [ACCUMULATOR_BITS-1:0] lane_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [SYMBOL_BITS-1:0] entry_i [WORDS_PER_LANE];
    logic signed [SYMBOL_BITS-1:0] entry_q [WORDS_PER_LANE];

    // lane L takes taps k = LANES * j + L
    for (genvar word = 0; word < WORDS_PER_LANE; word++) begin : g_entry
      assign entry_i[word] = window_i[(LANES * word + lane) * SYMBOL_BITS +: SYMBOL_BITS];
      assign entry_q[word] = window_q[(LANES * word + lane) * SYMBOL_BITS +: SYMBOL_BITS];
    end

    pcc_mac_lane u_mac (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .symbol_load(symbol_load),
      .symbol_i(entry_i[symbol_word]),
      .symbol_q(entry_q[symbol_word]),
      .product_load(product_load),
      .tap(tap_read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS]),
      .accumulate_load(accumulate_load),
      .accumulate_first(accumulate_first),
      .accumulator_i(lane_i[lane]),
      .accumulator_q(lane_q[lane])
    );
  end

  // lane sum, scale and saturate
  logic signed [SUM_BITS-1:0]    sum_i;
  logic signed [SUM_BITS-1:0]    sum_q;
  logic signed [FILTER_BITS-1:0] filter_i;
  logic signed [FILTER_BITS-1:0] filter_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i = sum_i + SUM_BITS'(lane_i[lane]);
      sum_q = sum_q + SUM_BITS'(lane_q[lane]);
    end
  end

  function automatic logic signed [FILTER_BITS-1:0] saturate_filter(input logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-14:0] scaled;
    scaled = value[SUM_BITS-1:13];
    if (scaled > (2 ** (FILTER_BITS - 1) - 1)) begin
      saturate_filter = FILTER_BITS'(2 ** (FILTER_BITS - 1) - 1);
    end else if (scaled < -(2 ** (FILTER_BITS - 1))) begin
      saturate_filter = FILTER_BITS'(-(2 ** (FILTER_BITS - 1)));
    end else begin
      saturate_filter = scaled[FILTER_BITS-1:0];
    end
  endfunction

  // the registers from here on load once a slot, each group behind its own clock gate
  logic filter_clock;

  pcc_clock_gate u_filter_gate (
    .clock(core_clk),
    .enable(estimate_active & (slot_count == SUM_CYCLE)),
    .test_enable(scan_en),
    .gated_clock(filter_clock)
  );

  always_ff @(posedge filter_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_i <= '0;
      filter_q <= '0;
    end else begin
      filter_i <= saturate_filter(sum_i);
      filter_q <= saturate_filter(sum_q);
    end
  end

  // cosine and sine of the NCO phase
  // The register holds the angle of sample n until cycle 3 of slot n, when the
  // updater has taken its back-rotation products, and then the angle of n+1.
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic               angle_clock;

  pcc_sine_table u_table (
    .angle(nco_phase[NCO_BITS-1:NCO_BITS-9]),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  pcc_clock_gate u_angle_gate (
    .clock(core_clk),
    .enable(slot_count == ANGLE_CYCLE),
    .test_enable(scan_en),
    .gated_clock(angle_clock)
  );

  always_ff @(posedge angle_clock or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= 12'sd2047;
      sine <= '0;
    end else begin
      cosine <= table_cosine;
      sine <= table_sine;
    end
  end

  // rotator
  logic signed [ROTATED_BITS-1:0] rotated_i;
  logic signed [ROTATED_BITS-1:0] rotated_q;
  logic                           rotated_clock;

  pcc_clock_gate u_rotated_gate (
    .clock(core_clk),
    .enable(estimate_active & (slot_count == ROTATE_CYCLE)),
    .test_enable(scan_en),
    .gated_clock(rotated_clock)
  );

  always_ff @(posedge rotated_clock or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= ROTATED_BITS'(filter_i * cosine) - ROTATED_BITS'(filter_q * sine);
      rotated_q <= ROTATED_BITS'(filter_i * sine) + ROTATED_BITS'(filter_q * cosine);
    end
  end

  function automatic logic signed [SAMPLE_BITS-1:0] saturate_estimate(input logic signed [ROTATED_BITS-1:0] value);
    logic signed [ROTATED_BITS-12:0] scaled;
    scaled = value[ROTATED_BITS-1:11];
    if (scaled > (2 ** (SAMPLE_BITS - 1) - 1)) begin
      saturate_estimate = SAMPLE_BITS'(2 ** (SAMPLE_BITS - 1) - 1);
    end else if (scaled < -(2 ** (SAMPLE_BITS - 1))) begin
      saturate_estimate = SAMPLE_BITS'(-(2 ** (SAMPLE_BITS - 1)));
    end else begin
      saturate_estimate = scaled[SAMPLE_BITS-1:0];
    end
  endfunction

  // estimate register, zero while the sample it serves is not active
  logic estimate_clock;

  pcc_clock_gate u_estimate_gate (
    .clock(core_clk),
    .enable(restart | (slot_count == LOAD_CYCLE)),
    .test_enable(scan_en),
    .gated_clock(estimate_clock)
  );

  always_ff @(posedge estimate_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (restart) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      estimate_i <= estimate_active ? saturate_estimate(rotated_i) : '0;
      estimate_q <= estimate_active ? saturate_estimate(rotated_q) : '0;
    end
  end

endmodule
