diff --git a/rtl/deutzia_pcc.sv b/rtl/deutzia_pcc.sv
index 59b13d8..4df3d4a 100644
--- a/rtl/deutzia_pcc.sv
+++ b/rtl/deutzia_pcc.sv
@@ -59,7 +59,7 @@ module deutzia_pcc
   logic [4:0]  kp_shift;
   logic [4:0]  ki_shift;
   logic        bank_write;
-  logic [1:0]  status_clear;
+  logic [2:0]  status_clear;
   logic        tap_command;
   logic [9:0]  tap_command_index;
   logic        tap_command_write;
@@ -67,6 +67,8 @@ module deutzia_pcc
   logic        core_ready;
   logic [3:0]  status;
   logic [15:0] overruns;
+  logic        saturated;
+  logic [15:0] saturations;
   logic        tap_pending;
   logic [31:0] tap_result;
 
@@ -122,6 +124,7 @@ module deutzia_pcc
   // sample engine
   logic                                 sample_accept;
   logic                                 overrun_event;
+  logic                                 saturation_event;
   logic                                 pipeline_running;
   logic                                 estimate_active;
   logic                                 update_active;
@@ -229,6 +232,8 @@ module deutzia_pcc
     .core_ready(core_ready),
     .status(status),
     .overruns(overruns),
+    .saturated(saturated),
+    .saturations(saturations),
     .tap_pending(tap_pending),
     .tap_result(tap_result)
   );
@@ -254,12 +259,15 @@ module deutzia_pcc
     .core_ready(core_ready),
     .status(status),
     .overruns(overruns),
+    .saturated(saturated),
+    .saturations(saturations),
     .tap_pending(tap_pending),
     .tap_result(tap_result),
     .core_clk(core_clk),
     .rst_n(rst_n),
     .slot_idle(slot_idle),
     .overrun_event(overrun_event),
+    .saturation_event(saturation_event),
     .overflow_event(overflow_event),
     .active(active),
     .taps_cleared(taps_cleared),
@@ -423,6 +431,7 @@ module deutzia_pcc
     .slot_ready(slot_ready),
     .sample_accept(sample_accept),
     .overrun_event(overrun_event),
+    .saturation_event(saturation_event),
     .residual_i(residual_i),
     .residual_q(residual_q),
     .cancel_i(cancel_i),
diff --git a/rtl/pcc_ahb_slave.sv b/rtl/pcc_ahb_slave.sv
index c2cc03d..09a6559 100644
--- a/rtl/pcc_ahb_slave.sv
+++ b/rtl/pcc_ahb_slave.sv
@@ -31,7 +31,7 @@ module pcc_ahb_slave (
   output logic [4:0]  kp_shift,
   output logic [4:0]  ki_shift,
   output logic        bank_write,
-  output logic [1:0]  status_clear,
+  output logic [2:0]  status_clear,
 
   // tap access
   output logic        tap_command,
@@ -43,6 +43,8 @@ module pcc_ahb_slave (
   input  logic        core_ready,
   input  logic [3:0]  status,
   input  logic [15:0] overruns,
+  input  logic        saturated,
+  input  logic [15:0] saturations,
   input  logic        tap_pending,
   input  logic [31:0] tap_result
 );
@@ -62,8 +64,9 @@ module pcc_ahb_slave (
   localparam logic [3:0] REGISTER_TAP_COMMAND = 4'd10;
   localparam logic [3:0] REGISTER_TAP_WRITE_DATA = 4'd11;
   localparam logic [3:0] REGISTER_TAP_READ_DATA = 4'd12;
+  localparam logic [3:0] REGISTER_SATURATIONS = 4'd13;
 
-  localparam logic [31:0] IDENTIFIER = 32'h5043_0001;
+  localparam logic [31:0] IDENTIFIER = 32'h5043_0002;
 
   logic        transfer;
   logic [3:0]  index;
@@ -85,7 +88,7 @@ module pcc_ahb_slave (
   logic        busy;
   logic        running_a_hclk;
   logic        running_b_hclk;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic [9:0]  command_index;
   logic        command_write;
   logic [17:0] delay_written;
@@ -94,11 +97,13 @@ module pcc_ahb_slave (
   // address phase
   assign transfer = hsel & hready & htrans[1];
   assign index = haddr[5:2];
-  assign mapped = (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'd0) & (index <= REGISTER_TAP_READ_DATA);
+  assign mapped = (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'd0) & (index <= REGISTER_SATURATIONS);
 
-  assign read_only = (index == REGISTER_ID) | (index == REGISTER_OVERRUNS) | (index == REGISTER_TAP_READ_DATA);
+  assign read_only = (index == REGISTER_ID) | (index == REGISTER_OVERRUNS) | (index == REGISTER_TAP_READ_DATA) |
+                     (index == REGISTER_SATURATIONS);
 
-  assign core_state = (index == REGISTER_STATUS) | (index == REGISTER_OVERRUNS) | (index == REGISTER_TAP_COMMAND) | (index == REGISTER_TAP_READ_DATA);
+  assign core_state = (index == REGISTER_STATUS) | (index == REGISTER_OVERRUNS) | (index == REGISTER_TAP_COMMAND) | (index == REGISTER_TAP_READ_DATA) |
+                      (index == REGISTER_SATURATIONS);
 
   // a write still in its data phase counts as already done
   assign select_change = write_phase & (write_index == REGISTER_CLOCK_SELECT) & (hwdata[0] != select_a);
@@ -168,7 +173,7 @@ module pcc_ahb_slave (
       err_shift <= 3'd4;
       kp_shift <= 5'd20;
       ki_shift <= 5'd28;
-      irq_enable <= 2'd0;
+      irq_enable <= 3'd0;
       command_index <= 10'd0;
       command_write <= 1'b0;
       tap_write_data <= 32'd0;
@@ -193,7 +198,7 @@ module pcc_ahb_slave (
           ki_shift <= hwdata[20:16];
         end
         REGISTER_IRQ_ENABLE: begin
-          irq_enable <= hwdata[1:0];
+          irq_enable <= hwdata[2:0];
         end
         REGISTER_TAP_COMMAND: begin
           command_index <= hwdata[9:0];
@@ -209,7 +214,7 @@ module pcc_ahb_slave (
   end
 
   assign bank_write = write_phase & (write_index >= REGISTER_CONTROL) & (write_index <= REGISTER_GAINS);
-  assign status_clear = (write_phase & (write_index == REGISTER_STATUS)) ? hwdata[1:0] : 2'd0;
+  assign status_clear = (write_phase & (write_index == REGISTER_STATUS)) ? {hwdata[4], hwdata[1:0]} : 3'd0;
   assign tap_command = write_phase & (write_index == REGISTER_TAP_COMMAND);
   assign tap_command_index = hwdata[9:0];
   assign tap_command_write = hwdata[16];
@@ -251,12 +256,13 @@ module pcc_ahb_slave (
       REGISTER_NCO_FREQ: read_value = {16'd0, nco_freq};
       REGISTER_GAINS: read_value = {11'd0, ki_shift, 3'd0, kp_shift, 1'b0, err_shift, mu_shift};
       REGISTER_CLOCK_SELECT: read_value = {30'd0, busy, select_a};
-      REGISTER_STATUS: read_value = {28'd0, status};
-      REGISTER_IRQ_ENABLE: read_value = {30'd0, irq_enable};
+      REGISTER_STATUS: read_value = {27'd0, saturated, status};
+      REGISTER_IRQ_ENABLE: read_value = {29'd0, irq_enable};
       REGISTER_OVERRUNS: read_value = {16'd0, overruns};
       REGISTER_TAP_COMMAND: read_value = {tap_pending, 14'd0, command_write, 6'd0, command_index};
       REGISTER_TAP_WRITE_DATA: read_value = tap_write_data;
       REGISTER_TAP_READ_DATA: read_value = tap_result;
+      REGISTER_SATURATIONS: read_value = {16'd0, saturations};
       default: read_value = 32'd0;
     endcase
   end
@@ -268,7 +274,7 @@ module pcc_ahb_slave (
     if (!reset_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(status[1:0] & irq_enable);
+      irq <= |(status[1:0] & irq_enable[1:0]) | (saturated & irq_enable[2]);
     end
   end
 
diff --git a/rtl/pcc_canceller.sv b/rtl/pcc_canceller.sv
index b6d7d5c..4fd8491 100644
--- a/rtl/pcc_canceller.sv
+++ b/rtl/pcc_canceller.sv
@@ -16,6 +16,7 @@ module pcc_canceller
 
   output logic                          sample_accept,
   output logic                          overrun_event,
+  output logic                          saturation_event,
   output logic signed [SAMPLE_BITS-1:0] residual_i,
   output logic signed [SAMPLE_BITS-1:0] residual_q,
 
@@ -95,6 +96,11 @@ module pcc_canceller
     end
   end
 
+  // a difference outside the sample range is clipped below
+  assign saturation_event = difference_valid &
+                            ((difference_i[SAMPLE_BITS] != difference_i[SAMPLE_BITS-1]) |
+                             (difference_q[SAMPLE_BITS] != difference_q[SAMPLE_BITS-1]));
+
   // saturate
   logic signed [SAMPLE_BITS-1:0] saturated_i;
   logic signed [SAMPLE_BITS-1:0] saturated_q;
diff --git a/rtl/pcc_config_cdc.sv b/rtl/pcc_config_cdc.sv
index 38e1abf..ff7aa91 100644
--- a/rtl/pcc_config_cdc.sv
+++ b/rtl/pcc_config_cdc.sv
@@ -12,7 +12,7 @@ module pcc_config_cdc (
   input  logic [4:0]  kp_shift,
   input  logic [4:0]  ki_shift,
   input  logic        bank_write,
-  input  logic [1:0]  status_clear,
+  input  logic [2:0]  status_clear,
   input  logic        tap_command,
   input  logic [9:0]  tap_command_index,
   input  logic        tap_command_write,
@@ -20,6 +20,8 @@ module pcc_config_cdc (
   output logic        core_ready,
   output logic [3:0]  status,
   output logic [15:0] overruns,
+  output logic        saturated,
+  output logic [15:0] saturations,
   output logic        tap_pending,
   output logic [31:0] tap_result,
 
@@ -28,6 +30,7 @@ module pcc_config_cdc (
   input  logic        rst_n,
   input  logic        slot_idle,
   input  logic        overrun_event,
+  input  logic        saturation_event,
   input  logic        overflow_event,
   input  logic        active,
   input  logic        taps_cleared,
@@ -71,7 +74,7 @@ module pcc_config_cdc (
     ki_shift: 5'd28
   };
 
-  localparam int STATUS_BITS = 4 + 16;
+  localparam int STATUS_BITS = 4 + 16 + 1 + 16;
 
   typedef enum logic [1:0] {
     TAP_IDLE,
@@ -86,12 +89,12 @@ module pcc_config_cdc (
 
   // configuration bank
   logic       bank_pending;
-  logic [1:0] clear_pending;
+  logic [2:0] clear_pending;
   logic       bank_request;
   logic       bank_acknowledge_hclk;
   logic       bank_acknowledged;
   bank_t      bank_send;
-  logic [1:0] clear_send;
+  logic [2:0] clear_send;
   logic       bank_start;
 
   logic       bank_request_core;
@@ -117,17 +120,17 @@ module pcc_config_cdc (
   always_ff @(posedge ahb_clock or negedge link_reset_n) begin
     if (!link_reset_n) begin
       bank_pending <= 1'b1;
-      clear_pending <= 2'd0;
+      clear_pending <= 3'd0;
       bank_request <= 1'b0;
       bank_acknowledged <= 1'b0;
     end else begin
       if (bank_start) begin
         bank_request <= 1'b1;
         clear_pending <= status_clear;
-        bank_pending <= bank_write | (status_clear != 2'd0);
+        bank_pending <= bank_write | (status_clear != 3'd0);
       end else begin
         clear_pending <= clear_pending | status_clear;
-        bank_pending <= bank_pending | bank_write | (status_clear != 2'd0);
+        bank_pending <= bank_pending | bank_write | (status_clear != 3'd0);
       end
 
       if (bank_request & bank_acknowledge_hclk) begin
@@ -141,7 +144,7 @@ module pcc_config_cdc (
   always_ff @(posedge ahb_clock or negedge ahb_core_reset_n) begin
     if (!ahb_core_reset_n) begin
       bank_send <= BANK_RESET;
-      clear_send <= 2'd0;
+      clear_send <= 3'd0;
     end else if (bank_start) begin
       bank_send <= {control, delay, step, nco_freq, mu_shift, err_shift, kp_shift, ki_shift};
       clear_send <= clear_pending;
@@ -199,6 +202,8 @@ module pcc_config_cdc (
   logic                   overrun_sticky;
   logic                   overflow_sticky;
   logic [15:0]            overrun_count;
+  logic                   saturated_sticky;
+  logic [15:0]            saturation_count;
   logic [STATUS_BITS-1:0] status_now;
   logic [STATUS_BITS-1:0] status_send;
   logic                   status_force;
@@ -215,16 +220,22 @@ module pcc_config_cdc (
       overrun_sticky <= 1'b0;
       overflow_sticky <= 1'b0;
       overrun_count <= 16'd0;
+      saturated_sticky <= 1'b0;
+      saturation_count <= 16'd0;
     end else begin
       overrun_sticky <= (overrun_sticky & ~(bank_capture & clear_send[0])) | overrun_event;
       overflow_sticky <= (overflow_sticky & ~(bank_capture & clear_send[1])) | overflow_event;
+      saturated_sticky <= (saturated_sticky & ~(bank_capture & clear_send[2])) | saturation_event;
       if (overrun_event & (overrun_count != 16'hFFFF)) begin
         overrun_count <= overrun_count + 16'd1;
       end
+      if (saturation_event & (saturation_count != 16'hFFFF)) begin
+        saturation_count <= saturation_count + 16'd1;
+      end
     end
   end
 
-  assign status_now = {overrun_count, taps_cleared, active, overflow_sticky, overrun_sticky};
+  assign status_now = {saturation_count, saturated_sticky, overrun_count, taps_cleared, active, overflow_sticky, overrun_sticky};
 
   pcc_sync #(
     .RESET_VALUE(1'b1)
@@ -272,8 +283,10 @@ module pcc_config_cdc (
       status_valid <= 1'b0;
       status <= 4'd0;
       overruns <= 16'd0;
+      saturated <= 1'b0;
+      saturations <= 16'd0;
     end else if (status_request_hclk) begin
-      {overruns, status} <= status_send;
+      {saturations, saturated, overruns, status} <= status_send;
       status_valid <= 1'b1;
     end
   end
