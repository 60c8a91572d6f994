`timescale 1ns/1ps

module memory_corners_tb;

  import pcc_pkg::*;

  localparam real CLK_A_HALF = 5.882;
  localparam real CLK_B_HALF = 13.0205;
  localparam real HCLK_HALF = 10.0;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [11:0] CLOCK_SELECT = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] OVERRUNS = 12'h024;
  localparam logic [11:0] TAP_COMMAND = 12'h028;
  localparam logic [11:0] TAP_WRITE_DATA = 12'h02C;
  localparam logic [11:0] TAP_READ_DATA = 12'h030;
  localparam logic [11:0] SATURATIONS = 12'h034;
  localparam logic [11:0] MEMORY_TEST = 12'h038;
  localparam logic [11:0] MEMORY_STATUS = 12'h03C;
  localparam logic [11:0] MEMORY_FAILURE = 12'h040;
  localparam logic [11:0] MEMORY_CYCLES = 12'h044;

  localparam logic [31:0] START = 32'h1_0000;
  localparam logic [31:0] TAP_WRITE = 32'h1_0000;
  localparam logic [31:0] FIRST_DATA = 32'h0BAD_F00D;
  localparam logic [31:0] HOST_DATA = 32'h1234_5678;
  localparam int FIRST_INDEX = 37;
  localparam int HOST_INDEX = 301;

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

  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic rx_valid = 1'b0;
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

  string case_name = "";
  int lanes = 2;
  int slot;
  int tap_words;
  logic [9:0] present;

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

  // macro pins
  wire [9:0]  pin_read;
  wire [9:0]  pin_write;
  wire [9:0]  pin_other;
  wire [10:0] pin_read_address [10];
  wire [10:0] pin_write_address [10];
  wire [63:0] pin_data [10];

  for (genvar bank = 0; bank < QUEUE_BANKS; bank++) begin : queue_pins
    wire enable = dut.u_queue.u_bank[bank].u_sram.u_macro.A_MEN;
    wire write = dut.u_queue.u_bank[bank].u_sram.u_macro.A_WEN;
    wire read = dut.u_queue.u_bank[bank].u_sram.u_macro.A_REN;
    assign pin_read[bank] = enable & read & ~write;
    assign pin_write[bank] = enable & write & ~read;
    assign pin_other[bank] = ~enable & (write | read) | enable & (write == read);
    assign pin_read_address[bank] = dut.u_queue.u_bank[bank].u_sram.u_macro.A_ADDR;
    assign pin_write_address[bank] = dut.u_queue.u_bank[bank].u_sram.u_macro.A_ADDR;
    assign pin_data[bank] = dut.u_queue.u_bank[bank].u_sram.u_macro.A_DIN;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : tap_pins
    assign pin_read[QUEUE_BANKS + lane] = dut.u_taps.u_lane[lane].u_sram.u_macro.u_ram.A_MEN;
    assign pin_write[QUEUE_BANKS + lane] = dut.u_taps.u_lane[lane].u_sram.u_macro.u_ram.B_MEN;
    assign pin_other[QUEUE_BANKS + lane] = 1'b0;
    assign pin_read_address[QUEUE_BANKS + lane] = 11'(dut.u_taps.u_lane[lane].u_sram.u_macro.u_ram.A_ADDR);
    assign pin_write_address[QUEUE_BANKS + lane] = 11'(dut.u_taps.u_lane[lane].u_sram.u_macro.u_ram.B_ADDR);
    assign pin_data[QUEUE_BANKS + lane] = 64'(dut.u_taps.u_lane[lane].u_sram.u_macro.u_ram.B_DIN);
  end

  if (LANES == 1) begin : absent_lane
    assign pin_read[9] = 1'b0;
    assign pin_write[9] = 1'b0;
    assign pin_other[9] = 1'b0;
    assign pin_read_address[9] = '0;
    assign pin_write_address[9] = '0;
    assign pin_data[9] = '0;
  end

  // march c- order of one macro, op index from 0
  function automatic int macro_words(int macro);
    return macro < 8 ? 2048 : tap_words;
  endfunction

  function automatic void march_op(input longint index, input int words, output bit write, output int address,
                                   output logic [1:0] pattern);
    longint rest;
    longint step;
    int element;
    logic [1:0] background;
    bit second;
    if (index >= 20 * words) begin
      write = 1;
      address = int'(index - 20 * words);
      pattern = 2'b00;
      return;
    end
    rest = index % (10 * words);
    if (rest < words) begin
      element = 0;
      address = int'(rest);
      second = 1;
    end else if (rest < 9 * words) begin
      element = 1 + int'((rest - words) / (2 * words));
      step = ((rest - words) % (2 * words)) / 2;
      second = ((rest - words) % 2) == 1;
      address = (element <= 2) ? int'(step) : words - 1 - int'(step);
    end else begin
      element = 5;
      address = int'(rest - 9 * words);
      second = 0;
    end
    background = (index < 10 * words) ? 2'b00 : (address[0] ? 2'b01 : 2'b10);
    write = (element == 0) || (element != 5 && second);
    // e1 and e3 read d0 and write d1, e2 and e4 read d1 and write d0
    if (element == 0 || element == 5)
      pattern = background;
    else if (element == 1 || element == 3)
      pattern = second ? ~background : background;
    else
      pattern = second ? background : ~background;
  endfunction

  logic [9:0] test_mask = '0;
  longint test_ops = 0;

  function automatic longint operations(logic [9:0] mask);
    longint total = 0;
    for (int macro = 0; macro < 10; macro++)
      if (mask[macro] && present[macro])
        total += 21 * macro_words(macro);
    return total;
  endfunction

  function automatic void expected_op(input longint op, output int macro, output bit write, output int address,
                                      output logic [1:0] pattern);
    longint index = op - 1;
    macro = -1;
    for (int candidate = 0; candidate < 10; candidate++)
      if (test_mask[candidate] && present[candidate]) begin
        if (index < 21 * macro_words(candidate)) begin
          macro = candidate;
          march_op(index, macro_words(candidate), write, address, pattern);
          return;
        end
        index -= 21 * macro_words(candidate);
      end
  endfunction

  // core edges and what the core did on them
  longint core_edge = 0;
  longint c0_edge = -1;
  longint done_edge = -1;
  int starts_taken = 0;
  bit started_seen = 0;
  bit clearing_at_c0 = 0;
  bit in_reset = 1;
  longint release_edge = -1;
  longint cleared_edge = -1;
  longint last_tap_request_edge = -1;
  logic [9:0] last_tap_request_index = '0;
  int host_writes = 0;
  longint host_write_edge = -1;
  int clear_writes = 0;
  longint last_clear_write_edge = -1;
  longint ops_checked = 0;
  int op_errors = 0;
  int stray_accesses = 0;
  realtime last_edge_time = 0;
  int edges_a = 0;
  int edges_b = 0;
  bit count_periods = 0;

  typedef struct {
    longint edge_number;
    logic [11:0] i;
    logic [11:0] q;
  } sample_t;

  sample_t samples [$];
  sample_t sample_at [longint];
  int cancels_after_c0 = 0;
  int cancel_errors = 0;

  task automatic op_error(input string message);
    op_errors++;
    if (op_errors <= 5)
      complain(message);
  endtask

  function automatic logic [63:0] repeat_pattern(logic [1:0] pattern, int macro);
    logic [63:0] word = {32{pattern}};
    return macro < 8 ? word : {32'd0, word[31:0]};
  endfunction

  task automatic check_macros();
    longint op;
    int macro;
    bit write;
    int address;
    logic [1:0] pattern;
    for (int lane = 0; lane < LANES; lane++)
      if (pin_write[8 + lane] === 1'b1) begin
        if (pin_data[8 + lane][31:0] === HOST_DATA) begin
          host_writes++;
          host_write_edge = core_edge;
        end
        if (pin_data[8 + lane][31:0] === 32'd0 && (c0_edge < 0 || core_edge <= c0_edge + 1)) begin
          clear_writes++;
          last_clear_write_edge = core_edge;
        end
      end
    if (c0_edge < 0 || core_edge < c0_edge + 2)
      return;

    // the drive registers take op k on c0 + k, the macro on the edge after
    op = core_edge - c0_edge - 1;
    if (op > test_ops) begin
      if ((pin_read | pin_write | pin_other) !== '0) begin
        stray_accesses++;
        if (stray_accesses <= 3)
          complain($sformatf("macro access on edge C0 + %0d, after the test's last operation (%0d)",
                             core_edge - c0_edge, test_ops));
      end
      return;
    end
    ops_checked++;
    expected_op(op, macro, write, address, pattern);
    for (int candidate = 0; candidate < 10; candidate++) begin
      if (candidate != macro) begin
        if ((pin_read[candidate] | pin_write[candidate] | pin_other[candidate]) !== 1'b0)
          op_error($sformatf("op %0d: macro %0d accessed, expected macro %0d alone", op, candidate, macro));
      end else if (write) begin
        if (pin_write[candidate] !== 1'b1 || pin_read[candidate] !== 1'b0 || pin_other[candidate] !== 1'b0)
          op_error($sformatf("op %0d: macro %0d not written alone", op, macro));
        else if (pin_write_address[candidate] !== 11'(address))
          op_error($sformatf("op %0d: macro %0d written at %0d, expected %0d", op, macro,
                             pin_write_address[candidate], address));
        else if (pin_data[candidate] !== repeat_pattern(pattern, macro))
          op_error($sformatf("op %0d: macro %0d word %0d written with %h, expected pattern %b", op, macro,
                             address, pin_data[candidate], pattern));
      end else begin
        if (pin_read[candidate] !== 1'b1 || pin_write[candidate] !== 1'b0 || pin_other[candidate] !== 1'b0)
          op_error($sformatf("op %0d: macro %0d not read alone", op, macro));
        else if (pin_read_address[candidate] !== 11'(address))
          op_error($sformatf("op %0d: macro %0d read at %0d, expected %0d", op, macro,
                             pin_read_address[candidate], address));
      end
    end
  endtask

  task automatic check_cancel();
    longint sampled;
    if (cancel_valid !== 1'b1)
      return;
    sampled = core_edge - 4;
    if (c0_edge < 0 || sampled < c0_edge)
      return;
    cancels_after_c0++;
    if (!sample_at.exists(sampled)) begin
      cancel_errors++;
      if (cancel_errors <= 3)
        complain($sformatf("cancel_valid on edge C0 + %0d with no sample three edges before", core_edge - 1 - c0_edge));
    end else if (cancel_i !== sample_at[sampled].i || cancel_q !== sample_at[sampled].q) begin
      cancel_errors++;
      if (cancel_errors <= 3)
        complain($sformatf("sample of edge C0 + %0d cancelled to %h %h, sent %h %h", sampled - c0_edge,
                           cancel_i, cancel_q, sample_at[sampled].i, sample_at[sampled].q));
    end
  endtask

  // values before the edge are what the registers and macros take on it
  always @(posedge dut.core_clk) begin
    core_edge++;
    if (count_periods) begin
      if ($realtime - last_edge_time < 2 * CLK_A_HALF + 1.0)
        edges_a++;
      else if ($realtime - last_edge_time < 2 * CLK_B_HALF + 1.0)
        edges_b++;
    end
    last_edge_time = $realtime;

    if (dut.rst_n !== 1'b1) begin
      in_reset = 1;
      c0_edge = -1;
      done_edge = -1;
      release_edge = -1;
      cleared_edge = -1;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_edge = core_edge;
        clear_writes = 0;
      end
      if (cleared_edge < 0 && dut.taps_cleared === 1'b1)
        cleared_edge = core_edge;
      if (dut.test_start === 1'b1 && dut.test_running !== 1'b1) begin
        starts_taken++;
        if (c0_edge < 0) begin
          c0_edge = core_edge;
          clearing_at_c0 = dut.taps_cleared !== 1'b1;
        end
      end
      if (dut.test_started === 1'b1)
        started_seen = 1;
      if (c0_edge >= 0 && done_edge < 0 && dut.test_done === 1'b1)
        done_edge = core_edge - 1;
      if (dut.tap_request === 1'b1) begin
        last_tap_request_edge = core_edge;
        last_tap_request_index = dut.tap_request_index;
      end
      if (c0_edge >= 0 && core_edge > c0_edge && dut.sample_accept !== 1'b0)
        complain($sformatf("the sample of edge C0 + %0d started a slot", core_edge - 1 - c0_edge));
      if (rx_valid === 1'b1) begin
        samples.push_back('{core_edge, rx_i, rx_q});
        sample_at[core_edge] = '{core_edge, rx_i, rx_q};
      end
      check_cancel();
      check_macros();
    end
  end

  // planned samples and the coming start edge
  bit planned [longint];
  logic [11:0] planned_i [longint];
  logic [11:0] planned_q [longint];
  bit predict = 0;
  longint predicted_c0 = -1;
  longint predicted_at = -1;
  bit reset_before_c0 = 0;
  realtime reset_asserted = 0;
  longint plan_after [$];
  int plan_length = 0;
  bit plan_extreme = 0;

  task automatic plan_sample(longint edge_number, logic [11:0] i, logic [11:0] q);
    planned[edge_number] = 1;
    planned_i[edge_number] = i;
    planned_q[edge_number] = q;
  endtask

  function automatic logic [11:0] ordinary(longint edge_number, int salt);
    return 12'((edge_number * 37 + salt * 911) % 1500 - 750);
  endfunction

  always @(posedge dut.core_clk) begin
    #(DRIVE_DELAY);
    if (predict && predicted_c0 < 0 && dut.rst_n === 1'b1 && dut.u_cdc.start_send === 1'b1 &&
        dut.u_cdc.bank_request_seen === 1'b0) begin
      if (dut.u_cdc.bank_request_core === 1'b1)
        predicted_c0 = core_edge + 1;
      else if (dut.u_cdc.u_bank_request.first === 1'b1)
        predicted_c0 = core_edge + 2;
      if (predicted_c0 >= 0) begin
        predicted_at = core_edge;
        foreach (plan_after[k])
          plan_sample(predicted_c0 + plan_after[k], ordinary(predicted_c0 + plan_after[k], 1),
                      ordinary(predicted_c0 + plan_after[k], 2));
        for (int k = 0; k < plan_length; k++)
          if (plan_extreme)
            plan_sample(predicted_c0 + k, k[0] ? 12'h800 : 12'h7FF, k[0] ? 12'h7FF : 12'h800);
          else
            plan_sample(predicted_c0 + k, ordinary(predicted_c0 + k, 3), ordinary(predicted_c0 + k, 4));
      end
    end
    if (reset_before_c0 && predicted_c0 == core_edge + 1 && core_rst_n === 1'b1) begin
      core_rst_n = 1'b0;
      reset_asserted = $realtime;
    end
    if (planned.exists(core_edge + 1)) begin
      rx_valid = 1'b1;
      rx_i = planned_i[core_edge + 1];
      rx_q = planned_q[core_edge + 1];
    end else begin
      rx_valid = 1'b0;
    end
  end

  // pending flag of the host tap access, in hclk
  realtime pending_fall = 0;

  always @(negedge dut.tap_pending)
    pending_fall = $realtime;

  // bus transfers, pipelined, with the two-cycle error response checked
  bit          transfer_write [4];
  logic [11:0] transfer_address [4];
  logic [31:0] transfer_data [4];
  bit          transfer_error [4];
  bit          transfer_shape [4];
  logic [31:0] transfer_read [4];
  realtime     transfer_end [4];
  realtime     address_end;

  realtime hclk_edge = 0;

  always @(posedge hclk)
    hclk_edge = $realtime;

  task automatic run_transfers(input int count);
    int issued = 0;
    int waiting = -1;
    int cycles = 0;
    int error_cycles = 0;
    logic ready;
    logic response;
    realtime edge_time;
    // a call from the core side first waits for the hclk edge, or the
    // address phase would be taken a cycle early with stale write data
    if ($realtime - hclk_edge > DRIVE_DELAY + 0.01 || $realtime - hclk_edge < DRIVE_DELAY - 0.01) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    for (int n = 0; n < count; n++) begin
      transfer_error[n] = 0;
      transfer_shape[n] = 1;
      transfer_read[n] = 'x;
    end
    while ((issued < count || waiting >= 0) && cycles < 16) begin
      if (issued < count) begin
        hsel <= 1'b1;
        htrans <= 2'b10;
        hwrite <= transfer_write[issued];
        haddr <= transfer_address[issued];
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
      end
      if (waiting >= 0)
        hwdata <= transfer_data[waiting];
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      if (waiting >= 0) begin
        if (response !== 1'b0) begin
          transfer_error[waiting] = 1;
          error_cycles++;
        end
        if (ready !== 1'b1 && response !== 1'b1)
          transfer_shape[waiting] = 0;
        if (ready === 1'b1)
          transfer_read[waiting] = hrdata;
      end else if (ready !== 1'b1 || response !== 1'b0) begin
        complain("hreadyout low or hresp high with no transfer in its data phase");
      end
      @(posedge hclk);
      edge_time = $realtime;
      #(DRIVE_DELAY);
      cycles++;
      if (ready === 1'b1) begin
        if (waiting >= 0) begin
          transfer_end[waiting] = edge_time;
          if (transfer_error[waiting] && error_cycles != 2)
            transfer_shape[waiting] = 0;
          waiting = -1;
          error_cycles = 0;
        end
        if (issued < count) begin
          address_end = edge_time;
          waiting = issued;
          issued++;
        end
      end
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    if (issued < count || waiting >= 0)
      complain($sformatf("transfer to %h never completed", transfer_address[issued < count ? issued : waiting]));
  endtask

  task automatic bus_try(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error);
    transfer_write[0] = write;
    transfer_address[0] = address;
    transfer_data[0] = data;
    run_transfers(1);
    read_data = transfer_read[0];
    error = transfer_error[0];
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_try(1, address, data, unused, error);
    if (error)
      complain($sformatf("write of %h to %h got an error", data, address));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_try(0, address, 0, data, error);
    if (error)
      complain($sformatf("read of %h got an error", address));
    else if ($isunknown(data))
      complain($sformatf("read of %h gave %h", address, data));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] unused;
    bit error;
    bus_try(write, address, 32'h0, unused, error);
    if (!error)
      complain($sformatf("%s answered OKAY", what));
    else if (!transfer_shape[0])
      complain($sformatf("%s: the ERROR response is not two cycles with hreadyout low in the first", what));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_edge(input longint target);
    while (core_edge < target)
      @(posedge dut.core_clk);
    #(DRIVE_DELAY);
  endtask

  // status readable, and the taps cleared when asked
  task automatic wait_ready(input bit cleared, input int limit);
    logic [31:0] value;
    bit error;
    int polls = 0;
    do begin
      idle_cycles(cleared ? 20 : 2);
      bus_try(0, STATUS, 0, value, error);
      polls++;
    end while ((error || (cleared && value[3] !== 1'b1)) && polls < limit);
    if (error || (cleared && value[3] !== 1'b1))
      complain("the core never became ready after the reset");
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    int polls = 0;
    do begin
      bus_read(CLOCK_SELECT, value);
      polls++;
    end while (value[1] !== 1'b0 && polls < 200);
    if (value[1] !== 1'b0)
      complain("BUSY never cleared");
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    #(60.0);
    core_rst_n = 1'b1;
  endtask

  task automatic bring_up(input string mode);
    logic [31:0] value;
    #1.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(200.0 + ($urandom % 50000) / 1000.0);
    hresetn = 1'b1;
    #(($urandom % 50000) / 1000.0);
    core_rst_n = 1'b1;
    wait_ready(1, 500);
    if (mode == "A") begin
      wait_not_busy();
      bus_write(CLOCK_SELECT, 32'h1);
      wait_not_busy();
      bus_read(CLOCK_SELECT, value);
      if (value[0] !== 1'b1)
        complain("clk_a not selected");
    end
  endtask

  task automatic tap_wait(input string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      bus_read(TAP_COMMAND, value);
      polls++;
    end while (value[31] !== 1'b0 && polls < 200);
    if (value[31] !== 1'b0)
      complain($sformatf("%s: PENDING never cleared", what));
  endtask

  // the start write and the result
  task automatic expect_start(input logic [9:0] mask);
    test_mask = mask;
    test_ops = operations(mask);
  endtask

  task automatic wait_done(input longint limit_edges);
    logic [31:0] value;
    bit error;
    int polls = 0;
    longint limit = core_edge + limit_edges;
    do begin
      idle_cycles(100);
      bus_try(0, MEMORY_STATUS, 0, value, error);
      polls++;
    end while ((error || value[30] !== 1'b1) && core_edge < limit);
    if (error || value[30] !== 1'b1)
      complain("DONE never read as 1");
  endtask

  task automatic check_result(input logic [9:0] mask);
    logic [31:0] status;
    logic [31:0] failure;
    logic [31:0] cycles;
    bus_read(MEMORY_STATUS, status);
    bus_read(MEMORY_FAILURE, failure);
    bus_read(MEMORY_CYCLES, cycles);
    $display("FIGURE memory_status %08h", status);
    $display("FIGURE memory_failure %08h", failure);
    $display("FIGURE cycles %0d", cycles[19:0]);
    $display("FIGURE operations %0d", test_ops);
    $display("FIGURE ops_checked %0d", ops_checked);
    $display("FIGURE c0_to_done %0d", done_edge - c0_edge);
    if (status[9:0] !== (mask & present))
      complain($sformatf("TESTED %03h, expected %03h", status[9:0], mask & present));
    if (status[25:16] !== 10'd0 || status[31] !== 1'b0)
      complain($sformatf("FAILED %03h FAIL %b", status[25:16], status[31]));
    if (status[30:28] !== 3'b101)
      complain($sformatf("DONE RUNNING STARTED read %b, expected 101", status[30:28]));
    if (failure !== 32'd0)
      complain($sformatf("MEMORY_FAILURE %08h", failure));
    if (cycles !== 32'(test_ops + 1))
      complain($sformatf("MEMORY_CYCLES %0d, expected %0d", cycles, test_ops + 1));
    if (c0_edge < 0)
      complain("no start edge C0 in the core");
    else if (done_edge != c0_edge + test_ops + 1)
      complain($sformatf("DONE set on C0 + %0d, expected C0 + %0d", done_edge - c0_edge, test_ops + 1));
    if (ops_checked != test_ops)
      complain($sformatf("%0d operations seen at the macros, expected %0d", ops_checked, test_ops));
    if (op_errors != 0)
      complain($sformatf("%0d operations differ from March C- at the macro pins", op_errors));
  endtask

  // overruns of the samples sampled before an edge, by the slot rule
  function automatic int overruns_before(longint limit);
    longint accepted = -1000000;
    int count = 0;
    foreach (samples[n])
      if (samples[n].edge_number < limit) begin
        if (samples[n].edge_number - accepted >= slot)
          accepted = samples[n].edge_number;
        else
          count++;
      end
    return count;
  endfunction

  function automatic int samples_from(longint first);
    int count = 0;
    foreach (samples[n])
      if (samples[n].edge_number >= first)
        count++;
    return count;
  endfunction

  task automatic check_counts(input int overruns_expected, input string what);
    logic [31:0] value;
    bus_read(OVERRUNS, value);
    $display("FIGURE overruns %0d", value);
    $display("FIGURE overruns_expected %0d", overruns_expected);
    if (value !== 32'(overruns_expected))
      complain($sformatf("%s: OVERRUNS %0d, expected %0d", what, value, overruns_expected));
    bus_read(STATUS, value);
    $display("FIGURE status %02h", value);
    if (value[0] !== (overruns_expected != 0))
      complain($sformatf("%s: STATUS.OVERRUN %b with %0d overruns", what, value[0], overruns_expected));
    if (value[1] !== 1'b0 || value[4] !== 1'b0)
      complain($sformatf("%s: STATUS %02h, FRAME_OVERFLOW and SATURATED must be clear", what, value));
    bus_read(SATURATIONS, value);
    if (value !== 32'd0)
      complain($sformatf("%s: SATURATIONS %0d, expected 0", what, value));
  endtask

  task automatic check_c0_prediction();
    $display("FIGURE c0_predicted_edges_ahead %0d", predicted_c0 - predicted_at);
    if (c0_edge < 0)
      complain("no start edge C0 in the core");
    else if (predicted_c0 != c0_edge)
      complain($sformatf("C0 predicted on edge %0d, taken on %0d, so the samples missed it", predicted_c0, c0_edge));
  endtask

  task automatic check_cancels();
    int expected = samples_from(c0_edge);
    $display("FIGURE samples_from_c0 %0d", expected);
    $display("FIGURE cancels_from_c0 %0d", cancels_after_c0);
    if (cancels_after_c0 != expected)
      complain($sformatf("%0d cancelled samples for %0d samples from C0", cancels_after_c0, expected));
  endtask

  // one overrun on the edge before c0, none counted from c0 on
  task automatic case_overrun_before_c0();
    logic [31:0] value;
    longint base;
    bring_up("A");
    base = core_edge + 20;
    for (int k = 0; k < 60; k++)
      plan_sample(base + k * slot, ordinary(base + k * slot, 5), ordinary(base + k * slot, 6));
    plan_after = {-1, 0, 1, 2, 5, 9};
    predict = 1;
    wait_edge(base + 4 * slot);
    expect_start(10'h100);
    bus_write(MEMORY_TEST, START | 32'h100);
    wait_edge(base + 60 * slot + 10);
    check_c0_prediction();
    $display("FIGURE c0_minus_1_was_anchor %0d", ((c0_edge - 1 - base) % slot) == 0);
    if (!sample_at.exists(c0_edge - 1) || !sample_at.exists(c0_edge))
      complain("no samples on the edges C0 - 1 and C0");
    idle_cycles(100);
    check_counts(overruns_before(c0_edge), "after C0");

    // w1c still acts after c0, and later samples do not set the bit again
    base = core_edge + 20;
    for (int k = 0; k < 40; k++) begin
      plan_sample(base + k * 7, ordinary(base + k * 7, 7), ordinary(base + k * 7, 8));
    end
    wait_edge(base + 5);
    bus_write(STATUS, 32'h1);
    wait_edge(base + 40 * 7 + 10);
    idle_cycles(100);
    bus_read(STATUS, value);
    if (value[0] !== 1'b0)
      complain($sformatf("STATUS %02h after a W1C of OVERRUN during the test", value));
    bus_read(OVERRUNS, value);
    if (value !== 32'(overruns_before(c0_edge)))
      complain($sformatf("OVERRUNS %0d after samples sent during the test", value));
    check_cancels();
    wait_done(3 * test_ops);
    check_result(10'h100);
  endtask

  // a sample on every edge across c0
  task automatic case_overrun_burst_c0();
    longint base;
    bring_up("B");
    base = core_edge + 20;
    for (int k = 0; k < 600; k++)
      plan_sample(base + k, ordinary(base + k, 9), ordinary(base + k, 10));
    wait_edge(base + 100);
    expect_start(10'h000);
    bus_write(MEMORY_TEST, START);
    wait_edge(base + 610);
    idle_cycles(100);
    $display("FIGURE c0_after_burst_start %0d", c0_edge - base);
    if (c0_edge < base + 40 || c0_edge > base + 560)
      complain("C0 fell outside the burst");
    check_counts(overruns_before(c0_edge), "after a burst across C0");
    check_cancels();
    wait_done(1000);
    check_result(10'h000);
  endtask

  // clipping values on every edge from c0 on, nothing before
  task automatic case_samples_from_c0();
    bring_up("A");
    plan_length = 120;
    plan_extreme = 1;
    predict = 1;
    expect_start(10'h001);
    bus_write(MEMORY_TEST, START | 32'h001);
    idle_cycles(200);
    check_c0_prediction();
    if (samples.size() == 0 || samples[0].edge_number != c0_edge)
      complain("the first sample was not sampled on C0");
    check_counts(0, "after samples from C0 on");
    check_cancels();
    wait_done(3 * test_ops);
    check_result(10'h001);
  endtask

  // a tap write sent right before the start
  task automatic case_tap_after_c0(input string mode);
    logic [31:0] value;
    realtime command_end;
    bring_up(mode);
    bus_write(TAP_WRITE_DATA, FIRST_DATA);
    bus_write(TAP_COMMAND, TAP_WRITE | FIRST_INDEX);
    tap_wait("first write");
    bus_write(TAP_WRITE_DATA, HOST_DATA);
    bus_write(TAP_COMMAND, FIRST_INDEX);
    tap_wait("read back");
    bus_read(TAP_READ_DATA, value);
    if (value !== FIRST_DATA)
      complain($sformatf("TAP_READ_DATA %h before the test, written %h", value, FIRST_DATA));

    // a second read, then the tap write in the cycle after PENDING clears, so that
    // its request waits for the read's acknowledge to fall
    bus_write(TAP_COMMAND, FIRST_INDEX);
    fork
      @(negedge dut.tap_pending);
      #(5000.0);
    join_any
    disable fork;
    #(DRIVE_DELAY);
    if (dut.tap_pending !== 1'b0)
      complain("PENDING of the second read never cleared");

    // tap write, start and a tap read back to back, the read in the start's data phase
    expect_start(10'h300);
    transfer_write = '{1, 1, 0, 0};
    transfer_address = '{TAP_COMMAND, MEMORY_TEST, TAP_COMMAND, 12'h0};
    transfer_data = '{TAP_WRITE | HOST_INDEX, START | 32'h300, 32'h0, 32'h0};
    run_transfers(3);
    command_end = transfer_end[0];
    if (transfer_error[0])
      complain("TAP_COMMAND write before the START write got an error");
    if (transfer_error[1])
      complain("START write got an error");
    if (!transfer_error[2] || !transfer_shape[2])
      complain("TAP_COMMAND read in the START write's data phase did not get the two-cycle ERROR");
    expect_error(0, TAP_COMMAND, "TAP_COMMAND read after the START write");
    expect_error(1, TAP_COMMAND, "TAP_COMMAND write after the START write");
    expect_error(0, TAP_READ_DATA, "TAP_READ_DATA read after the START write");
    bus_read(TAP_WRITE_DATA, value);
    if (value !== HOST_DATA)
      complain($sformatf("TAP_WRITE_DATA reads %h during the test", value));

    wait_done(3 * test_ops);
    check_result(10'h300);
    $display("FIGURE request_edge_after_c0 %0d", last_tap_request_edge - c0_edge);
    if (last_tap_request_index !== 10'(HOST_INDEX))
      complain("the tap write never reached the core");
    else if (last_tap_request_edge <= c0_edge)
      complain($sformatf("the tap write reached the core on C0 - %0d, not after C0", c0_edge - last_tap_request_edge));
    if (host_writes != 0)
      complain($sformatf("the tap write after C0 reached a tap macro on edge C0 + %0d", host_write_edge - c0_edge));
    if (dut.tap_pending !== 1'b1 || pending_fall > command_end)
      complain("PENDING cleared before the core reset");
    expect_error(0, TAP_COMMAND, "TAP_COMMAND read at DONE");

    // the core reset drops the request and leaves the read data
    core_reset();
    wait_ready(1, 500);
    if (pending_fall < command_end)
      complain("PENDING did not clear at the core reset");
    bus_read(TAP_COMMAND, value);
    if (value[31] !== 1'b0)
      complain($sformatf("TAP_COMMAND reads %h after the core reset", value));
    bus_read(TAP_READ_DATA, value);
    if (value !== FIRST_DATA)
      complain($sformatf("TAP_READ_DATA reads %h after the core reset, %h before", value, FIRST_DATA));
    if (host_writes != 0)
      complain("the dropped tap write reached a tap macro after the core reset");
  endtask

  // a tap write taken by the core before c0 and held by the tap clear
  task automatic case_tap_pending_at_c0();
    logic [31:0] value;
    realtime command_end;
    bring_up("B");
    core_reset();
    wait_ready(0, 500);
    bus_write(TAP_WRITE_DATA, HOST_DATA);
    bus_write(TAP_COMMAND, TAP_WRITE | HOST_INDEX);
    command_end = address_end + 2 * HCLK_HALF;
    idle_cycles(20);
    expect_start(10'h001);
    bus_write(MEMORY_TEST, START | 32'h001);
    idle_cycles(20);
    if (c0_edge < 0)
      complain("no start edge C0 in the core");
    $display("FIGURE request_edge_after_c0 %0d", last_tap_request_edge - c0_edge);
    $display("FIGURE clearing_at_c0 %0d", clearing_at_c0);
    if (last_tap_request_index !== 10'(HOST_INDEX) || last_tap_request_edge >= c0_edge)
      complain("the tap write had not reached the core before C0");
    if (!clearing_at_c0)
      complain("the tap clear had ended before C0, so the request was not held");
    expect_error(0, TAP_COMMAND, "TAP_COMMAND read after the START write");
    wait_done(3 * test_ops);
    check_result(10'h001);
    if (host_writes != 0)
      complain($sformatf("the held tap write reached a tap macro on edge C0 + %0d", host_write_edge - c0_edge));
    if (dut.tap_pending !== 1'b1 || pending_fall > command_end)
      complain("PENDING cleared before the core reset");
    core_reset();
    wait_ready(1, 500);
    if (pending_fall < command_end)
      complain("PENDING did not clear at the core reset");
    bus_read(TAP_COMMAND, value);
    if (value[31] !== 1'b0)
      complain($sformatf("TAP_COMMAND reads %h after the core reset", value));
  endtask

  // a switch to clk_a in macro 0 and back to clk_b in macro 9
  task automatic switch_clock(input bit select, input string what);
    logic [31:0] value;
    realtime written;
    realtime cleared = 0;
    int polls = 0;
    bus_write(CLOCK_SELECT, 32'(select));
    written = transfer_end[0];
    fork
      begin
        @(negedge dut.u_ahb.busy);
        cleared = $realtime;
      end
      begin
        #(4 * 2 * CLK_B_HALF + 3 * 2 * HCLK_HALF + 200.0);
      end
    join_any
    disable fork;
    $display("FIGURE busy_ns_%s %0.3f", what, cleared - written);
    if (cleared == 0 || cleared - written > 4 * 2 * CLK_B_HALF + 3 * 2 * HCLK_HALF)
      complain($sformatf("%s: BUSY cleared %0.3f ns after the write, beyond four clk_b and three hclk cycles",
                         what, cleared - written));
    wait_not_busy();
    bus_read(CLOCK_SELECT, value);
    if (value[0] !== select)
      complain($sformatf("%s: SELECT reads %0d", what, value[0]));
  endtask

  task automatic case_clock_switch();
    bring_up("B");
    expect_start(10'h201);
    bus_write(MEMORY_TEST, START | 32'h201);
    idle_cycles(20);
    count_periods = 1;
    wait_edge(c0_edge + 5000);
    switch_clock(1, "to_a");
    wait_edge(c0_edge + 43008 + 3000);
    switch_clock(0, "to_b");
    wait_done(2 * test_ops);
    count_periods = 0;
    $display("FIGURE edges_a %0d", edges_a);
    $display("FIGURE edges_b %0d", edges_b);
    if (edges_a < 1000 || edges_b < 1000)
      complain("the test did not run on both clocks");
    check_result(10'h201);
  endtask

  // a start lost to a core reset before c0
  task automatic case_start_lost(input bit late);
    logic [31:0] value;
    longint base;
    if (late) begin
      bring_up("B");
      predict = 1;
      reset_before_c0 = 1;
      bus_write(MEMORY_TEST, START | 32'h155);
      fork
        wait (core_rst_n === 1'b0);
        #(2000.0);
      join_any
      disable fork;
      if (core_rst_n !== 1'b0)
        complain("the core reset was not placed before C0");
      $display("FIGURE reset_edges_before_c0 %0d", predicted_c0 - core_edge);
      #(60.0);
      core_rst_n = 1'b1;
    end else begin
      bring_up("A");
      transfer_write[0] = 1;
      transfer_address[0] = MEMORY_TEST;
      transfer_data[0] = START | 32'h155;
      fork
        run_transfers(1);
        begin
          @(posedge hclk);
          @(posedge hclk);
          #(DRIVE_DELAY);
          core_rst_n = 1'b0;
          reset_asserted = $realtime;
        end
      join
      $display("FIGURE reset_ns_after_data_phase %0.3f", reset_asserted - transfer_end[0]);
      #(60.0);
      core_rst_n = 1'b1;
    end
    wait_ready(1, 500);
    idle_cycles(200);
    if (starts_taken != 0 || started_seen)
      complain("the core took the start that the core reset met");
    bus_read(MEMORY_STATUS, value);
    if (value !== 32'd0)
      complain($sformatf("MEMORY_STATUS %08h after the lost start", value));
    bus_read(MEMORY_CYCLES, value);
    if (value !== 32'd0)
      complain($sformatf("MEMORY_CYCLES %0d after the lost start", value));
    bus_read(MEMORY_TEST, value);
    if (value !== 32'h155)
      complain($sformatf("MASK reads %03h after the core reset, written 155", value));

    // host tap access and the pipeline work as after any core reset
    bus_write(TAP_WRITE_DATA, FIRST_DATA);
    bus_write(TAP_COMMAND, TAP_WRITE | FIRST_INDEX);
    tap_wait("write after the lost start");
    bus_write(TAP_COMMAND, FIRST_INDEX);
    tap_wait("read after the lost start");
    bus_read(TAP_READ_DATA, value);
    if (value !== FIRST_DATA)
      complain($sformatf("TAP_READ_DATA %h after the lost start, written %h", value, FIRST_DATA));
    base = core_edge + 20;
    plan_sample(base, 12'h123, 12'h456);
    plan_sample(base + 5, 12'h321, 12'h654);
    wait_edge(base + 20);
    idle_cycles(100);
    bus_read(OVERRUNS, value);
    if (value !== 32'd1)
      complain($sformatf("OVERRUNS %0d after two samples five edges apart, expected 1", value));
    if (starts_taken != 0 || started_seen)
      complain("a test started after the core reset");
  endtask

  // the tap clear after a core reset still running at c0
  task automatic case_clear_overlap(input logic [9:0] mask);
    logic [31:0] value;
    longint reference;
    bring_up("B");
    reference = cleared_edge - release_edge;
    core_reset();
    wait_ready(0, 500);
    expect_start(mask);
    bus_write(MEMORY_TEST, START | 32'(mask));
    wait_edge(release_edge + reference + 50);
    idle_cycles(50);
    $display("FIGURE clear_edges_reference %0d", reference);
    $display("FIGURE clear_edges %0d", cleared_edge - release_edge);
    $display("FIGURE c0_after_release %0d", c0_edge - release_edge);
    $display("FIGURE clear_writes_to_c0 %0d", clear_writes);
    $display("FIGURE last_clear_write_after_c0 %0d", last_clear_write_edge - c0_edge);
    if (c0_edge < 0)
      complain("no start edge C0 in the core");
    if (!clearing_at_c0)
      complain("the tap clear had ended before C0");
    if (cleared_edge < 0 || cleared_edge - release_edge != reference)
      complain($sformatf("TAPS_CLEARED set %0d edges after the release, %0d without a test",
                         cleared_edge - release_edge, reference));
    bus_read(STATUS, value);
    if (value[3] !== 1'b1)
      complain($sformatf("STATUS %02h, TAPS_CLEARED not set during the test", value));
    bus_read(MEMORY_STATUS, value);
    if (value[28] !== 1'b1)
      complain($sformatf("MEMORY_STATUS %08h, STARTED not set", value));
    wait_done(3 * test_ops + 1000);
    check_result(mask);
  endtask

  // one lane
  task automatic case_lanes1(input string mode, input logic [9:0] mask);
    logic [31:0] value;
    bring_up(mode);
    expect_start(mask);
    bus_write(MEMORY_TEST, START | 32'(mask));
    wait_done(2 * test_ops + 1000);
    check_result(mask);
    bus_read(MEMORY_TEST, value);
    if (value !== 32'(mask))
      complain($sformatf("MASK reads %03h, written %03h", value, mask));
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("lanes=%d", lanes));
    slot = (lanes == 2) ? 34 : 66;
    tap_words = (lanes == 2) ? 512 : 1024;
    present = (lanes == 2) ? 10'h3FF : 10'h1FF;
    if (lanes != LANES) begin
      complain($sformatf("the case needs %0d lanes and the build has %0d", lanes, LANES));
    end else begin
      case (case_name)
        "overrun_before_c0": case_overrun_before_c0();
        "overrun_burst_c0": case_overrun_burst_c0();
        "samples_from_c0": case_samples_from_c0();
        "tap_after_c0_a": case_tap_after_c0("A");
        "tap_after_c0_b": case_tap_after_c0("B");
        "tap_pending_at_c0": case_tap_pending_at_c0();
        "clock_switch": case_clock_switch();
        "start_lost_early": case_start_lost(0);
        "start_lost_late": case_start_lost(1);
        "clear_overlap_empty": case_clear_overlap(10'h000);
        "clear_overlap_taps": case_clear_overlap(10'h300);
        "lanes1_full": case_lanes1("A", 10'h3FF);
        "lanes1_mask9": case_lanes1("B", 10'h200);
        default: complain($sformatf("unknown case '%s'", case_name));
      endcase
    end
    $display("FIGURE errors %0d", errors);
    if (errors == 0)
      $display("RESULT memory_corners %s PASS", case_name);
    else
      $display("RESULT memory_corners %s FAIL", case_name);
    $finish;
  end

  initial begin
    #(12ms);
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("RESULT memory_corners %s FAIL", case_name);
    $finish;
  end

endmodule
