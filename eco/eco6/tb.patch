# ----------------------------------------------------------------------------
# tb.patch : testbench of release 2.5, short packets at a TRB end
# ----------------------------------------------------------------------------
--- a/tb/tb_software.svh
+++ b/tb/tb_software.svh
@@ -75,6 +75,7 @@
 bit              in_watch_on         = 0;
 bit              in_watch_figures    = 0;
 longint          in_events_taken     = 0;
+longint          out_events_taken    = 0;
 int              in_event_mismatches = 0;
 
 // IN TDs that a failed read ends. The TD's packets start at first, sent of
@@ -223,6 +224,7 @@
     event_expect want;
     endpoint = trb[116:112];
     transfer_events++;
+    if (endpoint == 0) out_events_taken++;
     if (endpoint > 1 || expected_events[endpoint].size() == 0) begin
       if (endpoint == 1) in_event_mismatches++;
       fail($sformatf("unexpected Transfer event: %s", event_text(trb)));
@@ -537,9 +539,10 @@
 
 // An OUT TD and the packets that the debug host sends into it. The TRB where
 // the data ends has IOC and ISP set, or both drawn at random, or neither, so
-// that a TD can end with no event at all.
+// that a TD can end with no event at all. Flags given in isps and iocs
+// replace all of these.
 function automatic void out_td_build(int lengths[$], bytes_t packets[$], int offsets[$], bit queue, int port,
-                                     end_flags_t end_flags = END_EVENT);
+                                     end_flags_t end_flags = END_EVENT, bit isps[$] = {}, bit iocs[$] = {});
   td_item        td;
   out_prediction prediction;
   int            total;
@@ -579,6 +582,8 @@
       trb.isp = (end_flags == END_EVENT);
       trb.ioc = (end_flags == END_EVENT);
     end
+    if (isps.size() > i) trb.isp = isps[i];
+    if (iocs.size() > i) trb.ioc = iocs[i];
     td.trbs.push_back(trb);
   end
   foreach (td.trbs[i]) begin
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -394,10 +394,205 @@
 // out_align: OUT data at every buffer offset, short packets and babble
 // ============================================================================
 
+// OUT events that the case under way expects, and the count at its start
+longint out_case_events = 0;
+longint out_case_taken  = 0;
+
+task automatic out_case_begin(string name);
+  software_drain(50000, {name, ": before"});
+  case_begin(name);
+  out_case_events = 0;
+  out_case_taken  = out_events_taken;
+endtask
+
+// The case's events have come in order, and no other OUT event
+task automatic out_case_end();
+  software_drain(20000, case_name);
+  wait_clk(100);
+  check(out_events_taken - out_case_taken == out_case_events,
+        $sformatf("%0d OUT events, expected %0d", out_events_taken - out_case_taken, out_case_events));
+  case_end();
+endtask
+
+// An OUT TD with the flags given, one doorbell, and its packets. The model
+// must expect exactly the events listed, each as a TRB index, a code and a
+// residual.
+task automatic out_flags_td(string what, int lengths[$], bit isps[$], bit iocs[$], int sizes[$],
+                            int event_trbs[$], int event_codes[$], int event_residuals[$]);
+  bytes_t packets[$];
+  int     first;
+  int     count;
+
+  foreach (sizes[i]) packets.push_back(random_bytes(sizes[i]));
+  ring_wait(0, lengths.size());
+  first = expected_events[0].size();
+  out_td_build(lengths, packets, '{}, 1, active_port, END_EVENT, isps, iocs);
+  count = expected_events[0].size() - first;
+  check(count == event_trbs.size(), $sformatf("%s: the model expects %0d events, the case %0d", what, count,
+                                              event_trbs.size()));
+  for (int e = 0; e < count && e < event_trbs.size(); e++) begin
+    event_expect want;
+    want = expected_events[0][first + e];
+    check(want.trb_addr == want.td.trbs[event_trbs[e]].trb_addr && want.code == event_codes[e]
+          && want.residual == event_residuals[e],
+          $sformatf("%s: the model expects pointer %h code %0d residual %0d, the case TRB %0d code %0d residual %0d",
+                    what, want.trb_addr, want.code, want.residual, event_trbs[e], event_codes[e], event_residuals[e]));
+  end
+  out_case_events += event_trbs.size();
+  doorbell(0);
+endtask
+
+// A TD of one TRB and a short packet inside it, after the TD under test
+task automatic out_next_td(string what);
+  int length;
+  int size;
+  length = $urandom_range(300, 41);
+  size   = $urandom_range(40, 1);
+  out_flags_td({what, ", next TD"}, '{length}, '{1}, '{1}, '{size}, '{0}, '{CC_SHORT_PACKET}, '{length - size});
+endtask
+
+// A short packet that ends exactly at the end of the first TRB, which has
+// ISP alone. The TRB gets its event, and the next packet goes to the next TD.
+task automatic isp_short_first_trb_end();
+  string name;
+  name = "isp_short_first_trb_end";
+  out_case_begin(name);
+  out_flags_td(name, '{16, 353}, '{1, 1}, '{0, 1}, '{16}, '{0}, '{CC_SUCCESS}, '{0});
+  out_next_td(name);
+  out_case_end();
+endtask
+
+// Three TRBs with ISP and IOC on the last, and a short packet that fills the
+// first two. The largest short packet is among the draws.
+task automatic isp_short_middle_trb_end();
+  string name;
+  name = "isp_short_middle_trb_end";
+  out_case_begin(name);
+  for (int k = 0; k < 3; k++) begin
+    int first;
+    int second;
+    first  = (k == 2) ? $urandom_range(1022, 1) : $urandom_range(600, 1);
+    second = (k == 2) ? 1023 - first : $urandom_range(1023 - first, 1);
+    out_flags_td($sformatf("%s, TRBs of %0d and %0d bytes", name, first, second), '{first, second, $urandom_range(400, 1)},
+                 '{1, 1, 1}, '{0, 0, 1}, '{first + second}, '{1}, '{CC_SUCCESS}, '{0});
+  end
+  out_next_td(name);
+  out_case_end();
+endtask
+
+// The TD ending at its middle TRB among TDs of other endings and one IN TD,
+// each rung as soon as it is written. A TD whose data ends in a TRB with
+// neither flag gives no event.
+task automatic isp_short_mixed_traffic();
+  string name;
+  name = "isp_short_mixed_traffic";
+  out_case_begin(name);
+  out_flags_td(name, '{12, 32, 2}, '{1, 1, 1}, '{0, 0, 1}, '{44}, '{1}, '{CC_SUCCESS}, '{0});
+  out_flags_td({name, ", full and short packet"}, '{1024, 300}, '{1, 1}, '{0, 1}, '{1024, 120}, '{1},
+               '{CC_SHORT_PACKET}, '{180});
+  in_transfer('{$urandom_range(1500, 1)});
+  out_flags_td({name, ", last TRB filled"}, '{50, 70}, '{1, 1}, '{0, 0}, '{120}, '{1}, '{CC_SUCCESS}, '{0});
+  out_flags_td({name, ", IOC alone"}, '{200}, '{0}, '{1}, '{77}, '{0}, '{CC_SHORT_PACKET}, '{123});
+  out_flags_td({name, ", no flag"}, '{30, 40}, '{0, 1}, '{0, 0}, '{30}, '{}, '{}, '{});
+  out_flags_td({name, ", one TRB filled"}, '{100}, '{1}, '{1}, '{100}, '{0}, '{CC_SUCCESS}, '{0});
+  out_case_end();
+endtask
+
+// Data ending where only a zero-length TRB follows, by a short packet: the
+// zero-length TRB gets no event although it has IOC
+task automatic isp_short_before_zero_length();
+  string name;
+  name = "isp_short_before_zero_length";
+  out_case_begin(name);
+  out_flags_td(name, '{16, 0}, '{1, 1}, '{0, 1}, '{16}, '{0}, '{CC_SUCCESS}, '{0});
+  out_next_td(name);
+  out_case_end();
+endtask
+
+// A short packet that fills the TD's last TRB, which has ISP and no IOC
+task automatic isp_short_fills_last_trb();
+  string name;
+  name = "isp_short_fills_last_trb";
+  out_case_begin(name);
+  out_flags_td(name, '{50, 70}, '{1, 1}, '{0, 0}, '{120}, '{1}, '{CC_SUCCESS}, '{0});
+  out_flags_td({name, ", one TRB"}, '{300}, '{1}, '{0}, '{300}, '{0}, '{CC_SUCCESS}, '{0});
+  out_next_td(name);
+  out_case_end();
+endtask
+
+// A zero-length packet into TDs of zero-length TRBs alone ends them in their
+// last TRB with residual 0, and ISP gives that TRB its event
+task automatic isp_zero_length_packet();
+  string name;
+  name = "isp_zero_length_packet";
+  out_case_begin(name);
+  out_flags_td(name, '{0}, '{1}, '{0}, '{0}, '{0}, '{CC_SUCCESS}, '{0});
+  out_flags_td({name, ", two TRBs"}, '{0, 0}, '{1, 1}, '{0, 0}, '{0}, '{1}, '{CC_SUCCESS}, '{0});
+  out_next_td(name);
+  out_case_end();
+endtask
+
+// Full packets that end at a TRB end, as releases before 2.5 already did.
+// The zero-length TRB after the data completes with its IOC event and the
+// TD ends without another packet. ISP gives no event to a TD that a full
+// packet fills, and a zero-length packet after a full one ends the TD in
+// the next TRB.
+task automatic full_packet_at_trb_end();
+  string name;
+  name = "full_packet_at_trb_end";
+  out_case_begin(name);
+  out_flags_td(name, '{1024, 0}, '{1, 1}, '{0, 1}, '{1024}, '{1}, '{CC_SUCCESS}, '{0});
+  out_flags_td({name, ", one TRB filled"}, '{1024}, '{1}, '{0}, '{1024}, '{}, '{}, '{});
+  out_flags_td({name, ", zero-length packet"}, '{1024, 100}, '{1, 1}, '{0, 0}, '{1024, 0}, '{1},
+               '{CC_SHORT_PACKET}, '{100});
+  out_next_td(name);
+  out_case_end();
+endtask
+
+// Short packets that end inside a TRB with ISP, in the first TRB and in the
+// second
+task automatic short_packet_inside_trb();
+  string name;
+  name = "short_packet_inside_trb";
+  out_case_begin(name);
+  out_flags_td(name, '{100, 300}, '{1, 1}, '{0, 0}, '{150}, '{1}, '{CC_SHORT_PACKET}, '{250});
+  out_flags_td({name, ", first TRB"}, '{200, 100}, '{1, 1}, '{0, 1}, '{150}, '{0}, '{CC_SHORT_PACKET}, '{50});
+  out_case_end();
+endtask
+
+// Zero-length IOC TRBs that the engine reaches complete with their events:
+// one that opens a TD, one between TRBs that a packet runs across, and two
+// after a full packet that ends at a TRB end, before the TD's last TRB
+task automatic zero_length_trbs_reached();
+  string name;
+  name = "zero_length_trbs_reached";
+  out_case_begin(name);
+  out_flags_td(name, '{0, 100}, '{1, 1}, '{1, 1}, '{40}, '{0, 1}, '{CC_SUCCESS, CC_SHORT_PACKET}, '{0, 60});
+  out_flags_td({name, ", between TRBs"}, '{100, 0, 200}, '{1, 1, 1}, '{0, 1, 1}, '{150}, '{1, 2},
+               '{CC_SUCCESS, CC_SHORT_PACKET}, '{0, 150});
+  out_flags_td({name, ", after a full packet"}, '{1024, 0, 0, 300}, '{1, 0, 0, 1}, '{0, 1, 1, 1}, '{1024, 50},
+               '{1, 2, 3}, '{CC_SUCCESS, CC_SUCCESS, CC_SHORT_PACKET}, '{0, 0, 250});
+  out_next_td(name);
+  out_case_end();
+endtask
+
+task automatic out_isp_cases();
+  isp_short_first_trb_end();
+  isp_short_middle_trb_end();
+  isp_short_mixed_traffic();
+  isp_short_before_zero_length();
+  isp_short_fills_last_trb();
+  isp_zero_length_packet();
+  full_packet_at_trb_end();
+  short_packet_inside_trb();
+  zero_length_trbs_reached();
+endtask
+
 task automatic run_out_align();
   host_enable = 1;
   host_rate   = 30;
   software_start(0);
+  out_isp_cases();
 
   // Every start offset, one TRB, a full and a short packet
   for (int offset = 0; offset < 16; offset++) begin
@@ -448,7 +643,9 @@
   out_transfer('{0}, '{0});
 
   // Short packets ending TRBs with ISP and IOC drawn at random, so that some
-  // TDs end with no event and others with an event for ISP alone
+  // TDs end with no event and others with an event for ISP alone. Every
+  // fourth packet ends exactly at the end of the first TRB, which a draw
+  // alone would seldom give.
   for (int k = 0; k < 24; k++) begin
     int lengths[$];
     int sizes[$];
@@ -458,6 +655,7 @@
     total = 0;
     foreach (lengths[i]) total += lengths[i];
     sizes.push_back($urandom_range(total - 1 < 1 ? 1 : total - 1, 0));
+    if (k % 3 == 2) sizes[0] = lengths[0];
     out_transfer(lengths, sizes, '{}, 1, END_RANDOM);
   end
   out_transfer('{200}, '{10});
