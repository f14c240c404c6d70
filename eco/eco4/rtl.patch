# ----------------------------------------------------------------------------
# rtl.patch : IN events beyond eight records, by a second ring walk
# ----------------------------------------------------------------------------

diff -ru a/rtl/in_transfer.sv b/rtl/in_transfer.sv
--- a/rtl/in_transfer.sv
+++ b/rtl/in_transfer.sv
@@ -21,8 +21,16 @@
   input  logic         trb_ioc,
   input  logic         trb_normal,
   input  logic [59:0]  trb_pointer,
+  input  logic         trb_cycle,
   output logic         trb_take,
 
+  // second walk of the ring
+  input  logic         walker_idle,
+  output logic         walker_hold,
+  output logic         walker_load,
+  output logic [59:0]  load_pointer,
+  output logic         load_cycle,
+
   // READ_IN commands
   output logic         read_req,
   output logic [63:0]  read_addr,
@@ -51,6 +59,15 @@
   localparam logic [3:0] CODE_BUFFER_ERROR = 4'd2;
   localparam logic [3:0] CODE_TRB_ERROR    = 4'd5;
 
+  // Bit 2 marks the modes in which the data walk stands still
+  typedef enum logic [2:0] {
+    WALK_NORMAL   = 3'b000,
+    WALK_OVERFLOW = 3'b001,
+    WALK_WAIT     = 3'b100,
+    WALK_REWIND   = 3'b101,
+    WALK_EVENTS   = 3'b110
+  } walk_mode_t;
+
   // ----------------------------------------------------------------------------
   // State
   // ----------------------------------------------------------------------------
@@ -95,6 +112,16 @@
   logic [2:0]  record_head;
   logic [2:0]  record_tail;
 
+  // second walk, for TRBs that finished without a record
+  walk_mode_t  walk_mode;
+  logic        overflow_armed;
+  logic [59:0] resume_pointer;
+  logic        resume_cycle;
+  logic [59:0] last_pointer;
+  logic        overflow_dropped;
+  logic        walk_seen;
+  logic        walk_last;
+
   // ----------------------------------------------------------------------------
   // Packet assembly decode
   // ----------------------------------------------------------------------------
@@ -122,6 +149,10 @@
   logic [4:0]  push_target;
   logic        push_ready;
   logic        push_fail;
+  logic        data_walk;
+  logic        finish_bare;
+  logic        close_error;
+  logic        walk_take;
 
   assign open_slot     = packet_seq[2:0];
   assign slots_used    = packet_seq - free_seq;
@@ -130,21 +161,33 @@
   assign position_full = packet_pos[10];
   assign position_zero = packet_pos == 11'd0;
   assign trb_empty     = trb_left == 17'd0;
-  assign step_ok       = running && !piece_pending && !error_wait && !position_full;
+  assign data_walk     = !walk_mode[2];
+  assign step_ok       = running && !piece_pending && !error_wait && !position_full && data_walk;
   assign needs_record  = ioc || !chain;
   assign packet_room   = 11'd1024 - packet_pos;
 
   assign do_close_full = running && !piece_pending && position_full;
   assign take_error    = step_ok && !trb_loaded && trb_valid && !trb_normal && !record_full;
   assign take_normal   = step_ok && !trb_loaded && trb_valid && trb_normal;
-  assign trb_take      = take_error || take_normal;
+  assign trb_take      = take_error || take_normal || walk_take;
   assign do_piece      = step_ok && trb_loaded && !trb_empty && slot_ok && (slot_reads[open_slot] != 4'd15);
   assign do_finish     = step_ok && trb_loaded && trb_empty && !(needs_record && record_full) &&
                          (chain || slot_ok);
   assign do_read       = read_req && read_grant;
 
+  // A TRB that needs a record while all eight wait for the open packet
+  // finishes without one, and the second walk writes its event
+  assign finish_bare   = step_ok && trb_loaded && trb_empty && needs_record && record_full && overflow_armed &&
+                         (chain || slot_ok);
+
+  // A TRB error behind eight records for the open packet, or inside an
+  // overflow, closes the packet first and is taken at position zero
+  assign close_error   = step_ok && !trb_loaded && trb_valid && !trb_normal && !position_zero &&
+                         record_full && overflow_armed;
+
   // A TD end closes the open packet, which is a zero-length packet when empty
-  assign close      = do_close_full || (do_finish && !chain) || (take_error && !position_zero);
+  assign close      = do_close_full || (do_finish && !chain) || (take_error && !position_zero) ||
+                      (finish_bare && !chain) || close_error;
   assign close_end  = !do_close_full;
 
   assign push        = take_error || (do_finish && needs_record);
@@ -207,6 +250,28 @@
   end
 
   // ----------------------------------------------------------------------------
+  // Second walk decode
+  // ----------------------------------------------------------------------------
+  logic        wait_done;
+  logic        walk_event;
+  logic [3:0]  walk_code;
+
+  // The second walk starts once the packet and every record before it are out
+  assign wait_done   = (record_valid == 8'd0) && (free_seq == packet_seq) && !event_valid;
+
+  // A TRB is taken one cycle after it is offered, when its pointer compare
+  // is registered. The last TRB, still loaded in the data walk, gets its
+  // event from its own record.
+  assign walk_event  = (overflow_dropped ? !trb_chain : trb_ioc) && !(walk_last && trb_loaded);
+  assign walk_take   = running && (walk_mode == WALK_EVENTS) && trb_valid && walk_seen &&
+                       !(walk_event && event_valid);
+  assign walk_code   = overflow_dropped ? CODE_BUFFER_ERROR : CODE_SUCCESS;
+
+  assign walker_hold  = (walk_mode == WALK_WAIT) || (walk_mode == WALK_REWIND);
+  assign load_pointer = resume_pointer;
+  assign load_cycle   = resume_cycle;
+
+  // ----------------------------------------------------------------------------
   // Command fields
   // ----------------------------------------------------------------------------
   assign read_req    = piece_pending && running && !read_taken;
@@ -241,7 +306,7 @@
         trb_loaded <= 1'b1;
       end
 
-      if (do_finish) begin
+      if (do_finish || finish_bare) begin
         trb_loaded <= 1'b0;
       end
 
@@ -462,6 +527,10 @@
       if (pop && head_event) begin
         event_valid <= 1'b1;
       end
+
+      if (walk_take && walk_event) begin
+        event_valid <= 1'b1;
+      end
     end
   end
 
@@ -469,7 +538,93 @@
     if (pop && head_event) begin
       event_pointer <= record_pointer[record_head];
       event_code    <= head_code;
+    end else if (walk_take && walk_event) begin
+      event_pointer <= trb_pointer;
+      event_code    <= walk_code;
     end
   end
 
+  // ----------------------------------------------------------------------------
+  // Second walk
+  // ----------------------------------------------------------------------------
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      walk_mode      <= WALK_NORMAL;
+      overflow_armed <= 1'b0;
+      walker_load    <= 1'b0;
+      walk_seen      <= 1'b0;
+    end else if (start) begin
+      walk_mode      <= WALK_NORMAL;
+      overflow_armed <= 1'b0;
+      walker_load    <= 1'b0;
+      walk_seen      <= 1'b0;
+    end else begin
+      // Registered a cycle late, and cleared at once when the packet closes
+      overflow_armed <= record_full && !record_ready[record_head] &&
+                        (record_target[record_head] == packet_seq) && !close;
+
+      walker_load <= running && (walk_mode == WALK_REWIND) && walker_idle && !walker_load;
+      walk_seen   <= (walk_mode == WALK_EVENTS) && trb_valid && !trb_take;
+
+      case (walk_mode)
+        WALK_NORMAL: begin
+          if (finish_bare) begin
+            walk_mode <= chain ? WALK_OVERFLOW : WALK_WAIT;
+          end
+        end
+
+        WALK_OVERFLOW: begin
+          if (close) begin
+            walk_mode <= WALK_WAIT;
+          end
+        end
+
+        WALK_WAIT: begin
+          if (wait_done) begin
+            walk_mode <= WALK_REWIND;
+          end
+        end
+
+        // The walker restarts with an empty cache once its prefetch is idle
+        WALK_REWIND: begin
+          if (walker_load) begin
+            walk_mode <= WALK_EVENTS;
+          end
+        end
+
+        WALK_EVENTS: begin
+          if (walk_take && walk_last) begin
+            walk_mode <= WALK_NORMAL;
+          end
+        end
+
+        default: begin
+          walk_mode <= WALK_NORMAL;
+        end
+      endcase
+    end
+  end
+
+  // Resume at the first TRB without a record, end at the last one taken
+  always_ff @(posedge clk) begin
+    if (walk_mode == WALK_NORMAL) begin
+      resume_pointer <= trb_addr;
+    end
+
+    if ((walk_mode == WALK_NORMAL) && !trb_loaded) begin
+      resume_cycle <= trb_cycle;
+    end
+
+    if (!walk_mode[2] && trb_loaded) begin
+      last_pointer <= trb_addr;
+    end
+
+    // The last packet freed before the second walk is the open one
+    if (free_now) begin
+      overflow_dropped <= free_drop;
+    end
+
+    walk_last <= trb_pointer == last_pointer;
+  end
+
 endmodule
diff -ru a/rtl/ring_mgr.sv b/rtl/ring_mgr.sv
--- a/rtl/ring_mgr.sv
+++ b/rtl/ring_mgr.sv
@@ -167,8 +167,17 @@
   logic         in_trb_ioc;
   logic         in_trb_normal;
   logic [59:0]  in_trb_pointer;
+  logic         in_trb_cycle;
   logic         in_trb_take;
 
+  logic         in_walker_hold;
+  logic         in_walker_idle;
+  logic         in_walker_rewind;
+  logic [59:0]  in_resume_pointer;
+  logic         in_resume_cycle;
+  logic [59:0]  in_load_pointer;
+  logic         in_load_cycle;
+
   logic         out_write_req;
   logic [63:0]  out_write_addr;
   logic [10:0]  out_write_len;
@@ -234,9 +243,13 @@
   assign idle_now = dma_idle && port_idle && !unfenced && !cmd_valid && (holdoff == 2'd0);
 
   assign out_walker_load = beat_ok && (engine_state == ENGINE_READ_OUT);
-  assign in_walker_load  = beat_ok && (engine_state == ENGINE_READ_IN);
+  assign in_walker_load  = (beat_ok && (engine_state == ENGINE_READ_IN)) || in_walker_rewind;
   assign event_load      = beat_ok && (engine_state == ENGINE_READ_ERST);
 
+  // The second walk of the IN ring restarts the walker at a saved TRB
+  assign in_load_pointer = in_walker_rewind ? in_resume_pointer : rsp_data[127:68];
+  assign in_load_cycle   = in_walker_rewind ? in_resume_cycle : rsp_data[64];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       engine_state   <= ENGINE_OFF;
@@ -635,6 +648,11 @@
     .load_cycle    (rsp_data[64]),
     .running       (running),
     .doorbell      (doorbell_out && cfg_dce),
+    .hold          (1'b0),
+    // The OUT ring has no second walk
+    /* verilator lint_off PINCONNECTEMPTY */
+    .fetch_idle    (),
+    /* verilator lint_on PINCONNECTEMPTY */
     .fetch_req     (out_fetch_req),
     .fetch_pointer (out_fetch_pointer),
     .fetch_count   (out_fetch_count),
@@ -658,6 +676,9 @@
     .trb_ioc       (out_trb_ioc),
     .trb_normal    (out_trb_normal),
     .trb_pointer   (out_trb_pointer),
+    /* verilator lint_off PINCONNECTEMPTY */
+    .trb_cycle     (),
+    /* verilator lint_on PINCONNECTEMPTY */
     .trb_take      (out_trb_take)
   );
 
@@ -665,10 +686,12 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .load          (in_walker_load),
-    .load_pointer  (rsp_data[127:68]),
-    .load_cycle    (rsp_data[64]),
+    .load_pointer  (in_load_pointer),
+    .load_cycle    (in_load_cycle),
     .running       (running),
     .doorbell      (doorbell_in && cfg_dce),
+    .hold          (in_walker_hold),
+    .fetch_idle    (in_walker_idle),
     .fetch_req     (in_fetch_req),
     .fetch_pointer (in_fetch_pointer),
     .fetch_count   (in_fetch_count),
@@ -695,6 +718,7 @@
     .trb_ioc       (in_trb_ioc),
     .trb_normal    (in_trb_normal),
     .trb_pointer   (in_trb_pointer),
+    .trb_cycle     (in_trb_cycle),
     .trb_take      (in_trb_take)
   );
 
@@ -751,7 +775,13 @@
     .trb_ioc       (in_trb_ioc),
     .trb_normal    (in_trb_normal),
     .trb_pointer   (in_trb_pointer),
+    .trb_cycle     (in_trb_cycle),
     .trb_take      (in_trb_take),
+    .walker_idle   (in_walker_idle),
+    .walker_hold   (in_walker_hold),
+    .walker_load   (in_walker_rewind),
+    .load_pointer  (in_resume_pointer),
+    .load_cycle    (in_resume_cycle),
     .read_req      (in_read_req),
     .read_addr     (in_read_addr),
     .read_len      (in_read_len),
diff -ru a/rtl/ring_walker.sv b/rtl/ring_walker.sv
--- a/rtl/ring_walker.sv
+++ b/rtl/ring_walker.sv
@@ -11,6 +11,8 @@
   input  logic         load_cycle,
   input  logic         running,
   input  logic         doorbell,
+  input  logic         hold,
+  output logic         fetch_idle,
 
   // TRB prefetch
   output logic         fetch_req,
@@ -45,6 +47,7 @@
   output logic         trb_ioc,
   output logic         trb_normal,
   output logic [59:0]  trb_pointer,
+  output logic         trb_cycle,
   input  logic         trb_take
 );
 
@@ -99,6 +102,9 @@
 
   assign fetch_req    = running && !fetch_busy && !fetch_stopped && room;
 
+  // Hold clears the registered room, so no read starts and none is in flight
+  assign fetch_idle   = !fetch_busy && !room;
+
   // Read, register, then decode, so the macro output drives no wide enables
   assign scan_start   = running && !read_pending && !decode_pending && !trb_valid && (scan_slot != valid_slot);
   assign cache_ren    = scan_start;
@@ -147,7 +153,7 @@
       cut_link      <= 1'b0;
     end else begin
       // Room is registered; it is cleared for a cycle whenever the window moves
-      room <= (room_needed <= 8'd64) && !fetch_grant && !landed;
+      room <= (room_needed <= 8'd64) && !fetch_grant && !landed && !hold;
 
       // A doorbell after the read was issued means an unowned TRB may be stale
       if (doorbell) begin
@@ -286,6 +292,7 @@
       trb_isp      <= cache_rdata[98];
       trb_chain    <= cache_rdata[100];
       trb_ioc      <= cache_rdata[101];
+      trb_cycle    <= cache_rdata[96];
       trb_normal   <= trb_type == TYPE_NORMAL;
       scan_is_link <= trb_type == TYPE_LINK;
     end
