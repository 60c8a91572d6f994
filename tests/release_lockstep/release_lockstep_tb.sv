`timescale 1ns/10fs

module release_lockstep_tb;

  localparam real CLK_A_HALF = 5.882;
  localparam real CLK_B_HIGH = 13.021;
  localparam real CLK_B_LOW = 13.020;
  localparam real HCLK_HALF = 10.0;
  localparam real SCAN_CLK_HALF = 20.0;

  // Clock edges fall on the 1 ps grid. Inputs change half a picosecond off it and the
  // outputs are compared a quarter picosecond after every event, so that no input
  // meets a clock edge and every comparison sees both releases settled.
  localparam real OFF_GRID = 0.0005;
  localparam real SETTLE = 0.00025;
  localparam real DRIVE_DELAY = 1.0 + OFF_GRID;

  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] DELAY = 12'h008;
  localparam bit [11:0] STEP = 12'h00C;
  localparam bit [11:0] NCO_FREQ = 12'h010;
  localparam bit [11:0] GAINS = 12'h014;
  localparam bit [11:0] CLOCK_SELECT = 12'h018;
  localparam bit [11:0] STATUS = 12'h01C;
  localparam bit [11:0] IRQ_ENABLE = 12'h020;
  localparam bit [11:0] OVERRUNS = 12'h024;
  localparam bit [11:0] TAP_COMMAND = 12'h028;
  localparam bit [11:0] TAP_WRITE_DATA = 12'h02C;
  localparam bit [11:0] TAP_READ_DATA = 12'h030;
  localparam bit [11:0] SATURATIONS = 12'h034;

  localparam int SLOT = 34;

  // clocks
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  // clk_a may stop low while the block runs on clk_b
  bit clk_a_held = 1'b0;

  initial begin
    #(($urandom % 11764) / 1000.0);
    forever begin
      clk_a = !clk_a_held;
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

  initial begin
    #(($urandom % 40000) / 1000.0);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_CLK_HALF);
      scan_clk = 1'b0;
      #(SCAN_CLK_HALF);
    end
  end

  // shared inputs
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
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
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  logic [7:0] scan_in = '0;

  // outputs of the working tree (new) and release 3.0 (old)
  wire new_core_clk_out;
  wire [11:0] new_cancel_i;
  wire [11:0] new_cancel_q;
  wire new_cancel_valid;
  wire [31:0] new_hrdata;
  wire new_hreadyout;
  wire new_hresp;
  wire new_irq;
  wire [7:0] new_scan_out;

  wire old_core_clk_out;
  wire [11:0] old_cancel_i;
  wire [11:0] old_cancel_q;
  wire old_cancel_valid;
  wire [31:0] old_hrdata;
  wire old_hreadyout;
  wire old_hresp;
  wire old_irq;
  wire [7:0] old_scan_out;

  deutzia_pcc u_new (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .core_clk_out(new_core_clk_out),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_valid(rx_valid),
    .cancel_i(new_cancel_i),
    .cancel_q(new_cancel_q),
    .cancel_valid(new_cancel_valid),
    .tx_symbol(tx_symbol),
    .tx_sof(tx_sof),
    .tx_modcod(tx_modcod),
    .tx_valid(tx_valid),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(new_hrdata),
    .hreadyout(new_hreadyout),
    .hresp(new_hresp),
    .irq(new_irq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(new_scan_out)
  );

  release_3_0_deutzia_pcc u_old (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .core_clk_out(old_core_clk_out),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_valid(rx_valid),
    .cancel_i(old_cancel_i),
    .cancel_q(old_cancel_q),
    .cancel_valid(old_cancel_valid),
    .tx_symbol(tx_symbol),
    .tx_sof(tx_sof),
    .tx_modcod(tx_modcod),
    .tx_valid(tx_valid),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(old_hrdata),
    .hreadyout(old_hreadyout),
    .hresp(old_hresp),
    .irq(old_irq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(old_scan_out)
  );

  // run state and counts
  int seed = 1;
  longint cycle_limit = 150000;
  bit armed = 1'b0;
  bit finished = 1'b0;
  longint core_cycles = 0;
  longint hclk_cycles = 0;
  longint accesses = 0;
  longint error_responses = 0;
  longint samples = 0;
  longint symbols = 0;
  longint frames = 0;
  longint cancelled = 0;
  int core_resets = 0;
  int bus_resets = 0;
  int switches = 0;
  int clk_a_stops = 0;
  int tap_commands = 0;
  int mismatches = 0;
  longint unknown = 0;
  int irq_rises = 0;
  int overruns_seen = 0;
  int saturations_seen = 0;
  bit [31:0] status_seen = 0;
  int active_reads = 0;
  int large_delays = 0;
  int pending_reads = 0;
  int forwarded_reads = 0;
  longint mode_a_cycles = 0;
  realtime core_edge = 0;

  string history[$];
  string address_text = "none";
  string data_text = "none";

  function automatic void note(string text);
    history.push_back($sformatf("%0.4f ns  %s", $realtime, text));
    if (history.size() > 24)
      void'(history.pop_front());
  endfunction

  always @(posedge new_core_clk_out) begin
    if (armed) begin
      core_cycles++;
      if ($realtime - core_edge < 2.0 * CLK_A_HALF + 0.1)
        mode_a_cycles++;
    end
    core_edge = $realtime;
    if (armed && new_cancel_valid === 1'b1)
      cancelled++;
  end

  always @(posedge hclk)
    if (armed)
      hclk_cycles++;

  always @(posedge new_irq)
    if (armed)
      irq_rises++;

  // host tap reads of the working tree that start while the update holds their word
  // The signals are sampled mid-cycle, where the start decision for the next edge is
  // settled. Release 3.0 without its repair holds every such read.
  function automatic bit word_pending(logic [pcc_pkg::TAP_ADDR_BITS-1:0] address, logic [4:0] branch,
                                      logic [pcc_pkg::WORD_BITS:0] first, logic [pcc_pkg::WORD_BITS:0] last);
    logic [pcc_pkg::WORD_BITS:0] word;
    word = {1'b0, address[pcc_pkg::WORD_BITS-1:0]};
    return address[pcc_pkg::TAP_ADDR_BITS-1:pcc_pkg::WORD_BITS] == branch && word >= first && word < last;
  endfunction

  always @(negedge new_core_clk_out)
    if (armed && u_new.u_taps.host_read_start === 1'b1) begin
      if (word_pending(u_new.u_taps.host_address, u_new.u_taps.pending_branch, u_new.u_taps.pending_written,
                       u_new.u_taps.pending_read))
        pending_reads++;
      if (u_new.u_taps.host_read_forward === 1'b1)
        forwarded_reads++;
    end

  // comparison
  wire [68:0] new_outputs = {new_cancel_i, new_cancel_q, new_cancel_valid, new_core_clk_out, new_hrdata,
                             new_hreadyout, new_hresp, new_irq, new_scan_out};
  wire [68:0] old_outputs = {old_cancel_i, old_cancel_q, old_cancel_valid, old_core_clk_out, old_hrdata,
                             old_hreadyout, old_hresp, old_irq, old_scan_out};

  task automatic compare_port(string name, logic [31:0] new_value, logic [31:0] old_value, int bits);
    string format;
    if (new_value === old_value)
      return;
    mismatches++;
    format = $sformatf("MISMATCH %%0.4f ns %%s: working tree %%0%0dh, release 3.0 %%0%0dh", (bits + 3) / 4,
                       (bits + 3) / 4);
    $display($sformatf(format, $realtime, name, new_value, old_value));
  endtask

  task automatic compare_outputs();
    compare_port("cancel_i", 32'(new_cancel_i), 32'(old_cancel_i), 12);
    compare_port("cancel_q", 32'(new_cancel_q), 32'(old_cancel_q), 12);
    compare_port("cancel_valid", 32'(new_cancel_valid), 32'(old_cancel_valid), 1);
    compare_port("core_clk_out", 32'(new_core_clk_out), 32'(old_core_clk_out), 1);
    compare_port("hrdata", new_hrdata, old_hrdata, 32);
    compare_port("hreadyout", 32'(new_hreadyout), 32'(old_hreadyout), 1);
    compare_port("hresp", 32'(new_hresp), 32'(old_hresp), 1);
    compare_port("irq", 32'(new_irq), 32'(old_irq), 1);
    compare_port("scan_out", 32'(new_scan_out), 32'(old_scan_out), 8);
  endtask

  always @(new_outputs, old_outputs, clk_a, clk_b, hclk) begin
    #(SETTLE);
    if (armed && $isunknown(new_outputs))
      unknown++;
    if (armed && !finished && new_outputs !== old_outputs) begin
      compare_outputs();
      $display("events and completed accesses before the mismatch (core_rst_n %b, hresetn %b, last core edge %0.4f ns):",
               core_rst_n, hresetn, core_edge);
      foreach (history[j])
        $display("  %s", history[j]);
      $display("  bus before the last hclk edge: address phase %s, data phase %s", address_text, data_text);
      finish_run();
    end
  end

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY seed %0d cycles %0d mode_a_cycles %0d hclk_cycles %0d accesses %0d errors %0d samples %0d cancelled %0d symbols %0d frames %0d core_resets %0d bus_resets %0d switches %0d clk_a_stops %0d tap_commands %0d mismatches %0d",
             seed, core_cycles, mode_a_cycles, hclk_cycles, accesses, error_responses, samples, cancelled, symbols,
             frames, core_resets, bus_resets, switches, clk_a_stops, tap_commands, mismatches);
    $display("REACHED status_bits %02h active_reads %0d overruns %0d saturations %0d irq_rises %0d unknown %0d large_delays %0d pending_reads %0d forwarded_reads %0d end %0.3f ns",
             status_seen[4:0], active_reads, overruns_seen, saturations_seen, irq_rises, unknown, large_delays,
             pending_reads, forwarded_reads, $realtime);
    $display("LOCKSTEP %s", mismatches == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  always @(posedge new_core_clk_out)
    if (armed && !finished && core_cycles >= cycle_limit)
      finish_run();

  // random helpers
  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // a wait that ends off the clock grid
  task automatic wait_off_grid(real nanoseconds);
    real target;
    target = $realtime + nanoseconds;
    target = $floor(target * 1000.0) / 1000.0 + OFF_GRID;
    #(target - $realtime);
  endtask

  // resets
  int reset_serial = 0;

  task automatic core_reset_pulse(real length);
    core_rst_n = 1'b0;
    core_resets++;
    note($sformatf("core_rst_n asserted for %0.3f ns", length));
    wait_off_grid(length);
    core_rst_n = 1'b1;
    note("core_rst_n released");
    reset_serial++;
  endtask

  task automatic bus_reset_pulse(real length);
    hresetn = 1'b0;
    bus_resets++;
    note($sformatf("hresetn asserted for %0.3f ns", length));
    wait_off_grid(length);
    hresetn = 1'b1;
    note("hresetn released");
    reset_serial++;
  endtask

  // core_rst_n must stay low for two clk_b cycles
  function automatic real core_reset_length();
    return chance(70) ? 60.0 + pick(0, 400) : 60.0 + pick(0, 4000);
  endfunction

  function automatic real bus_reset_length();
    return chance(70) ? 5.0 + pick(0, 100) : 5.0 + pick(0, 2000);
  endfunction

  initial begin : resets
    int kind;
    real gap;
    real first;
    real second;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    wait_off_grid(1.0);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_off_grid(100.0 + pick(0, 300));
    if (chance(50)) begin
      hresetn = 1'b1;
      wait_off_grid(pick(0, 200));
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      wait_off_grid(pick(0, 200));
      hresetn = 1'b1;
    end
    armed = 1'b1;
    note("both resets released, comparison armed");

    gap = cycle_limit * 2.0;
    forever begin
      wait_off_grid(gap * (0.5 + ($urandom % 1000) / 1000.0));
      kind = pick(0, 5);
      case (kind)
        0, 1: core_reset_pulse(core_reset_length());
        2: bus_reset_pulse(bus_reset_length());
        3: begin
          first = core_reset_length();
          second = chance(50) ? first : core_reset_length();
          fork
            core_reset_pulse(first);
            bus_reset_pulse(second);
          join
        end
        4: fork
          core_reset_pulse(core_reset_length());
          begin
            wait_off_grid(pick(1, 200));
            bus_reset_pulse(bus_reset_length());
          end
        join
        default: fork
          bus_reset_pulse(bus_reset_length() + 100.0);
          begin
            wait_off_grid(pick(1, 100));
            core_reset_pulse(core_reset_length());
          end
        join
      endcase
    end
  end

  initial begin
    longint limit;
    limit = 150000;
    void'($value$plusargs("cycles=%d", limit));
    #(1ms + limit * 30.0);
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("LOCKSTEP FAIL");
    $finish;
  end

  // scan inputs, unused in function
  always @(negedge scan_clk) begin
    #(OFF_GRID);
    scan_in = 8'($urandom);
  end

  // sample and symbol traffic, launched on the falling edge of the forwarded clock
  typedef enum {STEADY, JITTER, OVERRUNS_BURST, SPARSE} rx_pattern_t;

  rx_pattern_t rx_pattern = STEADY;
  int rx_wait = 2;
  int tx_wait = 3;
  int tx_spacing = 100;
  int frame_left = 0;
  int frame_modcod = 0;
  int frame_short = 0;
  int echo_gain = 3;
  int clip_percent = 3;
  int recent_i[4] = '{0, 0, 0, 0};
  int recent_q[4] = '{0, 0, 0, 0};

  initial
    tx_spacing = chance(50) ? 100 : pick(100, 130);

  function automatic int clamp12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  task automatic next_sample();
    int echo_i;
    int echo_q;
    echo_i = 0;
    echo_q = 0;
    foreach (recent_i[k]) begin
      echo_i += recent_i[k] * (echo_gain - k) - recent_q[k] * k;
      echo_q += recent_q[k] * (echo_gain - k) + recent_i[k] * k;
    end
    echo_i += pick(-120, 120);
    echo_q += pick(-120, 120);
    if (chance(clip_percent)) begin
      echo_i = chance(50) ? 2047 : -2048;
      if (chance(50))
        echo_q = chance(50) ? 2047 : -2048;
    end
    rx_i = 12'(clamp12(echo_i));
    rx_q = 12'(clamp12(echo_q));
  endtask

  task automatic next_symbol();
    int value;
    if (frame_left == 0) begin
      frame_left = (frame_short > 0) ? pick(1, 4) : pick(91, 700);
      if (frame_short > 0)
        frame_short--;
      frame_modcod = chance(85) ? pick(1, 23) : pick(0, 31);
      tx_sof = 1'b1;
      tx_modcod = 5'(frame_modcod);
      frames++;
    end else begin
      tx_sof = 1'b0;
      tx_modcod = 5'($urandom);
    end
    value = int'($urandom % 16);
    tx_symbol = 4'(value);
    frame_left--;
    for (int k = 3; k > 0; k--) begin
      recent_i[k] = recent_i[k - 1];
      recent_q[k] = recent_q[k - 1];
    end
    recent_i[0] = value[1] ? -60 : 60;
    recent_q[0] = value[0] ? -60 : 60;
  endtask

  always @(negedge new_core_clk_out) begin
    #(OFF_GRID);
    rx_valid = 1'b0;
    tx_valid = 1'b0;
    rx_wait--;
    if (rx_wait <= 0) begin
      rx_valid = 1'b1;
      next_sample();
      if (armed)
        samples++;
      case (rx_pattern)
        STEADY: rx_wait = SLOT;
        JITTER: rx_wait = SLOT + (chance(80) ? 0 : pick(1, 12));
        OVERRUNS_BURST: rx_wait = chance(70) ? pick(1, SLOT - 1) : SLOT;
        default: rx_wait = pick(SLOT, 200);
      endcase
    end else begin
      rx_i = 12'($urandom);
      rx_q = 12'($urandom);
    end
    tx_wait--;
    if (tx_wait <= 0) begin
      tx_valid = 1'b1;
      next_symbol();
      if (armed)
        symbols++;
      tx_wait = tx_spacing;
    end else begin
      tx_symbol = 4'($urandom);
      tx_sof = 1'($urandom);
      tx_modcod = 5'($urandom);
    end
  end

  // AHB-Lite master, with a second slave on the bus that inserts wait states
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
    bit sequential;
    int ticket;
  } transfer_t;

  transfer_t transfers[$];
  int tickets = 0;
  int completed = 0;
  bit [31:0] result_data[int];
  bit result_error[int];
  bit data_is_ours = 1'b0;
  bit other_ready = 1'b1;
  int idle_percent = 20;
  int other_percent = 15;

  assign hready = data_is_ours ? new_hreadyout : other_ready;

  function automatic bit hidden(bit [11:0] address);
    return address <= 12'h003 || (address >= 12'h038 && address <= 12'h047);
  endfunction

  function automatic string transfer_text(transfer_t item);
    return $sformatf("%s 0x%03h size %0d%s", item.write ? "write" : "read", item.address, item.size,
                     item.write ? $sformatf(" data 0x%08h", item.data) : "");
  endfunction

  function automatic bit [11:0] free_address();
    bit [11:0] address;
    do
      address = 12'($urandom);
    while (hidden(address));
    return address;
  endfunction

  task automatic drive_idle(bit busy, transfer_t item);
    if (busy) begin
      hsel = 1'b1;
      htrans = 2'b01;
      haddr = item.address;
      hwrite = item.write;
      hsize = item.size;
    end else begin
      hsel = 1'($urandom);
      htrans = 2'b00;
      haddr = 12'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
    end
  endtask

  initial begin : bus_master
    transfer_t address_phase;
    transfer_t data_phase;
    transfer_t empty;
    bit address_ours;
    bit address_other;
    bit data_ours;
    bit data_other;
    bit held;
    bit ready;
    bit response;
    logic [31:0] read_data;
    int other_waits;
    address_ours = 1'b0;
    address_other = 1'b0;
    data_ours = 1'b0;
    data_other = 1'b0;
    other_waits = 0;
    held = 1'b0;
    drive_idle(1'b0, empty);
    forever begin
      @(negedge hclk);
      ready = hready === 1'b1;
      response = new_hresp === 1'b1;
      read_data = new_hrdata;
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (ready) begin
        if (data_ours) begin
          result_data[data_phase.ticket] = read_data;
          result_error[data_phase.ticket] = response;
          if (armed)
            accesses++;
          if (armed && response)
            error_responses++;
          if (armed && !response && data_phase.write && data_phase.address == DELAY && data_phase.data >= 32'h0004_0000)
            large_delays++;
          note($sformatf("%s: %s%s", transfer_text(data_phase), response ? "ERROR" : "OKAY",
                         data_phase.write ? "" : $sformatf(" 0x%08h", read_data)));
          completed = data_phase.ticket;
        end
        data_ours = address_ours;
        data_other = address_other;
        data_phase = address_phase;
        if (data_other)
          other_waits = chance(60) ? 0 : pick(1, 3);
        address_ours = 1'b0;
        address_other = 1'b0;
        held = 1'b0;

        // next address phase
        if (transfers.size() > 0 && transfers[0].sequential) begin
          if (chance(15)) begin
            drive_idle(1'b1, transfers[0]);
            held = 1'b1;
          end
        end else if (transfers.size() == 0 || chance(idle_percent)) begin
          if (chance(other_percent)) begin
            address_other = 1'b1;
            hsel = 1'b0;
            htrans = 2'b10;
            haddr = 12'($urandom);
            hwrite = 1'($urandom);
            hsize = 3'(pick(0, 2));
          end else begin
            drive_idle(1'b0, empty);
          end
          held = 1'b1;
        end
        if (!held && transfers.size() > 0) begin
          address_phase = transfers.pop_front();
          address_ours = 1'b1;
          hsel = 1'b1;
          htrans = address_phase.sequential ? 2'b11 : 2'b10;
          haddr = address_phase.address;
          hwrite = address_phase.write;
          hsize = address_phase.size;
        end
      end else if (data_ours && response && address_ours && chance(50)) begin
        // the master may drop the next transfer in the first cycle of an ERROR, and
        // issues it again later as a new transfer
        address_phase.sequential = 1'b0;
        transfers.push_front(address_phase);
        address_ours = 1'b0;
        drive_idle(1'b0, empty);
      end

      // data phase
      address_text = address_ours ? transfer_text(address_phase) : address_other ? "another slave" : "idle";
      data_text = data_ours ? transfer_text(data_phase) : data_other ? "another slave" : "idle";
      hwdata = (data_ours && data_phase.write) ? data_phase.data : $urandom;
      data_is_ours = data_ours;
      other_ready = 1'b1;
      if (data_other) begin
        other_ready = other_waits == 0;
        if (other_waits > 0)
          other_waits--;
      end
    end
  end

  // transfers from the program
  function automatic int post(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                              bit sequential = 1'b0);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    item.sequential = sequential;
    tickets++;
    item.ticket = tickets;
    transfers.push_back(item);
    return tickets;
  endfunction

  task automatic wait_ticket(int ticket);
    while (completed < ticket)
      @(posedge hclk);
  endtask

  task automatic access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result,
                        output bit error);
    int ticket;
    ticket = post(write, address, data);
    wait_ticket(ticket);
    result = result_data[ticket];
    error = result_error[ticket];
    result_data.delete(ticket);
    result_error.delete(ticket);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data, output bit error);
    bit [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data, output bit error);
    access(1'b0, address, 32'h0, data, error);
    if (!error && hresetn === 1'b1) begin
      if (address == STATUS) begin
        status_seen |= data;
        if (data[2])
          active_reads++;
      end
      if (address == OVERRUNS && int'(data[15:0]) > overruns_seen)
        overruns_seen = int'(data[15:0]);
      if (address == SATURATIONS && int'(data[15:0]) > saturations_seen)
        saturations_seen = int'(data[15:0]);
    end
  endtask

  task automatic bus_idle(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // The reader's pointer must stay 48 symbols behind the writer, so STEP never exceeds
  // the symbol rate and the tracker's shifts stay large.
  function automatic bit [31:0] nominal_step();
    return 32'(longint'(SLOT) * (1 << 24) / tx_spacing);
  endfunction

  function automatic bit [31:0] random_gains();
    return {11'h0, 5'(pick(20, 31)), 3'h0, 5'(pick(16, 31)), 1'b0, 3'(pick(0, 7)), 4'(pick(0, 15))};
  endfunction

  // DELAY values from 2^18 up, most with low 18 bits inside the range, so that a clamp
  // on the low bits alone stores another value
  function automatic bit [31:0] large_delay();
    case (pick(0, 5))
      0: return 32'h0004_0000 + 32'(pick(0, 400));
      1: return 32'(1 << pick(18, 31)) | 32'(pick(64, 2000));
      2: return 32'h8000_0000 | 32'(pick(0, 400));
      3: return {14'($urandom), 18'(pick(64, 262080))};
      4: return chance(50) ? 32'hFFFF_FFFF : 32'h7FFF_FFFF;
      default: return {1'b1, 31'($urandom)};
    endcase
  endfunction

  task automatic configure();
    bit error;
    int delay;
    write(STEP, nominal_step() - pick(0, 30000), error);
    write(NCO_FREQ, chance(50) ? 32'(pick(-300, 300)) : $urandom, error);
    write(GAINS, chance(60) ? 32'h001C_144C : random_gains(), error);
    write(CONTROL, chance(80) ? 32'h3 : 32'(pick(0, 7)), error);
    delay = chance(80) ? pick(64, 160) : pick(0, 2000);
    write(DELAY, chance(95) ? 32'(delay) : $urandom, error);
    write(IRQ_ENABLE, 32'(pick(0, 7)), error);
  endtask

  task automatic wait_status_ready();
    bit [31:0] data;
    bit error;
    for (int polls = 0; polls < 60; polls++) begin
      read(STATUS, data, error);
      if (!error && data[3])
        return;
      bus_idle(pick(5, 40));
    end
  endtask

  task automatic switch_clock(bit select);
    bit [31:0] data;
    bit error;
    write(CLOCK_SELECT, {31'h0, select}, error);
    if (!error) begin
      switches++;
      note($sformatf("clock select %s", select ? "clk_a" : "clk_b"));
    end
    if (chance(30))
      write(CLOCK_SELECT, {31'h0, !select}, error);
    for (int polls = 0; polls < 40; polls++) begin
      read(CLOCK_SELECT, data, error);
      if (!error && !data[1])
        return;
    end
  endtask

  task automatic bring_up();
    bit [31:0] data;
    bit error;
    wait_status_ready();
    if (chance(60))
      switch_clock(1'b1);
    configure();
    write(STATUS, 32'h13, error);
  endtask

  task automatic tap_session();
    bit [31:0] data;
    bit [31:0] command;
    bit error;
    int index;
    bit tap_write;
    repeat (pick(1, 4)) begin
      index = pick(0, 1023);
      tap_write = chance(50);
      if (tap_write)
        write(TAP_WRITE_DATA, chance(50) ? $urandom : {16'(pick(-3000, 3000)), 16'(pick(-3000, 3000))}, error);
      write(TAP_COMMAND, {15'h0, tap_write, 6'h0, 10'(index)}, error);
      if (!error)
        tap_commands++;
      if (chance(20))
        write(TAP_COMMAND, $urandom, error);
      for (int polls = 0; polls < 30; polls++) begin
        read(TAP_COMMAND, command, error);
        if (error || !command[31])
          break;
      end
      read(TAP_READ_DATA, data, error);
    end
  endtask

  // a large DELAY read back, then a working one, which restarts the pipeline twice
  task automatic delay_session();
    bit [31:0] data;
    bit error;
    write(DELAY, large_delay(), error);
    read(DELAY, data, error);
    if (chance(30))
      bus_idle(pick(10, 400));
    write(DELAY, 32'(pick(64, 160)), error);
    read(DELAY, data, error);
  endtask

  // Reads of the last four words of a branch, with samples one slot apart. Their
  // write-backs come in cycles 32 to 35 of the slot, so a read of the branch being
  // updated finds its word pending in the free port A cycles 32, 33 and 0.
  // STEP 0 from a restart holds the phase, and with it the branch, near 0 for the
  // session, so that most reads meet their write-back. STEP goes back afterwards.
  task automatic pending_read_session();
    bit [31:0] data;
    bit [31:0] command;
    bit error;
    bit hold_branch;
    int branch;
    int index;
    hold_branch = chance(75);
    rx_pattern = STEADY;
    if (hold_branch) begin
      write(STEP, 32'h0, error);
      if (chance(80))
        write(CONTROL, chance(50) ? 32'h1 : 32'h3, error);
      write(DELAY, 32'(pick(64, 160)), error);
      for (int polls = 0; polls < 100; polls++) begin
        read(STATUS, data, error);
        if (!error && data[2])
          break;
        bus_idle(pick(20, 60));
      end
    end else begin
      bus_idle(pick(20, 60));
    end
    repeat (pick(2, 8)) begin
      branch = (hold_branch && chance(90)) ? 0 : pick(0, pcc_pkg::BRANCHES - 1);
      index = pcc_pkg::TAPS * (branch + 1) - (chance(75) ? pick(1, 4) : pick(5, 8));
      write(TAP_COMMAND, {22'h0, 10'(index)}, error);
      if (!error)
        tap_commands++;
      for (int polls = 0; polls < 30; polls++) begin
        read(TAP_COMMAND, command, error);
        if (error || !command[31])
          break;
      end
      read(TAP_READ_DATA, data, error);
    end
    if (hold_branch)
      write(STEP, nominal_step() - pick(0, 30000), error);
  endtask

  task automatic status_session();
    bit [31:0] data;
    bit error;
    read(STATUS, data, error);
    read(OVERRUNS, data, error);
    read(SATURATIONS, data, error);
    if (chance(40))
      write(STATUS, 32'(pick(0, 31)), error);
    if (chance(30))
      write(IRQ_ENABLE, 32'(pick(0, 7)), error);
  endtask

  // any address but ID and 0x038 to 0x047
  function automatic bit [11:0] random_address();
    int kind;
    bit [11:0] address;
    kind = pick(0, 99);
    if (kind < 45)
      address = 12'(4 * pick(1, 13));
    else if (kind < 55)
      address = chance(50) ? 12'h004 : 12'h034;
    else if (kind < 65)
      address = 12'(pick(5, 55));
    else if (kind < 75)
      address = 12'(pick(12'h048, 12'h07F));
    else
      address = free_address();
    if (hidden(address))
      address = 12'h034;
    return address;
  endfunction

  function automatic bit [2:0] random_size();
    return chance(75) ? 3'd2 : 3'(pick(0, 7));
  endfunction

  function automatic bit [31:0] random_data(bit [11:0] address);
    case (address)
      CONTROL: return chance(70) ? 32'(pick(0, 7)) : $urandom;
      DELAY: return chance(70) ? 32'(pick(0, 400)) : chance(50) ? large_delay() : $urandom;
      STEP: return nominal_step() - (chance(70) ? pick(0, 100000) : pick(0, 5000000));
      GAINS: return random_gains();
      CLOCK_SELECT: return (chance(70) ? 32'(pick(0, 1)) : $urandom) & (clk_a_held ? ~32'h1 : ~32'h0);
      STATUS: return chance(50) ? 32'(pick(0, 31)) : $urandom;
      TAP_COMMAND: return chance(70) ? {15'h0, 1'(pick(0, 1)), 6'h0, 10'(pick(0, 1023))} : $urandom;
      default: return $urandom;
    endcase
  endfunction

  task automatic random_traffic(int count);
    bit [11:0] address;
    bit [2:0] size;
    int last;
    int beats;
    last = 0;
    for (int j = 0; j < count; j++) begin
      address = random_address();
      size = random_size();
      if (chance(15) && size <= 3'd2) begin
        beats = pick(2, 6);
        for (int beat = 0; beat < beats && !hidden(address) && address[9:0] + (1 << size) <= 1024; beat++) begin
          last = post(chance(50), address, random_data(address), size, beat > 0);
          address = address + 12'(1 << size);
        end
      end else begin
        last = post(chance(50), address, random_data(address), size);
      end
    end
    wait_ticket(last);
  endtask

  task automatic traffic_mood();
    rx_pattern = rx_pattern_t'(chance(60) ? STEADY : pick(0, 3));
    clip_percent = chance(50) ? 2 : pick(0, 20);
    echo_gain = pick(1, 6);
    idle_percent = pick(0, 60);
    other_percent = pick(0, 50);
    if (chance(10))
      frame_short = pick(30, 120);
  endtask

  // a stop of clk_a, only once CLOCK_SELECT reads clk_b with BUSY clear
  task automatic clk_a_stop();
    bit [31:0] data;
    bit error;
    read(CLOCK_SELECT, data, error);
    if (error || data[1:0] != 2'b00)
      return;
    clk_a_held = 1'b1;
    clk_a_stops++;
    note("clk_a stopped");
    repeat (pick(1, 6)) begin
      if (chance(50))
        random_traffic(pick(1, 20));
      else
        bus_idle(pick(10, 400));
    end
    clk_a_held = 1'b0;
    note("clk_a running");
  endtask

  initial begin : software
    int handled;
    int activity;
    wait (armed);
    handled = reset_serial;
    bring_up();
    forever begin
      if (handled != reset_serial) begin
        handled = reset_serial;
        bus_idle(pick(0, 30));
        bring_up();
      end
      activity = pick(0, 99);
      if (activity < 30)
        random_traffic(pick(1, 20));
      else if (activity < 45)
        status_session();
      else if (activity < 55)
        tap_session();
      else if (activity < 60)
        switch_clock(chance(50));
      else if (activity < 65)
        configure();
      else if (activity < 72)
        traffic_mood();
      else if (activity < 74)
        clk_a_stop();
      else if (activity < 76)
        delay_session();
      else if (activity < 80)
        pending_read_session();
      else
        bus_idle(pick(10, 600));
    end
  end

endmodule
