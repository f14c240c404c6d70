# ----------------------------------------------------------------------------
# tb.patch : testbench of release 2.4's mends and bulk monitors
# ----------------------------------------------------------------------------
--- a/tb/orillia_dbc_tb.sv
+++ b/tb/orillia_dbc_tb.sv
@@ -222,10 +222,14 @@
     void'($urandom(seed));
   end
 
+  // Case under way, named in each of its failures
+  string  case_name       = "";
+
   // Every failed check goes through here
   function automatic void fail(string message);
     error_count++;
-    $error("[%0.1f ns] %s: %s", $realtime, test_name, message);
+    if (case_name != "") $error("[%0.1f ns] %s: case %s: %s", $realtime, test_name, case_name, message);
+    else                 $error("[%0.1f ns] %s: %s", $realtime, test_name, message);
   endfunction
 
   function automatic void check(bit condition, string message);
--- a/tb/tb_port.svh
+++ b/tb/tb_port.svh
@@ -33,6 +33,7 @@
 port_packet tx_current    [4];
 bit         tx_in_packet  [4];
 int         tx_cut        [4];
+int         port_detached [4];
 int         tx_refused    [4];
 port_packet control_in    [4][$];
 longint     in_bytes_seen      = 0;
@@ -50,6 +51,7 @@
     tx_in_packet[p]     = 0;
     rx_aborted[p]       = 0;
     tx_cut[p]           = 0;
+    port_detached[p]    = 0;
     tx_refused[p]       = 0;
     rx_bulk_bytes[p]    = 0;
     rx_last_edge[p][0]  = -1;
@@ -99,7 +101,12 @@
   if (fabric_trace && rp_tx_valid[p] === 1'b1 && !tx_in_packet[p])
     $display("TRACE %0d port %0d tx ep %0d ready %b moved %0d", now, p, rp_tx_ep[p], rp_tx_ready[p], moved);
   if (rp_tx_valid[p] === 1'b1 && !moved && !tx_in_packet[p] && !rp_bus_reset[p]) tx_refused[p]++;
-  if (!moved || rp_bus_reset[p]) return;
+
+  // A detached debug host takes nothing, and two cycles after connect falls
+  // the engine may drive no beat
+  if (moved && rp_connect[p] !== 1'b1 && port_detached[p] > 2)
+    fail($sformatf("port %0d: tx beat on ep %0d with connect 0 for %0d cycles", p, rp_tx_ep[p], port_detached[p]));
+  if (!moved || rp_bus_reset[p] || rp_connect[p] !== 1'b1) return;
   last     = rp_tx_last[p];
   endpoint = rp_tx_ep[p];
   keep     = rp_tx_keep[p];
@@ -138,8 +145,8 @@
   int         endpoint;
   port_packet packet;
 
-  // A bus reset aborts the packet being sent
-  if (rp_bus_reset[p]) begin
+  // A bus reset or a disconnect aborts the packet being sent
+  if (rp_bus_reset[p] || rp_connect[p] !== 1'b1) begin
     if (rx_active[p]) rx_aborted[p]++;
     rx_active[p]     = 0;
     rp_rx_valid[p]  <= 1'b0;
@@ -260,10 +267,11 @@
               $sformatf("port %0d: rx_ready %b tx_valid %b during rst_n", p, rp_rx_ready[p], rp_tx_valid[p]));
     end else begin
       if (port_quiet_mask[p] && port_reset_prev == 1) port_quiet(p);
-      if (rp_bus_reset[p] && tx_in_packet[p]) begin
+      if ((rp_bus_reset[p] || rp_connect[p] !== 1'b1) && tx_in_packet[p]) begin
         tx_in_packet[p] = 0;
         tx_cut[p]++;
       end
+      port_detached[p] = (rp_connect[p] === 1'b1) ? 0 : port_detached[p] + 1;
       port_receive(p, now);
       port_send(p, now);
       port_ready(p);
--- a/tb/tb_software.svh
+++ b/tb/tb_software.svh
@@ -77,6 +77,25 @@
 longint          in_events_taken     = 0;
 int              in_event_mismatches = 0;
 
+// IN TDs that a failed read ends. The TD's packets start at first, sent of
+// them go before the failed one, and once HIT is set none may follow.
+class failed_td;
+  string  name;
+  td_item td;
+  longint first;
+  int     sent;
+  bytes_t discarded[$];
+  bit     halted;
+endclass
+
+failed_td        failed_tds[$];
+longint          in_packets_after_hit = 0;
+
+// A SET_CONFIGURATION 0 clears DCR in the device model when it is predicted,
+// and in the engine only when it is decoded, so the bulk monitor keeps DCR
+// until the answer has come
+bit              dcr_clear_pending = 0;
+
 // Reads of each IN ring slot in a range, for TDs that must be read once
 longint unsigned once_low  = 0;
 longint unsigned once_high = 0;
@@ -214,6 +233,7 @@
              && (!want.check_residual || trb[87:64] == want.residual);
       if (endpoint == 1) in_events_taken++;
       if (endpoint == 1 && !same) in_event_mismatches++;
+      if (endpoint == 1 && same && want.code == CC_DATA_BUFFER) failed_halt(want.td, "its code 2 event");
       check(same,
             $sformatf("Transfer event %s, expected pointer %h residual %0d code %0d",
                       event_text(trb), want.trb_addr, want.residual, want.code));
@@ -307,12 +327,59 @@
     return $sformatf(", a second copy of packet %0d", in_packets_done - 1);
   foreach (expected_in[k])
     if (k != 0 && same_bytes(data, expected_in[k])) return $sformatf(", which is packet %0d", in_packets_done + k);
+  foreach (failed_tds[f])
+    foreach (failed_tds[f].discarded[k])
+      if (same_bytes(data, failed_tds[f].discarded[k]))
+        return $sformatf(", packet %0d of %s, which its failed read discards", failed_tds[f].sent + k, failed_tds[f].name);
   return "";
 endfunction
 
+// A failed TD is registered when it is written. Its HIT is seen at its code
+// 2 event or in a read of DCCTRL, and every packet before its failed one,
+// of the TD and of earlier TDs, must have been sent by then.
+function automatic void failed_add(string name, td_item td, longint first, in_prediction prediction);
+  failed_td entry;
+  entry = new;
+  entry.name      = name;
+  entry.td        = td;
+  entry.first     = first;
+  entry.sent      = prediction.packets.size();
+  entry.discarded = prediction.discarded;
+  entry.halted    = 0;
+  failed_tds.push_back(entry);
+endfunction
+
+function automatic void failed_halt(td_item td, string how);
+  foreach (failed_tds[f]) begin
+    if (failed_tds[f].td == td && !failed_tds[f].halted) begin
+      failed_tds[f].halted = 1;
+      check(in_packets_done >= failed_tds[f].first + failed_tds[f].sent,
+            $sformatf("%s: HIT at %s before every packet ahead of its failed read was sent (%0d unsent)",
+                      failed_tds[f].name, how, failed_tds[f].first + failed_tds[f].sent - in_packets_done));
+    end
+  end
+endfunction
+
+// A packet of a failed TD after its HIT, or one that its failed read
+// discards, counts in in_packets_after_hit
+function automatic void failed_packet_check(bytes_t data);
+  foreach (failed_tds[f]) begin
+    if (failed_tds[f].halted && in_packets_done >= failed_tds[f].first
+        && in_packets_done < failed_tds[f].first + failed_tds[f].sent) begin
+      in_packets_after_hit++;
+      fail($sformatf("packet %0d of %s sent after the HIT that its failed read set", in_packets_done - failed_tds[f].first,
+                     failed_tds[f].name));
+    end
+    foreach (failed_tds[f].discarded[k]) begin
+      if (same_bytes(data, failed_tds[f].discarded[k]) && data.size() != 0) in_packets_after_hit++;
+    end
+  end
+endfunction
+
 function automatic void software_in_packet(int p, port_packet packet, longint now);
   bytes_t want;
   if (p != active_port) fail($sformatf("bulk IN packet on port %0d, which is not chosen", p));
+  failed_packet_check(packet.data);
   if (expected_in.size() == 0) begin
     fail($sformatf("bulk IN packet of %0d bytes with none expected%s", packet.data.size(),
                    in_packet_origin(packet.data)));
@@ -681,6 +748,7 @@
   in_packets_done  = 0;
   in_events_taken    = 0;
   in_watch.stop_all();
+  failed_tds.delete();
   events_written   = 0;
   events_posted    = 0;
   events_consumed  = 0;
@@ -711,12 +779,14 @@
   active_port     = port;
   events_on       = 1;
   port_quiet_mask = ~(4'b0001 << port);
+  device.port_disable();
   reg_write(REG_DCCTRL, 32'h8000_0000);
   irq_check_on = 1;
 endtask
 
 task automatic software_disable();
   reg_write(REG_DCCTRL, 32'h0000_0000);
+  device.port_disable();
 endtask
 
 // ============================================================================
@@ -809,6 +879,7 @@
   @(negedge clk);
   rp_bus_reset[port] = 1'b0;
   device.bus_reset();
+  device.bus_reset_end();
   wait_clk(4);
 endtask
 
@@ -820,10 +891,13 @@
   port_packet    got;
   int            waited;
   string         name;
+  bit            dcr_before;
 
   name = $sformatf("SETUP %02h %02h %02h%02h %02h%02h %0d", job.setup[0], job.setup[1], job.setup[3], job.setup[2],
                    job.setup[5], job.setup[4], {job.setup[7], job.setup[6]});
+  dcr_before = device.dcr;
   want = predict_control(job.setup, device, regs.ddi1, regs.ddi2, string_data);
+  if (dcr_before && !device.dcr) dcr_clear_pending = 1;
   if (!job.sent) rx_queue[job.port].push_back(make_packet(0, 1, job.setup));
 
   waited = 0;
@@ -831,6 +905,7 @@
     @(posedge clk);
     waited++;
   end
+  dcr_clear_pending = 0;
   if (control_in[job.port].size() == 0) begin
     fail($sformatf("%s: no answer on endpoint 0 after %0d cycles", name, job.limit));
     return;
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -62,6 +62,71 @@
   end
 end
 
+// Bulk data against PED and DCR. The device model follows connect on the
+// chosen port. Once its PED or DCR has been 0 for BULK_SLACK cycles, the
+// time that connect takes to reach the engine's outputs, no bulk IN packet
+// may start, no bulk OUT packet may begin and rx_ready[1] may not be 1.
+// Packets that began before may finish.
+localparam int BULK_SLACK = 3;
+
+bit     bulk_connect_seen       = 0;
+int     bulk_closed             = 0;
+bit     bulk_in_open            = 0;
+bit     bulk_out_open           = 0;
+bit     bulk_ready_flagged      = 0;
+longint bulk_moves_unconfigured = 0;
+
+always @(posedge clk) begin
+  int p;
+  bit connected;
+  bit gate;
+  bit tx_moved;
+  bit rx_moved;
+  p = active_port;
+  connected = rp_connect[p] === 1'b1;
+  if (connected != bulk_connect_seen) begin
+    if (connected) device.connect();
+    else           device.disconnect();
+  end
+  bulk_connect_seen = connected;
+  if (rst_n !== 1'b1) device.port_disable();
+
+  gate        = device.ped && (device.dcr || dcr_clear_pending);
+  bulk_closed = (gate || rst_n !== 1'b1) ? 0 : bulk_closed + 1;
+  tx_moved    = rp_tx_valid[p] === 1'b1 && rp_tx_ep[p] === 1'b1 && rp_tx_ready[p][1] === 1'b1 && connected
+                && rp_bus_reset[p] !== 1'b1;
+  rx_moved    = rp_rx_valid[p] === 1'b1 && rp_rx_ep[p] === 1'b1 && rp_rx_ready[p][1] === 1'b1;
+
+  if (events_on && bulk_closed > BULK_SLACK) begin
+    if (tx_moved && !bulk_in_open) begin
+      bulk_moves_unconfigured++;
+      fail($sformatf("bulk IN packet starts on port %0d with PED %0d and DCR %0d in the device model", p, device.ped,
+                     device.dcr));
+    end
+    if (rx_moved && !bulk_out_open) begin
+      bulk_moves_unconfigured++;
+      fail($sformatf("bulk OUT packet taken on port %0d with PED %0d and DCR %0d in the device model", p, device.ped,
+                     device.dcr));
+    end
+    if (rp_rx_ready[p][1] === 1'b1 && !bulk_ready_flagged) begin
+      bulk_ready_flagged = 1;
+      bulk_moves_unconfigured++;
+      fail($sformatf("rx_ready[1] is 1 on port %0d with PED %0d and DCR %0d in the device model", p, device.ped,
+                     device.dcr));
+    end
+  end
+  if (rp_rx_ready[p][1] !== 1'b1 || bulk_closed == 0) bulk_ready_flagged = 0;
+
+  // Packets in progress on the pins
+  if (!connected || rp_bus_reset[p] === 1'b1 || rst_n !== 1'b1) begin
+    bulk_in_open  = 0;
+    bulk_out_open = 0;
+  end else begin
+    if (tx_moved) bulk_in_open = rp_tx_last[p] !== 1'b1;
+    if (rx_moved) bulk_out_open = rp_rx_last[p] !== 1'b1;
+  end
+end
+
 class run_tasks extends software_tasks;
 
 function automatic int reset_cycles();
@@ -136,6 +201,8 @@
              test_name, in_watch.completed, in_watch.opened, in_watch.nearest_counted, in_watch.nearest_bound,
              in_watch.longest_counted, in_watch.longest_bound);
   end
+  $display("FIGURE bulk_moves_unconfigured %0d", bulk_moves_unconfigured);
+  $display("FIGURE in_packets_after_hit %0d", in_packets_after_hit);
   $display("NOTE %s: %0d checks, %0d host requests, %0d debug requests (%0d reads, %0d writes), %0d events, %0d IN packets",
            test_name, check_count, host_requests_sent, debug_requests, debug_read_count, debug_write_count,
            transfer_events + psc_events, in_packets_done);
@@ -156,6 +223,95 @@
                   device.dcr, device.hot, device.hit, device.address));
 endtask
 
+// A named case prints its verdict from the failures between its begin and
+// its end. One that failed is ended by a disable and a new enable, so that
+// the run goes on from a known state.
+int case_errors_before = 0;
+
+task automatic case_begin(string name);
+  case_name          = name;
+  case_errors_before = error_count;
+endtask
+
+task automatic case_end();
+  int errors;
+  errors = error_count - case_errors_before;
+  if (errors == 0) $display("CASE %s PASS", case_name);
+  else             $display("CASE %s FAIL %0d errors", case_name, errors);
+  case_name = "";
+  if (errors == 0) return;
+
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+  fabric_hold_in_data = 0;
+  fabric_release_all();
+  tx_ready_mode[active_port][1] = 1;
+  software_disable();
+  wait_idle("IDLE after a failed case", 20000);
+  rx_queue[active_port].delete();
+  control_in[active_port].delete();
+  software_layout();
+  reg_write(REG_DCERDP, 32'(event_ring.base));
+  software_enable(active_port);
+  host_enumerate(active_port);
+endtask
+
+// tx_ready[1] falls only once the last beat of a packet has moved, so a
+// short TD brings it down
+task automatic tx_ready_hold(int port, string what);
+  tx_ready_mode[port][1] = 0;
+  if (rp_tx_ready[port][1] === 1'b1) begin
+    in_transfer('{$urandom_range(60, 1)});
+    software_drain(20000, {what, ": TD that lowers tx_ready[1]"});
+  end
+  wait_clk(4);
+  check(rp_tx_ready[port][1] === 1'b0, $sformatf("%s: tx_ready[1] still 1 on port %0d", what, port));
+endtask
+
+// Every debug read has completed and none has been issued for 100 cycles
+task automatic wait_reads_done(string what);
+  int quiet;
+  int waited;
+  quiet  = 0;
+  waited = 0;
+  while (quiet < 100 && waited < 20000) begin
+    @(posedge clk);
+    waited++;
+    quiet = (reads_open == 0) ? quiet + 1 : 0;
+  end
+  check(quiet >= 100, $sformatf("%s: %0d debug reads still open after %0d cycles", what, reads_open, waited));
+endtask
+
+// Reads DCCTRL until HIT is 1. Every packet of the failed TD before its
+// failed read must have been sent by then, and none may follow.
+task automatic hit_wait(td_item td, string what);
+  logic [31:0] value;
+  int          tries;
+  tries = 0;
+  do begin
+    reg_read(REG_DCCTRL, value);
+    tries++;
+  end while (!value[DCCTRL_HIT] && tries < 100);
+  check(value[DCCTRL_HIT], $sformatf("%s: HIT still 0 after %0d reads of DCCTRL (%h)", what, tries, value));
+  if (value[DCCTRL_HIT]) failed_halt(td, "a read of DCCTRL");
+endtask
+
+// The debug host's recovery, CLEAR_FEATURE(ENDPOINT_HALT) of 0x81, or
+// software's RW1C clear of HIT and a doorbell
+task automatic hit_clear(bit by_host, string what);
+  device.hit = 1;
+  check_device_state({what, ": after the failed read"});
+  if (by_host) begin
+    control_request(8'h02, 8'h01, 16'h0, 16'h81, 16'h0);
+  end else begin
+    reg_write(REG_DCCTRL, 32'h8000_0008);
+    device.hit = 0;
+  end
+  check_device_state({what, ": after HIT is cleared"});
+  doorbell(1);
+endtask
+
 // ============================================================================
 // host_pass: host traffic alone, with the engine idle and then enabled
 // ============================================================================
@@ -502,10 +658,11 @@
 endfunction
 
 // An IN TD of chosen TRBs, rung at once unless ring is 0. The data reads of
-// TRB fail_trb fail with status 2 from byte fail_skip of its buffer on, and
-// with other_type a TRB of type 3 follows the Normal TRBs.
+// TRB fail_trb fail with fail_status from byte fail_skip of its buffer on, or
+// with fail_once the read of that byte alone, and with other_type a TRB of
+// type 3 follows the Normal TRBs.
 task automatic in_event_td(string name, int lengths[$], bit iocs[$], int fail_trb = -1, bit other_type = 0,
-                           bit ring = 1, int fail_skip = 0);
+                           bit ring = 1, int fail_skip = 0, int fail_status = 2, bit fail_once = 0);
   td_item       td;
   bytes_t       data;
   in_prediction prediction;
@@ -535,8 +692,8 @@
     if (i == fail_trb) begin
       fail_position = data.size() - lengths[i] + fail_skip;
       error_low.push_back(trb.buffer + fail_skip);
-      error_high.push_back(trb.buffer + lengths[i]);
-      error_status.push_back(2);
+      error_high.push_back(fail_once ? trb.buffer + fail_skip + 1 : trb.buffer + lengths[i]);
+      error_status.push_back(fail_status);
     end
   end
   if (other_type) begin
@@ -551,11 +708,14 @@
                                                  td.trbs[i].isp, td.trbs[i].chain, td.trbs[i].ioc));
   end
 
-  if (fail_trb >= 0 && fail_position >= BULK_PACKET)
-    prediction = predict_in_failed_after(td, data, in_packets_total, fail_position / BULK_PACKET);
-  else if (fail_trb >= 0) prediction = predict_in_failed(td, in_packets_total);
-  else if (other_type) prediction = predict_in_trb_error(td, data, in_packets_total);
-  else                 prediction = predict_in(td, data, in_packets_total);
+  if (fail_trb >= 0) begin
+    prediction = predict_in_failed(td, data, in_packets_total, fail_position / BULK_PACKET);
+    failed_add(name, td, in_packets_total, prediction);
+  end else if (other_type) begin
+    prediction = predict_in_trb_error(td, data, in_packets_total);
+  end else begin
+    prediction = predict_in(td, data, in_packets_total);
+  end
   if (fabric_trace) $display("TRACE %0d IN TD %s from packet %0d, TRBs from %h", edge_count, name, in_packets_total,
                              td.trbs[0].trb_addr);
   ring_account(1, count, prediction.events);
@@ -938,6 +1098,40 @@
   writes_without_byte0();
   long_strings();
   strings_beside_held_reads();
+  interface_requests();
+endtask
+
+// GET_STATUS and GET_INTERFACE to interface 0 while configured, cut to
+// wLength. Stalled: both requests to interfaces 1 and 2, SET_INTERFACE,
+// GET_INTERFACE to the device and to an endpoint, GET_STATUS with other
+// request types, and both requests to interface 0 while not configured.
+task automatic interface_requests();
+  case_begin("interface_requests");
+  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0);
+  check_device_state("interface requests: configured");
+  control_request(8'h81, 8'h00, 16'h0, 16'h0, 16'd2);
+  control_request(8'h81, 8'h0A, 16'h0, 16'h0, 16'd1);
+  control_request(8'h81, 8'h00, 16'h0, 16'h0, 16'd1);
+  control_request(8'h81, 8'h00, 16'h0, 16'h0, 16'd64);
+  control_request(8'h81, 8'h0A, 16'h0, 16'h0, 16'd255);
+  control_request(8'h81, 8'h00, 16'h0, 16'h1, 16'd2);
+  control_request(8'h81, 8'h0A, 16'h0, 16'h1, 16'd1);
+  control_request(8'h81, 8'h00, 16'h0, 16'h2, 16'd2);
+  control_request(8'h01, 8'h0B, 16'h0, 16'h0, 16'h0);
+  control_request(8'h80, 8'h0A, 16'h0, 16'h0, 16'd1);
+  control_request(8'h82, 8'h0A, 16'h0, 16'h0, 16'd1);
+  control_request(8'h00, 8'h00, 16'h0, 16'h0, 16'h0);
+  control_request(8'hC1, 8'h00, 16'h0, 16'h0, 16'd2);
+  control_request(8'h81, 8'h0A, 16'h0, 16'h0, 16'd1);
+
+  control_request(8'h00, 8'h09, 16'h0, 16'h0, 16'h0);
+  check_device_state("interface requests: configuration 0");
+  control_request(8'h81, 8'h00, 16'h0, 16'h0, 16'd2);
+  control_request(8'h81, 8'h0A, 16'h0, 16'h0, 16'd1);
+  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0);
+  control_request(8'h81, 8'h00, 16'h0, 16'h0, 16'd2);
+  check_device_state("interface requests: configured again");
+  case_end();
 endtask
 
 // A bus reset that ends as the engine takes the Port Status Change event of
@@ -1737,6 +1931,7 @@
   in_transfer('{1500});
   software_drain(50000, "transfers after the context error");
   failed_reads_alone();
+  failed_read_cases();
 endtask
 
 // Stray beats on the tag that the engine allocates next, while an IN TD of
@@ -1772,6 +1967,247 @@
   check(value[15:0] == strays, $sformatf("DROPCNT %0d after %0d stray beats", value[15:0], strays));
 endtask
 
+// A TD of 4,000 bytes in one TRB whose packet failed fails at its first read
+// while tx_ready[1] is 0, so that the packets before it wait in the engine.
+// Once every read has completed HIT must still be 0, and once tx_ready[1]
+// rises those packets, the code 2 event and HIT must follow in that order.
+// Without hold the debug host takes packets at random throughout.
+task automatic failed_read_behind_queued(string name, int failed, int status, bit by_host, bit hold = 1);
+  logic [31:0] value;
+  longint      packets;
+  td_item      td;
+
+  case_begin(name);
+  software_drain(50000, {name, ": before"});
+  if (hold) tx_ready_hold(active_port, name);
+  else      tx_ready_mode[active_port][1] = 2;
+  packets = in_packets_done;
+  in_event_td(name, '{4000}, '{1}, 0, 0, 1, BULK_PACKET * failed, status, 1);
+  td = failed_tds[$].td;
+  wait_reads_done(name);
+  if (hold) begin
+    wait_clk(300);
+    reg_read(REG_DCCTRL, value);
+    check(!value[DCCTRL_HIT] && in_packets_done == packets,
+          $sformatf("%s: DCCTRL %h and %0d packets sent while %0d packets before the failed one wait for tx_ready[1]",
+                    name, value, in_packets_done - packets, failed));
+  end
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+
+  tx_ready_mode[active_port][1] = 1;
+  hit_wait(td, name);
+  software_drain(20000, name);
+  hit_clear(by_host, name);
+  in_transfer('{$urandom_range(2500, 1)});
+  software_drain(20000, {name, ": TD after the recovery"});
+  case_end();
+endtask
+
+// TD A of one TRB of 100 to 2,000 bytes and TD B of one TRB of 100 to 900
+// bytes, rung together with tx_ready[1] at 0, B's first read failing. A's
+// packets and its event come first, then B's code 2 event and HIT.
+task automatic failed_read_second_td(string name, int status, bit by_host);
+  logic [31:0] value;
+  longint      packets;
+  td_item      td;
+
+  case_begin(name);
+  software_drain(50000, {name, ": before"});
+  tx_ready_hold(active_port, name);
+  packets = in_packets_done;
+  in_event_td({name, ", TD A"}, '{$urandom_range(2000, 100)}, '{1}, -1, 0, 0);
+  in_event_td({name, ", TD B"}, '{$urandom_range(900, 100)}, '{1}, 0, 0, 1, 0, status, 1);
+  td = failed_tds[$].td;
+  wait_reads_done(name);
+  wait_clk(300);
+  reg_read(REG_DCCTRL, value);
+  check(!value[DCCTRL_HIT] && in_packets_done == packets,
+        $sformatf("%s: DCCTRL %h and %0d packets sent while TD A waits for tx_ready[1]", name, value,
+                  in_packets_done - packets));
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+
+  tx_ready_mode[active_port][1] = 1;
+  hit_wait(td, name);
+  software_drain(20000, name);
+  hit_clear(by_host, name);
+  in_transfer('{$urandom_range(2500, 1)});
+  software_drain(20000, {name, ": TD after the recovery"});
+  case_end();
+endtask
+
+// TD A of one TRB of 100 to 900 bytes whose reads fail, then TD B opening
+// with zero-length IOC TRBs, rung together. B's TRBs keep their events in
+// ring order after A's code 2 event. Those of the zero-length TRBs come
+// while HIT is 1, and B's packets and last event only once it is cleared.
+task automatic failed_read_zero_length_next(string name, int status, int zeros, bit by_host);
+  int     lengths[$];
+  bit     iocs[$];
+  longint taken;
+  longint packets;
+  int     waited;
+
+  case_begin(name);
+  software_drain(50000, {name, ": before"});
+  taken = in_events_taken;
+  in_event_td({name, ", TD A"}, '{$urandom_range(900, 100)}, '{1}, 0, 0, 0, 0, status);
+  lengths.delete();
+  iocs.delete();
+  repeat (zeros) begin
+    lengths.push_back(0);
+    iocs.push_back(1);
+  end
+  lengths.push_back((zeros == 1) ? 500 : $urandom_range(3000, 1));
+  iocs.push_back(1);
+  packets = in_packets_done;
+  in_event_td({name, ", TD B"}, lengths, iocs);
+  waited = 0;
+  while (in_events_taken - taken < 1 + zeros && waited < 5000) begin
+    @(posedge clk);
+    waited++;
+  end
+  wait_clk(500);
+  check(in_events_taken - taken == 1 + zeros && in_packets_done == packets,
+        $sformatf("%s: %0d IN events and %0d packets while HIT is 1, expected A's code 2 event and the events of %0d zero-length TRBs",
+                  name, in_events_taken - taken, in_packets_done - packets, zeros));
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+  hit_clear(by_host, name);
+  software_drain(20000, name);
+  case_end();
+endtask
+
+// A zero-length IOC TRB right after a full packet whose read failed belongs
+// to the failed TD, so its event is discarded with that packet's
+task automatic zero_length_in_failed_td();
+  string name;
+  name = "zero-length TRB after the failed packet of its TD";
+  software_drain(50000, {name, ": before"});
+  in_event_td(name, '{BULK_PACKET, 0, $urandom_range(300, 1)}, '{0, 1, 1}, 0, 0, 1, 0, 2);
+  wait_reads_done(name);
+  error_low.delete();
+  error_high.delete();
+  error_status.delete();
+  software_drain(20000, name);
+  clear_halt_in();
+  in_transfer('{$urandom_range(1500, 1)});
+  software_drain(20000, {name, ": TD after the recovery"});
+endtask
+
+// TDs of zero-length TRBs alone while tx_ready[1] is 0: the last TRB's
+// event waits for the zero-length packet that closes its TD, so no event
+// may come until that packet has been sent
+task automatic zero_length_tds_held();
+  string  name;
+  longint taken;
+  name = "zero-length TDs held";
+  software_drain(50000, {name, ": before"});
+  tx_ready_hold(active_port, name);
+  taken = in_events_taken;
+  in_event_td({name, ", one TRB"}, '{0}, '{1});
+  in_event_td({name, ", two TRBs"}, '{0, 0}, '{1, 1});
+  wait_clk(1500);
+  check(in_events_taken == taken, $sformatf("%s: %0d IN events before their zero-length packets", name,
+                                            in_events_taken - taken));
+  tx_ready_mode[active_port][1] = 1;
+  software_drain(20000, name);
+endtask
+
+// TD C of one packet waits for tx_ready[1] and TD A of 16 bytes behind it
+// has failed its reads. TD B, opening with a zero-length IOC TRB, is then
+// written and rung with the IN ring's reads held. tx_ready[1] rises and B's
+// TRB read is let go ZERO_DROP_DELAY cycles later. C's length steps by one
+// beat from case to case, and so does the cycle in which A's packet is
+// dropped after C's last beat, so that in one case B's zero-length TRB is
+// taken in that very cycle. The event fences are held meanwhile, and four
+// short TDs before each case keep C in the same TX slot. B's event must come
+// every time.
+localparam int ZERO_DROP_DELAY = 21;
+
+task automatic zero_length_at_drop();
+  string           name;
+  int              trb_tag;
+  int              waited;
+  longint unsigned zero_slot;
+  bit              host_before;
+  int              rtt_before;
+  int              jitter_before;
+
+  name          = "zero_length_at_drop";
+  host_before   = host_enable;
+  rtt_before    = fabric_rtt;
+  jitter_before = fabric_rtt_jitter;
+  host_enable       = 0;
+  fabric_rtt        = 40;
+  fabric_rtt_jitter = 0;
+  case_begin(name);
+  for (int beats = 17; beats <= 33 && error_count == case_errors_before; beats++) begin
+    string what;
+    what = $sformatf("%s, TD C of %0d beats", name, beats);
+    repeat (4) in_transfer('{$urandom_range(60, 1)});
+    software_drain(50000, {what, ": before"});
+    tx_ready_hold(active_port, what);
+    in_event_td({what, ", TD C"}, '{4 * beats}, '{1}, -1, 0, 0);
+    in_event_td({what, ", TD A"}, '{16}, '{1}, 0, 0, 1, 0, 2);
+    wait_reads_done(what);
+    fabric_hold_ring[1] = 1;
+    zero_slot = ring_slot_addr(ring_enqueue[1]);
+    in_event_td({what, ", TD B"}, '{0, $urandom_range(60, 1)}, '{1, 1});
+    waited = 0;
+    while (fabric_held_covering(zero_slot) < 0 && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+    fabric_hold_ring[1] = 0;
+    wait_clk(50);
+    trb_tag = fabric_held_covering(zero_slot);
+    check(trb_tag >= 0 && reads_open == 1,
+          $sformatf("%s: %0d reads open and B's TRB read on tag %0d after %0d cycles", what, reads_open, trb_tag, waited));
+
+    fabric_hold_events = 1;
+    @(negedge clk);
+    tx_ready_mode[active_port][1] = 1;
+    wait_clk(ZERO_DROP_DELAY);
+    fabric_release_tag(trb_tag);
+    wait_clk(300);
+    fabric_hold_events = 0;
+    fabric_release_all();
+    wait_reads_done(what);
+    error_low.delete();
+    error_high.delete();
+    error_status.delete();
+    clear_halt_in();
+    software_drain(20000, what);
+  end
+  fabric_hold_ring[1] = 0;
+  fabric_hold_events  = 0;
+  fabric_release_all();
+  case_end();
+  host_enable       = host_before;
+  fabric_rtt        = rtt_before;
+  fabric_rtt_jitter = jitter_before;
+endtask
+
+task automatic failed_read_cases();
+  failed_read_behind_queued("failed_read_packet_2_status_1", 2, 1, 0);
+  failed_read_behind_queued("failed_read_packet_2_status_2", 2, 2, 1);
+  failed_read_behind_queued("failed_read_packet_3_status_1", 3, 1, 1);
+  failed_read_behind_queued("failed_read_packet_3_status_2", 3, 2, 0);
+  failed_read_behind_queued("failed_read_packet_2_ready_random", 2, 2, 0, 0);
+  failed_read_second_td("failed_read_second_td_status_1", 1, 0);
+  failed_read_second_td("failed_read_second_td_status_2", 2, 1);
+  failed_read_zero_length_next("zero_length_after_failed_td_status_1", 1, 1, 0);
+  failed_read_zero_length_next("zero_length_after_failed_td_status_2", 2, 2, 1);
+  tx_ready_mode[active_port][1] = 1;
+  zero_length_in_failed_td();
+  zero_length_tds_held();
+  zero_length_at_drop();
+endtask
+
 // A failed IN read with no other event in flight, so that its record becomes
 // ready and is taken in consecutive cycles
 task automatic failed_reads_alone();
@@ -2050,6 +2486,159 @@
   in_watch_on = 0;
 endtask
 
+// DCPORTSC's CCS, PED and PLS against the device model, speed 4 and PR 0
+task automatic check_port_state(string what);
+  logic [31:0] value;
+  reg_read(REG_DCPORTSC, value);
+  check(value[0] == device.attached && value[1] == device.ped && value[4] == 0
+        && value[8:5] == expected_pls(device.attached, device.ped) && value[13:10] == (device.attached ? 4 : 0),
+        $sformatf("%s: DCPORTSC %h, expected CCS %0d PED %0d PR 0 PLS %0d speed %0d", what, value, device.attached,
+                  device.ped, expected_pls(device.attached, device.ped), device.attached ? 4 : 0));
+endtask
+
+// Neither bulk direction moves for a while: rx_ready[1] stays 0, no IN
+// packet starts and the OUT packets offered stay with the debug host
+task automatic bulk_still(int port, int cycles, string what);
+  longint packets;
+  longint out_bytes;
+  int     ready;
+  int     offered;
+  packets   = in_packets_done;
+  out_bytes = out_stream_done;
+  offered   = rx_queue[port].size();
+  ready     = 0;
+  repeat (cycles) begin
+    @(posedge clk);
+    if (rp_rx_ready[port][1] === 1'b1) ready++;
+  end
+  check(ready == 0 && in_packets_done == packets && !tx_in_packet[port] && out_stream_done == out_bytes
+        && rx_queue[port].size() == offered && !rx_active[port],
+        $sformatf("%s: rx_ready[1] 1 for %0d of %0d cycles, %0d IN packets sent, %0d of %0d OUT packets taken",
+                  what, ready, cycles, in_packets_done - packets, offered - rx_queue[port].size(), offered));
+endtask
+
+// A configured device with an IN TD of 3,000 bytes under way and an OUT TD
+// rung without its packets. connect falls for 200 to 3,000 cycles, in an IN
+// packet or between packets, and rises again without a bus reset, and the
+// OUT packets are offered at once. Nothing may move with PED = 0, nor after
+// a bus reset until SET_CONFIGURATION, and then the cut packet is sent again
+// whole and every packet and event follows. With hot the OUT endpoint is
+// halted before the disconnect, and HOT must last until the bus reset.
+task automatic reconnect_without_bus_reset(string name, int port, bit in_packet, bit hot);
+  bytes_t      packets[$];
+  logic [31:0] value;
+  int          waited;
+  int          cut;
+
+  case_begin(name);
+  software_drain(100000, {name, ": before"});
+  rx_gap_percent = 0;
+  if (hot) control_request(8'h02, 8'h03, 16'h0, 16'h01, 16'h0, port);
+  if (in_packet) tx_ready_mode[port][1] = 2;
+  else           tx_ready_hold(port, name);
+  cut = tx_cut[port];
+  in_transfer('{3000});
+  packets.push_back(random_bytes(1024));
+  packets.push_back(random_bytes($urandom_range(1000, 1)));
+  out_transfer_packets('{2048}, packets, '{}, 0);
+  waited = 0;
+  if (in_packet) begin
+    while (!(tx_in_packet[port] && tx_current[port].data.size() > 200) && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(tx_in_packet[port], $sformatf("%s: no IN packet in progress at the disconnect", name));
+  end else begin
+    wait_reads_done(name);
+  end
+
+  @(negedge clk);
+  rp_connect[port] = 1'b0;
+  wait_clk($urandom_range(3000, 200));
+  check(tx_cut[port] == cut + in_packet, $sformatf("%s: %0d IN packets cut by the disconnect", name, tx_cut[port] - cut));
+  @(negedge clk);
+  rp_connect[port] = 1'b1;
+  foreach (packets[k]) rx_queue[port].push_back(make_packet(1, 0, packets[k]));
+  tx_ready_mode[port][1] = 1;
+  bulk_still(port, 2000, {name, ": after the reconnect"});
+  check_port_state({name, ": after the reconnect"});
+  check_device_state({name, ": after the reconnect"});
+  reg_read(REG_DCCTRL, value);
+  check(value[DCCTRL_DRC] == device.drc, $sformatf("%s: DCCTRL %h after the reconnect, DRC %0d expected", name, value,
+                                                   device.drc));
+
+  port_bus_reset(port, 30);
+  bulk_still(port, 1000, {name, ": after the bus reset"});
+  check_port_state({name, ": after the bus reset"});
+  control_request(8'h00, 8'h05, 16'd9, 16'h0, 16'h0, port);
+  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0, port);
+  check_device_state({name, ": after SET_CONFIGURATION"});
+  software_drain(100000, name);
+  case_end();
+endtask
+
+// connect falls for one cycle while IN packets wait for tx_ready[1], which
+// rises in the same cycle. The engine's PED falls a cycle before its DCR,
+// and no packet may start then or later until the device is configured
+// again. rx_ready[1] is judged once the disconnect has reached the pins.
+task automatic reconnect_one_cycle(int port);
+  string name;
+  name = "reconnect_one_cycle";
+  case_begin(name);
+  software_drain(100000, {name, ": before"});
+  tx_ready_hold(port, name);
+  in_transfer('{2000});
+  wait_reads_done(name);
+  @(negedge clk);
+  rp_connect[port] = 1'b0;
+  tx_ready_mode[port][1] = 1;
+  @(negedge clk);
+  rp_connect[port] = 1'b1;
+  wait_clk(BULK_SLACK);
+  bulk_still(port, 2000, {name, ": after the reconnect"});
+  check_port_state({name, ": after the reconnect"});
+  check_device_state({name, ": after the reconnect"});
+  port_bus_reset(port, 30);
+  control_request(8'h00, 8'h05, 16'd9, 16'h0, 16'h0, port);
+  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0, port);
+  software_drain(100000, name);
+  case_end();
+endtask
+
+// Both bulk endpoints halted, then a disconnect of 200 to 3,000 cycles and a
+// reconnect: DCR and the address are 0, HOT and HIT stay 1 until the bus
+// reset, and DRC is kept
+task automatic reconnect_halts_kept(int port);
+  string       name;
+  logic [31:0] value;
+  name = "reconnect_halts_kept";
+  case_begin(name);
+  software_drain(100000, {name, ": before"});
+  control_request(8'h02, 8'h03, 16'h0, 16'h01, 16'h0, port);
+  control_request(8'h02, 8'h03, 16'h0, 16'h81, 16'h0, port);
+  check_device_state({name, ": both endpoints halted"});
+  @(negedge clk);
+  rp_connect[port] = 1'b0;
+  wait_clk($urandom_range(3000, 200));
+  check_port_state({name, ": detached"});
+  @(negedge clk);
+  rp_connect[port] = 1'b1;
+  check_device_state({name, ": after the reconnect"});
+  check_port_state({name, ": after the reconnect"});
+  reg_read(REG_DCCTRL, value);
+  check(value[DCCTRL_DRC] == device.drc, $sformatf("%s: DCCTRL %h, DRC %0d expected", name, value, device.drc));
+  control_request(8'h80, 8'h08, 16'h0, 16'h0, 16'd1, port);
+  control_request(8'h82, 8'h00, 16'h0, 16'h81, 16'd2, port);
+  port_bus_reset(port, 30);
+  check_device_state({name, ": after the bus reset"});
+  control_request(8'h00, 8'h05, 16'd9, 16'h0, 16'h0, port);
+  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0, port);
+  in_transfer('{$urandom_range(1500, 1)});
+  out_transfer('{1500}, '{1024, $urandom_range(400, 1)});
+  software_drain(50000, name);
+  case_end();
+endtask
+
 task automatic run_disable();
   int waited;
   logic [31:0] value;
@@ -2161,6 +2750,10 @@
   in_transfer('{100});
   software_drain(100000, "OUT TD after a bus reset");
   in_many_events_detach();
+  reconnect_without_bus_reset("reconnect_in_packet", 2, 1, 0);
+  reconnect_without_bus_reset("reconnect_between_packets", 2, 0, 1);
+  reconnect_halts_kept(2);
+  reconnect_one_cycle(2);
 endtask
 
 // ============================================================================
