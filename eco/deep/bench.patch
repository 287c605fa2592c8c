diff -ruN a/tb/quartz_acq_tb.sv b/tb/quartz_acq_tb.sv
--- a/tb/quartz_acq_tb.sv
+++ b/tb/quartz_acq_tb.sv
@@ -34,6 +34,9 @@
   localparam int DROP_LATENCY_R1 = 60;
   localparam longint EDGE_NEVER = 64'h7FFF_FFFF_FFFF;
 
+  // Beats of a channel's FIFO, 1,024 words of 32 bits
+  localparam int FIFO_BEATS = 256;
+
   // Ports
   logic         ch_clk [4];
   logic         mem_clk;
@@ -571,6 +574,40 @@
       fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
   endtask
 
+  // Two writes back to back, the second address phase in the first data
+  // phase, as a processor gives two stores in a row
+  task automatic write_pair(logic [15:0] address [2], logic [31:0] data [2], output bit error [2]);
+    int cycles;
+    while (bus_busy)
+      @(hclk_sample);
+    bus_busy = 1;
+    for (int k = 0; k <= 2; k++) begin
+      @(hclk_drive);
+      if (k < 2) begin
+        ahb_hsel = 1;
+        ahb_haddr = address[k];
+        ahb_htrans = HTRANS_NONSEQ;
+        ahb_hwrite = 1;
+        ahb_hsize = 3'd2;
+        ahb_hburst = 3'd0;
+        ahb_hprot = 4'b0011;
+      end else
+        bus_idle();
+      if (k > 0)
+        ahb_hwdata = data[k - 1];
+      cycles = 0;
+      do begin
+        @(hclk_sample);
+        cycles++;
+      end while (!sampled_ready && cycles <= 400);
+      if (!sampled_ready)
+        fail($sformatf("bus hangs in the writes to %h and %h", address[0], address[1]));
+      if (k > 0)
+        error[k - 1] = sampled_resp;
+    end
+    bus_busy = 0;
+  endtask
+
   // Memory clock, sink and monitor
 
   int ready_mode;           // 0 high, 1 random lows, 2 held low, 3 one cycle in ready_period,
@@ -591,8 +628,8 @@
 
   // The memory's contract at full rate: four beats in five cycles for
   // CONTRACT_CYCLES, a stall of STALL_CYCLES, then four in five again
-  localparam longint CONTRACT_CYCLES = 5120;
-  localparam longint STALL_CYCLES = 320;
+  localparam longint CONTRACT_CYCLES = 20480;
+  localparam longint STALL_CYCLES = 1280;
   longint contract_from;
   longint contract_stall;
   int stall_extra_ns;
@@ -939,9 +976,9 @@
       if (s.model.beats[k] == beat) begin
         if (s.capacity_armed) begin
           s.capacity_armed = 0;
-          if (s.received - s.mark < 64)
-            fail($sformatf("%0s: first drop after only %0d beats of back-pressure, the FIFO holds 64",
-                           s.describe(), s.received - s.mark));
+          if (s.received - s.mark < FIFO_BEATS)
+            fail($sformatf("%0s: first drop after only %0d beats of back-pressure, the FIFO holds %0d",
+                           s.describe(), s.received - s.mark, FIFO_BEATS));
           else
             note($sformatf("%0s: first drop after %0d beats", s.describe(), s.received - s.mark));
         end
@@ -1025,7 +1062,7 @@
     if (longint'(k) > made)
       mismatch(c, $sformatf("%0s: %0d beats dropped in a row, more than the %0d made in the stall from %0.3f to %0.3f ns",
                             s.describe(), k, made, stall_from, stall_to));
-    else if (k >= 64)
+    else if (k >= FIFO_BEATS)
       note($sformatf("%0s: %0d beats dropped in a row, of the %0d made in the stall from %0.3f to %0.3f ns",
                      s.describe(), k, made, stall_from, stall_to));
 
@@ -1034,23 +1071,25 @@
     // the first slot freed after the stall, which leaves about three beats
     // of slack at R = 1, the spread of the drop latency and of the lag.
 
-    // At least 63 of the beats taken since the stall began were held at the
-    // first drop (64, less one read that the write side may not yet see)
+    // A full FIFO, less one read that the write side may not yet see, was
+    // held at the first drop, and each of its beats taken after the stall
+    // began
     held = 0;
     for (int i = take_time[c].size() - 2; i >= 0 && take_time[c][i] > stall_from; i--)
       held++;
-    if (held < 63)
-      mismatch(c, $sformatf("%0s: %0d beats dropped in a row from a FIFO that held %0d beats taken after %0.3f ns, 64 fill it",
-                            s.describe(), k, held, stall_from));
-
-    // The write side saw 64 beats at the run's first drop: the last 64 that
-    // the channel stored, each of them taken later, in order. The assembler
-    // reads the oldest of them as it hands on the beat two ahead, granted
-    // at the take of any channel just before that beat's own take, because
-    // the channel holds a beat all the while its FIFO is full.
+    if (held < FIFO_BEATS - 1)
+      mismatch(c, $sformatf("%0s: %0d beats dropped in a row from a FIFO that held %0d beats taken after %0.3f ns, %0d fill it",
+                            s.describe(), k, held, stall_from, FIFO_BEATS));
+
+    // The write side saw a full FIFO at the run's first drop: the last
+    // FIFO_BEATS beats that the channel stored, each of them taken later, in
+    // order. The assembler reads the oldest of them as it hands on the beat
+    // two ahead, granted at the take of any channel just before that beat's
+    // own take, because the channel holds a beat all the while its FIFO is
+    // full.
     freed = $realtime;
-    if (take_time[c].size() >= 67) begin
-      oldest = take_time[c][take_time[c].size() - 67];
+    if (take_time[c].size() >= FIFO_BEATS + 3) begin
+      oldest = take_time[c][take_time[c].size() - FIFO_BEATS - 3];
       freed = 0;
       for (int d = 0; d < 4; d++)
         for (int i = take_time[d].size() - 1; i >= 0; i--)
@@ -2592,9 +2631,12 @@
       end
       ready_mode = 2;
       held = $realtime;
-      hold_ns = round == 0 ? 25000 : 12000;
+
+      // Hold long enough to fill an empty FIFO at 8 edges a beat and drop
+      // more beats behind it
+      hold_ns = round == 0 ? 25000 : 8 * (FIFO_BEATS + 32) * ch_period;
       if (round == 0) begin
-        wait_edges(0, 1000);
+        wait_edges(0, 8 * FIFO_BEATS + 500);
         clears_while_dropping();
       end
       if ($realtime - held < hold_ns)
@@ -2609,6 +2651,17 @@
       ready_mode = 1;
       ready_low_percent = 15;
       wait_edges(0, 2000);
+
+      // Wait for the first beat after each channel's run of drops, which
+      // checks the run. A full FIFO takes a while to empty, and the next
+      // round must not mark a channel before its run is checked.
+      for (int c = 0; c < 4; c++) begin
+        s = open_segment(c);
+        for (int poll = 0; poll < 500 && s != null && s.capacity_armed; poll++)
+          wait_edges(c, 8);
+        if (s == null || s.capacity_armed)
+          fail($sformatf("ch%0d: no run of dropped beats seen after mem_wready was held low, round %0d", c, round));
+      end
     end
     ready_mode = 0;
     wait_edges(0, 600);
@@ -2646,15 +2699,16 @@
 
   // The memory's contract at the grade's rate, with all four channels at
   // R = 1 and D = 1 and a group at every edge: mem_wready low one cycle in
-  // five for 5,120 cycles, then a whole stall of 320 cycles (3.2 us), then
-  // one in five again for 5,120 cycles. The channels need three beats in
-  // four cycles, so the stall fills every FIFO to about its 64 beats and the
-  // cycles after it empty them again. A channel holds 66 beats in its FIFO,
-  // assembler and output register, and four in five leaves up to 5 of them
-  // untaken as the stall begins, so a stall of 61 beats (3.25 us) is the
-  // longest that drops none. No beat may be dropped: the model
-  // skips none, every DROPS register still reads 0, and every beat is
-  // compared bit for bit as everywhere.
+  // five for 20,480 cycles, then a whole stall of 1,280 cycles (12.8 us),
+  // then one in five again for 20,480 cycles. The channels need three beats
+  // in four cycles, so the stall fills every FIFO with about 240 beats, and
+  // the 0.05 beat a cycle to spare empties the four FIFOs again in about
+  // 19,200 cycles. A channel holds 258 beats in its FIFO and assembler, and
+  // four in five leaves up to 5 of them untaken as the stall begins, so a
+  // stall of about 13.5 us is the longest that drops none. No beat may be
+  // dropped: the model skips none, every DROPS register still reads 0, and
+  // every beat is compared bit for bit as everywhere. The stall is the
+  // phase's figure once it has passed.
 
   task automatic contract_phase();
     segment s [4];
@@ -2664,7 +2718,10 @@
     int mismatches_from [4];
     longint made_at_end [4];
     longint backlog_before [4];
+    longint backlog_stall [4];
     longint backlog_end [4];
+    longint stall_ns;
+    bit passed;
     logic [31:0] value;
     int polls;
     for (int c = 0; c < 4; c++) begin
@@ -2697,6 +2754,8 @@
     while (mem_cycle < contract_from + CONTRACT_CYCLES)
       @(memory_cycle);
     for (int c = 0; c < 4; c++) begin
+      feed_to(s[c], edge_count[c]);
+      backlog_stall[c] = s[c].model.beats.size();
       backlog_before[c] = rate_backlog[c];
       rate_backlog[c] = 0;
     end
@@ -2713,26 +2772,42 @@
 
     // Every beat made in the phase is taken or known dropped once the beats
     // after it arrive
+    passed = 1;
     for (int c = 0; c < 4; c++) begin
       polls = 0;
       while (s[c].received + s[c].skipped < made_at_end[c] && polls < 500) begin
         wait_edges(c, 8);
         polls++;
       end
-      if (s[c].received + s[c].skipped < made_at_end[c])
+      if (s[c].received + s[c].skipped < made_at_end[c]) begin
         fail($sformatf("ch%0d: %0d of the %0d beats made by the end of the contract phase never came", c,
                        made_at_end[c] - s[c].received - s[c].skipped, made_at_end[c]));
+        passed = 0;
+      end
     end
     for (int c = 0; c < 4; c++) begin
       check_counter(c, OFFSET_DROPS, value);
-      note($sformatf("ch%0d: contract phase, %0d beats taken, %0d dropped, %0d differing; DROPS %0d; at most %0d beats made and not yet taken before the stall, %0d after it, %0d at the end",
+      note($sformatf("ch%0d: contract phase, %0d beats taken, %0d dropped, %0d differing; DROPS %0d; beats made and not yet taken: at most %0d before the stall, %0d as it began, at most %0d after it, %0d at the end",
                      c, beats_to[c] - beats_from[c], s[c].skipped - skipped_from[c],
-                     mismatches[c] - mismatches_from[c], value, backlog_before[c], rate_backlog[c], backlog_end[c]));
-      if (s[c].skipped != skipped_from[c])
+                     mismatches[c] - mismatches_from[c], value, backlog_before[c], backlog_stall[c], rate_backlog[c],
+                     backlog_end[c]));
+      if (s[c].skipped != skipped_from[c]) begin
         fail($sformatf("ch%0d: %0d beats dropped in the contract phase", c, s[c].skipped - skipped_from[c]));
-      if (value != 0)
+        passed = 0;
+      end
+      if (value != 0) begin
         fail($sformatf("ch%0d: DROPS reads %0d after the contract phase", c, value));
+        passed = 0;
+      end
+      if (mismatches[c] != mismatches_from[c])
+        passed = 0;
     end
+
+    // Give the stall in us, from its mem_clk cycles of 10 ns
+    stall_ns = contract_stall * 10;
+    if (passed)
+      $display("FIGURE contract_stall_us %0d.%0s", stall_ns / 1000,
+               stall_ns % 100 == 0 ? $sformatf("%0d", stall_ns % 1000 / 100) : $sformatf("%02d", stall_ns % 1000 / 10));
   endtask
 
   // Counter clears while every FIFO is full and every beat is dropped
@@ -3174,7 +3249,7 @@
     link_return(0);
     wait_edges(0, 100);
     ready_mode = 2;
-    wait_edges(0, 800);
+    wait_edges(0, 8 * FIFO_BEATS + 300);
     invalid_from[0] = edge_count[0] + 2;
     invalid_to[0] = EDGE_NEVER;
     wait_edges(0, 80);
@@ -3311,6 +3386,63 @@
     wind_down();
   endtask
 
+  // A run request withdrawn after one idle hclk cycle stands at the channel
+  // for three cycles, long enough for a run of about nine edges and one
+  // beat. The bus sees the state through its synchronizer, so it still reads
+  // load at the CFG write right behind the withdrawal and serves it while
+  // the channel runs. The short run must keep the CFG copied at its start.
+  task automatic race_withdrawn_run(int c);
+    segment s;
+    logic [15:0] address [2];
+    logic [31:0] data [2];
+    bit error [2];
+    longint beats_before;
+    logic [31:0] cfg_before;
+    logic [31:0] cfg_after;
+    note($sformatf("ch%0d: run request withdrawn after one idle cycle, then CFG", c));
+    cfg_before = cfg_accepted[c];
+    cfg_after = cfg_value(1, 1, 0, 1);
+    beats_before = beats_seen[c];
+
+    // Request run, then load and CFG back to back
+    soft_start(c);
+    s = open_segment(c);
+    s.end_kind = END_SOFT;
+    s.last_lo = edge_count[c];
+    // Element by element, since one simulator fills a literal of two
+    // function calls with the second call's value lost
+    address[0] = reg_address(c, OFFSET_CTRL);
+    address[1] = reg_address(c, OFFSET_CFG);
+    data[0] = 32'd1;
+    data[1] = cfg_after;
+    write_pair(address, data, error);
+    s.last_hi = edge_count[c] + 48;
+    ctrl_request[c] = 1;
+    running[c] = 0;
+    if (error[0])
+      fail($sformatf("ch%0d: CTRL write of load answered ERROR", c));
+    if (error[1])
+      fail($sformatf("ch%0d: CFG write right behind the withdrawn run request answered ERROR, expected OKAY", c));
+    else
+      cfg_accepted[c] = cfg_after;
+
+    // Check the short run's beats against the configuration at its request
+    wait_state(c, STATE_LOAD);
+    wait_edges(c, 200);
+    if (beats_seen[c] == beats_before)
+      fail($sformatf("ch%0d: no beat from the withdrawn run request, the race was not met", c));
+    else
+      note($sformatf("ch%0d: beats from the withdrawn run request: %0d, CFG %h at the request, %h after it", c,
+                     beats_seen[c] - beats_before, cfg_before, cfg_after));
+    expect_read(reg_address(c, OFFSET_CFG), cfg_accepted[c]);
+
+    // Start again on the new configuration
+    soft_start(c);
+    wait_edges(c, 300);
+    soft_stop(c, 1);
+    wait_state(c, STATE_LOAD);
+  endtask
+
   // CFG writes against a channel start
   task automatic test_cfg_race();
     logic [31:0] first;
@@ -3330,6 +3462,8 @@
     soft_start(0);
     bus_write(reg_address(0, OFFSET_CFG), cfg_value(2, 2, 0, 2 * macs), 1);
 
+    race_withdrawn_run(1);
+
     // From load: CFG while still starting, then run request then CFG
     note("ch1: CFG writes while starting and after a run request from load");
     set_request(1, 0);
@@ -3455,7 +3589,8 @@
       soft_start(c);
     end
     for (int step = 0; step < 24; step++) begin
-      wait_edges(0, random_range(100, 900));
+      // Scale the step to the FIFO, so that a slow memory still fills it
+      wait_edges(0, random_range(100, 900) * FIFO_BEATS / 64);
       case (random_range(0, 3))
         0: ready_mode = 0;
         1: begin
@@ -3553,6 +3688,9 @@
         note($sformatf("ch0: DROPS %0d", value));
       end
     end
+
+    // Make up for the beats that filled the FIFO before the first drop
+    wait_edges(0, 8 * FIFO_BEATS);
     for (int c = 1; c < 4; c++)
       parked[c] = 0;
     wait_edges(0, 2000);
