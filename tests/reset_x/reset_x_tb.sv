`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_A_HALF = 5.882;
  localparam real CLK_B_HIGH = 13.021;
  localparam real CLK_B_LOW = 13.020;
  localparam real HCLK_HALF = 10.0;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] DELAY = 12'h008;
  localparam logic [11:0] STEP = 12'h00C;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] TAP_COMMAND = 12'h028;
  localparam logic [11:0] TAP_READ_DATA = 12'h030;
  localparam logic [11:0] MEMORY_TEST = 12'h038;
  localparam logic [11:0] MEMORY_STATUS = 12'h03C;
  localparam logic [11:0] MEMORY_FAILURE = 12'h040;
  localparam logic [11:0] MEMORY_CYCLES = 12'h044;

  localparam int REPORT_LIMIT = 20;
  localparam int TAP_POLL_LIMIT = 200;
  localparam int MEMORY_POLL_LIMIT = 1000;
  // tap macro 8 alone, 21 operations on each of its words and the cycle that sets DONE
  localparam logic [9:0] MEMORY_MASK = 10'h100;
  localparam int MEMORY_TEST_CYCLES = 21 * pcc_pkg::TAP_WORDS + 1;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;

  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic rx_valid = 1'b0;
  logic [3:0] tx_symbol = '0;
  logic tx_sof = 1'b0;
  logic [4:0] tx_modcod = '0;
  logic tx_valid = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  wire core_clk_out;
  wire [11:0] cancel_i;
  wire [11:0] cancel_q;
  wire cancel_valid;
  wire [7:0] scan_out;

  deutzia_pcc dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .scan_clk(1'b0),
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
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int delay_symbols = 2000;
  int step = 32'h80_0000;
  int sample_spacing = 34;
  int symbol_spacing = 68;
  int frame_symbols = 360;
  int modcod = 4;
  int symbols_wanted = 2050;
  int active_samples_wanted = 64;
  int symbol_limit = 2600;
  int errors = 0;

  task automatic complain(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  initial begin
    #(($urandom % 11764) / 1000.0);
    forever begin
      clk_a = 1'b1;
      #(CLK_A_HALF);
      clk_a = 1'b0;
      #(CLK_A_HALF);
    end
  end

  initial begin
    #(($urandom % 26041) / 1000.0);
    forever begin
      clk_b = 1'b1;
      #(CLK_B_HIGH);
      clk_b = 1'b0;
      #(CLK_B_LOW);
    end
  end

  initial begin
    #(($urandom % 20000) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // control outputs after reset
  bit bus_checking = 0;
  bit core_checking = 0;
  int unknown_outputs = 0;
  int unknown_samples = 0;

  always @(negedge hclk) begin
    if (bus_checking && $isunknown({hreadyout, hresp, irq})) begin
      unknown_outputs++;
      complain($sformatf("hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
    end
  end

  always @(core_clk_out) begin
    if (core_checking && $isunknown(core_clk_out)) begin
      unknown_outputs++;
      complain($sformatf("core_clk_out is %b", core_clk_out));
    end
  end

  // samples and symbols on the forwarded clock from its first edge
  int cycle = 0;
  int symbols_written = 0;
  int samples_offered = 0;
  int cancelled = 0;
  int cancelled_active = 0;
  bit active = 0;
  int symbols_at_active = -1;
  // the symbol on the first edge is ignored, so the frame starts on the next one
  int frame_position = -1;
  int estimated = 0;
  logic [23:0] offered [$];

  task automatic drive_ports();
    rx_valid <= cycle % sample_spacing == 0;
    rx_i <= 12'($signed($urandom_range(0, 1000)) - 500);
    rx_q <= 12'($signed($urandom_range(0, 1000)) - 500);
    tx_valid <= cycle % symbol_spacing == 0;
    if (cycle % symbol_spacing == 0) begin
      tx_symbol <= 4'($urandom);
      tx_sof <= frame_position == 0;
      tx_modcod <= 5'(modcod);
      frame_position = (frame_position + 1) % frame_symbols;
    end
  endtask

  always @(posedge core_clk_out) begin
    if (core_checking) begin
      if ($isunknown(cancel_valid)) begin
        unknown_outputs++;
        complain($sformatf("cancel_valid is %b", cancel_valid));
      end else if (cancel_valid) begin
        cancelled++;
        if (active)
          cancelled_active++;
        if ($isunknown({cancel_i, cancel_q})) begin
          unknown_samples++;
          complain($sformatf("cancelled sample %0d is %h %h (%s activation)", cancelled, cancel_i, cancel_q,
                             active ? "after" : "before"));
        end
        if (offered.size() == 0)
          complain("cancelled sample with no sample offered");
        else if (offered.pop_front() != {cancel_i, cancel_q})
          estimated++;
      end

      // the first two edges after the reset take nothing
      if (tx_valid && cycle >= 2)
        symbols_written++;
      if (rx_valid && cycle >= 2) begin
        samples_offered++;
        offered.push_back({rx_i, rx_q});
      end
      cycle++;
      #(DRIVE_DELAY);
      drive_ports();
    end
  end

  // bus transfers, one at a time
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    logic ready;
    int cycles;
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    cycles = 0;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
      #(DRIVE_DELAY);
      cycles++;
    end while (ready !== 1'b1 && cycles < 8);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    error = 0;
    cycles = 0;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      if (hresp !== 1'b0)
        error = 1;
      read_data = hrdata;
      @(posedge hclk);
      #(DRIVE_DELAY);
      cycles++;
    end while (ready !== 1'b1 && cycles < 8);
    if (ready !== 1'b1)
      complain($sformatf("transfer to %h never completed", address));
    if (!write && !error && $isunknown(read_data)) begin
      unknown_outputs++;
      complain($sformatf("read of %h gave %h", address, read_data));
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_transfer(1, address, data, unused, error);
    if (error)
      complain($sformatf("write of %h to %h got an error", data, address));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // tap read through the host port
  int taps_checked = 0;
  int taps_nonzero = 0;
  int unknown_taps = 0;

  task automatic check_tap(int index);
    logic [31:0] value;
    bit error;
    int polls;
    bus_transfer(1, TAP_COMMAND, 32'(index), value, error);
    if (error) begin
      complain($sformatf("tap command %0d got an error", index));
      return;
    end
    polls = 0;
    do begin
      bus_transfer(0, TAP_COMMAND, 0, value, error);
      polls++;
    end while ((error || value[31] !== 1'b0) && polls < TAP_POLL_LIMIT);
    if (error || value[31] !== 1'b0) begin
      complain($sformatf("tap read %0d still pending after %0d polls", index, polls));
      return;
    end
    bus_transfer(0, TAP_READ_DATA, 0, value, error);
    taps_checked++;
    $display("tap %0d reads %h", index, value);
    if (error || $isunknown(value)) begin
      unknown_taps++;
      complain($sformatf("tap %0d reads %h, error %0d", index, value, error));
    end else if (value != 0) begin
      taps_nonzero++;
    end
  endtask

  // memory test registers, first at their reset values, then after a test of one tap macro
  int memory_reads = 0;
  int memory_cycles = -1;

  task automatic memory_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care,
                             output logic [31:0] value);
    bit error;
    bus_transfer(0, address, 0, value, error);
    memory_reads++;
    $display("memory register %h reads %h", address, value);
    if (error || $isunknown(value) || ((value & care) !== (expected & care)))
      complain($sformatf("register %h reads %h, error %0d, expected %h under %h", address, value, error, expected, care));
  endtask

  task automatic check_memory_test();
    logic [31:0] value;
    bit error;
    int polls;

    if ($isunknown({dut.test_start, dut.test_mask, dut.test_started, dut.test_macro, dut.test_read, dut.test_write,
                    dut.test_address, dut.test_pattern, dut.check_macro, dut.check_pattern, dut.compare_fail,
                    dut.compare_bit, dut.test_tested, dut.test_failed, dut.test_running, dut.test_done,
                    dut.test_failure_valid, dut.test_failure_macro, dut.test_failure_address, dut.test_failure_bit,
                    dut.test_cycles, dut.memory_start_written})) begin
      unknown_outputs++;
      complain("memory test state unknown in the core before the test");
    end
    memory_read(MEMORY_TEST, 32'h3FF, 32'hFFFF_FFFF, value);
    memory_read(MEMORY_STATUS, 0, 32'hFFFF_FFFF, value);
    memory_read(MEMORY_FAILURE, 0, 32'hFFFF_FFFF, value);
    memory_read(MEMORY_CYCLES, 0, 32'hFFFF_FFFF, value);

    bus_write(MEMORY_TEST, {15'd0, 1'b1, 6'd0, MEMORY_MASK});
    bus_transfer(0, TAP_COMMAND, 0, value, error);
    if (!error)
      complain("TAP_COMMAND answered OKAY after the memory test's start");
    polls = 0;
    do begin
      idle_cycles(50);
      bus_transfer(0, MEMORY_STATUS, 0, value, error);
      polls++;
    end while ((error || value[30] !== 1'b1) && polls < MEMORY_POLL_LIMIT);
    if (value[30] !== 1'b1)
      complain($sformatf("memory test not done after %0d polls, MEMORY_STATUS %h", polls, value));
    memory_read(MEMORY_STATUS, {1'b0, 1'b1, 1'b0, 1'b1, 12'd0, 6'd0, MEMORY_MASK}, 32'hFFFF_FFFF, value);
    memory_read(MEMORY_FAILURE, 0, 32'hFFFF_FFFF, value);
    memory_read(MEMORY_CYCLES, MEMORY_TEST_CYCLES, 32'hFFFF_FFFF, value);
    memory_cycles = value;
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int taps [$];

    void'($value$plusargs("delay=%d", delay_symbols));
    void'($value$plusargs("step=%h", step));
    void'($value$plusargs("sample_spacing=%d", sample_spacing));
    void'($value$plusargs("symbol_spacing=%d", symbol_spacing));
    void'($value$plusargs("symbols=%d", symbols_wanted));

    // resets go low after time zero, because an initial value gives the asynchronous resets no edge
    #1.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(200.0 + ($urandom % 50000) / 1000.0);
    hresetn = 1'b1;
    bus_checking = 1;
    #(($urandom % 50000) / 1000.0);
    drive_ports();
    core_rst_n = 1'b1;
    core_checking = 1;

    // configuration from the first bus cycles
    idle_cycles(3);
    bus_write(DELAY, 32'(delay_symbols));
    bus_write(STEP, 32'(step));
    bus_write(CONTROL, 32'h3);

    // run until the window holds written symbols only, then some more
    while (!(symbols_written >= symbols_wanted && active && cancelled_active >= active_samples_wanted)) begin
      idle_cycles(50);
      bus_transfer(0, STATUS, 0, value, error);
      if (!error && value[2] === 1'b1 && !active) begin
        active = 1;
        symbols_at_active = symbols_written;
        $display("active after %0d symbols, %0d samples, at %0.1f ns", symbols_written, samples_offered, $realtime);
      end
      if (symbols_written > symbol_limit) begin
        complain($sformatf("not active after %0d symbols", symbols_written));
        break;
      end
    end

    // taps of the updated branches and a few others
    taps = '{0, 1, 15, 16, 31, 32, 100, 511, 512, 527, 543, 1023};
    foreach (taps[i])
      check_tap(taps[i]);
    check_memory_test();

    $display("FIGURE symbols_written %0d", symbols_written);
    $display("FIGURE symbols_at_active %0d", symbols_at_active);
    $display("FIGURE samples_cancelled %0d", cancelled);
    $display("FIGURE samples_after_active %0d", cancelled_active);
    $display("FIGURE samples_with_estimate %0d", estimated);
    $display("FIGURE taps_checked %0d", taps_checked);
    $display("FIGURE taps_nonzero %0d", taps_nonzero);
    $display("FIGURE memory_reads %0d", memory_reads);
    $display("FIGURE memory_cycles %0d", memory_cycles);
    $display("FIGURE unknown_outputs %0d", unknown_outputs);
    $display("FIGURE unknown_samples %0d", unknown_samples);
    $display("FIGURE unknown_taps %0d", unknown_taps);
    $display("FIGURE errors %0d", errors);
    if (errors == 0)
      $display("RESULT reset_x PASS");
    else
      $error("RESULT reset_x FAIL");
    $finish;
  end

endmodule
