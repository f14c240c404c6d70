# ----------------------------------------------------------------------------
# tb.patch : testbench of release 2.2, pause stimulus and checks
# ----------------------------------------------------------------------------
--- a/tb/tb_apb.svh
+++ b/tb/tb_apb.svh
@@ -68,6 +68,7 @@
       apb_pwdata  = request.wdata;
       apb_pstrb   = request.write ? request.strobe : 4'h0;
       @(posedge pclk);
+      if (request.write) pause_write_setup(request.addr, request.wdata, request.strobe);
       @(negedge pclk);
       apb_penable = 1'b1;
       request.waits = 0;
@@ -79,6 +80,8 @@
 
       // presetn resets the master too, which drops the transfer
       request.aborted = presetn !== 1'b1;
+      if (request.write && !request.aborted && apb_pslverr !== 1'b1)
+        pause_write_done(request.addr, request.wdata, request.strobe);
       if (request.waits >= apb_timeout)
         fail($sformatf("APB %s of %h never completed", request.write ? "write" : "read", request.addr));
       if (fabric_trace)
--- a/tb/tb_host.svh
+++ b/tb/tb_host.svh
@@ -140,6 +140,43 @@
   return settings;
 endfunction
 
+// Pause as the ports see it. A run sets pause_loaded while a debug request
+// is known to wait, so that the resumes it makes are held to the bound.
+pause_model     pause_watch       = new;
+bit             pause_loaded      = 0;
+longint         pause_edge_ps     = 0;
+longint         core_low_ps       = 0;
+longint         apb_low_ps        = 0;
+
+// The product is taken from a variable, because the simulator truncates
+// $realtime to whole ns when it multiplies it in place
+function automatic longint time_ps();
+  realtime now;
+  now = $realtime;
+  return longint'(now * 1000.0);
+endfunction
+
+function automatic bit dbgctl_byte0(logic [11:0] addr, logic [3:0] strobe);
+  return {addr[11:2], 2'b00} == REG_DBGCTL && strobe[0];
+endfunction
+
+// DBGCTL writes as the APB master moves them. The take of a write is bounded
+// from its setup edge only once the replay after rst_n alone is long over,
+// 2 us after rst_n was last seen low.
+function automatic void pause_write_setup(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe);
+  bit timed;
+  timed = rst_n === 1'b1 && presetn === 1'b1 && time_ps() > core_low_ps + 2_000_000 && time_ps() > apb_low_ps + 100_000;
+  if (dbgctl_byte0(addr, strobe)) pause_watch.write_setup(time_ps(), value[2], value[1:0], timed, pause_loaded);
+endfunction
+
+function automatic void pause_write_done(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe);
+  string message;
+  if (dbgctl_byte0(addr, strobe)) begin
+    message = pause_watch.write_done(time_ps(), value[2]);
+    check(message == "", message);
+  end
+endfunction
+
 function automatic void host_path_quiet();
   check(fab_req_valid === 1'b0 && hc_cpl_valid === 1'b0 && hc_req_credit === 1'b0
         && fab_cpl_credit === 1'b0 && fab_cpl_dbg_credit === 1'b0,
@@ -192,6 +229,13 @@
   if (hc_cpl_credit)  host_path.push_credit(1, now);
 endfunction
 
+function automatic void pause_slot();
+  string message;
+  message = pause_watch.slot(time_ps(), fab_req_valid === 1'b1 && !is_debug_tag(fab_req_tag),
+                             fab_req_valid === 1'b1 && is_debug_tag(fab_req_tag));
+  if (message != "") fail(message);
+endfunction
+
 // Outputs seen at the edge that first samples rst_n low still come from
 // before the reset; from the next edge on they must be 0.
 always @(posedge clk) begin
@@ -199,15 +243,23 @@
   string  message;
   now = edge_count + 1;
   gap_settings |= gap_settings_now();
+  if (pause_edge_ps != 0) pause_watch.cycle_ps = time_ps() - pause_edge_ps;
+  pause_edge_ps = time_ps();
+  if (presetn !== 1'b1) pause_watch.apb_reset();
+  if (presetn !== 1'b1) apb_low_ps = time_ps();
+  if (rst_n !== 1'b1)   core_low_ps = time_ps();
   if (rst_n !== 1'b1) begin
     if (core_reset_prev && core_reset_seen) host_path_outputs(now);
     else if (core_reset_seen)               host_path_quiet();
+    if (core_reset_prev && core_reset_seen) pause_slot();
+    pause_watch.core_reset();
     host_path.flush();
     gap_settings = gap_settings_now();
     core_reset_seen = 1;
   end else if (core_reset_seen) begin
     if (!core_reset_prev) host_path_quiet();
     else                  host_path_outputs(now);
+    if (core_reset_prev) pause_slot();
     host_path_inputs(now);
     message = host_path.overdue(now);
     if (message != "") fail(message);
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -148,6 +148,31 @@
   foreach (registers[r]) reg_write(registers[r], 32'h0);
 endtask
 
+// PAUSE beside GAP with the engine disabled and idle, where software looks
+// for release 2.2: PAUSE reads back with each GAP, a write that leaves it 0
+// keeps GAP as written, and bits 31:3 read 0 whatever is written to them
+task automatic dbgctl_pause_field();
+  logic [31:0] value;
+  reg_poll(REG_DCST, 32'h2, 32'h2, 100, "IDLE before PAUSE is looked for");
+  reg_check(REG_DBGCTL);
+  for (int gap = 0; gap < 4; gap++) begin
+    reg_write(REG_DBGCTL, 32'h4 | 32'(gap));
+    reg_read(REG_DBGCTL, value);
+    check(value == (32'h4 | 32'(gap)), $sformatf("DBGCTL reads %h after a write of %h", value, 32'h4 | 32'(gap)));
+    reg_write(REG_DBGCTL, 32'(gap));
+    reg_read(REG_DBGCTL, value);
+    check(value == 32'(gap), $sformatf("DBGCTL reads %h after a write of %h", value, gap));
+  end
+  reg_write(REG_DBGCTL, 32'hFFFF_FFFC);
+  reg_check(REG_DBGCTL);
+  reg_write(REG_DBGCTL, 32'hFFFF_FFF8);
+  reg_check(REG_DBGCTL);
+  reg_write(REG_DBGCTL, 32'h0000_0006);
+  reg_write(REG_DBGCTL, 32'hFFFF_FFF9, 4'b1110);
+  reg_check(REG_DBGCTL);
+  reg_write(REG_DBGCTL, 32'h0);
+endtask
+
 // PM-11: host tags 0x80 to 0xBF pass west as host completions
 task automatic pm11_divert();
   host_tag_low       = 8'h80;
@@ -166,6 +191,7 @@
   host_rate          = 50;
   host_drain_percent = 20;
   register_patterns();
+  dbgctl_pause_field();
   wait_clk(3000);
 
   pm11_divert();
@@ -1057,6 +1083,39 @@
   control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0);
 endtask
 
+// A disable while the engine holds PAUSE = 1, taken in the middle of an OUT
+// TD whose packets have all reached the RX buffer. The disable's fence read
+// of the last line written waits with the other requests, so DCST.IDLE stays
+// 0 until a write of 0, and then follows once they have completed.
+task automatic pause_disable(int port);
+  logic [31:0] value;
+  longint      done_before;
+  int          waited;
+  software_drain(20000, "before a disable with PAUSE = 1");
+  done_before = out_stream_done;
+  out_transfer('{4096}, '{1024, 1024, 1024, 1024});
+  waited = 0;
+  while ((rx_queue[port].size() != 0 || rx_active[port] || out_stream_done < done_before + 1024) && waited < 20000) begin
+    @(posedge clk);
+    waited++;
+  end
+  reg_write(REG_DBGCTL, 32'h4 | 32'(regs.gap));
+  check(out_stream_done < done_before + 4096, "the OUT TD was written in full before the pause");
+  software_disable();
+  wait_clk(3000);
+  reg_read(REG_DCST, value);
+  check(value[1] == 0, $sformatf("DCST %h during a pause after a disable with OUT data written since the last fence", value));
+  reg_write(REG_DBGCTL, 32'(regs.gap));
+  wait_idle("IDLE after a disable with PAUSE = 1, once PAUSE is 0");
+
+  software_layout();
+  reg_write(REG_DCERDP, 32'(event_ring.base));
+  software_enable(port);
+  host_enumerate(port);
+  out_transfer('{1500}, '{1024, 400});
+  software_drain(100000, "OUT TD after a disable with PAUSE = 1");
+endtask
+
 task automatic run_disable();
   int waited;
   logic [31:0] value;
@@ -1105,6 +1164,7 @@
   in_transfer('{2000});
   out_transfer('{3000}, '{1024, 1000});
   software_drain(100000, "transfers on port 2");
+  pause_disable(2);
 
   // Disable with an IN packet on the port and more in the TX buffer: the
   // packet that started finishes, the others are discarded
@@ -1236,9 +1296,11 @@
 
 // A reset from a random start state with traffic both ways, doorbells and
 // events outstanding, started some cycles into a DCDDI2 write, then a full
-// enable and transfers
-task automatic reset_once(int kind, int delay, int first_beat);
+// enable and transfers. With paused set DBGCTL.PAUSE is written 1 with GAP
+// before the reset.
+task automatic reset_once(int kind, int delay, int first_beat, bit paused = 0);
   logic [31:0] in_flight;
+  logic [31:0] value;
   bit          dce_only;
 
   if (fabric_trace) $display("TRACE %0d reset kind %0d delay %0d", edge_count, kind, delay);
@@ -1249,7 +1311,7 @@
   doorbell(1);
   doorbell(0);
   wait_clk($urandom_range(1500, 0));
-  reg_write(REG_DBGCTL, $urandom_range(3, 1));
+  reg_write(REG_DBGCTL, (paused ? 32'h4 : 32'h0) | 32'($urandom_range(3, 1)));
 
   // Before a reset of rst_n alone software points DCERDP at the segment that
   // the next enable will use, since it then writes DCE alone
@@ -1279,6 +1341,10 @@
 
   reg_check_all();
   reset_state_check(kind, first_beat);
+  if (paused) begin
+    reg_read(REG_DBGCTL, value);
+    check(value[2] == (kind == 0), $sformatf("DBGCTL %h after reset kind %0d with PAUSE = 1 written before it", value, kind));
+  end
 
   // presetn alone leaves the engine busy for a while
   if (kind == 1) begin
@@ -1302,6 +1368,7 @@
     software_program(active_port);
     software_enable(active_port);
   end
+  if (regs.pause) paused_enable_release($sformatf("after reset kind %0d", kind));
   handler_on = 1;
   host_enumerate(active_port);
   check(context_reads >= 3 && erst_reads >= 1,
@@ -1316,6 +1383,17 @@
   irq_check_on = 1;
 endtask
 
+// An enable while the engine holds PAUSE = 1 starts, but its first read
+// waits until a write of 0, which keeps GAP
+localparam int PAUSE_ENABLE_WAIT = 1500;
+
+task automatic paused_enable_release(string what);
+  wait_clk(PAUSE_ENABLE_WAIT);
+  check(context_reads == 0 && erst_reads == 0,
+        $sformatf("%s: %0d context and %0d ERST reads after an enable with PAUSE = 1", what, context_reads, erst_reads));
+  reg_write(REG_DBGCTL, 32'(regs.gap));
+endtask
+
 // Under a burst of OUT data the closest steady pair since the mark is the
 // rule's spacing, so the engine applies that GAP and no larger one
 task automatic gap_in_use(int gap, string what);
@@ -1550,7 +1628,7 @@
   host_rate   = 40;
   software_start(1);
   for (int kind = 0; kind < 3; kind++) begin
-    for (int step = 0; step < 3; step++) reset_once(kind, $urandom_range(65, 0), step);
+    for (int step = 0; step < 4; step++) reset_once(kind, $urandom_range(65, 0), step % 3, step == 3);
   end
   reset_sweep();
   presetn_erdp_zero();
@@ -2103,6 +2181,42 @@
 localparam int GAP_SETTLE = 2000;
 localparam int GAP_WINDOW = 8000;
 
+// Pauses at each GAP, and the length of the last one, which outlasts the RX
+// buffer at the port's rate
+localparam int PAUSES_PER_GAP = 4;
+localparam int PAUSE_LONG     = 3000;
+
+// Pause and resume under the workload's load at each GAP, each write during
+// traffic. Queued OUT data and the IN TDs keep a debug request waiting, so
+// every resume is held to the bound of the specification. The last pause at
+// GAP 1 to 3 resumes at the next lower GAP.
+task automatic workload_pauses();
+  for (int gap = 3; gap >= 0; gap--) begin
+    reg_write(REG_DBGCTL, 32'(gap));
+    for (int k = 0; k < PAUSES_PER_GAP; k++) begin
+      bit long_pause;
+      int resume_gap;
+      long_pause = k == PAUSES_PER_GAP - 1;
+      resume_gap = (long_pause && gap != 0) ? gap - 1 : gap;
+      wait_clk($urandom_range(800, 300));
+      reg_write(REG_DBGCTL, 32'h4 | 32'(gap));
+      wait_clk(long_pause ? PAUSE_LONG : $urandom_range(1500, 300));
+
+      // Every credit is back, and with the RX buffer full the port is held off
+      check(debug_req_available == DEBUG_CREDITS && debug_credit_due.size() == 0,
+            $sformatf("%0d debug request credits back after a pause at GAP %0d", debug_req_available, gap));
+      if (long_pause && rx_queue[active_port].size() != 0)
+        check(rp_rx_ready[active_port][1] === 1'b0,
+              $sformatf("rx_ready[1] still 1 after %0d paused cycles with OUT packets waiting at the port", PAUSE_LONG));
+
+      pause_loaded = out_addr_stream.size() >= BULK_PACKET;
+      check(pause_loaded, $sformatf("only %0d OUT bytes open when a pause at GAP %0d ends", out_addr_stream.size(), gap));
+      reg_write(REG_DBGCTL, 32'(resume_gap));
+      pause_loaded = 0;
+    end
+  end
+endtask
+
 task automatic run_workload();
   longint  total_in;
   longint  total_out;
@@ -2159,6 +2273,7 @@
         gap_in[gap]  = gap_in_bytes - in_before;
         gap_out[gap] = measure_out - out_before;
       end
+      workload_pauses();
       reg_write(REG_DBGCTL, 32'h0);
       steps_done = 1;
     end
@@ -2198,6 +2313,18 @@
   end
   $display("FIGURE dbg_min_spacing_change %0d", host_path.change_min);
   check(host_path.change_pairs != 0, "no pair of debug requests across a GAP change");
+
+  // Pauses: none lets a request through, and each resume keeps the bound
+  $display("FIGURE pause_count %0d", pause_watch.pauses);
+  $display("FIGURE dbg_requests_paused %0d", pause_watch.paused_requests);
+  $display("FIGURE pause_resume_max_cycles %0d", pause_watch.resume_worst);
+  $display("FIGURE pause_resume_over_bound %0d", pause_watch.over_bound);
+  $display("NOTE workload pauses: %0d resumes held to the bound, worst %0d / %0d / %0d / %0d cycles after t_S at GAP 0 to 3, least margin %0d cycles",
+           pause_watch.resumes, pause_watch.resume_worst_gap[0], pause_watch.resume_worst_gap[1],
+           pause_watch.resume_worst_gap[2], pause_watch.resume_worst_gap[3], pause_watch.margin_least);
+  check(pause_watch.resumes == 4 * PAUSES_PER_GAP && pause_watch.pauses == 4 * PAUSES_PER_GAP,
+        $sformatf("%0d pauses and %0d resumes held to the bound, %0d of each expected", pause_watch.pauses,
+                  pause_watch.resumes, 4 * PAUSES_PER_GAP));
 endtask
 
 
@@ -2243,6 +2370,7 @@
     context_reads = 0;
     erst_reads    = 0;
     software_enable(regs.portsel);
+    if (regs.pause) paused_enable_release(what);
     handler_on = 1;
     host_enumerate(active_port);
     check(context_reads >= 3 && erst_reads >= 1,
@@ -2300,21 +2428,26 @@
 // pclk cycles after the release so that it meets each step of the replay.
 // The write must wait for a status word that the engine took after it, so
 // DCPORTSC already follows the port in the read that comes next (PLS 5 while
-// CCS is 0).
+// CCS is 0). Six more resets follow with PAUSE = 1 written before them: the
+// replay restores PAUSE before the DCE write completes, so the enable issues
+// nothing until PAUSE is written 0.
 task automatic replay_enable();
   for (int phase = 0; phase < 10; phase++) replay_enable_at(phase, 5);
   for (int delay = 6; delay <= 30; delay++) replay_enable_at(delay % 10, delay);
+  for (int delay = 5; delay <= 30; delay += 5) replay_enable_at(delay % 10, delay, 1);
 endtask
 
-task automatic replay_enable_at(int phase, int delay);
+task automatic replay_enable_at(int phase, int delay, bit paused = 0);
   logic [31:0] value;
   string       what;
 
   what = $sformatf("DCE written %0d pclk cycles into the replay, rst_n released %0d clk cycles late", delay, phase);
+  if (paused) what = {what, ", PAUSE = 1"};
   software_drain(20000, {what, ": before"});
   handler_stop();
   irq_check_on = 0;
   reg_write(REG_DCERDP, 32'(event_ring.base));
+  if (paused) reg_write(REG_DBGCTL, 32'h4 | 32'(regs.gap));
   host_first_request  = 1;
   fabric_first_credit = 1;
   core_reset(reset_cycles() + phase);
@@ -2334,6 +2467,7 @@
   reg_read(REG_DCPORTSC, value);
   check(value[8:5] == expected_pls(value[0], value[1]) && value[13:10] == (value[0] ? 4'd4 : 4'd0),
         $sformatf("%s: DCPORTSC %h does not follow the port after the write completed", what, value));
+  if (regs.pause) paused_enable_release(what);
 
   handler_on = 1;
   host_enumerate(active_port);
