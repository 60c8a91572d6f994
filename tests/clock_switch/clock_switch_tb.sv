`timescale 1ns/1ps

`ifndef PROBE_SELECT
`define PROBE_SELECT clock_switch_tb.dut.u_clock_mux.select_a
`endif
`ifndef PROBE_ENABLE_A
`define PROBE_ENABLE_A clock_switch_tb.dut.u_clock_mux.running_a
`endif
`ifndef PROBE_ENABLE_B
`define PROBE_ENABLE_B clock_switch_tb.dut.u_clock_mux.running_b
`endif
`ifndef PROBE_MUX_CLOCK
`define PROBE_MUX_CLOCK clock_switch_tb.dut.u_clock_mux.core_clk
`endif

module clock_switch_tb;

  localparam real CLK_A_HIGH = 5.882;
  localparam real CLK_A_LOW = 5.882;
  localparam real CLK_B_HIGH = 13.021;
  localparam real CLK_B_LOW = 13.020;
  localparam real HCLK_PERIOD = 20.0;
  // AHB inputs change 3 ns after the hclk edge at the port, behind the block's own
  // clock arrival (up to about 2.6 ns on the routed netlist), as a bus clocked from
  // the same tree would drive them
  localparam real INPUT_DELAY = 3.0;
  localparam real CLK_B_PERIOD = CLK_B_HIGH + CLK_B_LOW;
  localparam real MIN_PHASE = 5.88;
  // core_clk_out is held to its own duty bound of 49.5 to 50.5 % at 85 MHz, because it
  // passes the buffers of the forwarded clock after the mux
  localparam real PORT_MIN_PHASE = 5.823;
  localparam real MAX_SWITCH = 4 * CLK_B_PERIOD;
  localparam real MIN_CORE_RESET = 52.1;
  localparam real MAX_RESTART = 4 * CLK_B_PERIOD;
  localparam real MAX_BUSY = 4 * CLK_B_PERIOD + 3 * HCLK_PERIOD;
  localparam logic [11:0] CLOCK_SELECT = 12'h018;
  localparam real PULSE_TOLERANCE = 1.0;
  localparam int POLL_READS = 12;
  localparam int POLL_BATCHES = 8;
  localparam int REPORT_LIMIT = 20;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  wire core_clk_out;
  wire [11:0] cancel_i;
  wire [11:0] cancel_q;
  wire cancel_valid;
  wire [7:0] scan_out;

  assign hready = hreadyout;

  // scan_clk stays low, because a toggling input on the scan mux would move its output edges in
  // a simulation with path delays
  logic scan_clk = 1'b0;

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
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  wire select_a = `PROBE_SELECT;
  wire enable_a = `PROBE_ENABLE_A;
  wire enable_b = `PROBE_ENABLE_B;
  wire mux_clock = `PROBE_MUX_CLOCK;

  int switches_wanted = 200;
  int reversals_wanted = 2000;
  int resets_wanted = 20;
  int bus_resets_wanted = 5;
  int stopped_resets_wanted = 10;
  real window = 3.0;
  int errors = 0;

  // clocks at random relative phase
  realtime last_rise_a = -1.0e9;
  realtime last_rise_b = -1.0e9;
  bit stop_a = 0;
  bit stopped_a = 0;

  // clk_a stays low after its next falling edge while stop_a is set, and starts again at a random phase
  initial begin
    #(($urandom % 11764) / 1000.0);
    forever begin
      clk_a = 1'b1;
      last_rise_a = $realtime;
      #(CLK_A_HIGH);
      clk_a = 1'b0;
      #(CLK_A_LOW);
      if (stop_a) begin
        stopped_a = 1;
        wait (!stop_a);
        stopped_a = 0;
        #(($urandom % 11764) / 1000.0);
      end
    end
  end

  initial begin
    #(($urandom % 26041) / 1000.0);
    forever begin
      clk_b = 1'b1;
      last_rise_b = $realtime;
      #(CLK_B_HIGH);
      clk_b = 1'b0;
      #(CLK_B_LOW);
    end
  end

  initial begin
    #(($urandom % 20000) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  task automatic complain(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%0.3f ns: %s", $realtime, message);
  endtask

  // phase checks at the port and at the mux output
  bit monitoring = 0;
  realtime port_edge;
  realtime mux_edge;
  bit port_edge_valid = 0;
  bit mux_edge_valid = 0;
  real min_high_port = 1.0e9;
  real min_low_port = 1.0e9;
  real min_high_mux = 1.0e9;
  real min_low_mux = 1.0e9;
  int short_phases = 0;
  int port_phases = 0;
  int mux_phases = 0;

  always @(core_clk_out) begin
    if (monitoring) begin
      if ($isunknown(core_clk_out)) begin
        complain($sformatf("core_clk_out is %b", core_clk_out));
        port_edge_valid = 0;
      end else begin
        if (port_edge_valid) begin
          port_phases++;
          if (core_clk_out)
            min_low_port = ($realtime - port_edge < min_low_port) ? $realtime - port_edge : min_low_port;
          else
            min_high_port = ($realtime - port_edge < min_high_port) ? $realtime - port_edge : min_high_port;
          if ($realtime - port_edge < PORT_MIN_PHASE) begin
            short_phases++;
            complain($sformatf("core_clk_out %s phase of %0.3f ns", core_clk_out ? "low" : "high", $realtime - port_edge));
          end
        end
        port_edge = $realtime;
        port_edge_valid = 1;
      end
    end
  end

  always @(mux_clock) begin
    if (monitoring) begin
      if ($isunknown(mux_clock)) begin
        complain($sformatf("mux output is %b", mux_clock));
        mux_edge_valid = 0;
      end else begin
        if (mux_edge_valid) begin
          mux_phases++;
          if (mux_clock)
            min_low_mux = ($realtime - mux_edge < min_low_mux) ? $realtime - mux_edge : min_low_mux;
          else
            min_high_mux = ($realtime - mux_edge < min_high_mux) ? $realtime - mux_edge : min_high_mux;
          if ($realtime - mux_edge < MIN_PHASE) begin
            short_phases++;
            complain($sformatf("mux output %s phase of %0.3f ns", mux_clock ? "low" : "high", $realtime - mux_edge));
          end
        end
        mux_edge = $realtime;
        mux_edge_valid = 1;
      end
    end
  end

  // the two sides never run together
  int overlaps = 0;

  always @(enable_a or enable_b) begin
    if (monitoring) begin
      if ($isunknown({enable_a, enable_b}))
        complain($sformatf("mux enables are %b %b", enable_a, enable_b));
      if (enable_a === 1'b1 && enable_b === 1'b1) begin
        overlaps++;
        complain("both mux enables are high");
      end
    end
  end

  // switch time from the select change to the first edge of the new clock
  bit switch_pending = 0;
  bit switch_to_a;
  bit switch_timed;
  realtime switch_start;
  real max_switch = 0.0;
  int switches_done = 0;
  int select_changes = 0;
  int stray_edges = 0;

  always @(select_a) begin
    select_changes++;
    if (monitoring) begin
      if ($isunknown(select_a))
        complain($sformatf("select is %b", select_a));
      if (switch_pending && core_rst_n)
        complain("select changed before the previous switch completed");
      switch_pending = 1;
      switch_to_a = select_a;
      switch_timed = core_rst_n;
      switch_start = $realtime;
    end
  end

  // each pulse is told apart by its high phase, because the two high phases differ by 7 ns
  realtime pulse_rise;
  bit pulse_valid = 0;
  int unknown_pulses = 0;

  always @(core_clk_out) begin
    real delay_a;
    real delay_b;
    real high;
    bit from_a;
    bit from_b;
    if (!monitoring || $isunknown(core_clk_out)) begin
      pulse_valid = 0;
    end else if (core_clk_out) begin
      delay_a = $realtime - last_rise_a;
      delay_b = $realtime - last_rise_b;
      if (!(delay_a >= 0.0 && delay_a <= window) && !(delay_b >= 0.0 && delay_b <= window)) begin
        stray_edges++;
        complain("core_clk_out rose with no clock edge before it");
      end
      pulse_rise = $realtime;
      pulse_valid = 1;
    end else if (pulse_valid) begin
      pulse_valid = 0;
      high = $realtime - pulse_rise;
      from_a = high >= CLK_A_HIGH - PULSE_TOLERANCE && high <= CLK_A_HIGH + PULSE_TOLERANCE;
      from_b = high >= CLK_B_HIGH - PULSE_TOLERANCE && high <= CLK_B_HIGH + PULSE_TOLERANCE;
      if (!from_a && !from_b) begin
        unknown_pulses++;
        complain($sformatf("core_clk_out high phase of %0.3f ns matches neither clock", high));
      end
      if (switch_pending && from_a == switch_to_a && from_a != from_b) begin
        switch_pending = 0;
        if (switch_timed) begin
          switches_done++;
          if (pulse_rise - switch_start > max_switch)
            max_switch = pulse_rise - switch_start;
          if (pulse_rise - switch_start > MAX_SWITCH)
            complain($sformatf("switch to clk_%s took %0.3f ns", switch_to_a ? "a" : "b", pulse_rise - switch_start));
        end
      end
    end
  end

  // core reset: no rise of the mux output after the clock it ran on has fallen once the
  // reset has reached the side's first flip-flop, which the window allows for
  bit stopping = 0;
  bit stop_on_a;
  bit stop_on_b;
  bit fell_a;
  bit fell_b;
  realtime stop_start;
  realtime first_fall_a;
  realtime first_fall_b;
  real max_stop = 0.0;
  int late_edges = 0;

  always @(negedge core_rst_n) begin
    if (monitoring) begin
      stopping = 1;
      stop_on_a = enable_a === 1'b1;
      stop_on_b = enable_b === 1'b1;
      stop_start = $realtime;
      fell_a = 0;
      fell_b = 0;
    end
  end

  always @(negedge clk_a) begin
    if (stopping && !fell_a && $realtime > stop_start + window) begin
      fell_a = 1;
      first_fall_a = $realtime;
    end
  end

  always @(negedge clk_b) begin
    if (stopping && !fell_b && $realtime > stop_start + window) begin
      fell_b = 1;
      first_fall_b = $realtime;
    end
  end

  // The window covers the mux delay. It must stay under the 5.88 ns low phase, since a
  // pulse after the falling edge starts at least one low phase later.
  always @(posedge mux_clock) begin
    bit from_a;
    bit from_b;
    if (stopping) begin
      from_a = stop_on_a && $realtime - last_rise_a <= window && !(fell_a && $realtime > first_fall_a + window);
      from_b = stop_on_b && $realtime - last_rise_b <= window && !(fell_b && $realtime > first_fall_b + window);
      if (!from_a && !from_b) begin
        late_edges++;
        complain($sformatf("mux output rose %0.3f ns after core_rst_n fell, running on clk_%s",
                           $realtime - stop_start, stop_on_a ? "a" : stop_on_b ? "b" : "-"));
      end
    end
  end

  always @(negedge mux_clock) begin
    if (stopping && $realtime - stop_start > max_stop)
      max_stop = $realtime - stop_start;
  end

  always @(posedge enable_b) begin
    if (core_rst_n === 1'b1)
      stopping = 0;
  end

  // restart on clk_b, timed from the release
  // The window is allowed twice, for the reset path to the synchronizer and for the clock path to the port.
  bit restart_pending = 0;
  realtime release_time;
  real max_restart = 0.0;

  always @(posedge core_rst_n) begin
    if (monitoring) begin
      restart_pending = 1;
      release_time = $realtime;
    end
  end

  always @(posedge core_clk_out) begin
    if (restart_pending) begin
      restart_pending = 0;
      if ($realtime - last_rise_b > window)
        complain("core_clk_out started after a core reset with no clk_b edge before it");
      if ($realtime - release_time > max_restart)
        max_restart = $realtime - release_time;
      if ($realtime - release_time > MAX_RESTART + 2 * window)
        complain($sformatf("core_clk_out started %0.3f ns after the release of a core reset",
                           $realtime - release_time));
    end
  end

  // bus master, pipelined, with hready taken from hreadyout
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int idle_before;
    logic [31:0] read_data;
    bit error;
    realtime address_end;
    realtime data_end;
    bit switch_complete;
  } transfer_t;

  task automatic bus_run(ref transfer_t list[$]);
    int issue;
    int in_data;
    int idle;
    bit presented;
    logic ready;
    logic response;
    logic [31:0] data;
    issue = 0;
    in_data = -1;
    idle = (list.size() > 0) ? list[0].idle_before : 0;
    while (issue < list.size() || in_data >= 0) begin
      presented = issue < list.size() && idle == 0;
      hsel <= presented;
      htrans <= presented ? 2'b10 : 2'b00;
      hwrite <= presented ? list[issue].write : 1'b0;
      haddr <= presented ? list[issue].address : 12'd0;
      hsize <= 3'd2;
      hwdata <= (in_data >= 0) ? list[in_data].data : 32'd0;
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      @(posedge hclk);
      #(INPUT_DELAY);
      if (in_data >= 0) begin
        if (response === 1'b1)
          list[in_data].error = 1;
        if (ready === 1'b1) begin
          list[in_data].read_data = data;
          list[in_data].data_end = $realtime - INPUT_DELAY;
          in_data = -1;
        end
      end
      if (presented && ready === 1'b1) begin
        list[issue].address_end = $realtime - INPUT_DELAY;
        list[issue].switch_complete = !switch_pending;
        in_data = issue;
        issue++;
        idle = (issue < list.size()) ? list[issue].idle_before : 0;
      end else if (!presented) begin
        idle--;
      end
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [31:0] data, int idle_before);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.idle_before = idle_before;
    item.read_data = 'x;
    item.error = 0;
    item.switch_complete = 0;
    return item;
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) @(posedge hclk);
    #(INPUT_DELAY);
  endtask

  // a clear BUSY must mean a finished switch
  real max_busy = 0.0;

  task automatic check_reads(ref transfer_t list[$], input int first, input realtime since, input bit check_time,
                             inout bit clear, inout logic [31:0] value);
    for (int i = first; i < list.size() && !clear; i++) begin
      value = list[i].read_data;
      if (list[i].error || $isunknown(value)) begin
        complain($sformatf("CLOCK_SELECT read gave %h, error %0d", value, list[i].error));
        clear = 1;
      end else if (!value[1]) begin
        clear = 1;
        if (!list[i].switch_complete)
          complain("BUSY read clear while the switch was still running");
        // timed only where the read before it, or the write, was one cycle earlier
        if (check_time && (i > first || list[i].address_end == since)) begin
          if (list[i].address_end - since > max_busy)
            max_busy = list[i].address_end - since;
          if (list[i].address_end - since > MAX_BUSY)
            complain($sformatf("BUSY stayed set for %0.3f ns", list[i].address_end - since));
        end
      end
    end
  endtask

  function automatic void add_reads(ref transfer_t list[$], input int count);
    repeat (count) list.push_back(transfer(0, CLOCK_SELECT, 0, 0));
  endfunction

  task automatic wait_not_busy(input realtime since, input bit check_time, inout bit clear, inout logic [31:0] value);
    transfer_t list[$];
    for (int batch = 0; batch < POLL_BATCHES && !clear; batch++) begin
      list = {};
      add_reads(list, POLL_READS);
      bus_run(list);
      check_reads(list, 0, since, check_time, clear, value);
    end
    if (!clear)
      complain($sformatf("BUSY still set after %0d reads", POLL_BATCHES * POLL_READS));
  endtask

  // one plain switch, with reads straight behind the write
  task automatic switch_to(bit to_a);
    transfer_t list[$];
    logic [31:0] value;
    bit clear;
    list.push_back(transfer(1, CLOCK_SELECT, {31'd0, to_a}, 0));
    add_reads(list, POLL_READS);
    bus_run(list);
    if (list[0].error)
      complain($sformatf("select write of %0d got an error", to_a));
    clear = 0;
    check_reads(list, 1, list[0].data_end, 1, clear, value);
    wait_not_busy(list[0].data_end, 1, clear, value);
    if (value[0] !== to_a)
      complain($sformatf("SELECT reads %b after a switch to %0d", value[0], to_a));
    if (switch_pending)
      complain("BUSY cleared before the new clock reached core_clk_out");
  endtask

  // a select written back while the first switch runs
  int reversal_errors = 0;
  int reversal_accepted = 0;

  task automatic reversal(bit start_a);
    transfer_t list[$];
    logic [31:0] value;
    bit clear;
    int gap;
    gap = $urandom_range(0, 6);
    idle_cycles($urandom_range(0, 7));
    list.push_back(transfer(1, CLOCK_SELECT, {31'd0, !start_a}, 0));
    list.push_back(transfer(1, CLOCK_SELECT, {31'd0, start_a}, gap));
    add_reads(list, POLL_READS);
    bus_run(list);
    if (list[0].error)
      complain("first write of a reversal got an error");
    clear = 0;
    if (list[1].error) begin
      reversal_errors++;
      check_reads(list, 2, list[0].data_end, 1, clear, value);
      wait_not_busy(list[0].data_end, 1, clear, value);
      if (value[0] !== !start_a)
        complain($sformatf("SELECT reads %b after a refused reversal", value[0]));
      switch_to(start_a);
    end else begin
      reversal_accepted++;
      if (!list[1].switch_complete)
        complain($sformatf("reversal %0d idle cycles after the first write was accepted mid-switch", gap));
      check_reads(list, 2, list[1].data_end, 1, clear, value);
      wait_not_busy(list[1].data_end, 1, clear, value);
      if (value[0] !== start_a)
        complain($sformatf("SELECT reads %b after an accepted reversal", value[0]));
    end
  endtask

  // core reset: BUSY set until the clk_b side runs, then switch at once
  int early_writes_refused = 0;

  always @(negedge core_rst_n) begin
    if (monitoring) begin
      switch_pending = 1;
      switch_to_a = 0;
      switch_timed = 0;
    end
  end

  task automatic core_reset_case();
    transfer_t list[$];
    logic [31:0] value;
    bit clear;
    #(($urandom % 20000) / 1000.0);
    core_rst_n = 1'b0;
    #(MIN_CORE_RESET + ($urandom % 300000) / 1000.0);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(INPUT_DELAY);
    list.push_back(transfer(1, CLOCK_SELECT, 32'd1, 0));
    add_reads(list, POLL_READS);
    bus_run(list);
    if (!list[0].error && !list[0].switch_complete)
      complain("select write just after a core reset was accepted before clk_b ran");
    if (list[0].error)
      early_writes_refused++;
    clear = 0;
    check_reads(list, 1, 0.0, 0, clear, value);
    wait_not_busy(0.0, 0, clear, value);
    if (value[0] !== !list[0].error)
      complain($sformatf("SELECT reads %b after a core reset and a write %s", value[0],
                         list[0].error ? "refused" : "accepted"));
    if (value[0] === 1'b0)
      switch_to(1);
  endtask

  // core reset with clk_a stopped low in mode A
  realtime enable_a_fall;
  real min_disable_a = 1.0e9;
  real max_disable_a = 0.0;
  int stopped_resets = 0;

  always @(negedge enable_a) enable_a_fall = $realtime;

  task automatic stopped_reset_case();
    transfer_t list[$];
    logic [31:0] value;
    bit clear;
    realtime reset_start;
    real disable_time;
    if (select_a !== 1'b1)
      switch_to(1);
    idle_cycles($urandom_range(0, 7));
    stop_a = 1;
    wait (stopped_a);
    #(($urandom % 30000) / 1000.0);
    if (enable_a !== 1'b1)
      complain("mux A side not enabled when clk_a stopped");

    reset_start = $realtime;
    core_rst_n = 1'b0;
    #(MIN_CORE_RESET + ($urandom % 250000) / 1000.0);
    core_rst_n = 1'b1;

    // select and BUSY as after any core reset
    @(posedge hclk);
    #(INPUT_DELAY);
    list.push_back(transfer(1, CLOCK_SELECT, 32'd0, 0));
    add_reads(list, POLL_READS);
    bus_run(list);
    if (!list[0].error)
      complain("select write just after a core reset with clk_a stopped was accepted");
    clear = 0;
    check_reads(list, 1, 0.0, 0, clear, value);
    wait_not_busy(0.0, 0, clear, value);
    if (value[0] !== 1'b0)
      complain($sformatf("SELECT reads %b after a core reset with clk_a stopped", value[0]));
    if (switch_pending)
      complain("core_clk_out did not start on clk_b after a core reset with clk_a stopped");

    // A side disabled one to two clk_b cycles into the reset
    disable_time = enable_a_fall - reset_start;
    if (enable_a !== 1'b0 || disable_time < 0.0) begin
      complain("mux A side still enabled after a core reset with clk_a stopped");
    end else begin
      min_disable_a = (disable_time < min_disable_a) ? disable_time : min_disable_a;
      max_disable_a = (disable_time > max_disable_a) ? disable_time : max_disable_a;
      if (disable_time < CLK_B_PERIOD || disable_time > 2 * CLK_B_PERIOD + window)
        complain($sformatf("mux A side disabled %0.3f ns into a core reset with clk_a stopped", disable_time));
    end

    // clk_a again at a random phase, then back to mode A
    stop_a = 0;
    idle_cycles($urandom_range(1, 8));
    switch_to(1);
    stopped_resets++;
  endtask

  // bus reset alone leaves the clock alone
  task automatic bus_reset_case();
    logic [31:0] value;
    transfer_t list[$];
    int changes;
    changes = select_changes;
    #(($urandom % 20000) / 1000.0);
    hresetn = 1'b0;
    #(30.0 + ($urandom % 200000) / 1000.0);
    hresetn = 1'b1;
    idle_cycles(3);
    list.push_back(transfer(0, CLOCK_SELECT, 0, 0));
    bus_run(list);
    value = list[0].read_data;
    if (select_changes != changes)
      complain("a bus reset moved the clock select");
    if (list[0].error || value[1:0] !== 2'b01)
      complain($sformatf("CLOCK_SELECT reads %h after a bus reset in mode A", value));
  endtask

  initial begin
    logic [31:0] value;
    bit clear;
    int aba;
    int bab;

    void'($value$plusargs("switches=%d", switches_wanted));
    void'($value$plusargs("reversals=%d", reversals_wanted));
    void'($value$plusargs("resets=%d", resets_wanted));
    void'($value$plusargs("bus_resets=%d", bus_resets_wanted));
    void'($value$plusargs("stopped_resets=%d", stopped_resets_wanted));
    void'($value$plusargs("window_ns=%f", window));

    // resets go low after time zero, because an initial value gives the asynchronous resets no edge
    #1.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(100.0 + ($urandom % 50000) / 1000.0);
    hresetn = 1'b1;
    #(($urandom % 30000) / 1000.0);
    core_rst_n = 1'b1;
    monitoring = 1;
    idle_cycles(4);
    clear = 0;
    wait_not_busy(0.0, 0, clear, value);
    if (value[1:0] !== 2'b00)
      complain($sformatf("CLOCK_SELECT reads %h after reset", value));

    // plain switches at random phase
    for (int i = 0; i < switches_wanted; i++) begin
      idle_cycles($urandom_range(0, 15));
      switch_to(i % 2 == 0);
    end
    if (switches_wanted % 2 == 1)
      switch_to(0);
    $display("plain switches done at %0.1f ns", $realtime);

    // A-B-A reversals from clk_a, then B-A-B from clk_b
    switch_to(1);
    for (aba = 0; aba < reversals_wanted; aba++)
      reversal(1);
    switch_to(0);
    for (bab = 0; bab < reversals_wanted; bab++)
      reversal(0);
    $display("reversals done at %0.1f ns", $realtime);

    // resets
    for (int i = 0; i < resets_wanted; i++) begin
      core_reset_case();
      idle_cycles($urandom_range(0, 7));
    end
    for (int i = 0; i < stopped_resets_wanted; i++) begin
      stopped_reset_case();
      idle_cycles($urandom_range(0, 7));
    end
    for (int i = 0; i < bus_resets_wanted; i++) begin
      bus_reset_case();
      idle_cycles($urandom_range(0, 7));
    end
    if (switch_pending)
      complain("a switch never completed");
    if (port_phases == 0 || mux_phases == 0)
      complain($sformatf("%0d phases measured at the port and %0d at the mux", port_phases, mux_phases));

    $display("FIGURE min_phase_port_ns %0.3f", (min_high_port < min_low_port) ? min_high_port : min_low_port);
    $display("FIGURE min_high_port_ns %0.3f", min_high_port);
    $display("FIGURE min_low_port_ns %0.3f", min_low_port);
    $display("FIGURE min_phase_mux_ns %0.3f", (min_high_mux < min_low_mux) ? min_high_mux : min_low_mux);
    $display("FIGURE phases_port %0d", port_phases);
    $display("FIGURE phases_mux %0d", mux_phases);
    $display("FIGURE max_switch_ns %0.3f", max_switch);
    $display("FIGURE max_busy_ns %0.3f", max_busy);
    $display("FIGURE switches %0d", switches_done);
    $display("FIGURE reversals_aba %0d", aba);
    $display("FIGURE reversals_bab %0d", bab);
    $display("FIGURE reversals_refused %0d", reversal_errors);
    $display("FIGURE reversals_accepted %0d", reversal_accepted);
    $display("FIGURE core_resets %0d", resets_wanted);
    $display("FIGURE early_writes_refused %0d", early_writes_refused);
    $display("FIGURE stopped_resets %0d", stopped_resets);
    $display("FIGURE min_disable_a_ns %0.3f", min_disable_a);
    $display("FIGURE max_disable_a_ns %0.3f", max_disable_a);
    $display("FIGURE max_restart_ns %0.3f", max_restart);
    $display("FIGURE max_stop_ns %0.3f", max_stop);
    $display("FIGURE late_edges %0d", late_edges);
    $display("FIGURE overlaps %0d", overlaps);
    $display("FIGURE short_phases %0d", short_phases);
    $display("FIGURE stray_edges %0d", stray_edges);
    $display("FIGURE unknown_pulses %0d", unknown_pulses);
    $display("FIGURE errors %0d", errors);
    if (errors == 0)
      $display("RESULT clock_switch PASS");
    else
      $error("RESULT clock_switch FAIL");
    $finish;
  end

endmodule
