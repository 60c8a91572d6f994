`timescale 1ns/1ps

module sram_model_tb;

  typedef struct packed {
    logic clk;
    logic men;
    logic wen;
    logic ren;
    logic [10:0] addr;
    logic [63:0] din;
    logic dly;
    logic [63:0] bm;
    logic bist_clk;
    logic bist_en;
    logic bist_men;
    logic bist_wen;
    logic bist_ren;
    logic [10:0] bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;
  } port_t;

  // ports: queue A, 512-word tap A and B, 1024-word tap A and B
  localparam int PORTS = 5;
  localparam int MACROS = 3;
  localparam int PORT_MACRO [PORTS] = '{0, 1, 1, 2, 2};
  localparam int WORDS [MACROS] = '{2048, 512, 1024};
  localparam int WORD_BITS [MACROS] = '{64, 32, 32};
  localparam string NAMES [MACROS] = '{"RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
                                       "RM_IHPSG13_2P_1024x32_c2_bm_bist"};

  port_t port [PORTS];
  wire [63:0] kit_dout [PORTS];
  wire [63:0] model_dout [PORTS];

  // the kit's models, renamed
  kit_RM_IHPSG13_1P_2048x64_c2_bm_bist u_kit_queue (
    .A_CLK(port[0].clk), .A_MEN(port[0].men), .A_WEN(port[0].wen), .A_REN(port[0].ren),
    .A_ADDR(port[0].addr), .A_DIN(port[0].din), .A_DLY(port[0].dly), .A_DOUT(kit_dout[0]),
    .A_BM(port[0].bm), .A_BIST_CLK(port[0].bist_clk), .A_BIST_EN(port[0].bist_en),
    .A_BIST_MEN(port[0].bist_men), .A_BIST_WEN(port[0].bist_wen), .A_BIST_REN(port[0].bist_ren),
    .A_BIST_ADDR(port[0].bist_addr), .A_BIST_DIN(port[0].bist_din), .A_BIST_BM(port[0].bist_bm)
  );

  kit_RM_IHPSG13_2P_512x32_c2_bm_bist u_kit_tap (
    .A_CLK(port[1].clk), .A_MEN(port[1].men), .A_WEN(port[1].wen), .A_REN(port[1].ren),
    .A_ADDR(port[1].addr[8:0]), .A_DIN(port[1].din[31:0]), .A_DLY(port[1].dly), .A_DOUT(kit_dout[1][31:0]),
    .A_BM(port[1].bm[31:0]), .A_BIST_CLK(port[1].bist_clk), .A_BIST_EN(port[1].bist_en),
    .A_BIST_MEN(port[1].bist_men), .A_BIST_WEN(port[1].bist_wen), .A_BIST_REN(port[1].bist_ren),
    .A_BIST_ADDR(port[1].bist_addr[8:0]), .A_BIST_DIN(port[1].bist_din[31:0]), .A_BIST_BM(port[1].bist_bm[31:0]),
    .B_CLK(port[2].clk), .B_MEN(port[2].men), .B_WEN(port[2].wen), .B_REN(port[2].ren),
    .B_ADDR(port[2].addr[8:0]), .B_DIN(port[2].din[31:0]), .B_DLY(port[2].dly), .B_DOUT(kit_dout[2][31:0]),
    .B_BM(port[2].bm[31:0]), .B_BIST_CLK(port[2].bist_clk), .B_BIST_EN(port[2].bist_en),
    .B_BIST_MEN(port[2].bist_men), .B_BIST_WEN(port[2].bist_wen), .B_BIST_REN(port[2].bist_ren),
    .B_BIST_ADDR(port[2].bist_addr[8:0]), .B_BIST_DIN(port[2].bist_din[31:0]), .B_BIST_BM(port[2].bist_bm[31:0])
  );

  kit_RM_IHPSG13_2P_1024x32_c2_bm_bist u_kit_lanes1 (
    .A_CLK(port[3].clk), .A_MEN(port[3].men), .A_WEN(port[3].wen), .A_REN(port[3].ren),
    .A_ADDR(port[3].addr[9:0]), .A_DIN(port[3].din[31:0]), .A_DLY(port[3].dly), .A_DOUT(kit_dout[3][31:0]),
    .A_BM(port[3].bm[31:0]), .A_BIST_CLK(port[3].bist_clk), .A_BIST_EN(port[3].bist_en),
    .A_BIST_MEN(port[3].bist_men), .A_BIST_WEN(port[3].bist_wen), .A_BIST_REN(port[3].bist_ren),
    .A_BIST_ADDR(port[3].bist_addr[9:0]), .A_BIST_DIN(port[3].bist_din[31:0]), .A_BIST_BM(port[3].bist_bm[31:0]),
    .B_CLK(port[4].clk), .B_MEN(port[4].men), .B_WEN(port[4].wen), .B_REN(port[4].ren),
    .B_ADDR(port[4].addr[9:0]), .B_DIN(port[4].din[31:0]), .B_DLY(port[4].dly), .B_DOUT(kit_dout[4][31:0]),
    .B_BM(port[4].bm[31:0]), .B_BIST_CLK(port[4].bist_clk), .B_BIST_EN(port[4].bist_en),
    .B_BIST_MEN(port[4].bist_men), .B_BIST_WEN(port[4].bist_wen), .B_BIST_REN(port[4].bist_ren),
    .B_BIST_ADDR(port[4].bist_addr[9:0]), .B_BIST_DIN(port[4].bist_din[31:0]), .B_BIST_BM(port[4].bist_bm[31:0])
  );

  // the project's models, in blocks named as in the design so that a fault plusarg reaches them
  // (queue bank 0 is macro 0, lane 0 is macro 8 and lane 1 macro 9)
  for (genvar i = 0; i < 1; i++) begin : u_bank
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
      .A_CLK(port[0].clk), .A_MEN(port[0].men), .A_WEN(port[0].wen), .A_REN(port[0].ren),
      .A_ADDR(port[0].addr), .A_DIN(port[0].din), .A_DLY(port[0].dly), .A_DOUT(model_dout[0]),
      .A_BM(port[0].bm), .A_BIST_CLK(port[0].bist_clk), .A_BIST_EN(port[0].bist_en),
      .A_BIST_MEN(port[0].bist_men), .A_BIST_WEN(port[0].bist_wen), .A_BIST_REN(port[0].bist_ren),
      .A_BIST_ADDR(port[0].bist_addr), .A_BIST_DIN(port[0].bist_din), .A_BIST_BM(port[0].bist_bm)
    );
  end

  for (genvar i = 0; i < 2; i++) begin : u_lane
    if (i == 0) begin : u_512
      RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
        .A_CLK(port[1].clk), .A_MEN(port[1].men), .A_WEN(port[1].wen), .A_REN(port[1].ren),
        .A_ADDR(port[1].addr[8:0]), .A_DIN(port[1].din[31:0]), .A_DLY(port[1].dly),
        .A_DOUT(model_dout[1][31:0]), .A_BM(port[1].bm[31:0]), .A_BIST_CLK(port[1].bist_clk),
        .A_BIST_EN(port[1].bist_en), .A_BIST_MEN(port[1].bist_men), .A_BIST_WEN(port[1].bist_wen),
        .A_BIST_REN(port[1].bist_ren), .A_BIST_ADDR(port[1].bist_addr[8:0]),
        .A_BIST_DIN(port[1].bist_din[31:0]), .A_BIST_BM(port[1].bist_bm[31:0]),
        .B_CLK(port[2].clk), .B_MEN(port[2].men), .B_WEN(port[2].wen), .B_REN(port[2].ren),
        .B_ADDR(port[2].addr[8:0]), .B_DIN(port[2].din[31:0]), .B_DLY(port[2].dly),
        .B_DOUT(model_dout[2][31:0]), .B_BM(port[2].bm[31:0]), .B_BIST_CLK(port[2].bist_clk),
        .B_BIST_EN(port[2].bist_en), .B_BIST_MEN(port[2].bist_men), .B_BIST_WEN(port[2].bist_wen),
        .B_BIST_REN(port[2].bist_ren), .B_BIST_ADDR(port[2].bist_addr[8:0]),
        .B_BIST_DIN(port[2].bist_din[31:0]), .B_BIST_BM(port[2].bist_bm[31:0])
      );
    end else begin : u_1024
      RM_IHPSG13_2P_1024x32_c2_bm_bist u_ram (
        .A_CLK(port[3].clk), .A_MEN(port[3].men), .A_WEN(port[3].wen), .A_REN(port[3].ren),
        .A_ADDR(port[3].addr[9:0]), .A_DIN(port[3].din[31:0]), .A_DLY(port[3].dly),
        .A_DOUT(model_dout[3][31:0]), .A_BM(port[3].bm[31:0]), .A_BIST_CLK(port[3].bist_clk),
        .A_BIST_EN(port[3].bist_en), .A_BIST_MEN(port[3].bist_men), .A_BIST_WEN(port[3].bist_wen),
        .A_BIST_REN(port[3].bist_ren), .A_BIST_ADDR(port[3].bist_addr[9:0]),
        .A_BIST_DIN(port[3].bist_din[31:0]), .A_BIST_BM(port[3].bist_bm[31:0]),
        .B_CLK(port[4].clk), .B_MEN(port[4].men), .B_WEN(port[4].wen), .B_REN(port[4].ren),
        .B_ADDR(port[4].addr[9:0]), .B_DIN(port[4].din[31:0]), .B_DLY(port[4].dly),
        .B_DOUT(model_dout[4][31:0]), .B_BM(port[4].bm[31:0]), .B_BIST_CLK(port[4].bist_clk),
        .B_BIST_EN(port[4].bist_en), .B_BIST_MEN(port[4].bist_men), .B_BIST_WEN(port[4].bist_wen),
        .B_BIST_REN(port[4].bist_ren), .B_BIST_ADDR(port[4].bist_addr[9:0]),
        .B_BIST_DIN(port[4].bist_din[31:0]), .B_BIST_BM(port[4].bist_bm[31:0])
      );
    end
  end

  // the upper bits of the narrower macros' outputs
  for (genvar p = 1; p < PORTS; p++) begin : u_unused
    assign kit_dout[p][63:32] = '0;
    assign model_dout[p][63:32] = '0;
  end

  // stimulus
  int state;
  int cycles = 20000;
  int base [PORTS];
  int reads [MACROS];
  int writes [MACROS];
  int write_throughs [MACROS];
  int bist_accesses [MACROS];
  int read_beside_write [MACROS];
  int compared [MACROS];
  int mismatches [MACROS];
  bit rise [PORTS];
  bit bist_rise [PORTS];

  function automatic int draw(int range);
    return int'({1'b0, $random(state)} % range);
  endfunction

  function automatic logic [63:0] data_word();
    return {$random(state), $random(state)};
  endfunction

  function automatic logic [63:0] mask_word();
    case (draw(4))
      0: return '1;
      1: return '0;
      default: return data_word();
    endcase
  endfunction

  function automatic logic [10:0] address(int p);
    int words = WORDS[PORT_MACRO[p]];
    if (draw(2) == 0) return 11'((base[p] + draw(16)) % words);
    return 11'(draw(words));
  endfunction

  function automatic bit selected_write(int p);
    return port[p].bist_en ? (bist_rise[p] && port[p].bist_men && port[p].bist_wen) : (rise[p] && port[p].men && port[p].wen);
  endfunction

  function automatic bit selected_read(int p);
    return port[p].bist_en ? (bist_rise[p] && port[p].bist_men && port[p].bist_ren) : (rise[p] && port[p].men && port[p].ren);
  endfunction

  function automatic logic [10:0] selected_address(int p);
    return port[p].bist_en ? port[p].bist_addr : port[p].addr;
  endfunction

  // every word written once, both ports of a two-port macro at once, with the word shown on DOUT
  task automatic fill(int p, int cycle);
    int words = WORDS[PORT_MACRO[p]];
    int half = (PORT_MACRO[p] == 0) ? words : words / 2;
    port[p] = '0;
    port[p].dly = 1'b1;
    if (cycle >= half) return;
    rise[p] = 1'b1;
    port[p].men = 1'b1;
    port[p].wen = 1'b1;
    port[p].ren = 1'b1;
    port[p].bm = '1;
    port[p].din = data_word();
    port[p].addr = 11'(cycle + ((p == 2 || p == 4) ? half : 0));
  endtask

  task automatic shuffle(int p, int cycle);
    logic bist_en = port[p].bist_en;
    if (cycle % 256 == 0) base[p] = draw(WORDS[PORT_MACRO[p]]);
    if (draw(32) == 0) bist_en = ~bist_en;
    port[p] = '0;
    port[p].bist_en = bist_en;
    port[p].men = draw(4) != 0;
    port[p].wen = draw(3) == 0;
    port[p].ren = draw(2) != 0;
    port[p].dly = draw(2) != 0;
    port[p].bist_men = draw(4) != 0;
    port[p].bist_wen = draw(3) == 0;
    port[p].bist_ren = draw(2) != 0;
    port[p].addr = address(p);
    port[p].bist_addr = address(p);
    port[p].din = data_word();
    port[p].bist_din = data_word();
    port[p].bm = mask_word();
    port[p].bist_bm = mask_word();
    rise[p] = draw(8) != 0;
    bist_rise[p] = draw(8) != 0;
  endtask

  // port B often takes port A's address, for reads beside a write
  task automatic follow(int a, int b);
    if (draw(4) != 0) return;
    port[b].addr = port[a].addr;
    port[b].bist_addr = port[a].bist_addr;
  endtask

  // Both ports writing one word on the same edge is left out, because either model then keeps the
  // word of whichever port's process the simulator runs last.
  task automatic separate(int a, int b);
    if (!(selected_write(a) && selected_write(b) && selected_address(a) == selected_address(b))) return;
    if (port[b].bist_en) port[b].bist_addr[0] = ~port[b].bist_addr[0];
    else port[b].addr[0] = ~port[b].addr[0];
  endtask

  task automatic count(int p);
    int m = PORT_MACRO[p];
    if (selected_write(p)) writes[m]++;
    if (selected_write(p) && (port[p].bist_en ? port[p].bist_ren : port[p].ren)) write_throughs[m]++;
    if (selected_read(p) && !selected_write(p)) reads[m]++;
    if ((selected_read(p) || selected_write(p)) && port[p].bist_en) bist_accesses[m]++;
  endtask

  initial begin
    static int fill_cycles = 2048;
    static int failed = 0;
    if (!$value$plusargs("seed=%d", state)) state = 1;
    void'($value$plusargs("cycles=%d", cycles));
    for (int p = 0; p < PORTS; p++) begin
      port[p] = '0;
      port[p].dly = 1'b1;
    end
    #10;

    for (int cycle = 0; cycle < fill_cycles + cycles; cycle++) begin
      for (int p = 0; p < PORTS; p++) begin
        rise[p] = 1'b0;
        bist_rise[p] = 1'b0;
        if (cycle < fill_cycles) fill(p, cycle);
        else shuffle(p, cycle);
      end
      if (cycle >= fill_cycles) begin
        follow(1, 2);
        follow(3, 4);
      end
      separate(1, 2);
      separate(3, 4);
      for (int p = 0; p < PORTS; p++)
        if (cycle >= fill_cycles) count(p);
      for (int m = 1; m < MACROS; m++)
        if (cycle >= fill_cycles && selected_read(2 * m - 1) && !selected_write(2 * m - 1) && selected_write(2 * m)
            && selected_address(2 * m - 1) == selected_address(2 * m))
          read_beside_write[m]++;

      #4;
      for (int p = 0; p < PORTS; p++) begin
        port[p].clk = rise[p];
        port[p].bist_clk = bist_rise[p];
      end
      #4;
      if (cycle >= fill_cycles)
        for (int p = 0; p < PORTS; p++) begin
          if (p != 2 && p != 4) compared[PORT_MACRO[p]]++;
          if (kit_dout[p] !== model_dout[p]) begin
            mismatches[PORT_MACRO[p]]++;
            if (mismatches[PORT_MACRO[p]] <= 3)
              $display("mismatch: %s port %s cycle %0d kit %h model %h", NAMES[PORT_MACRO[p]],
                       (p == 2 || p == 4) ? "B" : "A", cycle - fill_cycles, kit_dout[p], model_dout[p]);
          end
        end
      #1;
      for (int p = 0; p < PORTS; p++) begin
        port[p].clk = 1'b0;
        port[p].bist_clk = 1'b0;
      end
      #1;
    end

    for (int m = 0; m < MACROS; m++) begin
      $display("%s: %0d cycles, %0d reads, %0d writes, %0d write-throughs, %0d bist accesses, %0d reads beside a write, %0d mismatches",
               NAMES[m], compared[m], reads[m], writes[m], write_throughs[m], bist_accesses[m], read_beside_write[m],
               mismatches[m]);
      if (mismatches[m] != 0) failed++;
    end
    if (failed == 0) $display("RESULT sram_model PASS");
    else $display("RESULT sram_model FAIL");
    $finish;
  end

endmodule
