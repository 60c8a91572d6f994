module pcc_sram_tap
  import pcc_pkg::*;
(
  input  logic                     clock,
  input  logic                     read_enable,
  input  logic [TAP_ADDR_BITS-1:0] read_address,
  output logic [TAP_WORD_BITS-1:0] read_data,
  input  logic                     write_enable,
  input  logic [TAP_ADDR_BITS-1:0] write_address,
  input  logic [TAP_WORD_BITS-1:0] write_data
);

  // port A reads and port B writes, A_DLY and B_DLY high for the specified timing
  if (LANES == 2) begin : u_macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
      .A_CLK(clock),
      .A_MEN(read_enable),
      .A_WEN(1'b0),
      .A_REN(read_enable),
      .A_ADDR(read_address),
      .A_DIN({TAP_WORD_BITS{1'b0}}),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM({TAP_WORD_BITS{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR({TAP_ADDR_BITS{1'b0}}),
      .A_BIST_DIN({TAP_WORD_BITS{1'b0}}),
      .A_BIST_BM({TAP_WORD_BITS{1'b0}}),
      .B_CLK(clock),
      .B_MEN(write_enable),
      .B_WEN(write_enable),
      .B_REN(1'b0),
      .B_ADDR(write_address),
      .B_DIN(write_data),
      .B_DLY(1'b1),
      .B_DOUT(),
      .B_BM({TAP_WORD_BITS{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR({TAP_ADDR_BITS{1'b0}}),
      .B_BIST_DIN({TAP_WORD_BITS{1'b0}}),
      .B_BIST_BM({TAP_WORD_BITS{1'b0}})
    );
  end else begin : u_macro
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_ram (
      .A_CLK(clock),
      .A_MEN(read_enable),
      .A_WEN(1'b0),
      .A_REN(read_enable),
      .A_ADDR(read_address),
      .A_DIN({TAP_WORD_BITS{1'b0}}),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM({TAP_WORD_BITS{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR({TAP_ADDR_BITS{1'b0}}),
      .A_BIST_DIN({TAP_WORD_BITS{1'b0}}),
      .A_BIST_BM({TAP_WORD_BITS{1'b0}}),
      .B_CLK(clock),
      .B_MEN(write_enable),
      .B_WEN(write_enable),
      .B_REN(1'b0),
      .B_ADDR(write_address),
      .B_DIN(write_data),
      .B_DLY(1'b1),
      .B_DOUT(),
      .B_BM({TAP_WORD_BITS{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR({TAP_ADDR_BITS{1'b0}}),
      .B_BIST_DIN({TAP_WORD_BITS{1'b0}}),
      .B_BIST_BM({TAP_WORD_BITS{1'b0}})
    );
  end

endmodule
