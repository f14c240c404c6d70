# ----------------------------------------------------------------------------
# model.patch : reference model of release 2.1, DBGCTL and its spacing
# ----------------------------------------------------------------------------
--- a/model/orillia_dbc_model_pkg.sv
+++ b/model/orillia_dbc_model_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] REG_PORTSEL   = 12'h040;
   localparam logic [11:0] REG_INTEN     = 12'h044;
   localparam logic [11:0] REG_DROPCNT   = 12'h048;
+  localparam logic [11:0] REG_DBGCTL    = 12'h04C;
   localparam logic [11:0] REG_LIMIT     = 12'h050;
 
   // DCCTRL bits
@@ -49,6 +50,9 @@
   localparam int BULK_PACKET       = 1024;
   localparam int DEBUG_CREDITS     = 8;
 
+  // Settings of DBGCTL.GAP
+  localparam int GAP_SETTINGS      = 4;
+
   typedef byte unsigned bytes_t[$];
 
   // ==========================================================================
@@ -99,6 +103,11 @@
   // samples it. Kinds: 0 request, 1 completion, 2 request credit, 3 completion credit.
   localparam int HOST_LATENCY = 3;
 
+  // Cycles between two debug requests at the merge stage (interface section 3.5)
+  function automatic int debug_spacing(int gap);
+    return 4 << gap;
+  endfunction
+
   class host_path_model;
     longint    req_edge[$];
     req_beat_t req_beat[$];
@@ -110,6 +119,15 @@
     int        count[4];
     longint    last_debug_edge;
 
+    // Closest debug pairs: at each steady GAP, across a change, and at each
+    // steady GAP since the last mark
+    longint    steady_min[GAP_SETTINGS];
+    int        steady_pairs[GAP_SETTINGS];
+    longint    change_min;
+    int        change_pairs;
+    longint    marked_min[GAP_SETTINGS];
+    int        marked_pairs[GAP_SETTINGS];
+
     function new();
       for (int k = 0; k < 4; k++) begin
         latency_min[k] = 1 << 30;
@@ -117,6 +135,20 @@
         count[k]       = 0;
       end
       last_debug_edge = -100;
+      for (int g = 0; g < GAP_SETTINGS; g++) begin
+        steady_min[g]   = 1 << 30;
+        steady_pairs[g] = 0;
+      end
+      change_min   = 1 << 30;
+      change_pairs = 0;
+      mark();
+    endfunction
+
+    function void mark();
+      for (int g = 0; g < GAP_SETTINGS; g++) begin
+        marked_min[g]   = 1 << 30;
+        marked_pairs[g] = 0;
+      end
     endfunction
 
     function void flush();
@@ -213,12 +245,34 @@
       return "";
     endfunction
 
-    // At most one debug request in four slots
-    function string take_debug(longint edge_index);
-      longint gap;
-      gap = edge_index - last_debug_edge;
+    // settings holds every GAP that the engine may have applied since the
+    // debug request before. A pair is held to the smallest of their spacings,
+    // which is the rule's at a steady setting and the smaller of the old and
+    // the new one across a change.
+    function string take_debug(longint edge_index, logic [GAP_SETTINGS-1:0] settings = 1);
+      longint distance;
+      int     allowed;
+      int     lowest;
+      bit     first;
+      distance = edge_index - last_debug_edge;
+      first    = last_debug_edge < 0;
       last_debug_edge = edge_index;
-      if (gap < 4) return $sformatf("debug requests %0d slots apart, at least 4 expected", gap);
+      lowest = 0;
+      for (int g = GAP_SETTINGS - 1; g >= 0; g--) if (settings[g]) lowest = g;
+      allowed = debug_spacing(lowest);
+
+      if (!first && $countones(settings) == 1) begin
+        if (distance < steady_min[lowest]) steady_min[lowest] = distance;
+        if (distance < marked_min[lowest]) marked_min[lowest] = distance;
+        steady_pairs[lowest]++;
+        marked_pairs[lowest]++;
+      end else if (!first) begin
+        if (distance < change_min) change_min = distance;
+        change_pairs++;
+      end
+      if (distance < allowed)
+        return $sformatf("debug requests %0d slots apart, at least %0d expected with GAP settings %b",
+                         distance, allowed, settings);
       return "";
     endfunction
 
@@ -636,6 +690,7 @@
     logic [1:0]  portsel;
     logic        inten;
     logic        dce;
+    logic [1:0]  gap;
 
     function new();
       defaults();
@@ -651,6 +706,7 @@
       portsel = 0;
       inten   = 0;
       dce     = 0;
+      gap     = 0;
     endfunction
 
     // rst_n alone clears DCE and keeps every software-owned field
@@ -681,6 +737,7 @@
         REG_DCDDI1:    ddi1           = merge(ddi1, value, strobe);
         REG_DCDDI2:    ddi2           = merge(ddi2, value, strobe);
         REG_INTEN:     if (strobe[0]) inten = value[0];
+        REG_DBGCTL:    if (strobe[0]) gap = value[1:0];
         REG_PORTSEL: begin
           if (dce) return 1;
           if (strobe[0]) portsel = value[1:0];
@@ -715,6 +772,7 @@
         REG_PORTSEL:   begin value = {30'h0, portsel}; care = 32'h0000_0003; end
         REG_INTEN:     begin value = {31'h0, inten}; care = 32'h0000_0001; end
         REG_DROPCNT:   care = 0;
+        REG_DBGCTL:    value = {30'h0, gap};
         default:       value = 0;
       endcase
     endfunction
