# ----------------------------------------------------------------------------
# model.patch : reference model of release 2.5, ISP at a TRB end
# ----------------------------------------------------------------------------
--- a/model/orillia_dbc_model_pkg.sv
+++ b/model/orillia_dbc_model_pkg.sv
@@ -544,79 +544,110 @@
     event_expect     events[$];
   endclass
 
+  // Success event of a TRB that the engine completes or passes
+  function automatic event_expect out_success(trb_item trb, td_item td, longint need_bytes);
+    event_expect done;
+    done = new;
+    done.trb_addr       = trb.trb_addr;
+    done.residual       = 0;
+    done.code           = CC_SUCCESS;
+    done.endpoint       = 0;
+    done.check_residual = 1;
+    done.need_bytes     = need_bytes;
+    done.td             = td;
+    return done;
+  endfunction
+
+  // The engine reaches the zero-length TRBs that follow, up to the TD's last
+  // TRB, and each completes with its event when it has IOC
+  function automatic int out_reach(td_item td, int trb_index, out_prediction result, longint need_bytes);
+    while (trb_index < td.trbs.size() - 1 && td.trbs[trb_index].length == 0) begin
+      if (td.trbs[trb_index].ioc) result.events.push_back(out_success(td.trbs[trb_index], td, need_bytes));
+      trb_index++;
+    end
+    return trb_index;
+  endfunction
+
   function automatic out_prediction predict_out(td_item td, bytes_t packets[$], longint stream_base);
     out_prediction result;
+    int            last;
     int            trb_index;
     int            offset;
     int            room;
     bit            ended;
-    int            written[$];
     result = new;
-    trb_index = 0;
-    offset    = 0;
-    room      = 0;
-    ended     = 0;
-    foreach (td.trbs[t]) begin
-      room += td.trbs[t].length;
-      written.push_back(0);
-    end
+    last   = td.trbs.size() - 1;
+    offset = 0;
+    room   = 0;
+    ended  = 0;
+    foreach (td.trbs[t]) room += td.trbs[t].length;
+    trb_index = out_reach(td, 0, result, stream_base);
 
     foreach (packets[p]) begin
-      int length;
-      int fit;
+      int          length;
+      int          fit;
+      longint      need;
+      trb_item     ending;
+      event_expect last_event;
       if (ended) break;
       length = packets[p].size();
       fit    = (length < room) ? length : room;
       for (int i = 0; i < fit; i++) begin
-        while (offset == td.trbs[trb_index].length) begin
-          trb_index++;
-          offset = 0;
-        end
         result.addr_stream.push_back(td.trbs[trb_index].buffer + offset);
         result.data_stream.push_back(packets[p][i]);
         offset++;
-        written[trb_index]++;
         room--;
 
-        // A filled TRB that the TD goes on past
-        if (offset == td.trbs[trb_index].length && td.trbs[trb_index].ioc && room != 0
-            && !(i == fit - 1 && (length > fit || length < BULK_PACKET))) begin
-          event_expect done;
-          done = new;
-          done.trb_addr       = td.trbs[trb_index].trb_addr;
-          done.residual       = 0;
-          done.code           = CC_SUCCESS;
-          done.endpoint       = 0;
-          done.check_residual = 1;
-          done.need_bytes     = stream_base + result.addr_stream.size();
-          done.td             = td;
-          result.events.push_back(done);
+        // A filled TRB that the packet goes on past
+        if (offset == td.trbs[trb_index].length && i != fit - 1) begin
+          need = stream_base + result.addr_stream.size();
+          if (td.trbs[trb_index].ioc) result.events.push_back(out_success(td.trbs[trb_index], td, need));
+          offset    = 0;
+          trb_index = out_reach(td, trb_index + 1, result, need);
         end
       end
+      need   = stream_base + result.addr_stream.size();
+      ending = td.trbs[trb_index];
 
-      // A short packet, a packet that fills the TD exactly, or babble ends it
-      if (length > fit || length < BULK_PACKET || room == 0) begin
-        event_expect last_event;
-        trb_item     ending;
-        ended = 1;
-        ending = td.trbs[trb_index];
-        last_event = new;
-        last_event.trb_addr       = ending.trb_addr;
-        last_event.endpoint       = 0;
-        last_event.check_residual = 1;
-        last_event.need_bytes     = stream_base + result.addr_stream.size();
-        last_event.final_event    = 1;
-        last_event.td             = td;
-        if (length > fit) begin
-          last_event.residual = 0;
-          last_event.code     = CC_BABBLE;
-        end else begin
-          last_event.residual = ending.length - written[trb_index];
-          last_event.code     = (last_event.residual != 0) ? CC_SHORT_PACKET : CC_SUCCESS;
+      // A full packet that ends at a TRB end. The TD goes on, or ends at its
+      // last TRB once the zero-length TRBs after the data have completed.
+      if (length == fit && length == BULK_PACKET) begin
+        if (offset == ending.length) begin
+          if (ending.ioc) result.events.push_back(out_success(ending, td, need));
+          if (room == 0) begin
+            ended = 1;
+            if (trb_index < last) begin
+              trb_index = out_reach(td, trb_index + 1, result, need);
+              if (td.trbs[last].ioc) result.events.push_back(out_success(td.trbs[last], td, need));
+            end
+            if (result.events.size() != 0 && result.events[$].trb_addr == td.trbs[last].trb_addr)
+              result.events[$].final_event = 1;
+          end else begin
+            offset    = 0;
+            trb_index = out_reach(td, trb_index + 1, result, need);
+          end
         end
-        if (length > fit || ending.ioc || (ending.isp && last_event.residual != 0))
-          result.events.push_back(last_event);
+        continue;
+      end
+
+      // A short packet or babble ends the TD where the data ended. A zero-length
+      // packet ends it in the first TRB with room, or in the last.
+      ended = 1;
+      last_event = new;
+      last_event.trb_addr       = ending.trb_addr;
+      last_event.endpoint       = 0;
+      last_event.check_residual = 1;
+      last_event.need_bytes     = need;
+      last_event.final_event    = 1;
+      last_event.td             = td;
+      if (length > fit) begin
+        last_event.residual = 0;
+        last_event.code     = CC_BABBLE;
+      end else begin
+        last_event.residual = ending.length - offset;
+        last_event.code     = (last_event.residual != 0) ? CC_SHORT_PACKET : CC_SUCCESS;
       end
+      if (length > fit || ending.ioc || ending.isp) result.events.push_back(last_event);
     end
     return result;
   endfunction
