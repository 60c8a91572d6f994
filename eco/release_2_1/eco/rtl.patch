diff -ru a/rtl/deutzia_pcc.sv b/rtl/deutzia_pcc.sv
--- a/rtl/deutzia_pcc.sv	2026-12-21 18:49:15.449067186 +0000
+++ b/rtl/deutzia_pcc.sv	2026-12-21 18:49:21.420342196 +0000
@@ -50,7 +50,7 @@
   logic ahb_core_reset_n;
 
   // bus registers to the transfer
-  logic [1:0]  control;
+  logic [2:0]  control;
   logic [17:0] delay;
   logic [23:0] step;
   logic [15:0] nco_freq;
@@ -75,6 +75,7 @@
   // configuration in the core
   logic        cfg_adapt;
   logic        cfg_track;
+  logic        cfg_sat_hold;
   logic [17:0] cfg_delay;
   logic [23:0] cfg_step;
   logic [15:0] cfg_nco_freq;
@@ -125,6 +126,7 @@
   logic                                 sample_accept;
   logic                                 overrun_event;
   logic                                 saturation_event;
+  logic                                 accepted_clipped;
   logic                                 pipeline_running;
   logic                                 estimate_active;
   logic                                 update_active;
@@ -273,6 +275,7 @@
     .taps_cleared(taps_cleared),
     .cfg_adapt(cfg_adapt),
     .cfg_track(cfg_track),
+    .cfg_sat_hold(cfg_sat_hold),
     .cfg_delay(cfg_delay),
     .cfg_step(cfg_step),
     .cfg_nco_freq(cfg_nco_freq),
@@ -432,6 +435,7 @@
     .sample_accept(sample_accept),
     .overrun_event(overrun_event),
     .saturation_event(saturation_event),
+    .accepted_clipped(accepted_clipped),
     .residual_i(residual_i),
     .residual_q(residual_q),
     .cancel_i(cancel_i),
@@ -443,11 +447,13 @@
     .core_clk(core_clk),
     .rst_n(rst_n),
     .cfg_adapt(cfg_adapt),
+    .cfg_sat_hold(cfg_sat_hold),
     .cfg_mu_shift(cfg_mu_shift),
     .cfg_err_shift(cfg_err_shift),
     .slot_cycle(slot_cycle),
     .residual_i(residual_i),
     .residual_q(residual_q),
+    .accepted_clipped(accepted_clipped),
     .cosine(cosine),
     .sine(sine),
     .update_active(update_active),
diff -ru a/rtl/pcc_ahb_slave.sv b/rtl/pcc_ahb_slave.sv
--- a/rtl/pcc_ahb_slave.sv	2026-12-21 18:49:15.449162455 +0000
+++ b/rtl/pcc_ahb_slave.sv	2026-12-21 18:49:21.418380859 +0000
@@ -22,7 +22,7 @@
   input  logic        running_b,
 
   // configuration bank
-  output logic [1:0]  control,
+  output logic [2:0]  control,
   output logic [17:0] delay,
   output logic [23:0] step,
   output logic [15:0] nco_freq,
@@ -66,7 +66,7 @@
   localparam logic [3:0] REGISTER_TAP_READ_DATA = 4'd12;
   localparam logic [3:0] REGISTER_SATURATIONS = 4'd13;
 
-  localparam logic [31:0] IDENTIFIER = 32'h5043_0002;
+  localparam logic [31:0] IDENTIFIER = 32'h5043_0003;
 
   logic        transfer;
   logic [3:0]  index;
@@ -165,7 +165,7 @@
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
-      control <= 2'd0;
+      control <= 3'd0;
       delay <= 18'd2048;
       step <= 24'h80_0000;
       nco_freq <= 16'd0;
@@ -180,7 +180,7 @@
     end else if (write_phase) begin
       case (write_index)
         REGISTER_CONTROL: begin
-          control <= hwdata[1:0];
+          control <= hwdata[2:0];
         end
         REGISTER_DELAY: begin
           delay <= delay_written;
@@ -250,7 +250,7 @@
   always_comb begin
     case (read_index)
       REGISTER_ID: read_value = IDENTIFIER;
-      REGISTER_CONTROL: read_value = {30'd0, control};
+      REGISTER_CONTROL: read_value = {29'd0, control};
       REGISTER_DELAY: read_value = {14'd0, delay};
       REGISTER_STEP: read_value = {8'd0, step};
       REGISTER_NCO_FREQ: read_value = {16'd0, nco_freq};
diff -ru a/rtl/pcc_canceller.sv b/rtl/pcc_canceller.sv
--- a/rtl/pcc_canceller.sv	2026-12-21 18:49:15.449189105 +0000
+++ b/rtl/pcc_canceller.sv	2026-12-21 18:49:21.419633848 +0000
@@ -17,6 +17,7 @@
   output logic                          sample_accept,
   output logic                          overrun_event,
   output logic                          saturation_event,
+  output logic                          accepted_clipped,
   output logic signed [SAMPLE_BITS-1:0] residual_i,
   output logic signed [SAMPLE_BITS-1:0] residual_q,
 
@@ -101,6 +102,17 @@
                             ((difference_i[SAMPLE_BITS] != difference_i[SAMPLE_BITS-1]) |
                              (difference_q[SAMPLE_BITS] != difference_q[SAMPLE_BITS-1]));
 
+  // SAT_HOLD: whether the last accepted sample clipped, taken from the difference
+  // register in cycle 1 of its slot and held until the next accepted sample, so
+  // that an overrun sample neither sets nor clears it
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      accepted_clipped <= 1'b0;
+    end else if (difference_accepted) begin
+      accepted_clipped <= saturation_event;
+    end
+  end
+
   // saturate
   logic signed [SAMPLE_BITS-1:0] saturated_i;
   logic signed [SAMPLE_BITS-1:0] saturated_q;
diff -ru a/rtl/pcc_config_cdc.sv b/rtl/pcc_config_cdc.sv
--- a/rtl/pcc_config_cdc.sv	2026-12-21 18:49:15.449337744 +0000
+++ b/rtl/pcc_config_cdc.sv	2026-12-21 18:49:21.419290735 +0000
@@ -3,7 +3,7 @@
   input  logic        ahb_clock,
   input  logic        ahb_reset_n,
   input  logic        ahb_core_reset_n,
-  input  logic [1:0]  control,
+  input  logic [2:0]  control,
   input  logic [17:0] delay,
   input  logic [23:0] step,
   input  logic [15:0] nco_freq,
@@ -36,6 +36,7 @@
   input  logic        taps_cleared,
   output logic        cfg_adapt,
   output logic        cfg_track,
+  output logic        cfg_sat_hold,
   output logic [17:0] cfg_delay,
   output logic [23:0] cfg_step,
   output logic [15:0] cfg_nco_freq,
@@ -53,7 +54,7 @@
 );
 
   typedef struct packed {
-    logic [1:0]  control;
+    logic [2:0]  control;
     logic [17:0] delay;
     logic [23:0] step;
     logic [15:0] nco_freq;
@@ -64,7 +65,7 @@
   } bank_t;
 
   localparam bank_t BANK_RESET = '{
-    control: 2'd0,
+    control: 3'd0,
     delay: 18'd2048,
     step: 24'h80_0000,
     nco_freq: 16'd0,
@@ -190,6 +191,7 @@
 
   assign cfg_adapt = bank_applied.control[0];
   assign cfg_track = bank_applied.control[1];
+  assign cfg_sat_hold = bank_applied.control[2];
   assign cfg_delay = bank_applied.delay;
   assign cfg_step = bank_applied.step;
   assign cfg_nco_freq = bank_applied.nco_freq;
diff -ru a/rtl/pcc_updater.sv b/rtl/pcc_updater.sv
--- a/rtl/pcc_updater.sv	2026-12-21 18:49:15.449702027 +0000
+++ b/rtl/pcc_updater.sv	2026-12-21 18:49:21.420137031 +0000
@@ -5,12 +5,14 @@
   input  logic                             rst_n,
 
   input  logic                             cfg_adapt,
+  input  logic                             cfg_sat_hold,
   input  logic [3:0]                       cfg_mu_shift,
   input  logic [2:0]                       cfg_err_shift,
 
   input  logic [SLOT_COUNT_BITS-1:0]       slot_cycle,
   input  logic signed [SAMPLE_BITS-1:0]    residual_i,
   input  logic signed [SAMPLE_BITS-1:0]    residual_q,
+  input  logic                             accepted_clipped,
   input  logic signed [11:0]               cosine,
   input  logic signed [11:0]               sine,
   input  logic                             update_active,
@@ -98,7 +100,8 @@
   logic [WORD_BITS-1:0] read_word;
 
   assign frozen = update_carry ? |window_freeze[TAPS:1] : |window_freeze[TAPS-1:0];
-  assign update_start = update_active & cfg_adapt & ~frozen;
+  // with SAT_HOLD applied, a sample whose own output clipped updates no tap
+  assign update_start = update_active & cfg_adapt & ~frozen & ~(cfg_sat_hold & accepted_clipped);
   assign read_word = slot_cycle[WORD_BITS-1:0];
   assign update_address = {update_branch, read_word};
 
