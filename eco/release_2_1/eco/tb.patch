diff -ruN a/model/pcc_model_pkg.sv b/model/pcc_model_pkg.sv
--- a/model/pcc_model_pkg.sv	2026-12-21 20:49:57.793789756 +0000
+++ b/model/pcc_model_pkg.sv	2026-12-21 20:49:57.795842404 +0000
@@ -13,6 +13,7 @@
   typedef struct {
     bit adapt;
     bit track;
+    bit sat_hold;
     int delay;
     int step;
     int nco_freq;
@@ -55,6 +56,7 @@
     bank_t bank;
     bank.adapt = control[0];
     bank.track = control[1];
+    bank.sat_hold = control[2];
     bank.delay = int'(delay[17:0]);
     bank.step = int'(step[23:0]);
     bank.nco_freq = int'(nco_freq[15:0]);
@@ -70,14 +72,16 @@
   endfunction
 
   function automatic bit same_bank(bank_t a, bank_t b);
-    return a.adapt == b.adapt && a.track == b.track && a.delay == b.delay && a.step == b.step &&
-           a.nco_freq == b.nco_freq && a.mu_shift == b.mu_shift && a.err_shift == b.err_shift &&
-           a.kp_shift == b.kp_shift && a.ki_shift == b.ki_shift;
+    return a.adapt == b.adapt && a.track == b.track && a.sat_hold == b.sat_hold &&
+           a.delay == b.delay && a.step == b.step && a.nco_freq == b.nco_freq &&
+           a.mu_shift == b.mu_shift && a.err_shift == b.err_shift && a.kp_shift == b.kp_shift &&
+           a.ki_shift == b.ki_shift;
   endfunction
 
-  // registers of the ECO revision
+  // registers of release 2.1
 
-  localparam bit [31:0] ID_VALUE = 32'h5043_0002;
+  localparam bit [31:0] ID_VALUE = 32'h5043_0003;
+  localparam bit [31:0] CONTROL_MASK = 32'h7;
   localparam bit [31:0] IRQ_ENABLE_MASK = 32'h7;
   localparam int STATUS_OVERRUN = 0;
   localparam int STATUS_FRAME_OVERFLOW = 1;
@@ -354,6 +358,11 @@
     bit reader_fault;
     longint reader_fault_index;
 
+    // updates made, and those of samples that clipped, made or withheld by SAT_HOLD
+    int updates;
+    int clipped_updates;
+    int held_updates;
+
     function new(int slot_cycles = 34);
       sine_table::build();
       slot = slot_cycles;
@@ -388,6 +397,9 @@
       pending_est_q = 0;
       reader_fault = 0;
       reader_fault_index = 0;
+      updates = 0;
+      clipped_updates = 0;
+      held_updates = 0;
       window_top = 0;
       foreach (tap_i[b, k]) begin
         tap_i[b][k] = 0;
@@ -424,6 +436,8 @@
       other.integral = integral;
       other.slot_open = slot_open;
       other.active_next = active_next;
+      other.clip_i = clip_i;
+      other.clip_q = clip_q;
       other.residual_i = residual_i;
       other.residual_q = residual_q;
       other.pending_est_i = pending_est_i;
@@ -441,6 +455,9 @@
       other.window_top = window_top;
       other.reader_fault = reader_fault;
       other.reader_fault_index = reader_fault_index;
+      other.updates = updates;
+      other.clipped_updates = clipped_updates;
+      other.held_updates = held_updates;
       return other;
     endfunction
 
@@ -455,6 +472,7 @@
       if (active_this != other.active_this || active_last != other.active_last) return 0;
       if (integral != other.integral || slot_open != other.slot_open) return 0;
       if (active_next != other.active_next) return 0;
+      if (slot_open && (clip_i != other.clip_i || clip_q != other.clip_q)) return 0;
       if (residual_i != other.residual_i || residual_q != other.residual_q) return 0;
       if (pending_est_i != other.pending_est_i || pending_est_q != other.pending_est_q) return 0;
       if (window_top != other.window_top) return 0;
@@ -629,8 +647,16 @@
       longint correction;
       longint increment;
       longint sum;
-      if (active_this && bank.adapt && !window_frozen(p_this))
-        update(p_this, f_this, theta_this, residual_i, residual_q);
+
+      // SAT_HOLD withholds the update of a sample whose own output clipped
+      if (active_this && bank.adapt && !window_frozen(p_this)) begin
+        if ((clip_i || clip_q) && bank.sat_hold) held_updates++;
+        else begin
+          update(p_this, f_this, theta_this, residual_i, residual_q);
+          updates++;
+          if (clip_i || clip_q) clipped_updates++;
+        end
+      end
 
       e = 0;
       if (bank.track && active_last) begin
diff -ruN a/tb/deutzia_pcc_tb.sv b/tb/deutzia_pcc_tb.sv
--- a/tb/deutzia_pcc_tb.sv	2026-12-21 20:49:57.793549155 +0000
+++ b/tb/deutzia_pcc_tb.sv	2026-12-21 20:49:57.795515241 +0000
@@ -151,6 +151,10 @@
 
   longint core_edge = 0;
   real core_edge_time = 0.0;
+
+  // recent rising edges of hclk and of the core clock, to step a handshake through them
+  real hclk_rises[$];
+  real core_rises[$];
   real core_period = CLK_B_PERIOD;
   int released_edges = 0;
   bit accepting = 1'b0;
@@ -170,8 +174,8 @@
   real overrun_time = 0.0;
   real overflow_time = 0.0;
 
-  // saturating samples, each planned for one edge (bit 0 clips I, bit 1 Q), or every overrun sample
-  // while clip_overruns is set
+  // saturating samples, each planned for one edge (bit 0 clips I, bit 1 Q, and pattern 0 keeps both
+  // clean), or every overrun sample while clip_overruns is set
   typedef struct {
     longint edge_number;
     int pattern;
@@ -229,6 +233,8 @@
       fail($sformatf("core_clk_out period %0.3f ns, expected %0.3f ns", core_period, expected_period));
     core_edge_time = now;
     core_edge++;
+    core_rises.push_back(now);
+    if (core_rises.size() > 4096) void'(core_rises.pop_front());
     board.core_period = core_period;
     if (core_rst_n === 1'b1) released_edges++;
     else released_edges = 0;
@@ -301,7 +307,9 @@
         if (clip_awaited.size() > 0 && clip_awaited[0].serial == item.serial) begin
           clip_t clip;
           clip = clip_awaited.pop_front();
-          if (!board.checked_sure)
+          if (clip.pattern == 0) begin
+            if (board.checked_maybe) fail($sformatf("sample %0d driven clean saturates in the model", item.serial));
+          end else if (!board.checked_sure)
             fail($sformatf("sample %0d driven to clip (pattern %0d) is no saturation in the model", item.serial,
                            clip.pattern));
           else if ((clip.pattern[0] && !($signed(cancel_i) inside {-2048, 2047})) ||
@@ -430,6 +438,12 @@
     return random.range(first, last);
   endfunction
 
+  // the value itself where it is clean already
+  function automatic int kept_clean(int value, int low, int high);
+    if (value >= high - 2048 && value <= low + 2047) return value;
+    return clean_value(low, high);
+  endfunction
+
   // the rail opposite to every estimate in the range clips, which needs them all of one sign
   task automatic drive_clip(longint edge_number);
     int low_i;
@@ -454,8 +468,13 @@
         clips_missed++;
         return;
       end
-      rx_i = 12'(clip.pattern[0] ? (low_i > 0 ? -2048 : 2047) : clean_value(low_i, high_i));
-      rx_q = 12'(clip.pattern[1] ? (low_q > 0 ? -2048 : 2047) : clean_value(low_q, high_q));
+      if (clip.pattern == 0) begin
+        rx_i = 12'(kept_clean(int'($signed(rx_i)), low_i, high_i));
+        rx_q = 12'(kept_clean(int'($signed(rx_q)), low_q, high_q));
+      end else begin
+        rx_i = 12'(clip.pattern[0] ? (low_i > 0 ? -2048 : 2047) : clean_value(low_i, high_i));
+        rx_q = 12'(clip.pattern[1] ? (low_q > 0 ? -2048 : 2047) : clean_value(low_q, high_q));
+      end
     end else begin
       if (can_i && can_q) clip.pattern = random.range(1, 3);
       else if (can_i) clip.pattern = 1;
@@ -597,6 +616,36 @@
     error = transfer_error;
   endtask
 
+  always @(posedge hclk) begin
+    hclk_rises.push_back($realtime);
+    if (hclk_rises.size() > 4096) void'(hclk_rises.pop_front());
+  end
+
+  // the first rising edge after a time, or -1 if none has come yet
+  // A negative skew counts an edge at the very instant as after it, a positive one as before it.
+  function automatic real edge_after(bit core, real time_ns, real skew = 0.0);
+    real found;
+    found = -1.0;
+    if (core) begin
+      for (int j = core_rises.size() - 1; j >= 0 && core_rises[j] > time_ns + skew; j--) found = core_rises[j];
+    end else begin
+      for (int j = hclk_rises.size() - 1; j >= 0 && hclk_rises[j] > time_ns + skew; j--) found = hclk_rises[j];
+    end
+    return found;
+  endfunction
+
+  // rise of a bank request held behind one that rose at start, stepped edge by edge through the
+  // handshake: two core edges to synchronize the request, two hclk edges for the acknowledge and one
+  // to drop the request, the same back to idle, and one hclk edge to raise the next request
+  function automatic real request_behind(real start, real skew);
+    bit core[10] = '{1, 1, 0, 0, 0, 1, 1, 0, 0, 0};
+    bit crossing[10] = '{1, 0, 1, 0, 0, 1, 0, 1, 0, 0};
+    real time_ns;
+    time_ns = start;
+    foreach (core[j]) time_ns = edge_after(core[j], time_ns, crossing[j] ? skew : 0.0);
+    return time_ns;
+  endfunction
+
   // crossing bounds in hclk and core cycles
 
   localparam int BANK_HCLK = 7;
@@ -685,35 +734,41 @@
 
   // irq against the sticky bits that the hclk copy may and must hold one hclk earlier
   // Either reset leaves the copy clear until the status after the first bank may have arrived. A core
-  // reset clears it when the reset reaches hclk, which is taken as either its fall or the next hclk
-  // edge, so irq may fall on the first or the second rising edge of hclk after core_rst_n falls.
+  // reset is asserted asynchronously in hclk too, so the copy clears as core_rst_n falls and irq must
+  // be low from the first rising edge of hclk after the fall. An edge at the very instant of the fall
+  // may take the copy before or after the clear, as the simulator orders the two.
   bit core_waiting = 1'b0;
   bit hclk_waiting = 1'b0;
   real core_ready_time = 0.0;
   real refill_time = 0.0;
   bit irq_wrong = 1'b0;
 
-  // rising hclk edges since core_rst_n fell, counted up to 2, and the count at which irq fell
+  // rising hclk edges after core_rst_n fell, counted up to 2, and the count at which irq fell
   int core_reset_edges = 2;
+  real core_reset_time = -1.0;
+  bit core_reset_on_edge = 1'b0;
   bit irq_at_core_reset = 1'b0;
   int irq_fall_edge = -1;
   real hclk_rise_time = -1.0;
 
   always @(posedge hclk) begin
     hclk_rise_time = $realtime;
-    if (core_reset_edges < 2) core_reset_edges++;
+    if ($realtime == core_reset_time) core_reset_on_edge = 1'b1;
+    else if (core_reset_edges < 2) core_reset_edges++;
   end
 
   always @(negedge core_rst_n) begin
     core_waiting = 1'b1;
+    core_reset_time = $realtime;
+    core_reset_on_edge = hclk_rise_time == $realtime;
     irq_at_core_reset = irq === 1'b1;
     irq_fall_edge = -1;
-    core_reset_edges = (hclk_rise_time == $realtime) ? 1 : 0;
+    core_reset_edges = 0;
   end
 
   // irq is a registered level, so a core reset cannot move it before an hclk edge
   always @(irq) begin
-    if (hresetn === 1'b1 && core_waiting && core_reset_edges == 0)
+    if (hresetn === 1'b1 && core_waiting && core_reset_edges == 0 && !core_reset_on_edge)
       fail($sformatf("irq went to %b at a core reset, before any hclk edge", irq));
     if (core_waiting && irq_fall_edge < 0 && irq === 1'b0) irq_fall_edge = core_reset_edges;
   end
@@ -748,8 +803,10 @@
 
     // from a core reset until its first status can arrive, only events since the reset may raise irq
     if (core_rst_n !== 1'b1 || core_waiting || now < core_ready_time) begin
-      if (core_reset_edges >= 2 && !may_irq && irq !== 1'b0) begin
-        if (!irq_wrong) fail($sformatf("irq %b after a core reset, before its first status", irq));
+      if (core_reset_edges >= 1 && !may_irq && irq !== 1'b0) begin
+        if (!irq_wrong)
+          fail($sformatf("irq %b from the first hclk edge after a core reset, which clears the status copy as it falls",
+                         irq));
         irq_wrong = 1'b1;
       end else irq_wrong = 1'b0;
       return;
@@ -812,7 +869,7 @@
       fail($sformatf("write 0x%08h to 0x%03h: %s response", data, address, error ? "ERROR" : "OKAY"));
     if (error) return;
     case (address)
-      CONTROL: shadow_control = data & 32'h3;
+      CONTROL: shadow_control = data & CONTROL_MASK;
       DELAY: shadow_delay = clamp_delay(int'(data[17:0]));
       STEP: shadow_step = data & 32'hff_ffff;
       NCO_FREQ: shadow_nco = data & 32'hffff;
@@ -1137,14 +1194,58 @@
     $finish;
   endtask
 
+  // traffic, plans and frames that a test leaves behind, dropped before the next test of the run
+  task automatic next_test();
+    hold_clk_a = 1'b0;
+    stop_traffic();
+    burst_edges = 0;
+    extra_rx.delete();
+    clip_plan.delete();
+    clip_sent.delete();
+    clip_awaited.delete();
+    clip_overruns = 1'b0;
+    clips_done = 0;
+    clips_missed = 0;
+    clips_pattern = '{0, 0, 0, 0};
+    measure_power = 1'b0;
+    frame_lengths.delete();
+    frame_modcods.delete();
+    frame_starts.delete();
+    frame_values.delete();
+    frame_left = 0;
+    frame_value = -1;
+    frame_sof_pending = 1'b0;
+    default_length = 400;
+    default_modcods = '{4, 13, 19, 22, 8, 16, 20, 2};
+    default_cursor = 0;
+    rx_spacing = 34;
+    tx_spacing = 94;
+    wait_core(SLOT + 8);
+    if (awaited.size() > 0) fail($sformatf("%0d samples never answered", awaited.size()));
+    awaited.delete();
+    held_valid = 1'b0;
+    bench_any_accepted = 1'b0;
+  endtask
+
   `include "deutzia_pcc_tests.svh"
 
+  // a run names one test, or one followed by SAT_HOLD tests, with commas between them
+  // run_test is called once and outside a loop, because a loop around it made the compiled bench a
+  // twentieth larger and a third slower to build.
   initial begin
+    string names[$];
+    int first;
     real watchdog_ns;
     board = new(SLOT, HCLK_PERIOD);
     channel = new(1.4, -0.8, 9.0);
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    watchdog_ns = (test_name == "overflow_long") ? overflow_long_limit_ns() : 6.0e6;
+    first = 0;
+    for (int j = 0; j <= test_name.len(); j++)
+      if (j == test_name.len() || test_name[j] == ",") begin
+        names.push_back(test_name.substr(first, j - 1));
+        first = j + 1;
+      end
+    watchdog_ns = (test_name == "overflow_long") ? overflow_long_limit_ns() : 6.0e6 * names.size();
     fork
       begin
         #(watchdog_ns);
@@ -1153,7 +1254,13 @@
         $finish;
       end
     join_none
-    run_test(test_name);
+    $display("test %0s from %0.1f ns", names[0], $realtime);
+    run_test(names[0]);
+    for (int j = 1; j < names.size(); j++) begin
+      next_test();
+      $display("test %0s from %0.1f ns", names[j], $realtime);
+      run_apart(names[j]);
+    end
     finish();
   end
 
diff -ruN a/tb/deutzia_pcc_tests.svh b/tb/deutzia_pcc_tests.svh
--- a/tb/deutzia_pcc_tests.svh	2026-12-21 20:49:57.793600802 +0000
+++ b/tb/deutzia_pcc_tests.svh	2026-12-21 20:49:57.795642810 +0000
@@ -20,11 +20,17 @@
   if (irq !== value) fail($sformatf("%s: irq is %b", what, irq));
 endtask
 
-// irq was up at the last core reset and fell on its first or second hclk edge
+// irq was up at the last core reset and fell on the first rising hclk edge after it
+// The core reset is asserted asynchronously in hclk, so the status copy clears as core_rst_n falls and
+// the registered irq takes the clear on the next edge. An edge at the very instant of the fall may
+// take it already.
 task automatic expect_irq_fall(string what);
   if (!irq_at_core_reset) fail($sformatf("%s: irq was low when the core reset fell", what));
   else if (irq_fall_edge < 0) fail($sformatf("%s: irq never fell", what));
-  else if (irq_fall_edge == 0) fail($sformatf("%s: irq fell before an hclk edge", what));
+  else if (irq_fall_edge == 0 && !core_reset_on_edge) fail($sformatf("%s: irq fell before an hclk edge", what));
+  else if (irq_fall_edge > 1)
+    fail($sformatf("%s: irq fell on hclk edge %0d or later after core_rst_n fell, and must fall on the first",
+                   what, irq_fall_edge));
 endtask
 
 // saturating samples
@@ -327,11 +333,11 @@
 
 // one W1C of SATURATED, alone or just behind a configuration write, with hresetn falling offset ns
 // after its data phase
-// An idle bank is taken to start on the first hclk edge after the data phase, as a tap command does. A
-// request that the reset withdraws before a core edge has sampled it has not entered the synchronizer,
-// so either outcome is accepted up to one core cycle after that start. Behind a bank in flight the W1C
-// surely waits for the shortest handshake (2 core and 4 hclk cycles from that bank's data phase), and
-// surely starts by the worst case of 6 hclk and 4 core cycles from its own.
+// The W1C is lost when hresetn falls before its bank request rises, and taken once a core edge has
+// sampled the request, so either outcome is accepted only within one core cycle after the rise. The
+// rise is held to the first hclk edge after the data phase for an idle bank, and behind a bank in
+// flight to the hclk edge after that bank's handshake is back at idle, stepped through the clock edges
+// as the crossing latencies count it. A core edge at the instant of an hclk edge is taken both ways.
 task automatic clear_across_hresetn(bit behind_bank, real offset, int sample_spacing, int symbol_spacing,
                                     inout int counts[6]);
   bit [31:0] data;
@@ -340,6 +346,7 @@
   real bank_end;
   real clear_end;
   real fall_time;
+  real rise[2];
   bit must_lose;
   bit must_take;
   bit taken;
@@ -365,13 +372,6 @@
   clear_end = data_end_time;
   board.clear_open(32'h10, clear_end, clear_end + bank_latency());
   fall_time = clear_end + offset;
-  if (behind_bank) begin
-    must_lose = fall_time < bank_end + 4.0 * HCLK_PERIOD + 2.0 * expected_period;
-    must_take = fall_time > clear_end + 6.0 * HCLK_PERIOD + 5.0 * expected_period;
-  end else begin
-    must_lose = 1'b0;
-    must_take = fall_time > clear_end + HCLK_PERIOD + expected_period;
-  end
   what = $sformatf("W1C of SATURATED%0s with hresetn %0.1f ns after its data phase",
                    behind_bank ? " behind a bank" : "", offset);
   hresetn_at(fall_time);
@@ -379,8 +379,21 @@
   // the first read that the core answers shows the status sent after the bank that follows the reset
   poll_ready(STATUS, data);
   taken = !data[STATUS_SATURATED];
-  if (must_lose && taken) fail($sformatf("%s: cleared, though its bank had not started", what));
-  else if (must_take && !taken) fail($sformatf("%s: lost, though its bank was on its way", what));
+
+  // by now the clocks have passed every edge of the handshake, which is stepped early and late
+  foreach (rise[j]) begin
+    rise[j] = edge_after(1'b0, behind_bank ? bank_end : clear_end);
+    if (behind_bank) rise[j] = request_behind(rise[j], j ? 0.002 : -0.002);
+  end
+  if (rise[0] < 0.0 || rise[1] < 0.0) fail($sformatf("%s: bench fault, clock edges of the handshake missing", what));
+  must_lose = fall_time < rise[0];
+  must_take = fall_time > rise[1] + expected_period;
+  if (must_lose && taken)
+    fail($sformatf("%s: cleared, though hresetn fell %0.1f ns before its bank request rose, which drops the request",
+                   what, rise[0] - fall_time));
+  else if (must_take && !taken)
+    fail($sformatf("%s: lost, though hresetn fell %0.1f ns after its bank request rose, past one core cycle (%0.3f ns)",
+                   what, fall_time - rise[1], expected_period));
   board.clear_settled(32'h10, taken, address_time);
   read_status(again);
   if (again[STATUS_SATURATED] != data[STATUS_SATURATED])
@@ -670,7 +683,8 @@
   bit error;
   int waits;
   bit [11:0] rw_registers[] = '{CONTROL, DELAY, STEP, NCO_FREQ, GAINS, IRQ_ENABLE, TAP_WRITE_DATA};
-  bit [31:0] rw_masks[] = '{32'h3, 32'h3_ffc0, 32'hff_ffff, 32'hffff, 32'h001f_1f7f, IRQ_ENABLE_MASK, 32'hffff_ffff};
+  bit [31:0] rw_masks[] = '{CONTROL_MASK, 32'h3_ffc0, 32'hff_ffff, 32'hffff, 32'h001f_1f7f, IRQ_ENABLE_MASK,
+                            32'hffff_ffff};
   bit [11:0] holes[] = '{12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
   bit [2:0] sizes[] = '{3'd0, 3'd1, 3'd3, 3'd4};
   bit [31:0] pattern_delay;
@@ -1125,8 +1139,8 @@
   board.bank_sent(shadow_bank(), address_time, data_end_time + bank_latency());
   write_then_read(TAP_WRITE_DATA, 32'h1357_2468, 32'h1357_2468);
   shadow_tap_data = 32'h1357_2468;
-  write_then_read(CONTROL, 32'hffff_fffe, 32'h2);
-  shadow_control = 32'h2;
+  write_then_read(CONTROL, 32'hffff_fffe, 32'h6);
+  shadow_control = 32'h6;
   board.bank_sent(shadow_bank(), address_time, data_end_time + bank_latency());
   write_then_read(CONTROL, 32'h0, 32'h0);
   shadow_control = 32'h0;
@@ -1398,6 +1412,373 @@
     fail($sformatf("residual after the lost stretch %0.2f dB against %0.2f dB before", level[2], level[0]));
 endtask
 
+// SAT_HOLD
+// The SAT_HOLD tests run in processes of their own, and hand their saturating runs and tap reads to
+// one process each, because the compiler's time grows faster than the size of a process once tasks
+// are inlined. The processes wait on events, since a wait on an expression is polled by the compiled
+// bench in every step and slowed the other tests by a third.
+
+function automatic int updates_made();
+  return board.candidates[0].pipe.updates;
+endfunction
+
+function automatic int updates_held();
+  return board.candidates[0].pipe.held_updates;
+endfunction
+
+function automatic int updates_clipped();
+  return board.candidates[0].pipe.clipped_updates;
+endfunction
+
+// every tap read back and held against the model, with the traffic stopped
+string compare_what;
+int compares_asked = 0;
+int compares_done = 0;
+event compare_start;
+event compare_end;
+
+initial forever begin
+  bit [31:0] result;
+  int failed;
+  int nonzero;
+
+  while (compares_done == compares_asked) @(compare_start);
+  stop_traffic();
+  failed = errors;
+  nonzero = 0;
+  for (int index = 0; index < BRANCHES * TAPS; index++) begin
+    tap_access(1'b0, index, 0, result);
+    if (result != 0) nonzero++;
+  end
+  $display("taps %0s: %0d read, %0d nonzero", compare_what, BRANCHES * TAPS, nonzero);
+  if (errors > failed) fail($sformatf("%s: taps differ from the model", compare_what));
+  if (nonzero == 0) fail($sformatf("%s: every tap is zero, so no update was compared", compare_what));
+  compares_done++;
+  -> compare_end;
+end
+
+task automatic compare_taps(string what);
+  compare_what = what;
+  compares_asked++;
+  -> compare_start;
+  while (compares_done != compares_asked) @(compare_end);
+endtask
+
+// a run of saturating samples, whose updates SAT_HOLD must withhold when set and leave alone when
+// clear
+int run_count;
+bit run_hold;
+string run_what;
+int runs_asked = 0;
+int runs_done = 0;
+event run_start;
+event run_end;
+
+initial forever begin
+  int held;
+  int clipped;
+
+  while (runs_done == runs_asked) @(run_start);
+  held = updates_held();
+  clipped = updates_clipped();
+  for (int j = 0; j < run_count; j++) begin
+    saturate(j % 3 + 1, 0, run_what);
+    run_samples(2);
+  end
+  held = updates_held() - held;
+  clipped = updates_clipped() - clipped;
+  $display("%0s: %0d saturations, updates %0d withheld and %0d made", run_what, run_count, held, clipped);
+  if (run_hold ? held < run_count || clipped != 0 : clipped < run_count || held != 0)
+    fail($sformatf("%s: the model withheld %0d and made %0d updates of %0d saturations with SAT_HOLD %0s", run_what,
+                   held, clipped, run_count, run_hold ? "set" : "clear"));
+  runs_done++;
+  -> run_end;
+end
+
+task automatic saturate_run(int count, bit hold, string what);
+  run_count = count;
+  run_hold = hold;
+  run_what = what;
+  runs_asked++;
+  -> run_start;
+  while (runs_done != runs_asked) @(run_end);
+endtask
+
+// on and off in mode A, then in mode B under the same pipeline
+task automatic test_sat_hold();
+  bring_up(1'b1);
+  configure(32'h7, 64, STEP_34_94, 32'h0123, gains(7, 1, 14, 22));
+  start_traffic(34, 94);
+  wait_active(2000);
+  run_samples(300);
+  for (int mode_a = 1; mode_a >= 0; mode_a--) begin
+    if (!mode_a) begin
+      switch_clock(1'b0);
+      start_traffic(50, 100);
+      run_samples(100);
+    end
+    for (int hold = 1; hold >= 0; hold--) begin
+      reg_write(CONTROL, hold ? 32'h7 : 32'h3);
+      run_samples(4);
+      saturate_run(12, hold, $sformatf("mode %0s %0s SAT_HOLD", mode_a ? "A" : "B", hold ? "with" : "without"));
+    end
+    compare_taps(mode_a ? "after mode A" : "after mode B");
+  end
+  expect_status(32'hf, 32'hc, "after the SAT_HOLD runs");
+endtask
+
+// an accepted sample and an overrun offset edges behind it, each driven to clip or kept clean
+// (pattern 0), with the update of the accepted sample withheld or made as the model has it
+task automatic clip_pair(int accepted_pattern, int overrun_pattern, int offset, string what, output int held,
+                         output int made);
+  longint target;
+  clip_t clip;
+  int done;
+
+  for (int attempt = 0; attempt < 64; attempt++) begin
+    done = clips_done;
+    wait_core(3);
+    target = rx_next;
+    clip.edge_number = target;
+    clip.pattern = accepted_pattern;
+    clip_plan.push_back(clip);
+    clip.edge_number = target + offset;
+    clip.pattern = overrun_pattern;
+    clip_plan.push_back(clip);
+    extra_rx.push_back(target + offset);
+
+    // the model finishes the slot when the next sample starts one
+    while (core_edge < target + 1) @(posedge core_clk_out);
+    held = updates_held();
+    made = updates_made();
+    while (core_edge < target + rx_spacing + 1) @(posedge core_clk_out);
+    held = updates_held() - held;
+    made = updates_made() - made;
+    if (clips_done == done + 2) return;
+  end
+  fail($sformatf("%s: the pair could not be driven", what));
+endtask
+
+// overruns 1 to 15 edges into the slot reach the difference register by the update decision in cycle
+// 16, so a flag that any clip set would withhold the wrong updates there (finding R21-03)
+task automatic test_sat_hold_overrun();
+  int held;
+  int made;
+  string what;
+
+  bring_up(1'b1);
+  configure(32'h7, 64, STEP_34_94, 32'h0, gains(8, 1, 16, 24));
+  start_traffic(34, 94);
+  wait_active(2000);
+  run_samples(200);
+  for (int offset = 1; offset <= 15; offset++)
+    for (int clipped = 0; clipped < 2; clipped++) begin
+      what = $sformatf("%0s overrun %0d edges behind a %0s sample", clipped ? "clean" : "clipping", offset,
+                       clipped ? "clipping" : "clean");
+      clip_pair(clipped ? offset % 3 + 1 : 0, clipped ? 0 : offset % 3 + 1, offset, what, held, made);
+      if (held != clipped || made != 1 - clipped)
+        fail($sformatf("%s: the model withheld %0d and made %0d updates", what, held, made));
+      run_samples(2);
+    end
+  expect_reg(OVERRUNS, 32'(board.overruns), "OVERRUNS after the pairs");
+  expect_saturations("SATURATIONS after the pairs");
+  compare_taps("after the overrun pairs");
+endtask
+
+// writes that flip SAT_HOLD 1 to 30 edges before a saturating sample, so that the sweep puts the bank
+// on either side of the sample's slot; a read of the sample's branch tells the model which
+task automatic test_sat_hold_bank();
+  longint target;
+  clip_t clip;
+  bit hold;
+  bit agreed;
+  int branch;
+  int done;
+  int held;
+  int outcomes[3];
+  bit [31:0] result;
+
+  bring_up(1'b1);
+  configure(32'h7, 64, STEP_34_94, 32'h0123, gains(7, 1, 14, 22));
+  start_traffic(34, 94);
+  wait_active(2000);
+  run_samples(200);
+  for (int mode_a = 1; mode_a >= 0; mode_a--) begin
+    if (!mode_a) begin
+      switch_clock(1'b0);
+      start_traffic(50, 100);
+      run_samples(50);
+    end
+    outcomes = '{0, 0, 0};
+    for (int lead = 1; lead <= 30; lead++)
+      for (int attempt = 0; attempt < 16; attempt++) begin
+        done = clips_done;
+        wait_core(3);
+        target = rx_next;
+        if (target - lead <= core_edge + 1) target += rx_spacing;
+        clip.edge_number = target;
+        clip.pattern = random.range(1, 3);
+        clip_plan.push_back(clip);
+        while (core_edge < target - lead) @(negedge core_clk_out);
+        hold = !shadow_control[2];
+        reg_write(CONTROL, {29'h0, hold, 2'b11});
+        while (core_edge < target + 1) @(posedge core_clk_out);
+        branch = (board.candidates[0].pipe.f_this >> 19) & 31;
+        held = updates_held();
+
+        // the model finishes the slot when the next sample starts one
+        while (core_edge < target + rx_spacing + 1) @(posedge core_clk_out);
+        if (clips_done == done) begin
+          if (attempt == 15) fail($sformatf("no saturation %0d edges after a write of SAT_HOLD", lead));
+          continue;
+        end
+
+        // the branch's taps differ by the whole update between the two banks
+        tap_access(1'b0, branch * TAPS + 9, 0, result);
+        held = updates_held() - held;
+        agreed = 1'b1;
+        foreach (board.candidates[j])
+          if (board.candidates[j].pipe.held_updates != board.candidates[0].pipe.held_updates) agreed = 1'b0;
+        if (!agreed) outcomes[2]++;
+        else if ((held == 1) == hold) outcomes[1]++;
+        else outcomes[0]++;
+        break;
+      end
+    $display("mode %0s: %0d saturations with the old bank, %0d with the new one, %0d not told apart",
+             mode_a ? "A" : "B", outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail($sformatf("mode %0s: the sweep never put a saturation on both sides of the bank", mode_a ? "A" : "B"));
+    compare_taps(mode_a ? "after the writes in mode A" : "after the writes in mode B");
+  end
+endtask
+
+// the core reset keeps CONTROL and sends the bank again, and the bus reset clears CONTROL and sends its
+// reset values, each alone
+task automatic test_sat_hold_resets();
+  int estimated;
+
+  bring_up(1'b1);
+  configure(32'h7, 64, STEP_34_100, 32'h0040, gains(7, 1, 16, 24));
+  start_traffic(34, 100);
+  wait_active(2000);
+  run_samples(150);
+  saturate_run(4, 1'b1, "SAT_HOLD before hresetn");
+
+  // the slot in progress at the reset finishes with the old bank
+  saturate(3, 0, "a saturation just before hresetn");
+  hresetn_pulse(0);
+  expect_reg(CONTROL, 32'h0, "CONTROL after hresetn");
+  wait_acknowledged();
+  restore_configuration();
+  wait_active(2000);
+  run_samples(100);
+  saturate_run(4, 1'b0, "CONTROL written without SAT_HOLD after hresetn");
+  compare_taps("after hresetn");
+
+  reg_write(CONTROL, 32'h7);
+  start_traffic(34, 100);
+  run_samples(20);
+  saturate_run(4, 1'b1, "SAT_HOLD written again after hresetn");
+  saturate(3, 0, "a saturation just before the core reset");
+  core_reset_pulse();
+  wait_not_busy();
+  wait_acknowledged();
+  expect_reg(CONTROL, 32'h7, "CONTROL kept over the core reset");
+  wait_active(2000);
+
+  // the taps start again from zero, and a sample can be driven to clip once the estimates have grown
+  estimated = board.estimated;
+  for (int wait_samples = 0; wait_samples < 1500 && board.estimated < estimated + 20; wait_samples += 20)
+    run_samples(20);
+  if (board.estimated < estimated + 20) fail("no estimate after the core reset");
+  run_samples(50);
+  saturate_run(4, 1'b1, "SAT_HOLD sent again after the core reset");
+  compare_taps("after the core reset");
+endtask
+
+// ID and CONTROL of release 2.1, and a driver that writes ones to every bit of CONTROL
+task automatic test_sat_hold_registers();
+  bit [31:0] written[] = '{32'hffff_ffff, 32'hffff_fffb, 32'h8000_0004};
+  bit [31:0] read[] = '{32'h7, 32'h3, 32'h4};
+
+  bring_up(1'b0);
+  expect_reg(ID, 32'h5043_0003, "ID of release 2.1");
+  expect_reg(CONTROL, 32'h0, "CONTROL reset");
+  foreach (written[j]) begin
+    reg_write(CONTROL, written[j]);
+    expect_reg(CONTROL, read[j], $sformatf("CONTROL written with 0x%08h", written[j]));
+  end
+  write_then_read(CONTROL, 32'hffff_fff8, 32'h0);
+  shadow_control = 32'h0;
+  board.bank_sent(shadow_bank(), address_time, data_end_time + bank_latency());
+
+  configure(32'hffff_ffff, 64, 32'h7f_f000, 32'hff80, gains(6, 2, 4, 10));
+  start_traffic(50, 100);
+  wait_active(2000);
+  run_samples(200);
+  saturate_run(6, 1'b1, "CONTROL written with ones");
+  compare_taps("after CONTROL written with ones");
+endtask
+
+// each SAT_HOLD test in a process of its own, which run_test starts
+int apart_test = 0;
+int aparts_asked = 0;
+int aparts_done = 0;
+event apart_start;
+event apart_end;
+
+task automatic run_apart(string name);
+  case (name)
+    "sat_hold": apart_test = 1;
+    "sat_hold_overrun": apart_test = 2;
+    "sat_hold_bank": apart_test = 3;
+    "sat_hold_resets": apart_test = 4;
+    "sat_hold_registers": apart_test = 5;
+    default: begin
+      fail($sformatf("test %s cannot follow another test in a run", name));
+      return;
+    end
+  endcase
+  aparts_asked++;
+  -> apart_start;
+  while (aparts_done != aparts_asked) @(apart_end);
+endtask
+
+initial forever begin
+  while (aparts_done == aparts_asked || apart_test != 1) @(apart_start);
+  test_sat_hold();
+  aparts_done++;
+  -> apart_end;
+end
+
+initial forever begin
+  while (aparts_done == aparts_asked || apart_test != 2) @(apart_start);
+  test_sat_hold_overrun();
+  aparts_done++;
+  -> apart_end;
+end
+
+initial forever begin
+  while (aparts_done == aparts_asked || apart_test != 3) @(apart_start);
+  test_sat_hold_bank();
+  aparts_done++;
+  -> apart_end;
+end
+
+initial forever begin
+  while (aparts_done == aparts_asked || apart_test != 4) @(apart_start);
+  test_sat_hold_resets();
+  aparts_done++;
+  -> apart_end;
+end
+
+initial forever begin
+  while (aparts_done == aparts_asked || apart_test != 5) @(apart_start);
+  test_sat_hold_registers();
+  aparts_done++;
+  -> apart_end;
+end
+
 task automatic run_test(string name);
   case (name)
     "workload": test_workload();
@@ -1413,6 +1794,7 @@
     "queue_wrap": test_queue_wrap();
     "handshakes": test_handshakes();
     "overflow_long": test_overflow_long();
+    "sat_hold", "sat_hold_overrun", "sat_hold_bank", "sat_hold_resets", "sat_hold_registers": run_apart(name);
     default: fail($sformatf("unknown test %s", name));
   endcase
 endtask
diff -ruN a/tb/pcc_tb_pkg.sv b/tb/pcc_tb_pkg.sv
--- a/tb/pcc_tb_pkg.sv	2026-12-21 20:49:57.793684409 +0000
+++ b/tb/pcc_tb_pkg.sv	2026-12-21 20:49:57.795757906 +0000
@@ -831,8 +831,15 @@
       if (mask[STATUS_FRAME_OVERFLOW]) overflow_sticky = 0;
     endfunction
 
-    // estimates that a sample at this edge may meet over every reading, unknown while a bank or a tap
-    // request is open or the pipeline is inactive
+    // a bank still on its way that may restart the pipeline, which would zero the next estimate
+    function bit restart_ahead(pipeline pipe);
+      for (int b = pipe.bank_index + 1; b < banks.size(); b++)
+        if (banks[b].delay != pipe.bank.delay) return 1;
+      return 0;
+    endfunction
+
+    // estimates that a sample at this edge may meet over every reading, unknown while a tap request
+    // or a restarting bank is open or the pipeline is inactive
     function bit estimate_range(longint edge_number, output int low_i, output int high_i,
                                 output int low_q, output int high_q);
       int est_i[$];
@@ -862,7 +869,7 @@
             est_q.push_back(value_q);
           end
         end else begin
-          if (pipe.bank_index != banks.size() - 1) return 0;
+          if (restart_ahead(pipe)) return 0;
           if (pipe.slot_open) begin
             pipe.finish_filter(store);
             if (!pipe.active_next) return 0;
