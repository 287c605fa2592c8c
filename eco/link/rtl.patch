--- a/rtl/channel_control.sv
+++ b/rtl/channel_control.sv
@@ -84,9 +84,8 @@
   assign request_active = (request == REQUEST_LOAD) || (request == REQUEST_RUN);
   assign request_run    = (request == REQUEST_RUN);
 
-  // Sequencer phases. The fall of link is asynchronous, so every choice that
-  // depends on link is between two phases one bit apart. A fall inside the
-  // setup window then only moves the reaction to the next edge.
+  // Sequencer phases. link changes only at an edge, one edge after the link
+  // is lost, so every register below takes the same value of it.
   typedef enum logic [3:0] {
     PHASE_STOP      = 4'b0000,
     PHASE_OPEN      = 4'b0001,
--- /dev/null
+++ b/rtl/link_sync.sv
@@ -0,0 +1,40 @@
+// Link-up register
+module link_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic link_up,
+  input  logic scan_mode,
+  input  logic scan_rst_n,
+  output logic link
+);
+
+  logic clear_n;
+  logic stage1;
+  logic stage2;
+
+  // Take scan_rst_n in scan mode, as the reset synchronizers do
+  assign clear_n = scan_mode ? scan_rst_n : link_up;
+
+  // Hold a link loss even while the clock is stopped
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      stage1 <= 1'b0;
+    end else begin
+      stage1 <= 1'b1;
+    end
+  end
+
+  // Take the loss at an edge. The fall of stage1 is asynchronous, and this
+  // is the only register that samples it, so every decision of channel
+  // control at one edge sees the same link.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage2 <= 1'b0;
+    end else begin
+      stage2 <= stage1;
+    end
+  end
+
+  assign link = scan_mode ? scan_rst_n : stage2;
+
+endmodule
--- a/rtl/quartz_acq.sv
+++ b/rtl/quartz_acq.sv
@@ -215,13 +215,15 @@
       .rst_n       (control_rst_n)
     );
 
-    // The link-up register is cleared by the link itself, without a clock
-    reset_sync u_link (
-      .clk         (control_clk),
-      .async_rst_n (adc_link_up[channel]),
-      .scan_mode   (scan_mode),
-      .scan_rst_n  (scan_rst_n),
-      .rst_n       (link)
+    // The link-up register's first flop is cleared by the link itself,
+    // without a clock, and its second flop is in the control domain
+    link_sync u_link (
+      .clk        (control_clk),
+      .rst_n      (control_rst_n),
+      .link_up    (adc_link_up[channel]),
+      .scan_mode  (scan_mode),
+      .scan_rst_n (scan_rst_n),
+      .link       (link)
     );
 
     channel_control u_control (
