# ----------------------------------------------------------------------------
# model.patch : reference model of release 2.3, IN events and their bound
# ----------------------------------------------------------------------------
--- a/model/orillia_dbc_model_pkg.sv
+++ b/model/orillia_dbc_model_pkg.sv
@@ -625,11 +625,45 @@
   // IN transfer prediction (interface section 6.6)
   // ==========================================================================
 
+  // event_trbs is the most event TRBs (IOC, or the TD's last TRB) that end
+  // in one packet of the TD
   class in_prediction;
     bytes_t      packets[$];
     event_expect events[$];
+    int          event_trbs;
   endclass
 
+  // Packet in which a TRB ends: the one holding its last byte, or the one
+  // holding the byte before a zero-length TRB. With closing set, the last TRB
+  // of a TD whose length is a multiple of 1024 ends in the zero-length packet
+  // that closes the TD. A TRB of another type ends in the packet open at it.
+  function automatic int in_end_packet(td_item td, int t, int position, bit closing);
+    int total;
+    total = 0;
+    foreach (td.trbs[k]) total += td.trbs[k].length;
+    if (closing && t == td.trbs.size() - 1 && total % BULK_PACKET == 0) return total / BULK_PACKET;
+    if (td.trbs[t].trb_type != TRB_NORMAL) return position / BULK_PACKET;
+    return (position == 0) ? 0 : (position - 1) / BULK_PACKET;
+  endfunction
+
+  function automatic int in_event_trbs(td_item td, bit closing);
+    int count[int];
+    int most;
+    int position;
+    most     = 0;
+    position = 0;
+    foreach (td.trbs[t]) begin
+      int packet;
+      position += td.trbs[t].length;
+      packet = in_end_packet(td, t, position, closing);
+      if (td.trbs[t].ioc || t == td.trbs.size() - 1) begin
+        count[packet] = count.exists(packet) ? count[packet] + 1 : 1;
+        if (count[packet] > most) most = count[packet];
+      end
+    end
+    return most;
+  endfunction
+
   // data holds the TD's bytes in order, read from memory when the TD was built
   function automatic in_prediction predict_in(td_item td, bytes_t data, longint packet_base);
     in_prediction result;
@@ -648,11 +682,11 @@
       result.packets.push_back(empty);
     end
 
+    // Success events in ring order, each after the packets of its data. The
+    // last TRB's event also waits for a closing zero-length packet.
     position = 0;
     foreach (td.trbs[t]) begin
-      int last_byte_packet;
       position += td.trbs[t].length;
-      last_byte_packet = (position == 0) ? 0 : (position - 1) / BULK_PACKET;
       if (td.trbs[t].ioc) begin
         event_expect done;
         done = new;
@@ -661,15 +695,238 @@
         done.code           = CC_SUCCESS;
         done.endpoint       = 1;
         done.check_residual = 1;
-        done.need_packets   = packet_base + last_byte_packet + 1;
+        done.need_packets   = packet_base + in_end_packet(td, t, position, 1) + 1;
         done.final_event    = (t == td.trbs.size() - 1);
         done.td             = td;
         result.events.push_back(done);
       end
     end
+    result.event_trbs = in_event_trbs(td, 1);
     return result;
   endfunction
 
+  // A failed read in a TD of one packet: the packet is discarded with the
+  // events of its TRBs, and the last TRB gets code 2 with residual 0
+  function automatic in_prediction predict_in_failed(td_item td, longint packet_base);
+    in_prediction result;
+    event_expect  failed;
+    result = new;
+    failed = new;
+    failed.trb_addr       = td.trbs[td.trbs.size() - 1].trb_addr;
+    failed.residual       = 0;
+    failed.code           = CC_DATA_BUFFER;
+    failed.endpoint       = 1;
+    failed.check_residual = 1;
+    failed.need_packets   = packet_base;
+    failed.final_event    = 1;
+    failed.td             = td;
+    result.events.push_back(failed);
+    result.event_trbs = 0;
+    return result;
+  endfunction
+
+  // A failed read in packet failed of the TD, after the packets before it
+  // have been sent: those packets and the events of their TRBs stand, the
+  // rest is discarded, and the last TRB gets code 2 with residual 0
+  function automatic in_prediction predict_in_failed_after(td_item td, bytes_t data, longint packet_base, int failed);
+    in_prediction result;
+    event_expect  last;
+    int           position;
+    result = new;
+    for (int start = 0; start < failed * BULK_PACKET; start += BULK_PACKET) begin
+      bytes_t packet;
+      for (int i = start; i < data.size() && i < start + BULK_PACKET; i++) packet.push_back(data[i]);
+      result.packets.push_back(packet);
+    end
+
+    position = 0;
+    foreach (td.trbs[t]) begin
+      position += td.trbs[t].length;
+      if (td.trbs[t].ioc && in_end_packet(td, t, position, 1) < failed) begin
+        event_expect done;
+        done = new;
+        done.trb_addr       = td.trbs[t].trb_addr;
+        done.residual       = 0;
+        done.code           = CC_SUCCESS;
+        done.endpoint       = 1;
+        done.check_residual = 1;
+        done.need_packets   = packet_base + in_end_packet(td, t, position, 1) + 1;
+        done.td             = td;
+        result.events.push_back(done);
+      end
+    end
+    last = new;
+    last.trb_addr       = td.trbs[td.trbs.size() - 1].trb_addr;
+    last.residual       = 0;
+    last.code           = CC_DATA_BUFFER;
+    last.endpoint       = 1;
+    last.check_residual = 1;
+    last.need_packets   = packet_base + failed;
+    last.final_event    = 1;
+    last.td             = td;
+    result.events.push_back(last);
+    result.event_trbs = in_event_trbs(td, 1);
+    return result;
+  endfunction
+
+  // The TD's last TRB is of a type other than Normal or Link. The packet open
+  // at it is closed with the data before it and sent unless empty, the
+  // events of the TRBs before it follow, and the TRB gets code 5.
+  function automatic in_prediction predict_in_trb_error(td_item td, bytes_t data, longint packet_base);
+    in_prediction result;
+    event_expect  error;
+    int           position;
+    int           last;
+    result = new;
+    last   = td.trbs.size() - 1;
+    for (int start = 0; start < data.size(); start += BULK_PACKET) begin
+      bytes_t packet;
+      for (int i = start; i < data.size() && i < start + BULK_PACKET; i++) packet.push_back(data[i]);
+      result.packets.push_back(packet);
+    end
+
+    position = 0;
+    for (int t = 0; t < last; t++) begin
+      position += td.trbs[t].length;
+      if (td.trbs[t].ioc) begin
+        event_expect done;
+        done = new;
+        done.trb_addr       = td.trbs[t].trb_addr;
+        done.residual       = 0;
+        done.code           = CC_SUCCESS;
+        done.endpoint       = 1;
+        done.check_residual = 1;
+        done.need_packets   = packet_base + in_end_packet(td, t, position, 0) + 1;
+        done.td             = td;
+        result.events.push_back(done);
+      end
+    end
+    error = new;
+    error.trb_addr       = td.trbs[last].trb_addr;
+    error.code           = CC_TRB_ERROR;
+    error.endpoint       = 1;
+    error.check_residual = 0;
+    error.need_packets   = packet_base + result.packets.size();
+    error.final_event    = 1;
+    error.td             = td;
+    result.events.push_back(error);
+
+    // The TRB of the other type needs an event in the open packet as well
+    result.event_trbs = in_event_trbs(td, 0);
+    return result;
+  endfunction
+
+  // ==========================================================================
+  // IN TDs open past the bound (interface section 6.6)
+  // ==========================================================================
+
+  // B = (2 x S + 4 x K + 8) x (L + 64 x 2^GAP) counted cycles from the point at
+  // which a TD becomes current
+  function automatic longint in_td_bound(int slots, int packets, int round_trip, int gap);
+    return longint'(2 * slots + 4 * packets + 8) * longint'(round_trip + 64 * (1 << gap));
+  endfunction
+
+  // A TD as the bound sees it. It ends once the IN events expected up to
+  // and including its own have been taken and its packets sent.
+  class in_td_watch;
+    string  name;
+    int     slots;
+    int     packets;
+    int     event_trbs;
+    longint events_end;
+    longint packets_end;
+    bit     rung;
+    int     round_trip;
+    longint counted;
+    bit     open;
+  endclass
+
+  // IN TDs in ring order, not yet ended. Only the first one is current,
+  // once rung. L is the longest read round trip seen while a TD waits.
+  class in_open_model;
+    in_td_watch tds[$];
+    int         opened;
+    int         completed;
+    int         stopped;
+    int         event_trbs_most;
+    longint     nearest_counted;
+    longint     nearest_bound;
+    longint     longest_counted;
+    longint     longest_bound;
+
+    function new();
+      opened          = 0;
+      completed       = 0;
+      stopped         = 0;
+      event_trbs_most = 0;
+      nearest_counted = 0;
+      nearest_bound   = 1;
+      longest_counted = 0;
+      longest_bound   = 0;
+    endfunction
+
+    function void add(in_td_watch td);
+      td.rung       = 0;
+      td.round_trip = 0;
+      td.counted    = 0;
+      td.open       = 0;
+      tds.push_back(td);
+    endfunction
+
+    // A doorbell of the IN ring rings every TD written before it
+    function void ring();
+      foreach (tds[i]) tds[i].rung = 1;
+    endfunction
+
+    // A disable or rst_n ends every TD as the specification gives
+    function void stop_all();
+      stopped += tds.size();
+      tds.delete();
+    endfunction
+
+    function bit busy();
+      return tds.size() != 0;
+    endfunction
+
+    function bit head_open();
+      return tds.size() != 0 && tds[0].open;
+    endfunction
+
+    // One clk cycle. counting tells whether the cycle counts toward the
+    // bound. Returns a message when the current TD becomes open.
+    function string cycle(bit counting, int round_trip, int gap, longint events_taken, longint packets_done);
+      longint bound;
+      foreach (tds[i]) if (tds[i].rung && round_trip > tds[i].round_trip) tds[i].round_trip = round_trip;
+      while (tds.size() != 0 && events_taken >= tds[0].events_end && packets_done >= tds[0].packets_end) begin
+        if (!tds[0].open) begin
+          completed++;
+          if (tds[0].event_trbs > event_trbs_most) event_trbs_most = tds[0].event_trbs;
+
+          // The completed TD that came nearest its bound
+          bound = in_td_bound(tds[0].slots, tds[0].packets, tds[0].round_trip, gap);
+          if (tds[0].counted * nearest_bound > nearest_counted * bound) begin
+            nearest_counted = tds[0].counted;
+            nearest_bound   = bound;
+          end
+          if (tds[0].counted > longest_counted) begin
+            longest_counted = tds[0].counted;
+            longest_bound   = bound;
+          end
+        end
+        void'(tds.pop_front());
+      end
+      if (tds.size() == 0 || !tds[0].rung || tds[0].open || !counting) return "";
+      tds[0].counted++;
+      bound = in_td_bound(tds[0].slots, tds[0].packets, tds[0].round_trip, gap);
+      if (tds[0].counted <= bound) return "";
+      tds[0].open = 1;
+      opened++;
+      return $sformatf("IN TD open: %s (%0d slots, %0d packets, %0d event TRBs in one packet) has not ended after B = %0d counted cycles (L %0d, GAP %0d), %0d of its events and %0d of its packets still due",
+                       tds[0].name, tds[0].slots, tds[0].packets, tds[0].event_trbs, bound, tds[0].round_trip, gap,
+                       tds[0].events_end - events_taken, tds[0].packets_end - packets_done);
+    endfunction
+  endclass
+
   // ==========================================================================
   // Event ring position
   // ==========================================================================
