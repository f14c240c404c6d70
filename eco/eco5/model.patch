# ----------------------------------------------------------------------------
# model.patch : reference model of release 2.4's mends
# ----------------------------------------------------------------------------
--- a/model/orillia_dbc_model_pkg.sv
+++ b/model/orillia_dbc_model_pkg.sv
@@ -626,27 +626,33 @@
   // ==========================================================================
 
   // event_trbs is the most event TRBs (IOC, or the TD's last TRB) that end
-  // in one packet of the TD
+  // in one packet of the TD, and discarded the packets that a failed read
+  // discards
   class in_prediction;
     bytes_t      packets[$];
+    bytes_t      discarded[$];
     event_expect events[$];
     int          event_trbs;
   endclass
 
   // Packet in which a TRB ends: the one holding its last byte, or the one
-  // holding the byte before a zero-length TRB. With closing set, the last TRB
-  // of a TD whose length is a multiple of 1024 ends in the zero-length packet
-  // that closes the TD. A TRB of another type ends in the packet open at it.
+  // holding the byte before a zero-length TRB. A zero-length TRB that opens
+  // the TD ends in packet -1, the last packet of the TDs before it. With
+  // closing set, the last TRB of a TD whose length is a multiple of 1024 ends
+  // in the zero-length packet that closes the TD. A TRB of another type ends
+  // in the packet open at it.
   function automatic int in_end_packet(td_item td, int t, int position, bit closing);
     int total;
     total = 0;
     foreach (td.trbs[k]) total += td.trbs[k].length;
     if (closing && t == td.trbs.size() - 1 && total % BULK_PACKET == 0) return total / BULK_PACKET;
     if (td.trbs[t].trb_type != TRB_NORMAL) return position / BULK_PACKET;
-    return (position == 0) ? 0 : (position - 1) / BULK_PACKET;
+    return (position == 0) ? -1 : (position - 1) / BULK_PACKET;
   endfunction
 
-  function automatic int in_event_trbs(td_item td, bit closing);
+  // Most event TRBs that end in one packet of the TD, counting the packets
+  // before sent_limit alone when it is not negative
+  function automatic int in_event_trbs(td_item td, bit closing, int sent_limit = -1);
     int count[int];
     int most;
     int position;
@@ -656,6 +662,7 @@
       int packet;
       position += td.trbs[t].length;
       packet = in_end_packet(td, t, position, closing);
+      if (sent_limit >= 0 && packet >= sent_limit) continue;
       if (td.trbs[t].ioc || t == td.trbs.size() - 1) begin
         count[packet] = count.exists(packet) ? count[packet] + 1 : 1;
         if (count[packet] > most) most = count[packet];
@@ -705,44 +712,27 @@
     return result;
   endfunction
 
-  // A failed read in a TD of one packet: the packet is discarded with the
-  // events of its TRBs, and the last TRB gets code 2 with residual 0
-  function automatic in_prediction predict_in_failed(td_item td, longint packet_base);
-    in_prediction result;
-    event_expect  failed;
-    result = new;
-    failed = new;
-    failed.trb_addr       = td.trbs[td.trbs.size() - 1].trb_addr;
-    failed.residual       = 0;
-    failed.code           = CC_DATA_BUFFER;
-    failed.endpoint       = 1;
-    failed.check_residual = 1;
-    failed.need_packets   = packet_base;
-    failed.final_event    = 1;
-    failed.td             = td;
-    result.events.push_back(failed);
-    result.event_trbs = 0;
-    return result;
-  endfunction
-
-  // A failed read in packet failed of the TD, after the packets before it
-  // have been sent: those packets and the events of their TRBs stand, the
-  // rest is discarded, and the last TRB gets code 2 with residual 0
-  function automatic in_prediction predict_in_failed_after(td_item td, bytes_t data, longint packet_base, int failed);
+  // A failed read in packet failed of the TD. The packets before it are sent
+  // first with the events that they complete, then the last TRB gets code 2
+  // with residual 0. The failed packet and every later one are discarded
+  // with the events of their TRBs, and discarded holds their bytes.
+  function automatic in_prediction predict_in_failed(td_item td, bytes_t data, longint packet_base, int failed);
     in_prediction result;
     event_expect  last;
     int           position;
     result = new;
-    for (int start = 0; start < failed * BULK_PACKET; start += BULK_PACKET) begin
+    for (int start = 0; start <= data.size(); start += BULK_PACKET) begin
       bytes_t packet;
+      if (start == data.size() && data.size() % BULK_PACKET != 0) break;
       for (int i = start; i < data.size() && i < start + BULK_PACKET; i++) packet.push_back(data[i]);
-      result.packets.push_back(packet);
+      if (start < failed * BULK_PACKET) result.packets.push_back(packet);
+      else                              result.discarded.push_back(packet);
     end
 
     position = 0;
     foreach (td.trbs[t]) begin
       position += td.trbs[t].length;
-      if (td.trbs[t].ioc && in_end_packet(td, t, position, 1) < failed) begin
+      if (td.trbs[t].ioc && t != td.trbs.size() - 1 && in_end_packet(td, t, position, 1) < failed) begin
         event_expect done;
         done = new;
         done.trb_addr       = td.trbs[t].trb_addr;
@@ -765,7 +755,7 @@
     last.final_event    = 1;
     last.td             = td;
     result.events.push_back(last);
-    result.event_trbs = in_event_trbs(td, 1);
+    result.event_trbs = in_event_trbs(td, 1, failed);
     return result;
   endfunction
 
@@ -976,13 +966,16 @@
     bytes_t        care;
   endclass
 
-  // State the control endpoint changes, as software can read it in DCCTRL
+  // State the control endpoint changes, as software can read it in DCCTRL,
+  // and the port's PED (interface sections 5.3 and 6.8)
   class device_state;
     bit       dcr;
     bit       drc;
     bit       hot;
     bit       hit;
     bit [6:0] address;
+    bit       attached;
+    bit       ped;
 
     function void bus_reset();
       dcr     = 0;
@@ -990,6 +983,39 @@
       hit     = 0;
       address = 0;
     endfunction
+
+    // PED is set when a bus reset ends with the device attached
+    function void bus_reset_end();
+      ped = attached;
+    endfunction
+
+    function void connect();
+      attached = 1;
+    endfunction
+
+    // A disconnect clears PED, DCR and the address, and keeps DRC, HOT and
+    // HIT until the next bus reset
+    function void disconnect();
+      attached = 0;
+      ped      = 0;
+      dcr      = 0;
+      address  = 0;
+    endfunction
+
+    // A disable clears PED, and an enable starts with PED = 0
+    function void port_disable();
+      ped = 0;
+    endfunction
+
+    // Bulk data moves in either direction only while PED and DCR are both 1,
+    // and rx_ready[1] also needs HOT = 0 (interface sections 6.5 and 6.6)
+    function bit bulk_moves();
+      return ped && dcr;
+    endfunction
+
+    function bit bulk_receive();
+      return ped && dcr && !hot;
+    endfunction
   endclass
 
   // care is the mask of compared bits in each byte
@@ -1099,6 +1125,12 @@
     end else if (request_type == 8'h82 && request == 8'h00 && value == 0 && (index == 16'h01 || index == 16'h81)) begin
       e.kind = CONTROL_DATA;
       push_bytes(e, '{((index == 16'h01) ? state.hot : state.hit) ? 8'h01 : 8'h00, 8'h00}, 8'hFF);
+    end else if (request_type == 8'h81 && request == 8'h00 && value == 0 && index == 0 && state.dcr) begin
+      e.kind = CONTROL_DATA;
+      push_bytes(e, '{8'h00, 8'h00}, 8'hFF);
+    end else if (request_type == 8'h81 && request == 8'h0A && value == 0 && index == 0 && state.dcr) begin
+      e.kind = CONTROL_DATA;
+      push_bytes(e, '{8'h00}, 8'hFF);
     end else if (request_type == 8'h02 && (request == 8'h03 || request == 8'h01) && value == 0 && length == 0
                  && (index == 16'h01 || index == 16'h81)) begin
       e.kind = CONTROL_STATUS;
