# ----------------------------------------------------------------------------
# model.patch : reference model of release 2.2, DBGCTL.PAUSE
# ----------------------------------------------------------------------------
--- a/model/orillia_dbc_model_pkg.sv
+++ b/model/orillia_dbc_model_pkg.sv
@@ -298,6 +298,191 @@
   endclass
 
   // ==========================================================================
+  // Debug pause (interface section 5.6)
+  // ==========================================================================
+
+  // Times are in ps. A DBGCTL write is sent 10 ns after its setup edge t_S,
+  // and the engine takes it later than 3 cycles after that and no later than
+  // 5, or 4 in a simulation without delays.
+  localparam longint PAUSE_SEND_PS  = 10_000;
+  localparam int     PAUSE_TAKE     = 5;
+  localparam int     PAUSE_TAKE_SIM = 4;
+
+  // Cycles after the take of PAUSE = 1 in which a request can still enter
+  localparam int PAUSE_ENTRY_CYCLES = 2;
+
+  // Earliest completion of a DBGCTL write after t_S
+  localparam longint DBGCTL_COMPLETE_PS = 50_000;
+
+  // Edges at fab_req in cycles after t_S + 10 ns. The last request after a
+  // take of 1 comes with the take, N and the 2 cycles from the merge stage.
+  // The first after a take of 0 comes later than the spacing from R - 1 and
+  // those 2 cycles allow, and no later than the take, that spacing, the 2
+  // cycles and one cycle for each host slot past the earliest edge.
+  function automatic int entry_latest(int take);
+    return take + PAUSE_ENTRY_CYCLES + 2;
+  endfunction
+
+  function automatic int resume_earliest(int gap);
+    return debug_spacing(gap) + 4;
+  endfunction
+
+  function automatic int resume_latest(int gap, int host_slots, int take);
+    return take + debug_spacing(gap) + 1 + host_slots;
+  endfunction
+
+  // A pause as the ports see it. held runs from the completion of a write of
+  // 1 to the setup edge of a write of 0. stopped runs from the last edge at
+  // which a request can still follow a timed write of 1. A write is timed
+  // when it is sent at once, and a resume judged when a run knows that a
+  // request waits. over_bound counts resumes past the specification's bound,
+  // and a resume past the bound of a simulation without delays fails.
+  class pause_model;
+    longint cycle_ps;
+
+    bit     held;
+    bit     stopped;
+    longint stop_ps;
+    bit     write_timed;
+    longint write_setup_ps;
+    longint paused_requests;
+    int     pauses;
+
+    bit     resuming;
+    bit     resume_timed;
+    bit     resume_judged;
+    bit     resume_slow;
+    bit     resume_late;
+    int     resume_gap;
+    longint resume_setup_ps;
+    int     resume_hosts;
+    int     resumes;
+    int     resume_worst;
+    int     resume_worst_gap[GAP_SETTINGS];
+    int     margin_least;
+    int     over_bound;
+
+    function new();
+      cycle_ps        = 1000;
+      paused_requests = 0;
+      pauses          = 0;
+      resumes         = 0;
+      resume_worst    = 0;
+      margin_least    = 1 << 30;
+      over_bound      = 0;
+      for (int g = 0; g < GAP_SETTINGS; g++) resume_worst_gap[g] = 0;
+      apb_reset();
+    endfunction
+
+    // presetn clears PAUSE in both copies
+    function void apb_reset();
+      held        = 0;
+      stopped     = 0;
+      resuming    = 0;
+      write_timed = 0;
+    endfunction
+
+    // rst_n alone keeps PAUSE, and a resume under way is not timed any more
+    function void core_reset();
+      resume_timed  = 0;
+      resume_judged = 0;
+    endfunction
+
+    function longint after_send(longint setup_ps, int cycles);
+      return setup_ps + PAUSE_SEND_PS + cycles * cycle_ps;
+    endfunction
+
+    // Setup edge of a DBGCTL write that writes byte 0
+    function void write_setup(longint now_ps, bit pause, int gap, bit timed, bit judged);
+      write_timed    = timed;
+      write_setup_ps = now_ps;
+      if (pause) begin
+        resuming = 0;
+        if (timed && !stopped) begin
+          stopped = 1;
+          stop_ps = after_send(now_ps, entry_latest(PAUSE_TAKE_SIM));
+        end
+      end else begin
+        if (held) pauses++;
+        if (held && !resuming) begin
+          resuming        = 1;
+          resume_timed    = timed;
+          resume_judged   = timed && judged;
+          resume_slow     = 0;
+          resume_late     = 0;
+          resume_gap      = gap;
+          resume_setup_ps = now_ps;
+          resume_hosts    = 0;
+        end
+        held    = 0;
+        stopped = 0;
+      end
+    endfunction
+
+    // Completion of a DBGCTL write that writes byte 0
+    function string write_done(longint now_ps, bit pause);
+      if (pause) held = 1;
+      if (write_timed && now_ps < write_setup_ps + DBGCTL_COMPLETE_PS)
+        return $sformatf("DBGCTL write completed %0d ps after its setup edge, %0d ps at the least", now_ps - write_setup_ps,
+                         DBGCTL_COMPLETE_PS);
+      return "";
+    endfunction
+
+    // One edge at fab_req: a host request, a debug request or neither
+    function string slot(longint now_ps, bit host, bit debug);
+      string message;
+      message = "";
+      if (debug && held) begin
+        paused_requests++;
+        message = "debug request at fab_req after a write of PAUSE = 1 completed";
+      end else if (debug && stopped && now_ps > stop_ps) begin
+        message = $sformatf("debug request at fab_req %0d ps after t_S + 10 ns + %0d cycles of a write of PAUSE = 1",
+                            now_ps - stop_ps, entry_latest(PAUSE_TAKE_SIM));
+      end
+      if (!resuming || !resume_timed) begin
+        if (debug) resuming = 0;
+        return message;
+      end
+
+      if (debug) begin
+        int cycles;
+        int margin;
+        resuming = 0;
+        cycles = int'((now_ps - resume_setup_ps + cycle_ps - 1) / cycle_ps);
+        margin = int'((after_send(resume_setup_ps, resume_latest(resume_gap, resume_hosts, PAUSE_TAKE)) - now_ps) / cycle_ps);
+        if (now_ps <= after_send(resume_setup_ps, resume_earliest(resume_gap)))
+          return $sformatf("first debug request %0d cycles after the setup edge of a write of PAUSE = 0 at GAP %0d, not later than t_S + 10 ns + %0d cycles",
+                           cycles, resume_gap, resume_earliest(resume_gap));
+        if (!resume_judged) return message;
+        resumes++;
+        if (cycles > resume_worst) resume_worst = cycles;
+        if (cycles > resume_worst_gap[resume_gap]) resume_worst_gap[resume_gap] = cycles;
+        if (margin < margin_least) margin_least = margin;
+        if (!resume_late && now_ps > after_send(resume_setup_ps, resume_latest(resume_gap, resume_hosts, PAUSE_TAKE)))
+          over_bound++;
+        if (!resume_slow && now_ps > after_send(resume_setup_ps, resume_latest(resume_gap, resume_hosts, PAUSE_TAKE_SIM)))
+          return $sformatf("first debug request %0d cycles after the setup edge of a write of PAUSE = 0 at GAP %0d, later than t_S + 10 ns + %0d cycles with %0d host slots",
+                           cycles, resume_gap, resume_latest(resume_gap, resume_hosts, PAUSE_TAKE_SIM), resume_hosts);
+        return message;
+      end
+
+      if (host && now_ps > after_send(resume_setup_ps, resume_earliest(resume_gap))) resume_hosts++;
+      if (resume_judged && !resume_late
+          && now_ps >= after_send(resume_setup_ps, resume_latest(resume_gap, resume_hosts, PAUSE_TAKE))) begin
+        resume_late = 1;
+        over_bound++;
+      end
+      if (resume_judged && !resume_slow
+          && now_ps >= after_send(resume_setup_ps, resume_latest(resume_gap, resume_hosts, PAUSE_TAKE_SIM))) begin
+        resume_slow = 1;
+        message = $sformatf("no debug request by t_S + 10 ns + %0d cycles after a write of PAUSE = 0 at GAP %0d with %0d host slots",
+                            resume_latest(resume_gap, resume_hosts, PAUSE_TAKE_SIM), resume_gap, resume_hosts);
+      end
+      return message;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // TRBs and transfer descriptors
   // ==========================================================================
 
@@ -691,6 +876,7 @@
     logic        inten;
     logic        dce;
     logic [1:0]  gap;
+    logic        pause;
 
     function new();
       defaults();
@@ -707,6 +893,7 @@
       inten   = 0;
       dce     = 0;
       gap     = 0;
+      pause   = 0;
     endfunction
 
     // rst_n alone clears DCE and keeps every software-owned field
@@ -737,7 +924,7 @@
         REG_DCDDI1:    ddi1           = merge(ddi1, value, strobe);
         REG_DCDDI2:    ddi2           = merge(ddi2, value, strobe);
         REG_INTEN:     if (strobe[0]) inten = value[0];
-        REG_DBGCTL:    if (strobe[0]) gap = value[1:0];
+        REG_DBGCTL:    if (strobe[0]) {pause, gap} = value[2:0];
         REG_PORTSEL: begin
           if (dce) return 1;
           if (strobe[0]) portsel = value[1:0];
@@ -772,7 +959,7 @@
         REG_PORTSEL:   begin value = {30'h0, portsel}; care = 32'h0000_0003; end
         REG_INTEN:     begin value = {31'h0, inten}; care = 32'h0000_0001; end
         REG_DROPCNT:   care = 0;
-        REG_DBGCTL:    value = {30'h0, gap};
+        REG_DBGCTL:    value = {29'h0, pause, gap};
         default:       value = 0;
       endcase
     endfunction
