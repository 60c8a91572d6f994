module pcc_mac_lane
  import pcc_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst_n,

  input  logic                               symbol_load,
  input  logic signed [SYMBOL_BITS-1:0]      symbol_i,
  input  logic signed [SYMBOL_BITS-1:0]      symbol_q,

  input  logic                               product_load,
  input  logic [TAP_WORD_BITS-1:0]           tap,

  input  logic                               accumulate_load,
  input  logic                               accumulate_first,
  output logic signed [ACCUMULATOR_BITS-1:0] accumulator_i,
  output logic signed [ACCUMULATOR_BITS-1:0] accumulator_q
);

  // symbol register, aligned with the tap capture
  logic signed [SYMBOL_BITS-1:0] held_i;
  logic signed [SYMBOL_BITS-1:0] held_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
      held_q <= '0;
    end else if (symbol_load) begin
      held_i <= symbol_i;
      held_q <= symbol_q;
    end
  end

  // complex product
  logic signed [TAP_BITS-1:0]     tap_i;
  logic signed [TAP_BITS-1:0]     tap_q;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;

  assign tap_i = tap[TAP_BITS-1:0];
  assign tap_q = tap[TAP_WORD_BITS-1:TAP_BITS];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else if (product_load) begin
      product_i <= PRODUCT_BITS'(tap_i * held_i) - PRODUCT_BITS'(tap_q * held_q);
      product_q <= PRODUCT_BITS'(tap_i * held_q) + PRODUCT_BITS'(tap_q * held_i);
    end
  end

  // accumulate
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (accumulate_load) begin
      if (accumulate_first) begin
        accumulator_i <= ACCUMULATOR_BITS'(product_i);
        accumulator_q <= ACCUMULATOR_BITS'(product_q);
      end else begin
        accumulator_i <= accumulator_i + ACCUMULATOR_BITS'(product_i);
        accumulator_q <= accumulator_q + ACCUMULATOR_BITS'(product_q);
      end
    end
  end

endmodule
