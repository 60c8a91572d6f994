// Release 4.0 answers ID and the offsets 0x038 to 0x047 differently from
// release 3.0 by design. Both sides of the comparison run through this wrapper,
// which moves every such address onto 0xFFF, where both releases answer with the
// same ERROR response. Every other address, including the neighbours 0x004 and
// 0x034 and the error range from 0x048 up, reaches the block as given.
// The decode is written in library cells because the netlist side is read as a
// gate netlist, which takes no expressions.
module deutzia_pcc_no_new_offsets(clk_a, clk_b, hclk, scan_clk, core_rst_n, hresetn, core_clk_out, rx_i,
    rx_q, rx_valid, cancel_i, cancel_q, cancel_valid, tx_symbol, tx_sof, tx_modcod, tx_valid,
    hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hrdata, hreadyout, hresp, irq,
    scan_mode, scan_en, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input hclk;
  input scan_clk;
  input core_rst_n;
  input hresetn;
  output core_clk_out;
  input [11:0] rx_i;
  input [11:0] rx_q;
  input rx_valid;
  output [11:0] cancel_i;
  output [11:0] cancel_q;
  output cancel_valid;
  input [3:0] tx_symbol;
  input tx_sof;
  input [4:0] tx_modcod;
  input tx_valid;
  input hsel;
  input [11:0] haddr;
  input [1:0] htrans;
  input hwrite;
  input [2:0] hsize;
  input [31:0] hwdata;
  input hready;
  output [31:0] hrdata;
  output hreadyout;
  output hresp;
  output irq;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire high_a;
  wire high_b;
  wire low_zero;
  wire bit2_low;
  wire bit6_low;
  wire bits_543_high;
  wire bits_543_low;
  wire identifier;
  wire offsets_038;
  wire offsets_040;
  wire hidden;
  wire [11:0] block_address;

  // haddr[11:7] zero
  sg13g2_nor3_1 u_high_a (.A(haddr[11]), .B(haddr[10]), .C(haddr[9]), .Y(high_a));
  sg13g2_nor2_1 u_high_b (.A(haddr[8]), .B(haddr[7]), .Y(high_b));

  // 0x000 to 0x003
  sg13g2_nor4_1 u_low_zero (.A(haddr[6]), .B(haddr[5]), .C(haddr[4]), .D(haddr[3]), .Y(low_zero));
  sg13g2_inv_1 u_bit2_low (.A(haddr[2]), .Y(bit2_low));
  sg13g2_and4_1 u_identifier (.A(high_a), .B(high_b), .C(low_zero), .D(bit2_low), .X(identifier));

  // 0x038 to 0x03f
  sg13g2_inv_1 u_bit6_low (.A(haddr[6]), .Y(bit6_low));
  sg13g2_and3_1 u_bits_543_high (.A(haddr[5]), .B(haddr[4]), .C(haddr[3]), .X(bits_543_high));
  sg13g2_and4_1 u_offsets_038 (.A(high_a), .B(high_b), .C(bit6_low), .D(bits_543_high), .X(offsets_038));

  // 0x040 to 0x047
  sg13g2_nor3_1 u_bits_543_low (.A(haddr[5]), .B(haddr[4]), .C(haddr[3]), .Y(bits_543_low));
  sg13g2_and4_1 u_offsets_040 (.A(high_a), .B(high_b), .C(haddr[6]), .D(bits_543_low), .X(offsets_040));

  sg13g2_or3_1 u_hidden (.A(identifier), .B(offsets_038), .C(offsets_040), .X(hidden));

  sg13g2_or2_1 u_address_0 (.A(haddr[0]), .B(hidden), .X(block_address[0]));
  sg13g2_or2_1 u_address_1 (.A(haddr[1]), .B(hidden), .X(block_address[1]));
  sg13g2_or2_1 u_address_2 (.A(haddr[2]), .B(hidden), .X(block_address[2]));
  sg13g2_or2_1 u_address_3 (.A(haddr[3]), .B(hidden), .X(block_address[3]));
  sg13g2_or2_1 u_address_4 (.A(haddr[4]), .B(hidden), .X(block_address[4]));
  sg13g2_or2_1 u_address_5 (.A(haddr[5]), .B(hidden), .X(block_address[5]));
  sg13g2_or2_1 u_address_6 (.A(haddr[6]), .B(hidden), .X(block_address[6]));
  sg13g2_or2_1 u_address_7 (.A(haddr[7]), .B(hidden), .X(block_address[7]));
  sg13g2_or2_1 u_address_8 (.A(haddr[8]), .B(hidden), .X(block_address[8]));
  sg13g2_or2_1 u_address_9 (.A(haddr[9]), .B(hidden), .X(block_address[9]));
  sg13g2_or2_1 u_address_10 (.A(haddr[10]), .B(hidden), .X(block_address[10]));
  sg13g2_or2_1 u_address_11 (.A(haddr[11]), .B(hidden), .X(block_address[11]));

  deutzia_pcc u_block (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .core_clk_out(core_clk_out),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_valid(rx_valid),
    .cancel_i(cancel_i),
    .cancel_q(cancel_q),
    .cancel_valid(cancel_valid),
    .tx_symbol(tx_symbol),
    .tx_sof(tx_sof),
    .tx_modcod(tx_modcod),
    .tx_valid(tx_valid),
    .hsel(hsel),
    .haddr(block_address),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );
endmodule
