--- a/tb/quartz_acq_tb.sv
+++ b/tb/quartz_acq_tb.sv
@@ -129,6 +129,7 @@
   bit checks_on;
   bit drops_allowed;
   bit aborting = 0;
+  int error_limit = 25;
   bit drop_run_notes;
 
   // Workload record: restarts, mismatches against the model and unknown
@@ -184,7 +185,7 @@
   function automatic void fail(string message);
     errors++;
     $display("ERROR %0.3f ns: %0s", $realtime, message);
-    if (errors >= 25 && !aborting) begin
+    if (errors >= error_limit && !aborting) begin
       $display("too many errors, stopping");
       aborting = 1;
     end
@@ -1338,7 +1339,9 @@
     running[c] = 0;
   endtask
 
-  // Drop link-up just after an edge; the last group is taken at the next edge
+  // Drop link-up just after an edge. link falls at the next edge and run at
+  // the one after, which takes the last group. With the clock cut, the
+  // same holds for the first two edges of the returning clock.
   task automatic link_drop(int c, bit cut = 0, bit high = 0, end_kind_t kind = END_LINK);
     segment s;
     force_valid_from[c] = edge_count[c] + 2;
@@ -1352,7 +1355,7 @@
     s = open_segment(c);
     if (s != null && running[c]) begin
       s.end_kind = kind;
-      s.last_edge = edge_count[c] + 1;
+      s.last_edge = edge_count[c] + 2;
       if (kind == END_ABANDON) begin
         expected_discards[c]++;
         abandon_pending[c] = 1;
@@ -1396,7 +1399,7 @@
     s = open_segment(c);
     if (s != null && running[c]) begin
       s.end_kind = END_ABANDON;
-      s.last_edge = edge_count[c] + 1;
+      s.last_edge = edge_count[c] + 2;
       expected_discards[c]++;
       abandon_pending[c] = 1;
     end
@@ -2848,7 +2851,7 @@
     s = open_segment(c);
     wait_aligned(s);
     last = beat_end_edge(s, 12);
-    wait_edges(c, last - 4 - edge_count[c]);
+    wait_edges(c, last - 5 - edge_count[c]);
     link_drop(c);
     if (s.last_edge != last)
       fail($sformatf("bench: ch%0d link loss after edge %0d, planned %0d", c, s.last_edge, last));
@@ -2904,7 +2907,7 @@
     link_drop(c, 0, 0, abandon ? END_ABANDON : END_LINK);
     fall = s.last_edge;
     invalid_to[c] = fall;
-    wait_edges(c, late - 3);
+    wait_edges(c, late - 2);
     link_return(c, 1, abandon ? 7 : 8);
     next = open_segment(c);
     note($sformatf("ch%0d: idle link loss, run falls at edge %0d, link-up back for edge S at %0d, first group expected at %0d",
@@ -3578,6 +3581,233 @@
     wind_down();
   endtask
 
+  // Link window. The harness tb/link_window_top.sv fills the register list
+  // and serves each armed trial, so that without it the test fails.
+  bit window_harness;
+  int window_register_channel [$];
+  string window_register_name [$];
+  string window_kind;
+  int window_channel;
+  bit window_low_selected;
+  bit window_selected [$];
+  bit window_fired;
+  longint window_edge;
+  event window_arm;
+  int window_trials;
+  int window_failed;
+
+  localparam int WINDOW_WAIT_EDGES = 400;
+
+  function automatic void window_register_add(int channel, string name);
+    window_register_channel.push_back(channel);
+    window_register_name.push_back(name);
+  endfunction
+
+  // Block reset, every channel loaded and configured at R = 1 and D = 1, the
+  // others streaming, and channel c where the trial's kind starts from
+  task automatic window_prepare(int c, string kind);
+    rst_n = 0;
+    board_reset();
+    for (int d = 0; d < 4; d++) begin
+      adc_link_up[d] = 1;
+      clock_enable[d] = 1;
+      cut_high[d] = 0;
+      invalid_from[d] = 0;
+      invalid_to[d] = -1;
+    end
+    #(100.0);
+    rst_n = 1;
+    repeat (4) @(hclk_sample);
+    for (int d = 0; d < 4; d++) begin
+      enter_load(d);
+      if (coef_loaded[d][0] < macs)
+        load_set(d, 0, macs, 1);
+      configure(d, 1, 1, 0, macs);
+    end
+    for (int d = 0; d < 4; d++)
+      if (d != c)
+        soft_start(d);
+    for (int d = 0; d < 4; d++)
+      if (d != c)
+        wait_aligned(open_segment(d));
+    case (kind)
+      "run_stop", "soft_drain": begin
+        soft_start(c);
+        wait_aligned(open_segment(c));
+      end
+      "start_open", "start_release", "start_wait_run", "start_wait_load": begin
+        set_request(c, 0);
+        wait_state(c, STATE_STOP);
+      end
+      default: ;
+    endcase
+  endtask
+
+  // One trial on channel c: the registers in `selected` take the value of
+  // the link's low side at the trial's edge (low) or of its high side, and
+  // the others the opposite one. Every access must end, OKAY or ERROR as
+  // not performed, pending must be 0, the channel must stop and start again
+  // within the bound when the link returns, and the others must carry on.
+  task automatic window_trial(int c, string kind, int selected [$], bit low, string label);
+    int errors_before;
+    longint beats_before [4];
+    longint e;
+    segment s;
+    logic [31:0] new_word;
+    logic [31:0] rdata;
+    bit error;
+    int cycles;
+
+    errors_before = errors;
+    window_prepare(c, kind);
+    for (int d = 0; d < 4; d++)
+      beats_before[d] = beats_seen[d];
+
+    // Arm the harness and act
+    window_kind = kind;
+    window_channel = c;
+    window_low_selected = low;
+    window_selected.delete();
+    foreach (window_register_name[i])
+      window_selected.push_back(0);
+    foreach (selected[i])
+      window_selected[selected[i]] = 1;
+    window_fired = 0;
+    -> window_arm;
+    new_word = ~{coef_mirror[c][0][1], coef_mirror[c][0][0]};
+    error = 0;
+    cycles = 0;
+    case (kind)
+      "coefficient":
+        ahb_access(1, coef_address(c, 0, 0), new_word, 3'd2, HTRANS_NONSEQ, rdata, error, cycles);
+      "soft_drain": soft_stop(c, 1);
+      "start_open", "start_release", "start_wait_run": soft_start(c);
+      "start_wait_load": set_request(c, 1);
+      default: ;
+    endcase
+    for (int k = 0; k < WINDOW_WAIT_EDGES && !window_fired; k++)
+      wait_edges(c, 1);
+    if (!window_fired) begin
+      fail($sformatf("link window: ch%0d %0s: the trial's edge never came", c, kind));
+      window_failed++;
+      return;
+    end
+    e = window_edge;
+
+    // No group after the stop, and the channel's segment closed
+    invalid_from[c] = e + 3;
+    invalid_to[c] = EDGE_NEVER;
+    s = open_segment(c);
+    if (s != null && running[c]) begin
+      if (kind == "run_stop") begin
+        // run falls at e, e + 1 or e + 2, by the side each register took
+        s.end_kind = END_SOFT;
+        s.last_lo = e;
+        s.last_hi = e + 2;
+      end else begin
+        s.end_kind = END_ABANDON;
+        s.last_edge = e + 2;
+      end
+    end
+    running[c] = 0;
+
+    // The access ends
+    if (kind == "coefficient") begin
+      note($sformatf("ch%0d: coefficient write with the link falling at edge %0d: %0s after %0d cycles", c, e,
+                     error ? "ERROR" : "OKAY", cycles));
+      if (error && cycles >= TIMEOUT_CYCLES + 2)
+        fail($sformatf("ch%0d: coefficient write with the link falling at edge %0d timed out", c, e));
+      else if (!error) begin
+        coef_mirror[c][0][0] = shortint'(new_word[15:0]);
+        coef_mirror[c][0][1] = shortint'(new_word[31:16]);
+      end
+    end
+
+    // The channel stops with nothing pending
+    wait_state(c, STATE_STOP, 100);
+    expect_read(reg_address(c, OFFSET_STATUS), 32'h00, 32'h1B);
+
+    // It starts again within the bound when the link returns, the run
+    // request having reached channel control first
+    if (ctrl_request[c] != 2)
+      set_request(c, 2);
+    wait_edges(c, 8);
+    resume_groups(c);
+    link_return(c);
+    s = open_segment(c);
+    for (int poll = 0; poll < 25 && !s.aligned; poll++)
+      wait_edges(c, 8);
+    if (!s.aligned)
+      fail($sformatf("%0s: no first beat within 200 edges of the link's return", s.describe()));
+
+    // The coefficient holds the written word only if the write was performed
+    if (kind == "coefficient") begin
+      soft_stop(c, 1);
+      wait_state(c, STATE_LOAD, 100);
+      expect_read(coef_address(c, 0, 0), {coef_mirror[c][0][1], coef_mirror[c][0][0]});
+    end
+
+    // The others carry on
+    for (int d = 0; d < 4; d++)
+      if (d != c && beats_seen[d] - beats_before[d] < 4)
+        fail($sformatf("ch%0d: %0d beats during the trial on ch%0d, at least 4 expected", d,
+                       beats_seen[d] - beats_before[d], c));
+
+    window_trials++;
+    if (errors != errors_before)
+      window_failed++;
+    $display("WINDOW %0s ch%0d %0s, %0s link-%0s, others link-%0s, edge %0d: %0d findings",
+             errors == errors_before ? "PASS" : "FAIL", c, kind, label, low ? "low" : "high", low ? "high" : "low", e,
+             errors - errors_before);
+  endtask
+
+  // Every register that takes the falling link, alone and with the others
+  // of its channel, on either side of each edge at which the link decides
+  task automatic test_link_window();
+    string kinds [8];
+    int channel_registers [$];
+    int one [$];
+    kinds = '{"coefficient", "load_stop", "run_stop", "soft_drain", "start_open", "start_release", "start_wait_run",
+              "start_wait_load"};
+    if (!window_harness) begin
+      fail("link window: no register list, the test needs the harness tb/link_window_top.sv");
+      return;
+    end
+    if (window_register_name.size() == 0) begin
+      fail("link window: the register list is empty");
+      return;
+    end
+    error_limit = 400;
+    bring_up();
+    window_trials = 0;
+    window_failed = 0;
+    foreach (window_register_name[i])
+      note($sformatf("link window: ch%0d register %0s", window_register_channel[i], window_register_name[i]));
+    for (int c = 0; c < 4; c++) begin
+      channel_registers.delete();
+      foreach (window_register_name[i])
+        if (window_register_channel[i] == c)
+          channel_registers.push_back(i);
+      if (channel_registers.size() == 0) begin
+        fail($sformatf("link window: no register of ch%0d takes the link", c));
+        continue;
+      end
+      foreach (kinds[k])
+        for (int low = 1; low >= 0; low--) begin
+          window_trial(c, kinds[k], channel_registers, low,
+                       channel_registers.size() == 1 ? window_register_name[channel_registers[0]] : "all registers");
+          if (channel_registers.size() > 1)
+            foreach (channel_registers[i]) begin
+              one.delete();
+              one.push_back(channel_registers[i]);
+              window_trial(c, kinds[k], one, low, window_register_name[channel_registers[i]]);
+            end
+        end
+    end
+    note($sformatf("link window: %0d trials, %0d failed", window_trials, window_failed));
+    wind_down();
+  endtask
+
   // Start-up and watchdog
 
   // Starts and ends of the test and of a second test in the same run,
@@ -3686,7 +3916,7 @@
     agent_rng_state = seed * 64'hA0761D6478BD642F + 2;
     agent_on = 0;
     agent_busy = 0;
-    watchdog_us = test_name == "saturate" ? 8000 : 3000;
+    watchdog_us = test_name == "saturate" ? 8000 : (test_name == "link_window" ? 40000 : 3000);
     if (next_name == "saturate")
       watchdog_us += 8000;
     note($sformatf("test %0s, seed %0d, ch_clk period %0d ps", test_name, seed, period_ps));
@@ -3702,7 +3932,7 @@
 
     case (test_name)
       "workload", "resets", "coef", "illegal", "backpressure", "link_drain", "clock_cut", "timeout", "full_sets",
-      "cfg_race", "coef_race", "random", "saturate", "contract": begin
+      "cfg_race", "coef_race", "random", "saturate", "contract", "link_window": begin
         #0.001;
         -> test_start;
         @(test_over);
@@ -3851,5 +4081,13 @@
       -> test_over;
     end
   end
+
+  initial begin
+    @(test_start);
+    if (test_name == "link_window") begin
+      test_link_window();
+      -> test_over;
+    end
+  end
 
 endmodule
--- /dev/null
+++ b/tb/link_window_top.sv
@@ -0,0 +1,322 @@
+// Link window harness
+`timescale 1ns/1ps
+
+module link_window_top;
+
+  localparam int CHANNELS = 4;
+
+  // Edges of ch_clkN from a forwarded access to its answer: two in the
+  // request toggle's synchronizer, one to take it, one to decide, and the
+  // four in which the partition acknowledges a coefficient access
+  localparam int ANSWER_EDGES = 8;
+
+  quartz_acq_tb tb ();
+
+  // Shadow block, clocked in the link-window test only. It takes every input
+  // of the bench's block but its link-ups, so both hold the same state until
+  // a trial drops the two link-ups on either side of one edge.
+  bit shadow_on;
+  bit split [CHANNELS];
+  bit split_level [CHANNELS];
+  logic shadow_ch_clk [CHANNELS];
+  logic shadow_link_up [CHANNELS];
+  logic shadow_mem_clk;
+  logic shadow_hclk;
+  logic [127:0] shadow_mem_wdata;
+  logic [1:0] shadow_mem_wtag;
+  logic shadow_mem_wvalid;
+  logic shadow_hreadyout;
+  logic [31:0] shadow_hrdata;
+  logic shadow_hresp;
+  logic [21:0] shadow_scan_out;
+
+  initial begin
+    string name;
+    shadow_on = $value$plusargs("test=%s", name) && name == "link_window";
+  end
+
+  for (genvar c = 0; c < CHANNELS; c++) begin : g_shadow
+    assign shadow_ch_clk[c] = shadow_on & tb.ch_clk[c];
+    assign shadow_link_up[c] = split[c] ? split_level[c] : tb.adc_link_up[c];
+  end
+  assign shadow_mem_clk = shadow_on & tb.mem_clk;
+  assign shadow_hclk = shadow_on & tb.hclk;
+
+  // A block reset brings both blocks together again
+  always @(negedge tb.rst_n)
+    for (int c = 0; c < CHANNELS; c++)
+      split[c] = 0;
+
+  quartz_acq u_shadow (
+    .ch_clk0       (shadow_ch_clk[0]),
+    .ch_clk1       (shadow_ch_clk[1]),
+    .ch_clk2       (shadow_ch_clk[2]),
+    .ch_clk3       (shadow_ch_clk[3]),
+    .mem_clk       (shadow_mem_clk),
+    .hclk          (shadow_hclk),
+    .scan_clk      (tb.scan_clk),
+    .rst_n         (tb.rst_n),
+    .adc0_data     (tb.adc_data[0]),
+    .adc0_ovr      (tb.adc_ovr[0]),
+    .adc0_valid    (tb.adc_valid[0]),
+    .adc0_link_up  (shadow_link_up[0]),
+    .adc1_data     (tb.adc_data[1]),
+    .adc1_ovr      (tb.adc_ovr[1]),
+    .adc1_valid    (tb.adc_valid[1]),
+    .adc1_link_up  (shadow_link_up[1]),
+    .adc2_data     (tb.adc_data[2]),
+    .adc2_ovr      (tb.adc_ovr[2]),
+    .adc2_valid    (tb.adc_valid[2]),
+    .adc2_link_up  (shadow_link_up[2]),
+    .adc3_data     (tb.adc_data[3]),
+    .adc3_ovr      (tb.adc_ovr[3]),
+    .adc3_valid    (tb.adc_valid[3]),
+    .adc3_link_up  (shadow_link_up[3]),
+    .mem_wdata     (shadow_mem_wdata),
+    .mem_wtag      (shadow_mem_wtag),
+    .mem_wvalid    (shadow_mem_wvalid),
+    .mem_wready    (tb.mem_wready),
+    .ahb_hsel      (tb.ahb_hsel),
+    .ahb_haddr     (tb.ahb_haddr),
+    .ahb_htrans    (tb.ahb_htrans),
+    .ahb_hwrite    (tb.ahb_hwrite),
+    .ahb_hsize     (tb.ahb_hsize),
+    .ahb_hburst    (tb.ahb_hburst),
+    .ahb_hprot     (tb.ahb_hprot),
+    .ahb_hwdata    (tb.ahb_hwdata),
+    .ahb_hready    (tb.ahb_hready),
+    .ahb_hreadyout (shadow_hreadyout),
+    .ahb_hrdata    (shadow_hrdata),
+    .ahb_hresp     (shadow_hresp),
+    .scan_mode     (tb.scan_mode),
+    .scan_en       (tb.scan_en),
+    .scan_rst_n    (tb.scan_rst_n),
+    .scan_in       (tb.scan_in),
+    .scan_out      (shadow_scan_out)
+  );
+
+  // Registers that take the falling link, as listed from the RTL
+  initial begin
+`define LINK_REGISTER(index, channel, name, path) tb.window_register_add(channel, name);
+`include "link_registers.svh"
+`undef LINK_REGISTER
+    tb.window_harness = 1;
+  end
+
+  // Make a register of the bench's block follow the shadow's across an
+  // edge. A value put in after the edge would reach the block's
+  // asynchronous paths late: a channel_release low for that moment resets
+  // the partition. One of the simulators takes a force's value once, so the
+  // force is made again at each change. Once released, the register keeps
+  // the value until its next edge.
+  bit following [int];
+
+`define LINK_REGISTER(index, channel, name, path) \
+  always @(u_shadow.path) \
+    if (following.exists(index) && following[index]) \
+      force tb.dut.path = u_shadow.path;
+`include "link_registers.svh"
+`undef LINK_REGISTER
+
+  task automatic follow_register(int index);
+    following[index] = 1;
+    case (index)
+`define LINK_REGISTER(index, channel, name, path) index: force tb.dut.path = u_shadow.path;
+`include "link_registers.svh"
+`undef LINK_REGISTER
+      default: tb.fail($sformatf("link window: no register %0d", index));
+    endcase
+  endtask
+
+  task automatic release_register(int index);
+    following[index] = 0;
+    case (index)
+`define LINK_REGISTER(index, channel, name, path) index: release tb.dut.path;
+`include "link_registers.svh"
+`undef LINK_REGISTER
+      default: ;
+    endcase
+  endtask
+
+  function automatic bit same_register(int index);
+    case (index)
+`define LINK_REGISTER(index, channel, name, path) index: return tb.dut.path === u_shadow.path;
+`include "link_registers.svh"
+`undef LINK_REGISTER
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic string register_value(int index);
+    case (index)
+`define LINK_REGISTER(index, channel, name, path) index: return $sformatf("%0s takes %0h", name, tb.dut.path);
+`include "link_registers.svh"
+`undef LINK_REGISTER
+      default: return "";
+    endcase
+  endfunction
+
+  // Channel control of each channel, in the bench's block and the shadow
+  for (genvar c = 0; c < CHANNELS; c++) begin : g_control
+    function automatic string phase();
+      return tb.dut.g_channel[c].u_control.phase.name();
+    endfunction
+
+    function automatic bit access_idle();
+      return tb.dut.g_channel[c].u_control.u_access.state.name() == "ACCESS_IDLE";
+    endfunction
+
+    function automatic bit access_arriving();
+      return tb.dut.g_channel[c].u_control.u_access.toggle_sync != tb.dut.g_channel[c].u_control.u_access.toggle_seen;
+    endfunction
+
+    function automatic bit in_step();
+      return tb.dut.g_channel[c].u_control.phase === u_shadow.g_channel[c].u_control.phase
+          && tb.dut.g_channel[c].u_control.request === u_shadow.g_channel[c].u_control.request
+          && tb.dut.g_channel[c].u_control.u_access.state === u_shadow.g_channel[c].u_control.u_access.state
+          && tb.dut.g_channel[c].u_control.u_access.toggle_sync === u_shadow.g_channel[c].u_control.u_access.toggle_sync;
+    endfunction
+
+    // A coefficient request never meets the partition in reset
+    always @(posedge tb.dut.channel_clk[c])
+      if (tb.dut.coef_req[c] === 1'b1 && tb.dut.channel_rst_n[c] !== 1'b1)
+        tb.fail($sformatf("ch%0d: coefficient request taken by the partition while its reset is asserted", c));
+
+    // Channel control answers every forwarded access within ANSWER_EDGES
+    // edges of its clock. The toggles differ while an access is forwarded.
+    int waited = 0;
+    always @(posedge tb.dut.g_channel[c].control_clk)
+      if (tb.dut.access_toggle[c] !== tb.dut.answer_toggle[c]) begin
+        waited++;
+        if (waited == ANSWER_EDGES + 1)
+          tb.fail($sformatf("ch%0d: forwarded access not answered by channel control within %0d edges", c,
+                            ANSWER_EDGES));
+      end else
+        waited = 0;
+  end
+
+  function automatic string phase(int c);
+    case (c)
+      0: return g_control[0].phase();
+      1: return g_control[1].phase();
+      2: return g_control[2].phase();
+      default: return g_control[3].phase();
+    endcase
+  endfunction
+
+  function automatic bit access_idle(int c);
+    case (c)
+      0: return g_control[0].access_idle();
+      1: return g_control[1].access_idle();
+      2: return g_control[2].access_idle();
+      default: return g_control[3].access_idle();
+    endcase
+  endfunction
+
+  function automatic bit access_arriving(int c);
+    case (c)
+      0: return g_control[0].access_arriving();
+      1: return g_control[1].access_arriving();
+      2: return g_control[2].access_arriving();
+      default: return g_control[3].access_arriving();
+    endcase
+  endfunction
+
+  function automatic bit in_step(int c);
+    case (c)
+      0: return g_control[0].in_step();
+      1: return g_control[1].in_step();
+      2: return g_control[2].in_step();
+      default: return g_control[3].in_step();
+    endcase
+  endfunction
+
+  // Whether channel control c stands where the trial's edge decides
+  function automatic bit trigger(int c, string kind);
+    case (kind)
+      "coefficient": return phase(c) == "PHASE_LOAD" && access_idle(c) && access_arriving(c);
+      "load_stop": return phase(c) == "PHASE_LOAD" && access_idle(c) && !access_arriving(c);
+      "run_stop": return phase(c) == "PHASE_RUN";
+      "soft_drain": return phase(c) == "PHASE_DRAIN";
+      "start_open": return phase(c) == "PHASE_OPEN";
+      "start_release": return phase(c) == "PHASE_RELEASE";
+      "start_wait_run": return phase(c) == "PHASE_WAIT_RUN";
+      "start_wait_load": return phase(c) == "PHASE_WAIT_LOAD";
+      default: return 0;
+    endcase
+  endfunction
+
+  task automatic wait_edge(int c, longint e);
+    while (tb.edge_count[c] < e)
+      @(tb.channel_edge);
+  endtask
+
+  // One trial. After the edge before the trial's edge e, let the selected
+  // registers follow the shadow's and drop the link-up of the block that
+  // takes the link-low value at e. After e, release them and drop the
+  // other link-up.
+  task automatic run_trial();
+    int c;
+    longint e;
+    longint limit;
+    bit low;
+    c = tb.window_channel;
+    low = tb.window_low_selected;
+    if (!shadow_on) begin
+      tb.fail("link window: the shadow block is not clocked");
+      return;
+    end
+
+    // Find the edge
+    limit = tb.edge_count[c] + 2000;
+    forever begin
+      wait_edge(c, tb.edge_count[c] + 1);
+      #1.5;
+      if (trigger(c, tb.window_kind))
+        break;
+      if (tb.edge_count[c] >= limit) begin
+        tb.fail($sformatf("link window: ch%0d never reached the edge of %0s", c, tb.window_kind));
+        return;
+      end
+    end
+    e = tb.edge_count[c] + 1;
+    if (!in_step(c))
+      tb.fail($sformatf("link window: the shadow block is out of step on ch%0d before edge %0d", c, e));
+    foreach (tb.window_register_name[i])
+      if (tb.window_register_channel[i] == c && !same_register(i))
+        tb.fail($sformatf("link window: %0s differs from the shadow before edge %0d", tb.window_register_name[i], e));
+
+    // Selected registers from the shadow, and the link-low side before the edge
+    foreach (tb.window_selected[i])
+      if (tb.window_selected[i])
+        follow_register(i);
+    split[c] = 1;
+    split_level[c] = !low;
+    if (!low)
+      tb.adc_link_up[c] = 0;
+
+    // Release them just after the edge
+    wait_edge(c, e);
+    #0.2;
+    foreach (tb.window_selected[i])
+      if (tb.window_selected[i]) begin
+        release_register(i);
+        tb.note($sformatf("link window: edge %0d, %0s", e, register_value(i)));
+      end
+
+    // Link-high side after the edge
+    #0.3;
+    if (low)
+      tb.adc_link_up[c] = 0;
+    split_level[c] = 0;
+    tb.window_edge = e;
+    tb.window_fired = 1;
+  endtask
+
+  initial
+    forever begin
+      @(tb.window_arm);
+      run_trial();
+    end
+
+endmodule
