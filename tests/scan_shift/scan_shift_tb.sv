`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam real SAMPLE_LEAD = 5.0;
  localparam logic [7:0] PATTERN = 8'b0011_0101;
  localparam int PATTERN_BITS = 32;
  localparam int TAIL_BITS = 96;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire core_clk_out;
  wire [11:0] cancel_i;
  wire [11:0] cancel_q;
  wire cancel_valid;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  // functional inputs stay quiet during shift
  deutzia_pcc dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .core_clk_out(core_clk_out),
    .rx_i(12'd0),
    .rx_q(12'd0),
    .rx_valid(1'b0),
    .cancel_i(cancel_i),
    .cancel_q(cancel_q),
    .cancel_valid(cancel_valid),
    .tx_symbol(4'd0),
    .tx_sof(1'b0),
    .tx_modcod(5'd0),
    .tx_valid(1'b0),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int max_length = 4096;
  int expected [CHAINS];
  int length [CHAINS];
  logic polarity [CHAINS];
  int errors = 0;
  logic stimulus [CHAINS][];

  // drive, rise, sample before the next rise, fall
  task automatic shift(input logic [7:0] bits, output logic [7:0] seen);
    scan_in = bits;
    #(PERIOD / 2);
    scan_clk = 1'b1;
    #(PERIOD / 2 - SAMPLE_LEAD);
    seen = scan_out;
    #(SAMPLE_LEAD);
    scan_clk = 1'b0;
  endtask

  // 0011 0101 first, then a different prbs7 on each chain
  function automatic void make_stimulus(int total);
    logic [6:0] prbs;
    for (int c = 0; c < CHAINS; c++) begin
      stimulus[c] = new[total];
      prbs = 7'(c + 1);
      for (int i = 0; i < total; i++) begin
        if (i < PATTERN_BITS) begin
          stimulus[c][i] = PATTERN[7 - (i % 8)];
        end else begin
          stimulus[c][i] = prbs[6];
          prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
        end
      end
    end
  endfunction

  initial begin
    logic [7:0] seen;
    logic [7:0] found;
    logic [7:0] bits;
    int total;
    int longest;
    int shifted;
    int flops;

    void'($value$plusargs("max_length=%d", max_length));
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
      void'($value$plusargs($sformatf("chain%0d=%%d", c), expected[c]));
      length[c] = -1;
    end

    // flush to a known state
    for (int i = 0; i < max_length; i++)
      shift(8'h00, seen);
    for (int c = 0; c < CHAINS; c++) begin
      polarity[c] = seen[c];
      if ($isunknown(seen[c])) begin
        $error("chain %0d: scan_out is %b after %0d zeros, no path from scan_in", c, seen[c], max_length);
        errors++;
      end
    end

    // single one through every chain
    found = '0;
    scan_in = 8'hff;
    #(PERIOD / 4);
    for (int c = 0; c < CHAINS; c++) begin
      if (scan_out[c] !== polarity[c]) begin
        length[c] = 0;
        found[c] = 1'b1;
      end
    end
    for (int edge_count = 1; edge_count <= max_length + 1; edge_count++) begin
      shift(edge_count == 1 ? 8'hff : 8'h00, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (!found[c] && !$isunknown(polarity[c]) && seen[c] !== polarity[c]) begin
          length[c] = edge_count;
          found[c] = 1'b1;
        end
      end
      if (&found)
        break;
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $error("chain %0d: no marker seen within %0d shifts", c, max_length + 1);
        errors++;
      end else if (expected[c] >= 0 && length[c] != expected[c]) begin
        $error("chain %0d: length %0d, expected %0d", c, length[c], expected[c]);
        errors++;
      end
      if (length[c] > longest)
        longest = length[c];
    end

    // flush again, then the pattern
    for (int i = 0; i <= longest; i++)
      shift(8'h00, seen);
    total = longest + TAIL_BITS + PATTERN_BITS;
    make_stimulus(total);
    for (int index = 0; index < total; index++) begin
      for (int c = 0; c < CHAINS; c++)
        bits[c] = stimulus[c][index];
      shift(bits, seen);
      shifted = index + 1;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] >= 1 && shifted >= length[c]) begin
          if (seen[c] !== (stimulus[c][shifted - length[c]] ^ polarity[c])) begin
            if (errors < 20)
              $error("chain %0d: shift %0d gave %b, expected bit %0d = %b", c, shifted, seen[c],
                     shifted - length[c], stimulus[c][shifted - length[c]] ^ polarity[c]);
            errors++;
          end
        end
      end
    end

    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d inverted %b", c, length[c], polarity[c]);
      if (length[c] > 0)
        flops += length[c];
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", flops);
    $display("FIGURE scan_longest %0d", longest);
    $display("FIGURE scan_errors %0d", errors);
    if (errors == 0)
      $display("RESULT scan_shift PASS");
    else
      $error("RESULT scan_shift FAIL");
    $finish;
  end

endmodule
