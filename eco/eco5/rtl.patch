# ----------------------------------------------------------------------------
# rtl.patch : failed IN reads, reconnect and interface requests
# ----------------------------------------------------------------------------

diff -ru a/rtl/control_endpoint.sv b/rtl/control_endpoint.sv
--- a/rtl/control_endpoint.sv
+++ b/rtl/control_endpoint.sv
@@ -124,6 +124,8 @@
   logic device_out;
   logic endpoint_in;
   logic endpoint_out;
+  logic interface_in;
+  logic interface_zero;
   logic halt_target;
   logic status_target;
   logic get_descriptor;
@@ -134,15 +136,20 @@
   logic set_config;
   logic get_config;
   logic get_status;
+  logic get_interface;
   logic halt_feature;
 
   assign device_in     = request_type == 8'h80;
   assign device_out    = request_type == 8'h00;
   assign endpoint_in   = request_type == 8'h82;
   assign endpoint_out  = request_type == 8'h02;
+  assign interface_in  = request_type == 8'h81;
   assign halt_target   = (index == 16'h0001) || (index == 16'h0081);
   assign status_target = (index[15:8] == 8'd0) && (index[6:1] == 6'd0);
 
+  // The one interface exists only while the device is configured
+  assign interface_zero = interface_in && (index == 16'h0000) && dcr_q;
+
   assign get_descriptor = device_in && (request == 8'd6);
   assign desc_device    = get_descriptor && (value[15:8] == 8'd1);
   assign desc_config    = get_descriptor && (value == 16'h0200);
@@ -150,7 +157,8 @@
   assign set_address    = device_out && (request == 8'd5);
   assign set_config     = device_out && (request == 8'd9) && (value[7:1] == 7'd0);
   assign get_config     = device_in && (request == 8'd8);
-  assign get_status     = (device_in || (endpoint_in && status_target)) && (request == 8'd0);
+  assign get_status     = (device_in || (endpoint_in && status_target) || interface_zero) && (request == 8'd0);
+  assign get_interface  = interface_zero && (request == 8'd10);
   assign halt_feature   = endpoint_out && ((request == 8'd1) || (request == 8'd3)) && (value == 16'd0) &&
                           halt_target;
 
@@ -179,7 +187,7 @@
       source_len = 8'd18;
     end else if (desc_config) begin
       source_len = 8'd44;
-    end else if (get_config) begin
+    end else if (get_config || get_interface) begin
       source_len = 8'd1;
     end else if (get_status) begin
       source_len = 8'd2;
@@ -230,15 +238,16 @@
   always_ff @(posedge clk) begin
     if (decoding) begin
       response_len_q <= truncated_len;
-      stall_q        <= !(desc_device || desc_config || get_config || get_status || set_address ||
-                          set_config || halt_feature);
+      stall_q        <= !(desc_device || desc_config || get_config || get_status || get_interface ||
+                          set_address || set_config || halt_feature);
       if (desc_device) begin
         kind_q <= KIND_DEVICE;
       end else if (desc_config) begin
         kind_q <= KIND_CONFIG;
       end else if (get_config) begin
         kind_q <= KIND_CONFIG_VALUE;
-      end else if (get_status) begin
+      end else if (get_status || get_interface) begin
+        // Interface 0's status and its alternate setting both read as zero
         kind_q <= KIND_STATUS;
       end else begin
         kind_q <= KIND_NONE;
@@ -294,11 +303,16 @@
   logic       host_set;
   logic       host_clear;
   logic       keep_state;
+  logic       keep_device;
 
   assign host_set   = decoding && halt_feature && (request == 8'd3);
   assign host_clear = decoding && halt_feature && (request == 8'd1);
   assign keep_state = cfg_dce && !bus_reset;
 
+  // A disconnect clears the configuration and the address as a bus reset
+  // does, and keeps the halts until the next bus reset
+  assign keep_device = keep_state && attached;
+
   // A halt set by the ring manager wins over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -308,13 +322,13 @@
       hit_q     <= 1'b0;
       devaddr_q <= 7'd0;
     end else begin
-      dcr_q <= keep_state && ((decoding && set_config) ? value[0] : dcr_q);
+      dcr_q <= keep_device && ((decoding && set_config) ? value[0] : dcr_q);
       drc_q <= cfg_dce && ((drc_q && !clear_drc) || (decoding && set_config));
       hot_q <= keep_state && ((hot_q && !clear_hot && !(host_clear && !index[7])) || halt_out_set ||
                               (host_set && !index[7]));
       hit_q <= keep_state && ((hit_q && !clear_hit && !(host_clear && index[7])) || halt_in_set ||
                               (host_set && index[7]));
-      if (!keep_state) begin
+      if (!keep_device) begin
         devaddr_q <= 7'd0;
       end else if (decoding && set_address) begin
         devaddr_q <= value[6:0];

diff -ru a/rtl/ep_port_mux.sv b/rtl/ep_port_mux.sv
--- a/rtl/ep_port_mux.sv
+++ b/rtl/ep_port_mux.sv
@@ -299,7 +299,7 @@
   assign used_now         = used_q + {3'd0, first_bulk_q};
   assign room_after_first = used_now < 4'd7;
   assign room             = first_bulk ? room_after_first : (used_now < 4'd8);
-  assign bulk_receive     = dcr && !hot && engine_running && !port_abort;
+  assign bulk_receive     = ped && dcr && !hot && engine_running && !port_abort;
   assign ready_next[0]    = open_control_next || (ccs && !port_abort);
   assign ready_next[1]    = open_bulk_next || (bulk_receive && room);
 
@@ -519,7 +519,7 @@
     .rst_n          (rst_n),
     .engine_running (engine_running),
     .port_abort     (port_abort),
-    .bulk_enable    (dcr && !hit && engine_running && !port_abort),
+    .bulk_enable    (ped && dcr && !hit && engine_running && !port_abort),
     .control_enable (ccs && !port_abort),
     .tx_ready       (tx_ready_q),
     .port_done      (done_q),

diff -ru a/rtl/in_transfer.sv b/rtl/in_transfer.sv
--- a/rtl/in_transfer.sv
+++ b/rtl/in_transfer.sv
@@ -85,6 +85,7 @@
   logic [10:0] packet_pos;
   logic        piece_pending;
   logic [10:0] piece;
+  logic        td_has_packet;
 
   // TX slots
   logic [7:0]  slot_error;
@@ -146,6 +147,7 @@
   logic        close;
   logic        close_end;
   logic        push;
+  logic        push_fresh;
   logic [4:0]  push_target;
   logic        push_ready;
   logic        push_fail;
@@ -193,6 +195,11 @@
   assign push        = take_error || (do_finish && needs_record);
   assign push_target = (position_zero && !(do_finish && !chain)) ? packet_seq - 5'd1 : packet_seq;
 
+  // A record made before the TD has a packet of its own follows the last
+  // packet of an earlier TD. It is ready at once and never fails with that
+  // packet, and the queue order keeps it behind that TD's events.
+  assign push_fresh  = position_zero && !td_has_packet && !(do_finish && !chain);
+
   // ----------------------------------------------------------------------------
   // Offer and release decode
   // ----------------------------------------------------------------------------
@@ -211,7 +218,9 @@
   assign offer_slot   = offer_seq[2:0];
   assign head_ready   = running && (offer_seq != packet_seq) && (slot_reads[offer_slot] == 4'd0);
   assign head_bad     = slot_error[offer_slot] || failing;
-  assign do_drop      = head_ready && head_bad;
+  // A failed slot is dropped, and HIT set, only once every packet before it
+  // has been sent, since HIT stops the packets that the port has queued
+  assign do_drop      = head_ready && head_bad && !free_pending;
   assign offer_ok     = head_ready && !head_bad && configured && port_attached && !ep_hit && (hit_wait == 2'd0);
   assign tx_accept    = tx_pkt_valid && tx_pkt_ready;
 
@@ -222,9 +231,9 @@
   assign free_now     = free_drop || free_sent;
 
   // A record can name the packet being released in this very cycle
-  assign push_ready = (push_target == packet_seq - 5'd1) &&
-                      ((free_seq == packet_seq) || (free_now && (free_seq == push_target)));
-  assign push_fail  = free_drop && (free_seq == push_target);
+  assign push_ready = push_fresh || ((push_target == packet_seq - 5'd1) &&
+                      ((free_seq == packet_seq) || (free_now && (free_seq == push_target))));
+  assign push_fail  = free_drop && (free_seq == push_target) && !push_fresh;
 
   // ----------------------------------------------------------------------------
   // Event decode
@@ -288,6 +297,7 @@
       error_wait    <= 1'b0;
       packet_seq    <= 5'd0;
       packet_pos    <= 11'd0;
+      td_has_packet <= 1'b0;
       piece_pending <= 1'b0;
       read_taken    <= 1'b0;
     end else if (start) begin
@@ -295,6 +305,7 @@
       error_wait    <= 1'b0;
       packet_seq    <= 5'd0;
       packet_pos    <= 11'd0;
+      td_has_packet <= 1'b0;
       piece_pending <= 1'b0;
       read_taken    <= 1'b0;
     end else begin
@@ -324,6 +335,13 @@
         packet_pos <= packet_pos + piece;
       end
 
+      // A TD end or a TRB error ends the TD, a packet closed inside it is its own
+      if (take_error || ((do_finish || finish_bare) && !chain)) begin
+        td_has_packet <= 1'b0;
+      end else if (do_close_full || close_error) begin
+        td_has_packet <= 1'b1;
+      end
+
       if (do_piece) begin
         piece_pending <= 1'b1;
       end
