# ----------------------------------------------------------------------------
# tb.patch : testbench of release 2.1, DBGCTL stimulus and checks
# ----------------------------------------------------------------------------
--- a/tb/tb_apb.svh
+++ b/tb/tb_apb.svh
@@ -45,7 +45,7 @@
 
 function automatic bit crossing_register(logic [11:0] addr);
   return addr inside {REG_DCERSTSZ, REG_DCERSTBA, REG_DCERSTBAH, REG_DCERDP, REG_DCERDPH, REG_DCCTRL, REG_DCPORTSC,
-                      REG_DCCP, REG_DCCPH, REG_DCDDI1, REG_DCDDI2, REG_PORTSEL};
+                      REG_DCCP, REG_DCCPH, REG_DCDDI1, REG_DCDDI2, REG_PORTSEL, REG_DBGCTL};
 endfunction
 
 apb_request apb_queue[$];
--- a/tb/tb_host.svh
+++ b/tb/tb_host.svh
@@ -125,6 +125,21 @@
 longint         debug_read_count  = 0;
 longint         debug_write_count = 0;
 
+// GAP settings the engine may apply: DBGCTL's value, the value before a
+// DBGCTL write that has not completed, and 0 while presetn is low.
+// gap_settings gathers them from one debug request to the next.
+bit             gap_write_open    = 0;
+logic [1:0]     gap_before        = 0;
+logic [3:0]     gap_settings      = 4'b0001;
+
+function automatic logic [3:0] gap_settings_now();
+  logic [3:0] settings;
+  settings = 4'b0001 << regs.gap;
+  if (gap_write_open)   settings |= 4'b0001 << gap_before;
+  if (presetn !== 1'b1) settings |= 4'b0001;
+  return settings;
+endfunction
+
 function automatic void host_path_quiet();
   check(fab_req_valid === 1'b0 && hc_cpl_valid === 1'b0 && hc_req_credit === 1'b0
         && fab_cpl_credit === 1'b0 && fab_cpl_dbg_credit === 1'b0,
@@ -136,8 +151,9 @@
   string message;
   if (fab_req_valid === 1'b1) begin
     if (is_debug_tag(fab_req_tag)) begin
-      message = host_path.take_debug(now);
-      if (message != "") fail(message);
+      message = host_path.take_debug(now, gap_settings);
+      check(message == "", message);
+      gap_settings = gap_settings_now();
       debug_requests++;
       if (fab_req_write) debug_write_count++;
       else               debug_read_count++;
@@ -182,10 +198,12 @@
   longint now;
   string  message;
   now = edge_count + 1;
+  gap_settings |= gap_settings_now();
   if (rst_n !== 1'b1) begin
     if (core_reset_prev && core_reset_seen) host_path_outputs(now);
     else if (core_reset_seen)               host_path_quiet();
     host_path.flush();
+    gap_settings = gap_settings_now();
     core_reset_seen = 1;
   end else if (core_reset_seen) begin
     if (!core_reset_prev) host_path_quiet();
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -20,6 +20,16 @@
 longint stat_rx_waiting = 0;
 longint stat_in_waiting = 0;
 
+// IN bytes taken at the port, beat by beat, in the workload's GAP windows
+bit     gap_measuring = 0;
+longint gap_in_bytes  = 0;
+
+always @(posedge clk) begin
+  if (gap_measuring && rp_tx_valid[active_port] === 1'b1 && rp_tx_ep[active_port] === 1'b1
+      && rp_tx_ready[active_port][1] === 1'b1)
+    gap_in_bytes += $countones(rp_tx_keep[active_port]);
+end
+
 always @(posedge clk) begin
   if (measuring) begin
     stat_reads      += reads_open;
@@ -126,8 +136,11 @@
   logic [11:0] registers[$];
   logic [31:0] patterns[$];
   registers = '{REG_DCERSTSZ, REG_DCERSTBA, REG_DCERSTBAH, REG_DCERDP, REG_DCERDPH, REG_DCCP, REG_DCCPH,
-                REG_DCDDI1, REG_DCDDI2, REG_PORTSEL, REG_INTEN};
+                REG_DCDDI1, REG_DCDDI2, REG_PORTSEL, REG_INTEN, REG_DBGCTL};
   patterns  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, $urandom};
+
+  // DBGCTL's reset value, before any write
+  reg_check(REG_DBGCTL);
   foreach (patterns[k]) begin
     foreach (registers[r]) reg_write(registers[r], patterns[k] ^ {4{8'(r)}}, (k == 3) ? 4'($urandom) : 4'hF);
     foreach (registers[r]) reg_check(registers[r]);
@@ -577,11 +590,35 @@
   reg_write(12'hFFC, 32'h1);
   reg_read(12'h054, value);
   reg_check_all();
+  dbgctl_neighbours();
 
   psc_counts();
   psc_ack_late_fence();
 endtask
 
+// DBGCTL beside DROPCNT and the end of the map: a write to DROPCNT changes
+// nothing, only byte 0 of DBGCTL is written and only GAP reads back, and an
+// access at 0x050 still fails and leaves DBGCTL as it is
+task automatic dbgctl_neighbours();
+  logic [31:0] count;
+  logic [31:0] value;
+  reg_read(REG_DROPCNT, count);
+  reg_write(REG_DROPCNT, 32'hFFFF_FFFF);
+  reg_read(REG_DROPCNT, value);
+  check(value == count, $sformatf("DROPCNT %h after a write of FFFFFFFF, %h before it", value, count));
+
+  reg_write(REG_DBGCTL, 32'hFFFF_FFFD);
+  reg_check(REG_DBGCTL);
+  reg_write(REG_DBGCTL, 32'h0000_0302, 4'b1110);
+  reg_check(REG_DBGCTL);
+  reg_write(12'h050, 32'h0000_0003);
+  reg_read(12'h050, value);
+  check(value == 0, $sformatf("offset 050 reads %h past the map", value));
+  reg_check(REG_DBGCTL);
+  reg_write(REG_DBGCTL, 32'h0);
+  reg_check_all();
+endtask
+
 // Waits for a number of event fences held in the fabric
 task automatic wait_held(int count, string what);
   int waited;
@@ -1212,6 +1249,7 @@
   doorbell(1);
   doorbell(0);
   wait_clk($urandom_range(1500, 0));
+  reg_write(REG_DBGCTL, $urandom_range(3, 1));
 
   // Before a reset of rst_n alone software points DCERDP at the segment that
   // the next enable will use, since it then writes DCE alone
@@ -1257,6 +1295,7 @@
   software_layout();
   context_reads = 0;
   erst_reads    = 0;
+  host_path.mark();
   if (dce_only) begin
     software_enable(regs.portsel);
   end else begin
@@ -1272,9 +1311,19 @@
   out_transfer('{1600}, '{1024, $urandom_range(500, 1)});
   in_transfer('{$urandom_range(2000, 1)});
   software_drain(100000, "transfers after the reset");
+  gap_in_use(regs.gap, $sformatf("after reset kind %0d", kind));
+  reg_write(REG_DBGCTL, 32'h0);
   irq_check_on = 1;
 endtask
 
+// Under a burst of OUT data the closest steady pair since the mark is the
+// rule's spacing, so the engine applies that GAP and no larger one
+task automatic gap_in_use(int gap, string what);
+  check(host_path.marked_pairs[gap] != 0 && host_path.marked_min[gap] == debug_spacing(gap),
+        $sformatf("%s: closest debug requests %0d cycles apart over %0d pairs at GAP %0d, %0d expected", what,
+                  host_path.marked_min[gap], host_path.marked_pairs[gap], gap, debug_spacing(gap)));
+endtask
+
 // Rings and the event segment set up again at the addresses of the session
 function automatic void software_relayout();
   ring_init(0, ring_base[0]);
@@ -1430,9 +1479,11 @@
   event_at_zero = 0;
 endtask
 
-// rst_n alone held for 200 ns: a DCE write while pclk sees the reset fails,
-// a DCDDI1 write completes at once, a DCDDI2 write arrives during the replay
-// that follows, and the engine answers with both values
+// rst_n alone held for 260 cycles: a DBGCTL write while pclk sees the reset
+// completes at once, a DCE write fails, a DCDDI1 write completes at once, a
+// DCDDI2 write arrives during the replay that follows, and the engine answers
+// with all three values. The reset outlasts the three writes, so that the
+// writes end before rst_n rises, as they did with two writes in 200 cycles.
 task automatic replay_write();
   apb_request request;
   logic [31:0] first;
@@ -1447,9 +1498,18 @@
   host_first_request  = 1;
   fabric_first_credit = 1;
   fork
-    core_reset(200);
+    core_reset(260);
     begin
       wait_clk(60);
+      gap_before     = regs.gap;
+      gap_write_open = 1;
+      void'(regs.write(REG_DBGCTL, 32'h3, 4'h1));
+      request = apb_make(1, REG_DBGCTL, 32'h3, 4'h1);
+      apb_run(request);
+      gap_write_open = 0;
+      check(request.slverr === 1'b0 && request.waits == 0,
+            $sformatf("DBGCTL write while pclk sees rst_n: pslverr %b after %0d wait states, none expected",
+                      request.slverr, request.waits));
       request = apb_make(1, REG_DCCTRL, 32'h8000_0000, 4'hF);
       apb_run(request);
       check(request.slverr === 1'b1, "DCE write while pclk sees rst_n completed without pslverr");
@@ -1467,17 +1527,22 @@
   while (core_rise_time + 60.0 > $realtime) @(posedge pclk);
   reg_write(REG_DCDDI2, second);
   reg_check(REG_DCCTRL);
+  reg_check(REG_DBGCTL);
   irq_check_on = 1;
 
   software_relayout();
   device.bus_reset();
   device.dcr = 0;
+  host_path.mark();
   software_enable(regs.portsel);
   handler_on = 1;
   host_enumerate(active_port);
   control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
   in_transfer('{$urandom_range(1500, 1)});
+  out_transfer('{1100}, '{1024, $urandom_range(70, 1)});
   software_drain(50000, "transfers after the replay");
+  gap_in_use(3, "DBGCTL written while pclk saw rst_n");
+  reg_write(REG_DBGCTL, 32'h0);
 endtask
 
 task automatic run_resets();
@@ -2034,10 +2099,22 @@
 // workload: both directions at full debug load beside 60% host traffic
 // ============================================================================
 
+// Cycles after a GAP change before its window, and the length of that window
+localparam int GAP_SETTLE = 2000;
+localparam int GAP_WINDOW = 8000;
+
 task automatic run_workload();
-  longint total_in;
-  longint total_out;
-  longint window;
+  longint  total_in;
+  longint  total_out;
+  longint  window;
+  longint  window_in;
+  longint  window_out;
+  longint  window_stats[5];
+  realtime window_start_ns;
+  realtime window_end_ns;
+  longint  gap_in[4];
+  longint  gap_out[4];
+  bit      steps_done;
 
   host_enable       = 1;
   host_rate         = 60;
@@ -2048,32 +2125,79 @@
   fabric_credit_delay = 20;
   software_start(1);
 
-  window    = 16000;
-  total_in  = 0;
-  total_out = 0;
+  window     = 16000;
+  total_in   = 0;
+  total_out  = 0;
+  steps_done = 0;
   fork
     begin
       measure_start = edge_count + 3000;
       wait_clk(3000);
       measuring = 1;
+      window_start_ns = $realtime;
       wait_clk(window);
       measuring = 0;
+      window_end_ns = $realtime;
+      window_in    = measure_in;
+      window_out   = measure_out;
+      window_stats = '{stat_reads, stat_rx_ready, stat_tx_beats, stat_rx_waiting, stat_in_waiting};
+
+      // GAP 1 to 3 under the same load, each written during traffic, then
+      // back to 0 so that the queued transfers drain at the full share
+      for (int gap = 1; gap < 4; gap++) begin
+        longint in_before;
+        longint out_before;
+        reg_write(REG_DBGCTL, 32'(gap));
+        wait_clk(GAP_SETTLE);
+        in_before  = gap_in_bytes;
+        out_before = measure_out;
+        measuring     = 1;
+        gap_measuring = 1;
+        wait_clk(GAP_WINDOW);
+        measuring     = 0;
+        gap_measuring = 0;
+        gap_in[gap]  = gap_in_bytes - in_before;
+        gap_out[gap] = measure_out - out_before;
+      end
+      reg_write(REG_DBGCTL, 32'h0);
+      steps_done = 1;
     end
-    while (edge_count < measure_start + window + 200 || measure_start == 0) begin
+    while (!steps_done) begin
       in_transfer('{1024, 1024, 1024, 1024, 512});
       total_in += 4608;
     end
-    while (edge_count < measure_start + window + 200 || measure_start == 0) begin
+    while (!steps_done) begin
       out_transfer('{1024, 1024, 1024, 1024, 1024}, '{1024, 1024, 1024, 1024, 1000});
       total_out += 5096;
     end
   join
   software_drain(200000, "workload");
   $display("NOTE workload window %0d cycles: %0.1f reads open on average, rx_ready[1] %0.0f%%, IN beats %0.0f%%, OUT packets waiting %0.0f%%, IN packets waiting %0.0f%%",
-           window, real'(stat_reads) / window, 100.0 * stat_rx_ready / window, 100.0 * stat_tx_beats / window,
-           100.0 * stat_rx_waiting / window, 100.0 * stat_in_waiting / window);
-  $display("FIGURE in_gbps %0.2f", real'(measure_in) * 8.0 / (real'(window) * clk_period));
-  $display("FIGURE out_gbps %0.2f", real'(measure_out) * 8.0 / (real'(window) * clk_period));
+           window, real'(window_stats[0]) / window, 100.0 * window_stats[1] / window, 100.0 * window_stats[2] / window,
+           100.0 * window_stats[3] / window, 100.0 * window_stats[4] / window);
+  $display("FIGURE in_gbps %0.2f", real'(window_in) * 8.0 / (real'(window) * clk_period));
+  $display("FIGURE out_gbps %0.2f", real'(window_out) * 8.0 / (real'(window) * clk_period));
+  $display("FIGURE rate_window_start_ns %0.1f", window_start_ns);
+  $display("FIGURE rate_window_end_ns %0.1f", window_end_ns);
+  for (int gap = 1; gap < 4; gap++) begin
+    $display("FIGURE in_gbps_gap%0d %0.2f", gap, real'(gap_in[gap]) * 8.0 / (real'(GAP_WINDOW) * clk_period));
+    $display("FIGURE out_gbps_gap%0d %0.2f", gap, real'(gap_out[gap]) * 8.0 / (real'(GAP_WINDOW) * clk_period));
+  end
+
+  // Each steady setting is used up to its share and never beyond it, and
+  // OUT moves at most 16 bytes a request
+  for (int gap = 0; gap < 4; gap++) begin
+    $display("FIGURE dbg_min_spacing_gap%0d %0d", gap, host_path.steady_min[gap]);
+    check(host_path.steady_pairs[gap] != 0 && host_path.steady_min[gap] == debug_spacing(gap),
+          $sformatf("closest debug requests %0d cycles apart over %0d pairs at a steady GAP %0d, %0d expected",
+                    host_path.steady_min[gap], host_path.steady_pairs[gap], gap, debug_spacing(gap)));
+    if (gap != 0)
+      check(gap_out[gap] <= 16 * (GAP_WINDOW / debug_spacing(gap) + 1),
+            $sformatf("%0d OUT bytes in %0d cycles at GAP %0d, more than 16 every %0d cycles", gap_out[gap],
+                      GAP_WINDOW, gap, debug_spacing(gap)));
+  end
+  $display("FIGURE dbg_min_spacing_change %0d", host_path.change_min);
+  check(host_path.change_pairs != 0, "no pair of debug requests across a GAP change");
 endtask
 
 
@@ -2109,6 +2233,7 @@
     repeat (offset) @(posedge pclk);
     reg_write(first_register, $urandom);
     if (offset % 3 == 0) reg_write(second_register, $urandom);
+    if (offset % 4 == 1) reg_write(REG_DBGCTL, $urandom);
     irq_check_on = 1;
     reg_check_all();
 
@@ -2126,49 +2251,96 @@
     in_transfer('{$urandom_range(300, 1)});
     software_drain(50000, what);
   end
+  reg_write(REG_DBGCTL, 32'h0);
 endtask
 
-// DCE written while the replay after rst_n alone is still running, with
-// rst_n released at each clk edge of a pclk period. The write must wait for
-// a status word that the engine took after it, so DCPORTSC already follows
-// the port in the read that comes next (PLS 5 while CCS is 0).
-task automatic replay_enable();
-  for (int phase = 0; phase < 10; phase++) begin
-    logic [31:0] value;
-    string       what;
+// rst_n alone, then DBGCTL written 0 to 58 pclk cycles after rst_n rises, so
+// that the write meets each step of the replay, with GAP going round 0 to 3.
+// After the enable and an OUT packet the engine must space its requests by
+// the value written and by no other.
+task automatic replay_gap_write();
+  for (int offset = 0; offset < 60; offset += 2) begin
+    int    gap;
+    string what;
 
-    what = $sformatf("DCE written during the replay, rst_n released %0d clk cycles late", phase);
+    gap  = (offset / 2) % 4;
+    what = $sformatf("DBGCTL written with %0d %0d pclk cycles after rst_n", gap, offset);
     software_drain(20000, {what, ": before"});
     handler_stop();
     irq_check_on = 0;
     reg_write(REG_DCERDP, 32'(event_ring.base));
     host_first_request  = 1;
     fabric_first_credit = 1;
-    core_reset(reset_cycles() + phase);
+    core_reset(reset_cycles());
     regs.core_reset();
     software_expect_reset();
     events_on = 0;
 
+    repeat (offset) @(posedge pclk);
+    reg_write(REG_DBGCTL, 32'(gap));
+    irq_check_on = 1;
+    reg_check_all();
+
     software_relayout();
     device.bus_reset();
-    device.dcr    = 0;
-    context_reads = 0;
-    erst_reads    = 0;
-
-    // A DCE write is refused until pclk has seen rst_n rise
-    repeat (5) @(posedge pclk);
+    device.dcr = 0;
+    host_path.mark();
     software_enable(regs.portsel);
-    reg_read(REG_DCPORTSC, value);
-    check(value[8:5] == expected_pls(value[0], value[1]) && value[13:10] == (value[0] ? 4'd4 : 4'd0),
-          $sformatf("%s: DCPORTSC %h does not follow the port after the write completed", what, value));
-
     handler_on = 1;
     host_enumerate(active_port);
-    check(context_reads >= 3 && erst_reads >= 1,
-          $sformatf("%s: %0d context and %0d ERST reads at the replayed addresses", what, context_reads, erst_reads));
-    in_transfer('{$urandom_range(300, 1)});
+    out_transfer('{1100}, '{1024, $urandom_range(70, 1)});
     software_drain(50000, what);
+    gap_in_use(gap, what);
   end
+  reg_write(REG_DBGCTL, 32'h0);
+endtask
+
+// DCE written while the replay after rst_n alone is still running, with
+// rst_n released at each clk edge of a pclk period, and then written 6 to 30
+// pclk cycles after the release so that it meets each step of the replay.
+// The write must wait for a status word that the engine took after it, so
+// DCPORTSC already follows the port in the read that comes next (PLS 5 while
+// CCS is 0).
+task automatic replay_enable();
+  for (int phase = 0; phase < 10; phase++) replay_enable_at(phase, 5);
+  for (int delay = 6; delay <= 30; delay++) replay_enable_at(delay % 10, delay);
+endtask
+
+task automatic replay_enable_at(int phase, int delay);
+  logic [31:0] value;
+  string       what;
+
+  what = $sformatf("DCE written %0d pclk cycles into the replay, rst_n released %0d clk cycles late", delay, phase);
+  software_drain(20000, {what, ": before"});
+  handler_stop();
+  irq_check_on = 0;
+  reg_write(REG_DCERDP, 32'(event_ring.base));
+  host_first_request  = 1;
+  fabric_first_credit = 1;
+  core_reset(reset_cycles() + phase);
+  regs.core_reset();
+  software_expect_reset();
+  events_on = 0;
+
+  software_relayout();
+  device.bus_reset();
+  device.dcr    = 0;
+  context_reads = 0;
+  erst_reads    = 0;
+
+  // A DCE write is refused until pclk has seen rst_n rise
+  repeat (delay) @(posedge pclk);
+  software_enable(regs.portsel);
+  reg_read(REG_DCPORTSC, value);
+  check(value[8:5] == expected_pls(value[0], value[1]) && value[13:10] == (value[0] ? 4'd4 : 4'd0),
+        $sformatf("%s: DCPORTSC %h does not follow the port after the write completed", what, value));
+
+  handler_on = 1;
+  host_enumerate(active_port);
+  check(context_reads >= 3 && erst_reads >= 1,
+        $sformatf("%s: %0d context and %0d ERST reads at the replayed addresses", what, context_reads, erst_reads));
+  in_transfer('{$urandom_range(300, 1)});
+  software_drain(50000, what);
 endtask
 
 // IN packets of one TD each, the debug host taking them at random, so that
@@ -2254,6 +2426,7 @@
   host_rate   = 30;
   software_start(0);
   replay_pacing();
+  replay_gap_write();
   replay_enable();
   in_two_queued();
   in_refused_first_beat();
--- a/tb/tb_software.svh
+++ b/tb/tb_software.svh
@@ -101,13 +101,21 @@
 // Register access
 // ============================================================================
 
+// A DBGCTL write leaves the old GAP possible until it completes
 task automatic reg_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe = 4'hF);
   apb_request request;
   bit         expect_error;
+  bit         gap_write;
+  gap_write = {addr[11:2], 2'b00} == REG_DBGCTL;
+  if (gap_write) begin
+    gap_before     = regs.gap;
+    gap_write_open = 1;
+  end
   expect_error = regs.write(addr, value, strobe);
   request = apb_make(1, addr, value, strobe);
   apb_run(request);
   reg_write_check(request, expect_error);
+  if (gap_write) gap_write_open = 0;
 endtask
 
 task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
