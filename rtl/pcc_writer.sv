module pcc_writer
  import pcc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic [3:0]                    tx_symbol,
  input  logic                          tx_sof,
  input  logic [4:0]                    tx_modcod,
  input  logic                          tx_valid,
  input  logic                          test_started,

  output logic                          queue_write,
  output logic [QUEUE_BANK_BITS-1:0]    queue_write_bank,
  output logic [QUEUE_ADDRESS_BITS-1:0] queue_write_address,
  output logic [QUEUE_WORD_BITS-1:0]    queue_write_data,

  output logic                          frame_store,
  output logic [SYMBOL_INDEX_BITS-1:0]  frame_start,
  output logic [4:0]                    frame_modcod,

  output logic [SYMBOL_INDEX_BITS-1:0]  symbol_count,
  output logic                          symbol_count_wrapped
);

  localparam int LANE_BITS = QUEUE_LANE_BITS;
  localparam int WORD_SYMBOLS = 2 ** LANE_BITS;

  // port registers
  logic       symbol_valid;
  logic [3:0] symbol;
  logic       symbol_sof;
  logic [4:0] symbol_modcod;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol <= '0;
      symbol_sof <= 1'b0;
      symbol_modcod <= '0;
    end else begin
      symbol_valid <= tx_valid;
      symbol <= tx_symbol;
      symbol_sof <= tx_sof;
      symbol_modcod <= tx_modcod;
    end
  end

  // no symbol is taken once a memory test has started
  logic accepted;

  assign accepted = symbol_valid & ~test_started;

  // queue index and word packing
  logic [SYMBOL_INDEX_BITS-1:0]     index;
  logic                             wrapped;
  logic [WORD_SYMBOLS-2:0][3:0]     packed_symbols;
  logic [LANE_BITS-1:0]             lane;
  logic                             word_complete;

  assign lane = index[LANE_BITS-1:0];
  assign word_complete = &lane;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      wrapped <= 1'b0;
      packed_symbols <= '0;
    end else if (accepted) begin
      index <= index + 1'b1;
      if (&index) begin
        wrapped <= 1'b1;
      end
      if (!word_complete) begin
        packed_symbols[lane] <= symbol;
      end
    end
  end

  // the last symbol goes straight into the word, so the queue registers it with the rest
  assign queue_write = accepted & word_complete;
  assign queue_write_bank = index[SYMBOL_INDEX_BITS-1 -: QUEUE_BANK_BITS];
  assign queue_write_address = index[LANE_BITS +: QUEUE_ADDRESS_BITS];
  assign queue_write_data = {symbol, packed_symbols};

  // frame starts
  assign frame_store = accepted & symbol_sof;
  assign frame_start = index;
  assign frame_modcod = symbol_modcod;

  assign symbol_count = index;
  assign symbol_count_wrapped = wrapped;

endmodule
