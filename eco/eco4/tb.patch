# ----------------------------------------------------------------------------
# tb.patch : testbench of release 2.3, IN TDs with many events
# ----------------------------------------------------------------------------
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -40,6 +40,28 @@
   end
 end
 
+// IN TDs held to the specification's bound. A cycle counts while the port
+// is configured, the endpoint is neither halted nor paused, the event ring
+// has room and the debug host can take a packet. L is the age of the oldest
+// debug read at the fabric.
+always @(posedge clk) begin
+  if (in_watch_on && in_watch.busy()) begin
+    bit    counting;
+    int    round_trip;
+    string message;
+    round_trip = 0;
+    foreach (read_busy[t]) begin
+      if (read_busy[t] && edge_count + 1 - read_arrival[t] > round_trip) round_trip = int'(edge_count + 1 - read_arrival[t]);
+    end
+    counting = rst_n === 1'b1 && events_on && device.dcr && !device.hit && !regs.pause
+               && rp_connect[active_port] === 1'b1 && rp_bus_reset[active_port] !== 1'b1
+               && events_written - events_released < event_ring.size - 1
+               && (rp_tx_ready[active_port][1] === 1'b1 || tx_in_packet[active_port]);
+    message = in_watch.cycle(counting, round_trip, regs.gap, in_events_taken, in_packets_done);
+    if (message != "") fail(message);
+  end
+end
+
 class run_tasks extends software_tasks;
 
 function automatic int reset_cycles();
@@ -106,6 +128,14 @@
     $display("FIGURE host_latency_cycles %0d", host_path.worst_latency());
     $display("FIGURE host_latency_spread_cycles %0d", host_path.worst_spread());
   end
+  if (in_watch_figures) begin
+    $display("FIGURE in_tds_open %0d", in_watch.opened);
+    $display("FIGURE in_event_mismatches %0d", in_event_mismatches);
+    $display("FIGURE in_event_trbs_per_packet %0d", in_watch.event_trbs_most);
+    $display("NOTE %s: %0d IN TDs held to the bound completed, %0d open; nearest to its bound %0d of %0d counted cycles, longest %0d of %0d",
+             test_name, in_watch.completed, in_watch.opened, in_watch.nearest_counted, in_watch.nearest_bound,
+             in_watch.longest_counted, in_watch.longest_bound);
+  end
   $display("NOTE %s: %0d checks, %0d host requests, %0d debug requests (%0d reads, %0d writes), %0d events, %0d IN packets",
            test_name, check_count, host_requests_sent, debug_requests, debug_read_count, debug_write_count,
            transfer_events + psc_events, in_packets_done);
@@ -452,6 +482,254 @@
   software_drain(50000, {what, ": next lap"});
 endtask
 
+// ============================================================================
+// IN TDs with many event TRBs in one packet
+// ============================================================================
+
+// Longest wait for the TDs of one case, beyond the bound of every case
+localparam int WATCH_LIMIT = 400_000;
+
+// count TRBs of low to high bytes, IOC on every ioc_step-th TRB from the
+// first, and every zero_step-th TRB zero-length
+function automatic void many_trbs(output int lengths[$], output bit iocs[$], input int count, int low, int high,
+                                  int ioc_step, int zero_step);
+  lengths.delete();
+  iocs.delete();
+  for (int i = 0; i < count; i++) begin
+    lengths.push_back((zero_step != 0 && i % zero_step == zero_step - 1) ? 0 : $urandom_range(high, low));
+    iocs.push_back(i % ioc_step == 0);
+  end
+endfunction
+
+// An IN TD of chosen TRBs, rung at once unless ring is 0. The data reads of
+// TRB fail_trb fail with status 2 from byte fail_skip of its buffer on, and
+// with other_type a TRB of type 3 follows the Normal TRBs.
+task automatic in_event_td(string name, int lengths[$], bit iocs[$], int fail_trb = -1, bit other_type = 0,
+                           bit ring = 1, int fail_skip = 0);
+  td_item       td;
+  bytes_t       data;
+  in_prediction prediction;
+  longint       links;
+  int           count;
+  int           fail_position;
+
+  count = lengths.size() + other_type;
+  ring_wait(1, count);
+  td = new;
+  td.endpoint = 1;
+  links = ring_links[1];
+  foreach (lengths[i]) begin
+    trb_item trb;
+    bytes_t  part;
+    trb = new;
+    trb.buffer   = allocate(1, lengths[i], $urandom_range(15, 0));
+    trb.length   = lengths[i];
+    trb.trb_type = TRB_NORMAL;
+    trb.chain    = (i != count - 1);
+    trb.isp      = chance(50);
+    trb.ioc      = iocs[i];
+    part = random_bytes(lengths[i]);
+    memory_write_bytes(trb.buffer, part);
+    foreach (part[k]) data.push_back(part[k]);
+    td.trbs.push_back(trb);
+    if (i == fail_trb) begin
+      fail_position = data.size() - lengths[i] + fail_skip;
+      error_low.push_back(trb.buffer + fail_skip);
+      error_high.push_back(trb.buffer + lengths[i]);
+      error_status.push_back(2);
+    end
+  end
+  if (other_type) begin
+    trb_item trb;
+    trb = new;
+    trb.trb_type = 3;
+    trb.ioc      = 1;
+    td.trbs.push_back(trb);
+  end
+  foreach (td.trbs[i]) begin
+    td.trbs[i].trb_addr = ring_put(1, encode_trb(td.trbs[i].buffer, td.trbs[i].length, td.trbs[i].trb_type, 0, 0,
+                                                 td.trbs[i].isp, td.trbs[i].chain, td.trbs[i].ioc));
+  end
+
+  if (fail_trb >= 0 && fail_position >= BULK_PACKET)
+    prediction = predict_in_failed_after(td, data, in_packets_total, fail_position / BULK_PACKET);
+  else if (fail_trb >= 0) prediction = predict_in_failed(td, in_packets_total);
+  else if (other_type) prediction = predict_in_trb_error(td, data, in_packets_total);
+  else                 prediction = predict_in(td, data, in_packets_total);
+  if (fabric_trace) $display("TRACE %0d IN TD %s from packet %0d, TRBs from %h", edge_count, name, in_packets_total,
+                             td.trbs[0].trb_addr);
+  ring_account(1, count, prediction.events);
+  foreach (prediction.packets[i]) expected_in.push_back(prediction.packets[i]);
+  in_packets_total += prediction.packets.size();
+  foreach (prediction.events[i]) expected_events[1].push_back(prediction.events[i]);
+
+  // K counts the packets of the TD as written, a closing one included
+  in_watch_add(name, count + int'(ring_links[1] - links), data.size() / BULK_PACKET + 1, prediction.event_trbs);
+  if (ring) doorbell(1);
+endtask
+
+// Waits until every TD held to the bound has ended, or the current one is
+// open. An open TD is ended by a disable and a new enable, so that the next
+// case starts afresh.
+task automatic watch_settle(string what, output bit opened);
+  int waited;
+  waited = 0;
+  while (in_watch.busy() && !in_watch.head_open() && waited < WATCH_LIMIT) begin
+    @(posedge clk);
+    waited++;
+  end
+  opened = in_watch.head_open();
+  check(opened || !in_watch.busy(), $sformatf("%s: IN TDs neither ended nor open after %0d cycles", what, waited));
+  if (!opened) begin
+    software_drain(50000, what);
+    return;
+  end
+  $display("NOTE %s: IN TD open, ended by a disable", what);
+  fabric_hold_events = 0;
+  fabric_release_all();
+  software_disable();
+  wait_idle({what, ": IDLE after an open TD"}, 20000);
+  software_layout();
+  reg_write(REG_DCERDP, 32'(event_ring.base));
+  software_enable(active_port);
+  host_enumerate(active_port);
+endtask
+
+task automatic watch_done(string what);
+  bit opened;
+  watch_settle(what, opened);
+endtask
+
+// Waits until count events of IN TDs have been taken since taken_before, or
+// the current TD is open
+task automatic wait_in_events(longint taken_before, int count, string what);
+  int waited;
+  waited = 0;
+  while (in_events_taken - taken_before < count && !in_watch.head_open() && waited < WATCH_LIMIT) begin
+    @(posedge clk);
+    waited++;
+  end
+  check(in_events_taken - taken_before >= count || in_watch.head_open(),
+        $sformatf("%s: %0d IN events after %0d cycles, %0d expected", what, in_events_taken - taken_before, waited, count));
+endtask
+
+// Cases on the 32-slot ring, then on a ring of 400 segments of three Normal
+// TRBs and a Link TRB
+// The IN ring made of 400 segments of three Normal TRBs and a Link TRB at
+// an address, by a disable and a new enable
+task automatic segments_at(longint unsigned addr);
+  software_disable();
+  wait_idle("IDLE before the ring of short segments");
+  ring_segments[1] = 400;
+  ring_slots[1]    = 4;
+  segment_rings    = addr;
+  software_layout();
+  reg_write(REG_DCERDP, 32'(event_ring.base));
+  software_enable(0);
+  host_enumerate(0);
+endtask
+
+task automatic in_many_events();
+  int              lengths[$];
+  bit              iocs[$];
+  int              total;
+  longint unsigned rings_at;
+
+  software_drain(300000, "before the IN TDs with many events");
+  fabric_rtt        = 40;
+  fabric_rtt_jitter = 24;
+  in_watch_on       = 1;
+  in_watch_figures  = 1;
+
+  // Nine IOC TRBs in one packet across the Link TRB
+  while (ring_enqueue[1] != ring_slots[1] - 6) in_transfer('{$urandom_range(60, 1)});
+  many_trbs(lengths, iocs, 9, 1, 8, 1, 0);
+  in_event_td("nine IOC TRBs across the Link TRB", lengths, iocs);
+  in_transfer('{$urandom_range(900, 1)});
+  watch_done("nine IOC TRBs across the Link TRB");
+
+  // Nineteen TRBs with IOC on the last twelve, whose ninth event TRB lies in
+  // the last slot before the Link TRB, which toggles the cycle state. IN
+  // data reads are held until the prefetch has passed the Link TRB, so that
+  // the ring is read again from that slot across the Link TRB after the
+  // walk has gone on into the next lap.
+  while (ring_enqueue[1] != ring_slots[1] - 17) in_transfer('{$urandom_range(60, 1)});
+  software_drain(50000, "ring before the TRB before the Link TRB");
+  many_trbs(lengths, iocs, 19, 1, 8, 1, 0);
+  for (int i = 0; i < 7; i++) iocs[i] = 0;
+  fabric_hold_in_data = 1;
+  in_event_td("ninth event TRB before the Link TRB", lengths, iocs);
+  wait_clk(600);
+  fabric_hold_in_data = 0;
+  fabric_release_all();
+  in_transfer('{$urandom_range(900, 1)});
+  watch_done("ninth event TRB before the Link TRB");
+
+  // Ten IOC TRBs of 1,024 bytes, nine of them ending before the last byte,
+  // so that the full packet holds nine and a zero-length packet closes the TD
+  many_trbs(lengths, iocs, 9, 20, 110, 1, 0);
+  total = 0;
+  foreach (lengths[i]) total += lengths[i];
+  lengths.push_back(BULK_PACKET - total);
+  iocs.push_back(1);
+  in_event_td("ten IOC TRBs of 1,024 bytes", lengths, iocs);
+  in_transfer('{$urandom_range(900, 1)});
+  watch_done("ten IOC TRBs of 1,024 bytes");
+
+  // IOC on every other TRB, the last one without and with it
+  many_trbs(lengths, iocs, 18, 1, 30, 2, 0);
+  in_event_td("IOC on every other of 18 TRBs", lengths, iocs);
+  in_transfer('{$urandom_range(900, 1)});
+  watch_done("IOC on every other of 18 TRBs");
+  many_trbs(lengths, iocs, 19, 1, 30, 2, 0);
+  in_event_td("IOC on every other of 19 TRBs", lengths, iocs);
+  watch_done("IOC on every other of 19 TRBs");
+
+  // Twenty IOC TRBs in the second of three packets
+  many_trbs(lengths, iocs, 20, 10, 10, 1, 0);
+  lengths.push_front(1500);
+  iocs.push_front(0);
+  lengths.push_back(700);
+  iocs.push_back(1);
+  in_event_td("twenty IOC TRBs in the second of three packets", lengths, iocs);
+  in_transfer('{$urandom_range(900, 1)});
+  watch_done("twenty IOC TRBs in the second of three packets");
+
+  // A ring of short segments, so that Link TRBs lie inside the packets. It
+  // lies at a random address and then at its complement, so that every bit
+  // of the TRB pointers in the events takes both values.
+  rings_at = {$urandom, $urandom} & ~64'hFFFF;
+  if (rings_at[63:16] == '1) rings_at[63] = 1'b0;
+  segments_at(rings_at);
+
+  // 64 IOC TRBs, every fourth one zero-length, across 21 Link TRBs
+  many_trbs(lengths, iocs, 64, 1, 16, 1, 4);
+  in_event_td("64 IOC TRBs across Link TRBs", lengths, iocs);
+  in_transfer('{$urandom_range(900, 1)});
+  watch_done("64 IOC TRBs across Link TRBs");
+  segments_at(~rings_at & ~64'hFFFF);
+
+  // 1,000 one-byte TRBs with 100 zero-length ones between them, each with
+  // IOC: one short packet of 1,100 event TRBs across 366 Link TRBs
+  lengths.delete();
+  iocs.delete();
+  for (int i = 0; i < 1000; i++) begin
+    lengths.push_back(1);
+    iocs.push_back(1);
+    if (i % 10 == 4) begin
+      lengths.push_back(0);
+      iocs.push_back(1);
+    end
+  end
+  in_event_td("1,100 IOC TRBs in one packet", lengths, iocs);
+  in_transfer('{$urandom_range(900, 1)});
+  watch_done("1,100 IOC TRBs in one packet");
+
+  in_watch_on      = 0;
+  ring_segments[1] = 1;
+  ring_slots[1]    = RING_SLOTS;
+endtask
+
 task automatic run_in_align();
   host_enable       = 1;
   host_rate         = 30;
@@ -499,6 +777,7 @@
   software_drain(300000, "IN transfers");
   tx_ready_mode[0][1] = 1;
   in_across_chunks();
+  in_many_events();
 endtask
 
 task automatic in_across_chunks();
@@ -1100,6 +1379,226 @@
   doorbell(1);
 endtask
 
+// A failed read in the middle of a packet of 20 IOC TRBs, and a TRB of
+// another type right after eight IOC TRBs in one open packet, each with an
+// ordinary TD behind it
+task automatic in_many_events_errors();
+  int lengths[$];
+  bit iocs[$];
+  bit opened;
+
+  in_watch_on      = 1;
+  in_watch_figures = 1;
+  many_trbs(lengths, iocs, 20, 16, 16, 1, 0);
+  in_event_td("failed read in a packet of 20 IOC TRBs", lengths, iocs, 10);
+  watch_settle("failed read in a packet of 20 IOC TRBs", opened);
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+  if (!opened) clear_halt_in();
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the failed read");
+
+  many_trbs(lengths, iocs, 8, 1, 8, 1, 0);
+  in_event_td("TRB of type 3 after eight IOC TRBs", lengths, iocs, -1, 1);
+  watch_settle("TRB of type 3 after eight IOC TRBs", opened);
+  if (!opened) clear_halt_in();
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the TRB error");
+
+  // A TRB of type 3 where the open packet is empty after a full one, and
+  // where it follows a TRB of two packets
+  many_trbs(lengths, iocs, 8, 100, 100, 1, 0);
+  lengths[7] = BULK_PACKET - 700;
+  in_event_td("TRB of type 3 after eight IOC TRBs of 1,024 bytes", lengths, iocs, -1, 1);
+  watch_settle("TRB of type 3 after eight IOC TRBs of 1,024 bytes", opened);
+  if (!opened) clear_halt_in();
+  in_event_td("TRB of type 3 after a TRB of 1,500 bytes", '{1500}, '{1}, -1, 1);
+  watch_settle("TRB of type 3 after a TRB of 1,500 bytes", opened);
+  if (!opened) clear_halt_in();
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the TRB errors");
+  in_second_walk_errors();
+  in_watch_on = 0;
+endtask
+
+// A TD whose TRB slots must each be read once, since no packet of it is
+// still open when a ninth event TRB ends: no second walk. The TD starts in
+// the ring's current lap and ends before its Link TRB.
+task automatic in_read_once_td(string name, int lengths[$], bit iocs[$]);
+  while (ring_enqueue[1] + lengths.size() >= ring_slots[1] - 1) in_transfer('{$urandom_range(60, 1)});
+  software_drain(50000, {name, ": ring before the TD"});
+  wait_clk(200);
+  once_low  = ring_base[1] + 16 * ring_enqueue[1];
+  once_high = once_low + 16 * lengths.size();
+  once_reads.delete();
+  in_event_td(name, lengths, iocs);
+  watch_done(name);
+  for (longint unsigned slot = once_low; slot < once_high; slot += 16) begin
+    check(once_reads.exists(slot) && once_reads[slot] == 1,
+          $sformatf("%s: TRB slot %h read %0d times", name, slot, once_reads.exists(slot) ? once_reads[slot] : 0));
+  end
+  once_low  = 0;
+  once_high = 0;
+endtask
+
+// A TRB of type 3 offered while the TRB before it still reads its data, and
+// one inside a packet of more than eight event TRBs. A failed read in the
+// packet after one of 13 IOC TRBs, and a failed TRB read when the ring is read
+// again for the events. A prefetch read held until the eight records are out.
+task automatic in_second_walk_errors();
+  int     lengths[$];
+  bit     iocs[$];
+  bit     opened;
+  longint taken;
+  longint packets;
+  int     held;
+  int     released;
+  int     total;
+
+  // At most eight event TRBs in each packet: every TRB slot of the TD is
+  // read once
+  many_trbs(lengths, iocs, 8, 1, 8, 1, 0);
+  for (int i = 0; i < 2; i++) begin
+    lengths.push_back($urandom_range(100, 20));
+    iocs.push_back(0);
+  end
+  lengths.push_back(1200);
+  iocs.push_back(1);
+  in_read_once_td("eight IOC TRBs and two without IOC in a packet, then 1,200 bytes", lengths, iocs);
+
+  // Nine IOC TRBs in the first packet, the ninth ending at its last byte, so
+  // that the packet is closed before the ninth TRB ends
+  many_trbs(lengths, iocs, 8, 20, 110, 1, 0);
+  total = 0;
+  foreach (lengths[i]) total += lengths[i];
+  lengths.push_back(BULK_PACKET - total);
+  iocs.push_back(1);
+  lengths.push_back($urandom_range(300, 1));
+  iocs.push_back(1);
+  in_read_once_td("nine IOC TRBs, the ninth ending at the 1,024th byte, then one more", lengths, iocs);
+
+  many_trbs(lengths, iocs, 8, 1, 8, 1, 0);
+  lengths.push_back($urandom_range(300, 100));
+  iocs.push_back(0);
+  in_event_td("TRB of type 3 behind eight IOC TRBs and a TRB of 100 to 300 bytes", lengths, iocs, -1, 1);
+  watch_settle("TRB of type 3 behind eight IOC TRBs and a TRB of 100 to 300 bytes", opened);
+  if (!opened) clear_halt_in();
+  many_trbs(lengths, iocs, 12, 1, 8, 1, 0);
+  in_event_td("TRB of type 3 after twelve IOC TRBs", lengths, iocs, -1, 1);
+  watch_settle("TRB of type 3 after twelve IOC TRBs", opened);
+  if (!opened) clear_halt_in();
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the TRB errors in one packet");
+
+  // The last TRB holds 832 bytes of the first packet and 668 of the second,
+  // whose reads fail from byte 960 of the TRB on
+  many_trbs(lengths, iocs, 12, 16, 16, 1, 0);
+  lengths.push_back(1500);
+  iocs.push_back(1);
+  in_event_td("failed read in the packet after 13 IOC TRBs", lengths, iocs, 12, 0, 1, 960);
+  watch_settle("failed read in the packet after 13 IOC TRBs", opened);
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+  if (!opened) clear_halt_in();
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the failed read in the second packet");
+
+  // Every read of the IN ring fails from the start of the packet on, so the
+  // first read for the events fails. Only the eight records' events may come
+  // until the next doorbell.
+  many_trbs(lengths, iocs, 20, 16, 16, 1, 0);
+  taken   = in_events_taken;
+  packets = in_packets_done;
+  in_event_td("failed TRB read for the events of 20 IOC TRBs", lengths, iocs);
+  while (!tx_in_packet[active_port] && in_packets_done == packets && !in_watch.head_open()) @(posedge clk);
+  error_low.push_back(ring_base[1]);
+  error_high.push_back(ring_base[1] + 16 * ring_slots[1]);
+  error_status.push_back(1);
+  wait_in_events(taken, 8, "events of 20 IOC TRBs before the failed TRB read");
+  wait_clk(400);
+  check(in_events_taken - taken == 8 || in_watch.head_open(),
+        $sformatf("%0d events of 20 IOC TRBs after a failed TRB read and before the next doorbell, 8 expected",
+                  in_events_taken - taken));
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+  doorbell(1);
+  watch_done("failed TRB read for the events of 20 IOC TRBs");
+
+  // Ten events wait for their fences, so that four of the eight records'
+  // events are written and the rest follow one for each fence let go, 150
+  // cycles apart
+  fabric_hold_events = 1;
+  taken = in_events_taken;
+  for (int i = 0; i < 10; i++) in_transfer('{$urandom_range(60, 1)});
+  wait_in_events(taken, 10, "ten events with their fences held");
+  many_trbs(lengths, iocs, 20, 16, 16, 1, 0);
+  packets = in_packets_done;
+  in_event_td("events of 20 IOC TRBs drained slowly", lengths, iocs);
+  while (in_packets_done == packets && !in_watch.head_open()) @(posedge clk);
+  wait_clk(200);
+  released = 0;
+  while (in_watch.busy() && !in_watch.head_open()) begin
+    released += fabric_release_held();
+    wait_clk(150);
+  end
+  $display("NOTE errors: %0d fences let go one by one, %0d IN events of the TD before the last", released,
+           in_events_taken - taken - 10);
+  fabric_hold_events = 0;
+  fabric_release_all();
+  watch_done("events of 20 IOC TRBs drained slowly");
+
+  // The prefetch read of an ordinary TD is held while the eight records of
+  // the TD before it are written, and let go then
+  rewind_held_td("prefetch held after the records of 20 IOC TRBs", held);
+  $display("NOTE errors: %0d prefetch reads held after the eight records", held);
+  fabric_hold_low  = 0;
+  fabric_hold_high = 0;
+  fabric_release_all();
+  watch_done("prefetch held after the records of 20 IOC TRBs");
+endtask
+
+function automatic longint unsigned ring_slot_addr(int slot);
+  return ring_base[1] + 16 * slot;
+endfunction
+
+// A TD of 20 IOC TRBs at slots 4 to 23 of the 32-slot ring and an ordinary TD
+// of ten TRBs from slot 24, rung together. Reads of the line of slot 24 are
+// held, and the task returns once the eight records' events and the packet
+// have come.
+task automatic rewind_held_td(string what, output int held);
+  int     lengths[$];
+  bit     iocs[$];
+  longint taken;
+  longint packets;
+
+  while (ring_enqueue[1] != 4) in_transfer('{$urandom_range(60, 1)});
+  software_drain(50000, {what, ": ring at slot 4"});
+  fabric_hold_low  = ring_slot_addr(24);
+  fabric_hold_high = ring_slot_addr(25);
+  many_trbs(lengths, iocs, 20, 16, 16, 1, 0);
+  taken   = in_events_taken;
+  packets = in_packets_done;
+  in_event_td(what, lengths, iocs, -1, 0, 0);
+
+  // The TD behind it fills its line to the Link TRB and goes on past it, so
+  // that its held read ends at a Link TRB and the prefetch has more to read
+  lengths.delete();
+  repeat (10) lengths.push_back($urandom_range(60, 1));
+  in_transfer(lengths);
+  wait_in_events(taken, 8, {what, ": the records' events"});
+  while (in_packets_done == packets && !in_watch.head_open()) @(posedge clk);
+  wait_clk(300);
+  held = fabric_held_count();
+
+  // One prefetch read of a ring at a time, so the ring is not read again
+  // for the other events while that read is held
+  check(held == 0 || in_watch.head_open() || in_events_taken - taken == 8,
+        $sformatf("%s: %0d IN events while a prefetch read is held, 8 expected", what, in_events_taken - taken));
+endtask
+
 task automatic run_errors();
   logic [31:0] value;
   int          strays;
@@ -1119,6 +1618,7 @@
   clear_halt_in();
   in_transfer('{1500});
   software_drain(50000, "IN TD after the failed ones");
+  in_many_events_errors();
 
   // A TRB read that fails writes no event and moves nothing; the ring waits
   // for its next doorbell
@@ -1443,6 +1943,113 @@
   software_drain(100000, "OUT TD after a disable with PAUSE = 1");
 endtask
 
+// A bus reset that cuts a packet of 30 IOC TRBs, then a disconnect and a
+// disable each while the events of 28 IOC TRBs are written, on port 2. The
+// event fences are held, so that the engine stops at 14 events written
+// ahead, past the first eight.
+task automatic in_many_events_detach();
+  int     lengths[$];
+  bit     iocs[$];
+  int     waited;
+  int     cut;
+  int     held;
+  longint taken;
+  longint written;
+
+  in_watch_on      = 1;
+  in_watch_figures = 1;
+  rx_gap_percent   = 0;
+
+  // The cut packet is sent again whole, then its events
+  tx_ready_mode[2][1] = 2;
+  cut = tx_cut[2];
+  many_trbs(lengths, iocs, 30, 30, 30, 1, 0);
+  in_event_td("bus reset in a packet of 30 IOC TRBs", lengths, iocs);
+  waited = 0;
+  while (!(tx_in_packet[2] && tx_current[2].data.size() > 200) && !in_watch.head_open() && waited < WATCH_LIMIT) begin
+    @(posedge clk);
+    waited++;
+  end
+  if (tx_in_packet[2]) begin
+    port_bus_reset(2, 30);
+    check(tx_cut[2] == cut + 1, $sformatf("%0d IN packets of 30 IOC TRBs cut by the bus reset", tx_cut[2] - cut));
+    tx_ready_mode[2][1] = 1;
+    control_request(8'h00, 8'h05, 16'd9, 16'h0, 16'h0, 2);
+    control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0, 2);
+  end
+  tx_ready_mode[2][1] = 1;
+  watch_done("bus reset in a packet of 30 IOC TRBs");
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the bus reset");
+
+  // Detached and attached again past the first eight events
+  fabric_hold_events = 1;
+  many_trbs(lengths, iocs, 28, 1, 12, 1, 0);
+  taken = in_events_taken;
+  in_event_td("disconnect in the events of 28 IOC TRBs", lengths, iocs);
+  wait_in_events(taken, 12, "events of 28 IOC TRBs before the disconnect");
+  if (!in_watch.head_open()) begin
+    @(negedge clk);
+    rp_connect[2] = 1'b0;
+    wait_clk(400);
+    fabric_hold_events = 0;
+    fabric_release_all();
+    wait_clk(400);
+    host_enumerate(2);
+  end
+  fabric_hold_events = 0;
+  fabric_release_all();
+  watch_done("disconnect in the events of 28 IOC TRBs");
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the disconnect");
+
+  // A disable drops the events not yet issued, and nothing follows IDLE
+  fabric_hold_events = 1;
+  many_trbs(lengths, iocs, 28, 1, 12, 1, 0);
+  taken = in_events_taken;
+  in_event_td("disable in the events of 28 IOC TRBs", lengths, iocs);
+  wait_in_events(taken, 12, "events of 28 IOC TRBs before the disable");
+  // Whether a fence that completes after the disable posts its event is not
+  // fixed, so irq is not judged until the next enable
+  irq_check_on = 0;
+  software_disable();
+  fabric_hold_events = 0;
+  fabric_release_all();
+  wait_idle("IDLE after a disable in the events of 28 IOC TRBs", 20000);
+  written = events_written;
+  wait_clk(1000);
+  check(events_written == written, $sformatf("%0d events written after IDLE", events_written - written));
+  $display("NOTE disable: %0d of 28 IN events written before the disable", in_events_taken - taken);
+  software_layout();
+  reg_write(REG_DCERDP, 32'(event_ring.base));
+  software_enable(2);
+  host_enumerate(2);
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the disable");
+
+  // A disable while a prefetch read is held after the eight records
+  rewind_held_td("disable after the records of 20 IOC TRBs", held);
+  taken = in_events_taken;
+  $display("NOTE disable: %0d prefetch reads held after the eight records", held);
+  irq_check_on = 0;
+  software_disable();
+  fabric_hold_low  = 0;
+  fabric_hold_high = 0;
+  fabric_release_all();
+  wait_idle("IDLE after a disable with a prefetch read held", 20000);
+  written = events_written;
+  wait_clk(1000);
+  check(events_written == written, $sformatf("%0d events written after IDLE", events_written - written));
+  $display("NOTE disable: %0d IN events written after the records", in_events_taken - taken);
+  software_layout();
+  reg_write(REG_DCERDP, 32'(event_ring.base));
+  software_enable(2);
+  host_enumerate(2);
+  in_transfer('{$urandom_range(1500, 1)});
+  watch_done("IN TD after the disable with a prefetch read held");
+  in_watch_on = 0;
+endtask
+
 task automatic run_disable();
   int waited;
   logic [31:0] value;
@@ -1553,6 +2160,7 @@
   out_transfer('{2048}, '{1024, 700});
   in_transfer('{100});
   software_drain(100000, "OUT TD after a bus reset");
+  in_many_events_detach();
 endtask
 
 // ============================================================================
@@ -1957,6 +2565,68 @@
   reg_write(REG_DBGCTL, 32'h0);
 endtask
 
+// rst_n alone while the events of 28 IOC TRBs are written, past the first
+// eight, then an enable with DCE alone and an ordinary TD
+task automatic in_many_events_reset();
+  int     lengths[$];
+  bit     iocs[$];
+  int     held;
+  longint taken;
+
+  in_watch_on        = 1;
+  in_watch_figures   = 1;
+  fabric_hold_events = 1;
+  many_trbs(lengths, iocs, 28, 1, 12, 1, 0);
+  taken = in_events_taken;
+  in_event_td("rst_n alone in the events of 28 IOC TRBs", lengths, iocs);
+  wait_in_events(taken, 12, "events of 28 IOC TRBs before rst_n");
+  $display("NOTE resets: %0d of 28 IN events written before rst_n", in_events_taken - taken);
+
+  handler_stop();
+  irq_check_on = 0;
+  reg_write(REG_DCERDP, 32'(segment_base(session + 1)));
+  fabric_hold_events = 0;
+  reset_pulse(0, 0);
+  irq_check_on = 1;
+  wait_clk(300);
+  host_stray_allowed = 0;
+  reset_state_check(0, 0);
+  device.bus_reset();
+  device.dcr = 0;
+  software_layout();
+  software_enable(regs.portsel);
+  handler_on = 1;
+  host_enumerate(active_port);
+  in_transfer('{$urandom_range(2000, 1)});
+  watch_done("IN TD after rst_n alone");
+
+  // rst_n alone while a prefetch read is held after the eight records
+  in_watch_on      = 1;
+  in_watch_figures = 1;
+  rewind_held_td("rst_n alone after the records of 20 IOC TRBs", held);
+  $display("NOTE resets: %0d prefetch reads held after the eight records", held);
+  handler_stop();
+  irq_check_on = 0;
+  reg_write(REG_DCERDP, 32'(segment_base(session + 1)));
+  fabric_hold_low  = 0;
+  fabric_hold_high = 0;
+  fabric_release_all();
+  reset_pulse(0, 0);
+  irq_check_on = 1;
+  wait_clk(300);
+  host_stray_allowed = 0;
+  reset_state_check(0, 0);
+  device.bus_reset();
+  device.dcr = 0;
+  software_layout();
+  software_enable(regs.portsel);
+  handler_on = 1;
+  host_enumerate(active_port);
+  in_transfer('{$urandom_range(2000, 1)});
+  watch_done("IN TD after rst_n alone with a prefetch read held");
+  in_watch_on = 0;
+endtask
+
 task automatic run_resets();
   host_enable = 1;
   host_rate   = 40;
@@ -1964,6 +2634,7 @@
   for (int kind = 0; kind < 3; kind++) begin
     for (int step = 0; step < 4; step++) reset_once(kind, $urandom_range(65, 0), step % 3, step == 3);
   end
+  in_many_events_reset();
   reset_sweep();
   presetn_erdp_zero();
   replay_write();
--- a/tb/tb_software.svh
+++ b/tb/tb_software.svh
@@ -17,6 +17,12 @@
 
 localparam int RING_SLOTS = 32;
 
+// Rings of many short segments, each joined to the next by its Link TRB,
+// with a slot left between segments that holds an owned Normal TRB which the
+// walk must never reach. A run places them where it wants.
+localparam longint unsigned SEGMENT_STRIDE = 64'h50;
+longint unsigned            segment_rings  = 64'h0000_0012_3600_0000;
+
 // Addresses the enable reads, moved at random by software_addresses
 longint unsigned context_addr = CONTEXT_BASE;
 longint unsigned erst_addr    = ERST_BASE;
@@ -49,6 +55,9 @@
 int              ring_free    [2];
 int              ring_silent  [2];
 int              ring_laps    [2];
+int              ring_segments [2] = '{1, 1};
+int              ring_segment  [2];
+longint          ring_links    [2] = '{0, 0};
 longint          ring_start_reads [2] = '{0, 0};
 
 event_expect     expected_events [2][$];
@@ -61,6 +70,18 @@
 longint          in_packets_total = 0;
 longint          in_packets_done  = 0;
 
+// IN TDs held to the specification's bound, and IN events against the model
+in_open_model    in_watch            = new;
+bit              in_watch_on         = 0;
+bit              in_watch_figures    = 0;
+longint          in_events_taken     = 0;
+int              in_event_mismatches = 0;
+
+// Reads of each IN ring slot in a range, for TDs that must be read once
+longint unsigned once_low  = 0;
+longint unsigned once_high = 0;
+int              once_reads [longint unsigned];
+
 longint unsigned out_allocate = 0;
 longint unsigned in_allocate  = 0;
 
@@ -184,11 +205,16 @@
     endpoint = trb[116:112];
     transfer_events++;
     if (endpoint > 1 || expected_events[endpoint].size() == 0) begin
+      if (endpoint == 1) in_event_mismatches++;
       fail($sformatf("unexpected Transfer event: %s", event_text(trb)));
     end else begin
+      bit same;
       want = expected_events[endpoint].pop_front();
-      check(trb[63:0] == want.trb_addr && trb[95:88] == want.code
-            && (!want.check_residual || trb[87:64] == want.residual),
+      same = trb[63:0] == want.trb_addr && trb[95:88] == want.code
+             && (!want.check_residual || trb[87:64] == want.residual);
+      if (endpoint == 1) in_events_taken++;
+      if (endpoint == 1 && !same) in_event_mismatches++;
+      check(same,
             $sformatf("Transfer event %s, expected pointer %h residual %0d code %0d",
                       event_text(trb), want.trb_addr, want.residual, want.code));
       if (endpoint == 0)
@@ -252,6 +278,9 @@
   if (addr >= context_addr && addr < context_addr + 'h100) context_reads++;
   if (addr >= erst_addr && addr < erst_addr + 'h10) erst_reads++;
   for (int e = 0; e < 2; e++) if (addr == ring_base[e]) ring_start_reads[e]++;
+  for (longint unsigned slot = addr & ~64'hF; slot < addr + len; slot += 16) begin
+    if (slot >= once_low && slot < once_high) once_reads[slot] = once_reads.exists(slot) ? once_reads[slot] + 1 : 1;
+  end
   if (!events_on || !event_ring.holds(addr)) return 0;
   slot = (addr - event_ring.base) / 16;
   return slot_written.exists(slot) ? slot_written[slot] : 0;
@@ -316,14 +345,38 @@
 function automatic void ring_init(int endpoint, longint unsigned base);
   ring_base[endpoint]    = base;
   ring_enqueue[endpoint] = 0;
+  ring_segment[endpoint] = 0;
   ring_cycle[endpoint]   = 1;
-  ring_free[endpoint]    = ring_slots[endpoint] - 1;
+  ring_free[endpoint]    = ring_segments[endpoint] * (ring_slots[endpoint] - 1);
   ring_silent[endpoint]  = 0;
   ring_laps[endpoint]    = 0;
+  if (ring_segments[endpoint] > 1) begin
+    ring_segments_init(endpoint);
+    return;
+  end
   for (int s = 0; s < ring_slots[endpoint] - 1; s++) memory_write_128(base + 16 * s, '0);
   memory_write_128(base + 16 * (ring_slots[endpoint] - 1), encode_trb(base, 0, TRB_LINK, 1, 1, 0, 0, 0));
 endfunction
 
+function automatic longint unsigned segment_addr(int endpoint, int segment);
+  return ring_base[endpoint] + SEGMENT_STRIDE * segment;
+endfunction
+
+// Segments joined in a loop. The last Link TRB toggles the cycle state.
+function automatic void ring_segments_init(int endpoint);
+  int last;
+  last = ring_segments[endpoint] - 1;
+  for (int k = 0; k <= last; k++) begin
+    longint unsigned segment;
+    segment = segment_addr(endpoint, k);
+    for (int s = 0; s < ring_slots[endpoint] - 1; s++) memory_write_128(segment + 16 * s, '0);
+    memory_write_128(segment + 16 * (ring_slots[endpoint] - 1),
+                     encode_trb(segment_addr(endpoint, (k == last) ? 0 : k + 1), 0, TRB_LINK, 1, k == last, 0, 0, 0));
+    memory_write_128(segment + 16 * ring_slots[endpoint],
+                     encode_trb(64'h0000_0015_0000_0000, 64, TRB_NORMAL, 1, 0, 0, 0, 1));
+  end
+endfunction
+
 // The final event of a TD frees its slots and those of silent TDs before it
 function automatic void ring_account(int endpoint, int slots, event_expect events[$]);
   ring_free[endpoint] -= slots;
@@ -339,16 +392,27 @@
 // Writes one TRB at the enqueue slot and returns its address
 function automatic longint unsigned ring_put(int endpoint, logic [127:0] trb);
   longint unsigned addr;
-  addr = ring_base[endpoint] + 16 * ring_enqueue[endpoint];
+  longint unsigned segment;
+  bit              last;
+  segment = segment_addr(endpoint, ring_segment[endpoint]);
+  addr = segment + 16 * ring_enqueue[endpoint];
   trb[96] = ring_cycle[endpoint];
   memory_write_128(addr, trb);
   ring_enqueue[endpoint]++;
   if (ring_enqueue[endpoint] == ring_slots[endpoint] - 1) begin
-    memory_write_128(ring_base[endpoint] + 16 * (ring_slots[endpoint] - 1),
-                     encode_trb(ring_base[endpoint], 0, TRB_LINK, ring_cycle[endpoint], 1, 0, 0, 0));
+    last = ring_segment[endpoint] == ring_segments[endpoint] - 1;
+    memory_write_128(segment + 16 * (ring_slots[endpoint] - 1),
+                     encode_trb(last ? ring_base[endpoint] : segment_addr(endpoint, ring_segment[endpoint] + 1), 0,
+                                TRB_LINK, ring_cycle[endpoint], last, 0, 0, 0));
     ring_enqueue[endpoint] = 0;
-    ring_cycle[endpoint]   = !ring_cycle[endpoint];
-    ring_laps[endpoint]++;
+    ring_links[endpoint]++;
+    if (last) begin
+      ring_segment[endpoint] = 0;
+      ring_cycle[endpoint]   = !ring_cycle[endpoint];
+      ring_laps[endpoint]++;
+    end else begin
+      ring_segment[endpoint]++;
+    end
   end
   return addr;
 endfunction
@@ -366,6 +430,7 @@
 
 task automatic doorbell(int endpoint);
   reg_write(REG_DCDB, {16'h0, 8'(endpoint), 8'h0});
+  if (endpoint == 1) in_watch.ring();
 endtask
 
 function automatic bit placed_buffer(longint unsigned addr);
@@ -484,8 +549,11 @@
   bytes_t       data;
   in_prediction prediction;
 
+  longint       links;
+
   td = new;
   td.endpoint = 1;
+  links = ring_links[1];
   foreach (lengths[i]) begin
     trb_item trb;
     bytes_t  part;
@@ -515,6 +583,23 @@
   foreach (prediction.packets[i]) expected_in.push_back(prediction.packets[i]);
   in_packets_total += prediction.packets.size();
   foreach (prediction.events[i]) expected_events[1].push_back(prediction.events[i]);
+  in_watch_add($sformatf("IN TD of %0d TRBs at %h", lengths.size(), td.trbs[0].trb_addr),
+               lengths.size() + int'(ring_links[1] - links), prediction.packets.size(), prediction.event_trbs);
+endfunction
+
+// A TD held to the bound: it ends with every IN event expected so far and
+// every IN packet
+function automatic void in_watch_add(string name, int slots, int packets, int event_trbs);
+  in_td_watch td;
+  if (!in_watch_on) return;
+  td = new;
+  td.name        = name;
+  td.slots       = slots;
+  td.packets     = packets;
+  td.event_trbs  = event_trbs;
+  td.events_end  = in_events_taken + expected_events[1].size();
+  td.packets_end = in_packets_total;
+  in_watch.add(td);
 endfunction
 
 task automatic in_transfer(int lengths[$], int offsets[$] = {}, bit ring = 1);
@@ -547,7 +632,7 @@
   session++;
   base = RING_BASE + 64'h2000 * session;
   ring_init(0, base);
-  ring_init(1, base + 64'h1000);
+  ring_init(1, (ring_segments[1] > 1) ? segment_rings : base + 64'h1000);
 
   // String descriptors at every offset in their line over the sessions,
   // most of them long enough to fill the store's upper rows
@@ -594,6 +679,8 @@
   out_stream_done  = 0;
   in_packets_total = 0;
   in_packets_done  = 0;
+  in_events_taken    = 0;
+  in_watch.stop_all();
   events_written   = 0;
   events_posted    = 0;
   events_consumed  = 0;
--- a/tb/tb_fabric.svh
+++ b/tb/tb_fabric.svh
@@ -47,6 +47,8 @@
 bit     fabric_hold_in_data  = 0;
 bit     fabric_hold_ring [2] = '{0, 0};
 int     fabric_link_delay    = 0;
+longint unsigned fabric_hold_low  = 0;
+longint unsigned fabric_hold_high = 0;
 int     fabric_debug_share   = 50;
 int     fabric_first_credit  = 0;
 int     fabric_first_beat    = 0;
@@ -144,6 +146,7 @@
     end
   end
   if (index == fabric_hold_tag) return 1;
+  if (addr < fabric_hold_high && addr + read_len[index] > fabric_hold_low) return 1;
   if (fabric_hold_in_data && addr >= IN_BUFFERS && addr < IN_BUFFERS + BUFFER_WINDOW) return 1;
   for (int e = 0; e < 2; e++) begin
     if (fabric_hold_ring[e] && addr >= ring_base[e] && addr < ring_base[e] + 16 * ring_slots[e]) return 1;
