`timescale 1ns/1ps

module memory_faults_tb;

  localparam real CLK_A_HALF = 5.882;
  localparam real CLK_B_HALF = 13.0205;
  localparam real HCLK_HALF = 10.0;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [11:0] CLOCK_SELECT = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] TAP_COMMAND = 12'h028;
  localparam logic [11:0] MEMORY_TEST = 12'h038;
  localparam logic [11:0] MEMORY_STATUS = 12'h03C;
  localparam logic [11:0] MEMORY_FAILURE = 12'h040;
  localparam logic [11:0] MEMORY_CYCLES = 12'h044;

  // status change bound and start bound, in hclk and core cycles
  localparam int START_HCLK = 7;
  localparam int START_CORE = 8;
  localparam int STATUS_HCLK = 8;
  localparam int STATUS_CORE = 9;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;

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

  int errors = 0;

  task automatic complain(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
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
      #(CLK_B_HALF);
      clk_b = 1'b0;
      #(CLK_B_HALF);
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

  // core edges, counted from the end of the start write's data phase
  longint core_edges = 0;

  always @(posedge core_clk_out)
    core_edges++;

  // bus transfers, one at a time
  realtime address_end;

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
      address_end = $realtime;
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
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_transfer(1, address, data, unused, error);
    if (error)
      complain($sformatf("write of %h to %h got an error", data, address));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_transfer(0, address, 0, data, error);
    if (error)
      complain($sformatf("read of %h got an error", address));
    else if ($isunknown(data))
      complain($sformatf("read of %h gave %h", address, data));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // integration step 1: status readable and taps cleared
  task automatic wait_ready(input int limit);
    logic [31:0] value;
    bit error;
    static int polls = 0;
    do begin
      idle_cycles(20);
      bus_transfer(0, STATUS, 0, value, error);
      polls++;
    end while ((error || value[3] !== 1'b1) && polls < limit);
    if (error || value[3] !== 1'b1)
      complain("taps never cleared after the core reset");
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    static int polls = 0;
    do begin
      bus_read(CLOCK_SELECT, value);
      polls++;
    end while (value[1] !== 1'b0 && polls < 200);
    if (value[1] !== 1'b0)
      complain("BUSY never cleared");
  endtask

  function automatic int macro_words(int macro);
    return macro < 8 ? 2048 : 512;
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] failure;
    logic [31:0] cycles;
    bit error;
    static string mode = "A";
    static int mask = 'h3FF;
    static longint operations = 0;
    realtime core_period;
    realtime start_end;
    static realtime done_read = 0;
    static realtime last_busy_read = 0;
    realtime earliest;
    realtime latest;
    static longint edges_at_done = 0;
    static int polls = 0;

    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("mask=%h", mask));
    for (int macro = 0; macro < 10; macro++)
      if (mask[macro])
        operations += 21 * macro_words(macro);
    core_period = (mode == "A") ? 2 * CLK_A_HALF : 2 * CLK_B_HALF;

    // resets go low after time zero, so that the asynchronous resets see an edge
    #1.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(200.0 + ($urandom % 50000) / 1000.0);
    hresetn = 1'b1;
    #(($urandom % 50000) / 1000.0);
    core_rst_n = 1'b1;
    wait_ready(500);

    if (mode == "A") begin
      wait_not_busy();
      bus_write(CLOCK_SELECT, 32'h1);
      wait_not_busy();
      bus_read(CLOCK_SELECT, value);
      if (value[0] !== 1'b1)
        complain("clk_a not selected");
    end

    bus_read(MEMORY_STATUS, value);
    if (value !== 32'd0)
      complain($sformatf("MEMORY_STATUS reads %h before any start", value));

    // start, then poll coarsely and back to back near the end
    bus_write(MEMORY_TEST, 32'h1_0000 | 32'(mask));
    start_end = address_end;
    for (int i = 0; i < 2; i++) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    start_end = start_end + 20.0;
    core_edges = 0;
    earliest = start_end;
    latest = start_end + (START_HCLK + STATUS_HCLK) * 2 * HCLK_HALF + (START_CORE + STATUS_CORE + operations + 1) * core_period;
    while ((earliest + (operations + 1) * core_period) - $realtime > 400 * 2 * HCLK_HALF)
      idle_cycles(200);
    do begin
      bus_transfer(0, MEMORY_STATUS, 0, status, error);
      polls++;
      if (error || $isunknown(status))
        complain($sformatf("MEMORY_STATUS poll gave %h, error %0d", status, error));
      else if (status[30] !== 1'b1)
        last_busy_read = address_end;
      else begin
        done_read = address_end;
        edges_at_done = core_edges;
      end
    end while (status[30] !== 1'b1 && polls < 2000 && !error);
    $display("FIGURE done_read_ns %0.3f", done_read - start_end);
    $display("FIGURE done_bound_ns %0.3f", latest - start_end);
    $display("FIGURE last_running_read_ns %0.3f", last_busy_read - start_end);
    $display("FIGURE core_edges_at_done %0d", edges_at_done);
    if (done_read == 0)
      complain("DONE never read as 1");
    if (last_busy_read >= latest)
      complain($sformatf("DONE still clear %0.3f ns after the start, beyond the bound of %0.3f ns",
                         last_busy_read - start_end, latest - start_end));
    if (done_read != 0 && edges_at_done < operations + 2)
      complain($sformatf("DONE read after %0d core edges, before the test could end (%0d operations)",
                         edges_at_done, operations));

    bus_read(MEMORY_FAILURE, failure);
    bus_read(MEMORY_CYCLES, cycles);
    $display("FIGURE tested %03h", status[9:0]);
    $display("FIGURE failed %03h", status[25:16]);
    $display("FIGURE started %0d", status[28]);
    $display("FIGURE running %0d", status[29]);
    $display("FIGURE done %0d", status[30]);
    $display("FIGURE fail %0d", status[31]);
    $display("FIGURE valid %0d", failure[31]);
    $display("FIGURE macro %0d", failure[27:24]);
    $display("FIGURE address %0d", failure[18:8]);
    $display("FIGURE bit %0d", failure[5:0]);
    $display("FIGURE cycles %0d", cycles[19:0]);
    $display("FIGURE operations %0d", operations);
    if (status[9:0] !== 10'(mask))
      complain($sformatf("TESTED %03h, started with %03h", status[9:0], mask));
    if (status[28] !== 1'b1 || status[29] !== 1'b0)
      complain($sformatf("STARTED %b RUNNING %b at DONE", status[28], status[29]));
    if (status[31] !== |status[25:16])
      complain("FAIL is not the OR of FAILED");
    if (cycles[19:0] !== 20'(operations + 1))
      complain($sformatf("MEMORY_CYCLES %0d, expected %0d", cycles[19:0], operations + 1));

    // tap access answers ERROR until the core reset, which ends the test
    bus_transfer(0, TAP_COMMAND, 0, value, error);
    if (!error)
      complain("TAP_COMMAND answered OKAY after the test");
    core_rst_n = 1'b0;
    #(60.0);
    core_rst_n = 1'b1;
    wait_ready(500);
    bus_read(MEMORY_STATUS, value);
    if (value !== 32'd0)
      complain($sformatf("MEMORY_STATUS reads %h after the core reset", value));

    $display("FIGURE errors %0d", errors);
    if (errors == 0)
      $display("RESULT memory_faults PASS");
    else
      $display("RESULT memory_faults FAIL");
    $finish;
  end

  initial begin
    #(20ms);
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("RESULT memory_faults FAIL");
    $finish;
  end

endmodule
