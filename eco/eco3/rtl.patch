# ----------------------------------------------------------------------------
# rtl.patch : DBGCTL.PAUSE, held one register ahead of insert_allowed
# ----------------------------------------------------------------------------

diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -221,6 +221,7 @@
   logic [31:0] ddi2_q;
   logic [1:0]  portsel_q;
   logic [1:0]  gap_q;
+  logic        pause_q;
 
   assign portsel_refused    = (word == WORD_PORTSEL) && dce_q;
   assign sets_dce_or_clears = ((word == WORD_DCCTRL) && ((apb_pstrb[3] && apb_pwdata[31]) ||
@@ -255,6 +256,7 @@
       ddi2_q     <= 32'd0;
       portsel_q  <= 2'd0;
       gap_q      <= 2'd0;
+      pause_q    <= 1'b0;
       inten_q    <= 1'b0;
     end else if (write_accepted) begin
       case (word)
@@ -272,7 +274,10 @@
         WORD_DDI2:     ddi2_q          <= (ddi2_q & ~mask) | (apb_pwdata & mask);
         WORD_PORTSEL:  portsel_q       <= (portsel_q & ~mask[1:0]) | (apb_pwdata[1:0] & mask[1:0]);
         WORD_INTEN:    inten_q         <= (inten_q & ~mask[0]) | (apb_pwdata[0] & mask[0]);
-        WORD_DBGCTL:   gap_q           <= (gap_q & ~mask[1:0]) | (apb_pwdata[1:0] & mask[1:0]);
+        WORD_DBGCTL: begin
+          gap_q   <= (gap_q & ~mask[1:0]) | (apb_pwdata[1:0] & mask[1:0]);
+          pause_q <= (pause_q & ~mask[2]) | (apb_pwdata[2] & mask[2]);
+        end
         default: ;
       endcase
     end
@@ -314,7 +319,7 @@
       IDX_DCCP_HIGH:   value = dccp_q[57:26];
       IDX_DDI1:        value = {vendor_q, 8'd0, protocol_q};
       IDX_DDI2:        value = ddi2_q;
-      IDX_DBGCTL:      value = {30'd0, gap_q};
+      IDX_DBGCTL:      value = {29'd0, pause_q, gap_q};
       default:         value = {30'd0, portsel_q};
     endcase
     return value;
@@ -330,7 +335,7 @@
       WORD_PORTSC:   read_value = value_portsc;
       WORD_INTEN:    read_value = {31'd0, inten_q};
       WORD_DROPCNT:  read_value = {16'd0, st_dropcnt};
-      WORD_DBGCTL:   read_value = {30'd0, gap_q};
+      WORD_DBGCTL:   read_value = {29'd0, pause_q, gap_q};
       default: begin
         if (software_owned) begin
           read_value = software_value(cross_index);
diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -29,6 +29,7 @@
   output logic [31:0]  cfg_ddi2,
   output logic [1:0]   cfg_portsel,
   output logic [1:0]   cfg_gap,
+  output logic         cfg_pause,
   output logic         doorbell_out,
   output logic         doorbell_in,
   output logic         clear_hot,
@@ -153,6 +154,7 @@
   logic [31:0] ddi2_q;
   logic [1:0]  portsel_q;
   logic [1:0]  gap_q;
+  logic        pause_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n || hold) begin
@@ -166,6 +168,7 @@
       ddi2_q     <= 32'd0;
       portsel_q  <= 2'd0;
       gap_q      <= 2'd0;
+      pause_q    <= 1'b0;
     end else if (apply) begin
       case (index)
         IDX_ERSTSZ:      erstsz_q         <= (erstsz_q & ~mask[15:0]) | (data[15:0] & mask[15:0]);
@@ -182,7 +185,10 @@
         IDX_DDI2:        ddi2_q           <= (ddi2_q & ~mask) | (data & mask);
         IDX_PORTSEL:     portsel_q        <= (portsel_q & ~mask[1:0]) | (data[1:0] & mask[1:0]);
         IDX_DCCTRL:      dce_q            <= (dce_q & ~mask[31]) | (data[31] & mask[31]);
-        IDX_DBGCTL:      gap_q            <= (gap_q & ~mask[1:0]) | (data[1:0] & mask[1:0]);
+        IDX_DBGCTL: begin
+          gap_q   <= (gap_q & ~mask[1:0]) | (data[1:0] & mask[1:0]);
+          pause_q <= (pause_q & ~mask[2]) | (data[2] & mask[2]);
+        end
         default: ;
       endcase
     end
@@ -197,6 +203,7 @@
   assign cfg_ddi2    = ddi2_q;
   assign cfg_portsel = portsel_q;
   assign cfg_gap     = gap_q;
+  assign cfg_pause   = pause_q;
 
   // ==========================================================================
   // RW1C pulses
diff -ru a/rtl/host_req_pipe.sv b/rtl/host_req_pipe.sv
--- a/rtl/host_req_pipe.sv
+++ b/rtl/host_req_pipe.sv
@@ -33,8 +33,9 @@
   input  logic [127:0] dbg_req_data,
   output logic         dbg_req_take,
 
-  // debug share, DBGCTL.GAP
-  input  logic [1:0]   debug_gap
+  // debug share and pause, DBGCTL.GAP and DBGCTL.PAUSE
+  input  logic [1:0]   debug_gap,
+  input  logic         debug_pause
 );
 
   localparam logic [3:0] DEBUG_CREDITS = 4'd8;
@@ -87,7 +88,12 @@
 
   // insert_allowed holds for the next edge: a credit is left, no debug
   // request entered the merge register at this edge or the two before it,
-  // and the spacing count of DBGCTL.GAP has run out
+  // and the spacing count of DBGCTL.GAP has run out. While DBGCTL.PAUSE is
+  // set, the history's last bit is held at 1, as if a request left it in
+  // every cycle: no request is inserted, and the spacing count is loaded
+  // again, so the first request after a pause keeps the full GAP spacing.
+  // PAUSE enters one register ahead of insert_allowed, so that path and the
+  // merge select keep their timing.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       debug_credit_in <= 1'b0;
@@ -97,7 +103,7 @@
     end else begin
       debug_credit_in <= fab_req_dbg_credit;
       debug_credits   <= debug_credits_next;
-      debug_history   <= {debug_history[0], dbg_req_take};
+      debug_history   <= {debug_history[0] | debug_pause, dbg_req_take};
       insert_allowed  <= (debug_credits_next != 4'd0) & ~dbg_req_take & ~(|debug_history) & spacing_clear;
     end
   end
diff -ru a/rtl/orillia_dbc.sv b/rtl/orillia_dbc.sv
--- a/rtl/orillia_dbc.sv
+++ b/rtl/orillia_dbc.sv
@@ -147,6 +147,7 @@
   logic [59:0]    cfg_erstba;
   logic [15:0]    cfg_erstsz;
   logic [1:0]     cfg_gap;
+  logic           cfg_pause;
   logic [1:0]     cfg_portsel;
   logic           clear_csc;
   logic           clear_drc;
@@ -303,7 +304,8 @@
     .dbg_req_tag        (dbg_req_tag),
     .dbg_req_data       (dbg_req_data),
     .dbg_req_take       (dbg_req_take),
-    .debug_gap          (cfg_gap)
+    .debug_gap          (cfg_gap),
+    .debug_pause        (cfg_pause)
   );
 
   host_cpl_pipe u_cpl (
@@ -697,6 +699,7 @@
     .cfg_ddi2            (cfg_ddi2),
     .cfg_portsel         (cfg_portsel),
     .cfg_gap             (cfg_gap),
+    .cfg_pause           (cfg_pause),
     .doorbell_out        (doorbell_out),
     .doorbell_in         (doorbell_in),
     .clear_hot           (clear_hot),
