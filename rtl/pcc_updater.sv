module pcc_updater
  import pcc_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,

  input  logic                             cfg_adapt,
  input  logic                             cfg_sat_hold,
  input  logic [3:0]                       cfg_mu_shift,
  input  logic [2:0]                       cfg_err_shift,

  input  logic [SLOT_COUNT_BITS-1:0]       slot_cycle,
  input  logic signed [SAMPLE_BITS-1:0]    residual_i,
  input  logic signed [SAMPLE_BITS-1:0]    residual_q,
  input  logic                             accepted_clipped,
  input  logic signed [11:0]               cosine,
  input  logic signed [11:0]               sine,
  input  logic                             update_active,
  input  logic [4:0]                       update_branch,
  input  logic                             update_carry,

  input  logic [WINDOW*SYMBOL_BITS-1:0]    window_i,
  input  logic [WINDOW*SYMBOL_BITS-1:0]    window_q,
  input  logic [WINDOW-1:0]                window_freeze,

  output logic                             update_read,
  output logic [TAP_ADDR_BITS-1:0]         update_address,
  input  logic [LANES*TAP_WORD_BITS-1:0]   tap_read_data,

  output logic                             tap_write,
  output logic [TAP_ADDR_BITS-1:0]         tap_write_address,
  output logic [LANES*TAP_WORD_BITS-1:0]   tap_write_data,
  output logic                             taps_cleared
);

  localparam int ROTATION_BITS = SAMPLE_BITS + 12;
  localparam int BACK_BITS = ROTATION_BITS - 11;
  localparam int GRADIENT_BITS = SYMBOL_BITS + ERROR_BITS + 1;
  localparam int TAP_SUM_BITS = TAP_BITS + 2;
  localparam logic [SLOT_COUNT_BITS-1:0] ROTATION_CYCLE = 3;
  localparam logic [SLOT_COUNT_BITS-1:0] ERROR_CYCLE = 4;
  localparam logic [SLOT_COUNT_BITS-1:0] WORDS = SLOT_COUNT_BITS'(WORDS_PER_LANE);
  localparam logic signed [BACK_BITS:0] ERROR_MAX = 2 ** (ERROR_BITS - 1) - 1;
  localparam logic signed [BACK_BITS:0] ERROR_MIN = -(2 ** (ERROR_BITS - 1));
  localparam logic signed [TAP_SUM_BITS-1:0] TAP_MAX = 2 ** (TAP_BITS - 1) - 1;
  localparam logic signed [TAP_SUM_BITS-1:0] TAP_MIN = -(2 ** (TAP_BITS - 1));

  // residual back-rotation by the angle of sample n
  logic signed [ROTATION_BITS-1:0] rotation_i;
  logic signed [ROTATION_BITS-1:0] rotation_q;
  logic signed [BACK_BITS-1:0]     back_i;
  logic signed [BACK_BITS-1:0]     back_q;

  assign rotation_i = ROTATION_BITS'(residual_i * cosine) + ROTATION_BITS'(residual_q * sine);
  assign rotation_q = ROTATION_BITS'(residual_q * cosine) - ROTATION_BITS'(residual_i * sine);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_i <= '0;
      back_q <= '0;
    end else if (slot_cycle == ROTATION_CYCLE) begin
      back_i <= rotation_i[ROTATION_BITS-1:11];
      back_q <= rotation_q[ROTATION_BITS-1:11];
    end
  end

  // 6-bit error
  logic signed [ERROR_BITS-1:0] error_i;
  logic signed [ERROR_BITS-1:0] error_q;
  logic signed [BACK_BITS:0]    error_half;

  assign error_half = (cfg_err_shift == 3'd0) ? '0 : (BACK_BITS + 1)'(1) <<< (cfg_err_shift - 3'd1);

  function automatic logic signed [ERROR_BITS-1:0] cut_error(input logic signed [BACK_BITS-1:0] value, input logic signed [BACK_BITS:0] half, input logic [2:0] shift);
    logic signed [BACK_BITS:0] rounded;
    rounded = ((BACK_BITS + 1)'(value) + half) >>> shift;
    if (rounded > ERROR_MAX) begin
      cut_error = ERROR_MAX[ERROR_BITS-1:0];
    end else if (rounded < ERROR_MIN) begin
      cut_error = ERROR_MIN[ERROR_BITS-1:0];
    end else begin
      cut_error = rounded[ERROR_BITS-1:0];
    end
  endfunction

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else if (slot_cycle == ERROR_CYCLE) begin
      error_i <= cut_error(back_i, error_half, cfg_err_shift);
      error_q <= cut_error(back_q, error_half, cfg_err_shift);
    end
  end

  // update decision and reads, word j in cycle WORDS_PER_LANE + j
  logic                 frozen;
  logic                 update_start;
  logic                 updating;
  logic [WORD_BITS-1:0] read_word;

  assign frozen = update_carry ? |window_freeze[TAPS:1] : |window_freeze[TAPS-1:0];
  // with SAT_HOLD applied, a sample whose own output clipped updates no tap
  assign update_start = update_active & cfg_adapt & ~frozen & ~(cfg_sat_hold & accepted_clipped);
  assign read_word = slot_cycle[WORD_BITS-1:0];
  assign update_address = {update_branch, read_word};

  always_comb begin
    if (slot_cycle == WORDS) begin
      update_read = update_start;
    end else begin
      update_read = updating & (slot_cycle > WORDS) & (slot_cycle < 2 * WORDS);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
    end else if (slot_cycle == WORDS) begin
      updating <= update_start;
    end
  end

  // read-modify-write stages
  logic                 product_stage;
  logic                 round_stage;
  logic                 write_stage;
  logic [4:0]           write_branch;
  logic [WORD_BITS-1:0] write_word;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_stage <= 1'b0;
      round_stage <= 1'b0;
      write_stage <= 1'b0;
    end else begin
      product_stage <= update_read;
      round_stage <= product_stage;
      write_stage <= round_stage;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_branch <= '0;
      write_word <= '0;
    end else if ((slot_cycle == WORDS) & update_start) begin
      write_branch <= update_branch;
      write_word <= '0;
    end else if (write_stage) begin
      write_word <= write_word + 1'b1;
    end
  end

  // LMS lanes
  logic [LANES*TAP_WORD_BITS-1:0] updated_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [SYMBOL_BITS-1:0]   symbol_i;
    logic signed [SYMBOL_BITS-1:0]   symbol_q;
    logic signed [GRADIENT_BITS-1:0] gradient_i;
    logic signed [GRADIENT_BITS-1:0] gradient_q;
    logic signed [GRADIENT_BITS-1:0] step_i;
    logic signed [GRADIENT_BITS-1:0] step_q;
    logic signed [GRADIENT_BITS-1:0] gradient_half;
    logic signed [TAP_BITS-1:0]      tap_i;
    logic signed [TAP_BITS-1:0]      tap_q;
    logic signed [TAP_SUM_BITS-1:0]  sum_i;
    logic signed [TAP_SUM_BITS-1:0]  sum_q;
    logic [TAP_BITS-1:0]             updated_i;
    logic [TAP_BITS-1:0]             updated_q;
    logic [5:0]                      entry;

    // tap k = LANES * j + L meets symbol s[p(n) - k], window entry k + carry
    assign entry = 6'(LANES * read_word + lane) + 6'(update_carry);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        symbol_i <= '0;
        symbol_q <= '0;
      end else if (update_read) begin
        symbol_i <= window_i[entry * SYMBOL_BITS +: SYMBOL_BITS];
        symbol_q <= window_q[entry * SYMBOL_BITS +: SYMBOL_BITS];
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        gradient_i <= '0;
        gradient_q <= '0;
      end else if (product_stage) begin
        gradient_i <= GRADIENT_BITS'(symbol_i * error_i) + GRADIENT_BITS'(symbol_q * error_q);
        gradient_q <= GRADIENT_BITS'(symbol_i * error_q) - GRADIENT_BITS'(symbol_q * error_i);
      end
    end

    assign gradient_half = (cfg_mu_shift == 4'd0) ? '0 : GRADIENT_BITS'(1) <<< (cfg_mu_shift - 4'd1);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_i <= '0;
        step_q <= '0;
      end else if (round_stage) begin
        step_i <= (gradient_i + gradient_half) >>> cfg_mu_shift;
        step_q <= (gradient_q + gradient_half) >>> cfg_mu_shift;
      end
    end

    assign tap_i = tap_read_data[lane * TAP_WORD_BITS +: TAP_BITS];
    assign tap_q = tap_read_data[lane * TAP_WORD_BITS + TAP_BITS +: TAP_BITS];
    assign sum_i = TAP_SUM_BITS'(tap_i) + TAP_SUM_BITS'(step_i);
    assign sum_q = TAP_SUM_BITS'(tap_q) + TAP_SUM_BITS'(step_q);

    always_comb begin
      if (sum_i > TAP_MAX) begin
        updated_i = TAP_MAX[TAP_BITS-1:0];
      end else if (sum_i < TAP_MIN) begin
        updated_i = TAP_MIN[TAP_BITS-1:0];
      end else begin
        updated_i = sum_i[TAP_BITS-1:0];
      end
    end

    always_comb begin
      if (sum_q > TAP_MAX) begin
        updated_q = TAP_MAX[TAP_BITS-1:0];
      end else if (sum_q < TAP_MIN) begin
        updated_q = TAP_MIN[TAP_BITS-1:0];
      end else begin
        updated_q = sum_q[TAP_BITS-1:0];
      end
    end

    assign updated_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS] = {updated_q, updated_i};
  end

  // tap clear after reset, one word of every lane each cycle
  logic                     clearing;
  logic [TAP_ADDR_BITS-1:0] clear_address;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (&clear_address) begin
        clearing <= 1'b0;
      end
    end
  end

  assign taps_cleared = ~clearing;

  // port B requests
  assign tap_write = clearing | write_stage;
  assign tap_write_address = clearing ? clear_address : {write_branch, write_word};
  assign tap_write_data = clearing ? '0 : updated_data;

endmodule
