diff -ruN a/rtl/beat_assembler.sv b/rtl/beat_assembler.sv
--- a/rtl/beat_assembler.sv
+++ b/rtl/beat_assembler.sv
@@ -3,11 +3,11 @@
   input  logic         clk,
   input  logic         rst_n,
 
-  input  logic [6:0]   write_gray,
-  output logic [6:0]   read_gray,
+  input  logic [8:0]   write_gray,
+  output logic [8:0]   read_gray,
 
   output logic         sram_read,
-  output logic [7:0]   sram_address,
+  output logic [9:0]   sram_address,
   input  logic [31:0]  sram_rdata,
 
   output logic         beat_valid,
@@ -16,17 +16,17 @@
 );
 
   // Synchronize the write pointer
-  logic [6:0] write_gray_sync;
-  logic [6:0] write_beat;
+  logic [8:0] write_gray_sync;
+  logic [8:0] write_beat;
 
-  sync_2ff #(.WIDTH(7)) u_write_pointer_sync (
+  sync_2ff #(.WIDTH(9)) u_write_pointer_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (write_gray),
     .q     (write_gray_sync)
   );
 
-  gray_to_binary #(.WIDTH(7)) u_write_pointer_binary (
+  gray_to_binary #(.WIDTH(9)) u_write_pointer_binary (
     .gray   (write_gray_sync),
     .binary (write_beat)
   );
@@ -35,7 +35,7 @@
   // A beat still in the slots must be able to move to the held register
   // before the new beat's first word lands, which the held register being
   // free (or granted) now guarantees.
-  logic [6:0] read_beat;
+  logic [8:0] read_beat;
   logic       issuing;
   logic [1:0] issue_word;
   logic [1:0] pending_beats;
@@ -60,14 +60,14 @@
         issuing      <= 1'b1;
         issue_word   <= 2'd1;
         sram_read    <= 1'b1;
-        sram_address <= {read_beat[5:0], 2'd0};
+        sram_address <= {read_beat[7:0], 2'd0};
       end else if (issuing) begin
         issue_word   <= issue_word + 2'd1;
         sram_read    <= 1'b1;
-        sram_address <= {read_beat[5:0], issue_word};
+        sram_address <= {read_beat[7:0], issue_word};
         if (issue_word == 2'd3) begin
           issuing   <= 1'b0;
-          read_beat <= read_beat + 7'd1;
+          read_beat <= read_beat + 9'd1;
         end
       end else begin
         sram_read <= 1'b0;
diff -ruN a/rtl/fifo_write.sv b/rtl/fifo_write.sv
--- a/rtl/fifo_write.sv
+++ b/rtl/fifo_write.sv
@@ -8,11 +8,11 @@
   input  logic        word_last,
   input  logic        discard,
 
-  input  logic [6:0]  read_gray,
-  output logic [6:0]  write_gray,
+  input  logic [8:0]  read_gray,
+  output logic [8:0]  write_gray,
 
   output logic        sram_write,
-  output logic [7:0]  sram_address,
+  output logic [9:0]  sram_address,
   output logic [31:0] sram_wdata,
 
   output logic        idle,
@@ -37,24 +37,24 @@
   end
 
   // Synchronize the read pointer
-  logic [6:0] read_gray_sync;
-  logic [6:0] read_beat;
+  logic [8:0] read_gray_sync;
+  logic [8:0] read_beat;
 
-  sync_2ff #(.WIDTH(7)) u_read_pointer_sync (
+  sync_2ff #(.WIDTH(9)) u_read_pointer_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (read_gray),
     .q     (read_gray_sync)
   );
 
-  gray_to_binary #(.WIDTH(7)) u_read_pointer_binary (
+  gray_to_binary #(.WIDTH(9)) u_read_pointer_binary (
     .gray   (read_gray_sync),
     .binary (read_beat)
   );
 
   // Decide per word: keep, or drop the whole beat when full at its first word
-  logic [6:0] fill_beat;
-  logic [6:0] commit_beat;
+  logic [8:0] fill_beat;
+  logic [8:0] commit_beat;
   logic [1:0] word_index;
   logic       dropping;
   logic       first_word;
@@ -63,7 +63,7 @@
   logic       keep;
 
   assign first_word = (word_index == 2'd0);
-  assign full       = (fill_beat[6] != read_beat[6]) && (fill_beat[5:0] == read_beat[5:0]);
+  assign full       = (fill_beat[8] != read_beat[8]) && (fill_beat[7:0] == read_beat[7:0]);
   assign accept     = input_valid & ~discard;
   assign keep       = accept & (first_word ? ~full : ~dropping);
 
@@ -89,7 +89,7 @@
       end
 
       if (keep && input_last) begin
-        fill_beat <= fill_beat + 7'd1;
+        fill_beat <= fill_beat + 9'd1;
       end
     end
   end
@@ -105,16 +105,16 @@
       sram_last    <= 1'b0;
     end else begin
       sram_write   <= keep;
-      sram_address <= {fill_beat[5:0], word_index};
+      sram_address <= {fill_beat[7:0], word_index};
       sram_wdata   <= input_data;
       sram_last    <= input_last;
     end
   end
 
   // Commit a beat on the edge that writes its last word
-  logic [6:0] commit_next;
+  logic [8:0] commit_next;
 
-  assign commit_next = commit_beat + 7'd1;
+  assign commit_next = commit_beat + 9'd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/quartz_acq.sv b/rtl/quartz_acq.sv
--- a/rtl/quartz_acq.sv
+++ b/rtl/quartz_acq.sv
@@ -191,13 +191,13 @@
     logic fifo_idle;
     logic drop;
     logic discard;
-    logic [6:0] write_gray;
-    logic [6:0] read_gray;
+    logic [8:0] write_gray;
+    logic [8:0] read_gray;
     logic        sram_write;
-    logic [7:0]  sram_write_address;
+    logic [9:0]  sram_write_address;
     logic [31:0] sram_wdata;
     logic        sram_read;
-    logic [7:0]  sram_read_address;
+    logic [9:0]  sram_read_address;
     logic [31:0] sram_rdata;
 
     clock_mux u_ch_clk_mux (
@@ -299,7 +299,7 @@
       .drop         (drop)
     );
 
-    sram_2p_256x32 u_fifo (
+    sram_2p_1024x32 u_fifo (
       .write_clk  (control_clk),
       .read_clk   (mem_clk_root),
       .scan_mode  (scan_mode),
diff -ruN a/rtl/sram_2p_1024x32.sv b/rtl/sram_2p_1024x32.sv
--- a/rtl/sram_2p_1024x32.sv
+++ b/rtl/sram_2p_1024x32.sv
@@ -0,0 +1,58 @@
+// Two-port SRAM, 1024 x 32, write on port A, read on port B
+module sram_2p_1024x32 (
+  input  logic        write_clk,
+  input  logic        read_clk,
+  input  logic        scan_mode,
+  input  logic        write,
+  input  logic [9:0]  write_addr,
+  input  logic [31:0] wdata,
+  input  logic        read,
+  input  logic [9:0]  read_addr,
+  output logic [31:0] rdata
+);
+
+  // Disable both ports in scan mode
+  logic write_enable;
+  logic read_enable;
+
+  assign write_enable = write & ~scan_mode;
+  assign read_enable  = read & ~scan_mode;
+
+  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (write_clk),
+    .A_MEN       (write_enable),
+    .A_WEN       (1'b1),
+    .A_REN       (1'b0),
+    .A_ADDR      (write_addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0),
+    .B_CLK       (read_clk),
+    .B_MEN       (read_enable),
+    .B_WEN       (1'b0),
+    .B_REN       (1'b1),
+    .B_ADDR      (read_addr),
+    .B_DIN       (32'd0),
+    .B_DLY       (1'b1),
+    .B_DOUT      (rdata),
+    .B_BM        (32'd0),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (10'd0),
+    .B_BIST_DIN  (32'd0),
+    .B_BIST_BM   (32'd0)
+  );
+
+endmodule
