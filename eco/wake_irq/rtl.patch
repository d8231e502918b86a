# ECO wake_irq, RTL: IRQ_STATUS and IRQ_ENABLE bit 5, set when STATUS bit 1 rises (Interface, Registers, from release 1.2)
diff -ru a/rtl/top/srch_regs.sv b/rtl/top/srch_regs.sv
--- a/rtl/top/srch_regs.sv	2026-12-23 02:19:28.040414258 +0000
+++ b/rtl/top/srch_regs.sv	2026-12-23 02:19:28.209424417 +0000
@@ -124,8 +124,8 @@
 
   // registers
   logic [1:0] control;
-  logic [4:0] irq_status;
-  logic [4:0] irq_enable;
+  logic [5:0] irq_status;
+  logic [5:0] irq_enable;
   logic [6:0] user_index;
   logic [31:0] user_low;
   logic [31:0] user_high;
@@ -134,8 +134,10 @@
   logic [31:0] finger_high;
   logic [31:0] counter [COUNTERS];
   logic [1:0] counter_step [COUNTERS];
-  logic [4:0] irq_events;
+  logic [5:0] irq_events;
   logic clear;
+  // STATUS bit 1 as it stood a cycle earlier: its rise sets IRQ_STATUS bit 5 (from release 1.2)
+  logic slices_on_last;
 
   assign search_enable = control[0];
   assign track_enable = control[1];
@@ -144,7 +146,8 @@
   assign fcmd_index = finger_index;
   assign fcmd_wdata = {finger_high, finger_low};
 
-  assign irq_events = {finger_lost, request_overflow, |ecc_double, |ecc_single, search_done};
+  assign irq_events = {slices_on && !slices_on_last, finger_lost, request_overflow, |ecc_double, |ecc_single,
+    search_done};
   assign clear = write && offset == COUNTER_CLEAR && bus_wdata[0];
 
   always_ff @(posedge clk) begin
@@ -157,6 +160,7 @@
       irq_status <= '0;
       irq_enable <= '0;
       irq_level <= 1'b0;
+      slices_on_last <= 1'b0;
       lc_next <= '0;
       lc_arm <= 1'b0;
       request_valid <= 1'b0;
@@ -198,7 +202,8 @@
         bus_ack <= 1'b1;
       end
 
-      irq_status <= (irq_status & ~((write && offset == IRQ_STATUS) ? bus_wdata[4:0] : 5'd0)) | irq_events;
+      slices_on_last <= slices_on;
+      irq_status <= (irq_status & ~((write && offset == IRQ_STATUS) ? bus_wdata[5:0] : 6'd0)) | irq_events;
       irq_level <= |(irq_status & irq_enable);
 
       if (inject_done) begin
@@ -208,7 +213,7 @@
       if (write) begin
         case (offset)
           CTRL: control <= bus_wdata[1:0];
-          IRQ_ENABLE: irq_enable <= bus_wdata[4:0];
+          IRQ_ENABLE: irq_enable <= bus_wdata[5:0];
           LC_NEXT_LO: lc_next[31:0] <= bus_wdata;
           LC_NEXT_HI: begin
             lc_next[41:32] <= bus_wdata[9:0];
