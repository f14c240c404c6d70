# ----------------------------------------------------------------------------
# rtl.patch : DBGCTL and the debug spacing count at the merge stage
# ----------------------------------------------------------------------------

diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -47,6 +47,7 @@
   localparam logic [3:0] IDX_PORTSEL     = 4'd9;
   localparam logic [3:0] IDX_DCCTRL      = 4'd10;
   localparam logic [3:0] IDX_PORTSC      = 4'd11;
+  localparam logic [3:0] IDX_DBGCTL      = 4'd12;
 
   // Word offsets (byte offset / 4)
   localparam logic [9:0] WORD_DCID     = 10'h000;
@@ -66,6 +67,7 @@
   localparam logic [9:0] WORD_PORTSEL  = 10'h010;
   localparam logic [9:0] WORD_INTEN    = 10'h011;
   localparam logic [9:0] WORD_DROPCNT  = 10'h012;
+  localparam logic [9:0] WORD_DBGCTL   = 10'h013;
   localparam logic [9:0] WORD_END      = 10'h014;
 
   // ==========================================================================
@@ -218,6 +220,7 @@
   logic [15:0] vendor_q;
   logic [31:0] ddi2_q;
   logic [1:0]  portsel_q;
+  logic [1:0]  gap_q;
 
   assign portsel_refused    = (word == WORD_PORTSEL) && dce_q;
   assign sets_dce_or_clears = ((word == WORD_DCCTRL) && ((apb_pstrb[3] && apb_pwdata[31]) ||
@@ -231,11 +234,15 @@
   logic write_error;
   logic write_accepted;
   logic write_waits;
+  logic dbgctl_write;
+  logic dbgctl_waits;
 
   assign write_access   = setup && apb_pwrite;
   assign write_error    = !in_range || portsel_refused || (hold && sets_dce_or_clears);
   assign write_accepted = write_access && !write_error;
   assign write_waits    = write_accepted && crossing && engine_up;
+  assign dbgctl_write   = word == WORD_DBGCTL;
+  assign dbgctl_waits   = write_accepted && dbgctl_write && engine_up;
 
   always_ff @(posedge pclk) begin
     if (!presetn) begin
@@ -247,6 +254,7 @@
       vendor_q   <= 16'd0;
       ddi2_q     <= 32'd0;
       portsel_q  <= 2'd0;
+      gap_q      <= 2'd0;
       inten_q    <= 1'b0;
     end else if (write_accepted) begin
       case (word)
@@ -264,6 +272,7 @@
         WORD_DDI2:     ddi2_q          <= (ddi2_q & ~mask) | (apb_pwdata & mask);
         WORD_PORTSEL:  portsel_q       <= (portsel_q & ~mask[1:0]) | (apb_pwdata[1:0] & mask[1:0]);
         WORD_INTEN:    inten_q         <= (inten_q & ~mask[0]) | (apb_pwdata[0] & mask[0]);
+        WORD_DBGCTL:   gap_q           <= (gap_q & ~mask[1:0]) | (apb_pwdata[1:0] & mask[1:0]);
         default: ;
       endcase
     end
@@ -305,6 +314,7 @@
       IDX_DCCP_HIGH:   value = dccp_q[57:26];
       IDX_DDI1:        value = {vendor_q, 8'd0, protocol_q};
       IDX_DDI2:        value = ddi2_q;
+      IDX_DBGCTL:      value = {30'd0, gap_q};
       default:         value = {30'd0, portsel_q};
     endcase
     return value;
@@ -320,6 +330,7 @@
       WORD_PORTSC:   read_value = value_portsc;
       WORD_INTEN:    read_value = {31'd0, inten_q};
       WORD_DROPCNT:  read_value = {16'd0, st_dropcnt};
+      WORD_DBGCTL:   read_value = {30'd0, gap_q};
       default: begin
         if (software_owned) begin
           read_value = software_value(cross_index);
@@ -347,6 +358,7 @@
   logic [3:0]  replay_index_q;
   logic        send_replay;
   logic        send_access;
+  logic        send_dbgctl;
 
   // A write is busy until a status word carries its echo
   assign busy        = write_req_q ^ st_echo;
@@ -355,6 +367,9 @@
   assign send_access = (write_waits || (wait_q && !sent_q)) && can_send && !replay_q;
   assign wait_done   = wait_q && (hold || (sent_q && !busy));
 
+  // A waiting access holds its address, so dbgctl_write still names it
+  assign send_dbgctl = send_replay && (replay_index_q == IDX_DBGCTL) && wait_q && dbgctl_write;
+
   always_ff @(posedge pclk) begin
     if (!presetn || hold) begin
       write_req_q <= 1'b0;
@@ -383,30 +398,47 @@
       wait_q <= 1'b0;
       sent_q <= 1'b0;
     end else begin
-      if (write_waits) begin
+      if (write_waits || dbgctl_waits) begin
         wait_q <= 1'b1;
       end
-      if (send_access) begin
+      if (send_access || send_dbgctl) begin
         sent_q <= 1'b1;
       end
     end
   end
 
   // Every software-owned register is sent again after rst_n alone, and after
-  // a write that completed while the engine was in reset
+  // a write that completed while the engine was in reset. DBGCTL is sent
+  // last, after PORTSEL, because DCCTRL and PORTSC lie between their indexes.
   always_ff @(posedge pclk) begin
     if (!presetn) begin
       replay_q       <= 1'b0;
       replay_index_q <= IDX_ERSTSZ;
     end else if (hold) begin
       replay_index_q <= IDX_ERSTSZ;
-      if (engine_up_q || (write_accepted && software_owned)) begin
+      if (engine_up_q || (write_accepted && (software_owned || dbgctl_write))) begin
         replay_q <= 1'b1;
       end
-    end else if (send_replay) begin
-      replay_index_q <= replay_index_q + 4'd1;
-      if (replay_index_q == IDX_PORTSEL) begin
-        replay_q <= 1'b0;
+    end else begin
+      if (send_replay) begin
+        if (replay_index_q == IDX_PORTSEL) begin
+          replay_index_q <= IDX_DBGCTL;
+        end else begin
+          replay_index_q <= replay_index_q + 4'd1;
+        end
+        if (replay_index_q == IDX_DBGCTL) begin
+          replay_q <= 1'b0;
+        end
+      end
+
+      // A DBGCTL write is sent as a replay step, so the access path to the
+      // write channel stays as it was. A replay under way sends the new value
+      // at its end, and a step that is sending the old value is repeated.
+      if (dbgctl_waits) begin
+        replay_q <= 1'b1;
+        if (!replay_q || (replay_index_q == IDX_DBGCTL)) begin
+          replay_index_q <= IDX_DBGCTL;
+        end
       end
     end
   end
@@ -458,7 +490,7 @@
       error_q    <= 1'b0;
       irq_q      <= 1'b0;
     end else begin
-      response_q <= setup && !write_waits;
+      response_q <= setup && !write_waits && !dbgctl_waits;
       error_q    <= setup && (!in_range || (apb_pwrite && write_error));
       irq_q      <= inten_q && st_pending;
     end
diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -28,6 +28,7 @@
   output logic [31:0]  cfg_ddi1,
   output logic [31:0]  cfg_ddi2,
   output logic [1:0]   cfg_portsel,
+  output logic [1:0]   cfg_gap,
   output logic         doorbell_out,
   output logic         doorbell_in,
   output logic         clear_hot,
@@ -66,6 +67,7 @@
   localparam logic [3:0] IDX_PORTSEL     = 4'd9;
   localparam logic [3:0] IDX_DCCTRL      = 4'd10;
   localparam logic [3:0] IDX_PORTSC      = 4'd11;
+  localparam logic [3:0] IDX_DBGCTL      = 4'd12;
 
   // ==========================================================================
   // rst_n launched into pclk
@@ -150,6 +152,7 @@
   logic [15:0] vendor_q;
   logic [31:0] ddi2_q;
   logic [1:0]  portsel_q;
+  logic [1:0]  gap_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n || hold) begin
@@ -162,6 +165,7 @@
       vendor_q   <= 16'd0;
       ddi2_q     <= 32'd0;
       portsel_q  <= 2'd0;
+      gap_q      <= 2'd0;
     end else if (apply) begin
       case (index)
         IDX_ERSTSZ:      erstsz_q         <= (erstsz_q & ~mask[15:0]) | (data[15:0] & mask[15:0]);
@@ -178,6 +182,7 @@
         IDX_DDI2:        ddi2_q           <= (ddi2_q & ~mask) | (data & mask);
         IDX_PORTSEL:     portsel_q        <= (portsel_q & ~mask[1:0]) | (data[1:0] & mask[1:0]);
         IDX_DCCTRL:      dce_q            <= (dce_q & ~mask[31]) | (data[31] & mask[31]);
+        IDX_DBGCTL:      gap_q            <= (gap_q & ~mask[1:0]) | (data[1:0] & mask[1:0]);
         default: ;
       endcase
     end
@@ -191,6 +196,7 @@
   assign cfg_ddi1    = {vendor_q, 8'd0, protocol_q};
   assign cfg_ddi2    = ddi2_q;
   assign cfg_portsel = portsel_q;
+  assign cfg_gap     = gap_q;
 
   // ==========================================================================
   // RW1C pulses
diff -ru a/rtl/host_req_pipe.sv b/rtl/host_req_pipe.sv
--- a/rtl/host_req_pipe.sv
+++ b/rtl/host_req_pipe.sv
@@ -31,7 +31,10 @@
   input  logic [7:0]   dbg_req_len,
   input  logic [7:0]   dbg_req_tag,
   input  logic [127:0] dbg_req_data,
-  output logic         dbg_req_take
+  output logic         dbg_req_take,
+
+  // debug share, DBGCTL.GAP
+  input  logic [1:0]   debug_gap
 );
 
   localparam logic [3:0] DEBUG_CREDITS = 4'd8;
@@ -71,6 +74,8 @@
   logic [3:0] debug_credits;
   logic [3:0] debug_credits_next;
   logic [1:0] debug_history;
+  logic [4:0] debug_spacing;
+  logic       spacing_clear;
   logic       insert_allowed;
 
   // Every term is a register, so the merge select stays short
@@ -78,8 +83,11 @@
 
   assign debug_credits_next = debug_credits + {3'b000, debug_credit_in} - {3'b000, dbg_req_take};
 
-  // insert_allowed holds for the next edge: a credit is left and no debug
-  // request entered the merge register at this edge or the two before it
+  assign spacing_clear = ~(|debug_spacing[4:2]);
+
+  // insert_allowed holds for the next edge: a credit is left, no debug
+  // request entered the merge register at this edge or the two before it,
+  // and the spacing count of DBGCTL.GAP has run out
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       debug_credit_in <= 1'b0;
@@ -90,7 +98,22 @@
       debug_credit_in <= fab_req_dbg_credit;
       debug_credits   <= debug_credits_next;
       debug_history   <= {debug_history[0], dbg_req_take};
-      insert_allowed  <= (debug_credits_next != 4'd0) & ~dbg_req_take & ~(|debug_history);
+      insert_allowed  <= (debug_credits_next != 4'd0) & ~dbg_req_take & ~(|debug_history) & spacing_clear;
+    end
+  end
+
+  // Spacing count: a request leaving the history loads 4 x 2^GAP - 1, or 0
+  // at GAP = 0, where the history alone holds the spacing. The count stops
+  // at 3 and only bits 4:2 reach insert_allowed, which keeps its term to a
+  // three-input NOR. GAP is taken at the load, and a change never shortens
+  // a spacing already under way.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      debug_spacing <= 5'd0;
+    end else if (debug_history[1]) begin
+      debug_spacing <= {&debug_gap, debug_gap[1], |debug_gap, |debug_gap, |debug_gap};
+    end else if (!spacing_clear) begin
+      debug_spacing <= debug_spacing - 5'd1;
     end
   end
 
diff -ru a/rtl/orillia_dbc.sv b/rtl/orillia_dbc.sv
--- a/rtl/orillia_dbc.sv
+++ b/rtl/orillia_dbc.sv
@@ -146,6 +146,7 @@
   logic [59:0]    cfg_erdp;
   logic [59:0]    cfg_erstba;
   logic [15:0]    cfg_erstsz;
+  logic [1:0]     cfg_gap;
   logic [1:0]     cfg_portsel;
   logic           clear_csc;
   logic           clear_drc;
@@ -301,7 +302,8 @@
     .dbg_req_len        (dbg_req_len),
     .dbg_req_tag        (dbg_req_tag),
     .dbg_req_data       (dbg_req_data),
-    .dbg_req_take       (dbg_req_take)
+    .dbg_req_take       (dbg_req_take),
+    .debug_gap          (cfg_gap)
   );
 
   host_cpl_pipe u_cpl (
@@ -694,6 +696,7 @@
     .cfg_ddi1            (cfg_ddi1),
     .cfg_ddi2            (cfg_ddi2),
     .cfg_portsel         (cfg_portsel),
+    .cfg_gap             (cfg_gap),
     .doorbell_out        (doorbell_out),
     .doorbell_in         (doorbell_in),
     .clear_hot           (clear_hot),
