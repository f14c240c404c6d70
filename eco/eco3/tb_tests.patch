# ----------------------------------------------------------------------------
# tb_tests.patch : testbench tests for survivors of other mutant draws
# ----------------------------------------------------------------------------
--- a/tb/tb_apb.svh
+++ b/tb/tb_apb.svh
@@ -38,10 +38,11 @@
 realtime core_rise_time = 0.0;
 realtime core_fall_time = 0.0;
 
-always @(rst_n) begin
-  if (rst_n === 1'b1) core_rise_time = $realtime;
-  else                core_fall_time = $realtime;
-end
+// The simulator takes a block that waits on a level change and reads nothing
+// else as combinational logic, and runs it at every clock edge, so the times
+// are taken on the edges of rst_n
+always @(posedge rst_n) core_rise_time = $realtime;
+always @(negedge rst_n) core_fall_time = $realtime;
 
 function automatic bit crossing_register(logic [11:0] addr);
   return addr inside {REG_DCERSTSZ, REG_DCERSTBA, REG_DCERSTBAH, REG_DCERDP, REG_DCERDPH, REG_DCCTRL, REG_DCPORTSC,
--- a/tb/tb_fabric.svh
+++ b/tb/tb_fabric.svh
@@ -95,6 +95,11 @@
 longint unsigned error_high[$];
 int              error_status[$];
 
+// A stray beat on the lowest tag with no read at the fabric, in each slot
+// that no other beat takes: the tag that the engine allocates next
+bit              stray_lowest       = 0;
+int              stray_lowest_count = 0;
+
 function automatic void credit_schedule(ref longint due[$], input longint at);
   int position;
   position = due.size();
@@ -375,6 +380,16 @@
       if (read_busy[t] && !read_held[t] && read_ready[t] <= now + 1) ready_tags.push_back(t);
     end
     host_ready  = host_cpl_credits > 0 && host_jobs.size() != 0 && host_jobs[0].ready <= now + 1;
+    if (stray_lowest && stray_tags.size() == 0 && stray_idle == 0 && ready_tags.size() == 0 && !host_ready
+        && debug_cpl_credits > 0 && fabric_first_beat == 0) begin
+      int t;
+      t = 0;
+      while (t < TAGS && read_busy[t]) t++;
+      if (t < TAGS) begin
+        stray_tags.push_back({2'b11, 6'(t)});
+        stray_lowest_count++;
+      end
+    end
     stray_ready = debug_cpl_credits > 0 && (stray_tags.size() != 0 || stray_idle != 0);
     if (debug_cpl_credits == 0) ready_tags.delete();
 
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -276,6 +276,27 @@
   end
   out_transfer('{200}, '{10});
   software_drain(200000, "OUT transfers");
+  out_across_chunks();
+endtask
+
+// The request splitters step line address bits 63:13 in 8-bit chunks, and a
+// chunk carries into the next only when every chunk below it is all ones.
+// Buffers are placed across 2^(13 + 8k) and 3 x 2^(13 + 8k) for k = 0 to 6,
+// so that each chunk takes a carry while the chunk above it is not all ones.
+function automatic longint unsigned chunk_boundary(int chunk, int multiple);
+  return longint'(multiple) << (13 + 8 * chunk);
+endfunction
+
+task automatic out_across_chunks();
+  for (int chunk = 0; chunk < 7; chunk++) begin
+    for (int multiple = 1; multiple <= 3; multiple += 2) begin
+      placed_buffers.push_back(chunk_boundary(chunk, multiple) - $urandom_range(200, 17));
+      out_transfer('{400}, '{$urandom_range(399, 230)});
+    end
+  end
+  software_drain(200000, "OUT buffers across the chunk boundaries");
+  placed_low.delete();
+  placed_high.delete();
 endtask
 
 // ============================================================================
@@ -477,6 +498,19 @@
   for (int k = 0; k < 6; k++) in_transfer('{$urandom_range(2000, 1)});
   software_drain(300000, "IN transfers");
   tx_ready_mode[0][1] = 1;
+  in_across_chunks();
+endtask
+
+task automatic in_across_chunks();
+  for (int chunk = 0; chunk < 7; chunk++) begin
+    for (int multiple = 1; multiple <= 3; multiple += 2) begin
+      placed_buffers.push_back(chunk_boundary(chunk, multiple) - $urandom_range(200, 1));
+      in_transfer('{400});
+    end
+  end
+  software_drain(300000, "IN buffers across the chunk boundaries");
+  placed_low.delete();
+  placed_high.delete();
 endtask
 
 // ============================================================================
@@ -620,6 +654,247 @@
 
   psc_counts();
   psc_ack_late_fence();
+  psc_change_at_acknowledge();
+  endpoint_requests_stalled();
+  writes_without_byte0();
+  long_strings();
+  strings_beside_held_reads();
+endtask
+
+// A bus reset that ends as the engine takes the Port Status Change event of
+// the bus reset before it. Both set PRC from 0, so each writes its own event.
+// The first event's fence is held while software clears PRC, and the second
+// bus reset ends from 8 cycles before to 20 cycles after that fence is let
+// go. Host traffic stops, so the fence's beat returns at once and one of the
+// offsets meets the cycle of the take.
+task automatic psc_change_at_acknowledge();
+  logic [31:0] value;
+  int          psc_before;
+  longint      written_before;
+  int          waited;
+
+  host_enable = 0;
+  for (int delay = -8; delay <= 20; delay++) begin
+    string what;
+    what = $sformatf("bus reset ending %0d cycles after the fence of a port change is let go", delay);
+    software_drain(50000, {what, ": before"});
+    wait_clk(100);
+    reg_read(REG_DCPORTSC, value);
+    check(value[17] == 1 && value[21] == 0 && value[22] == 1,
+          $sformatf("%s: DCPORTSC %h before, expected CSC 1 PRC 0 PLC 1", what, value));
+
+    psc_before         = psc_events;
+    written_before     = events_written;
+    fabric_hold_events = 1;
+    port_bus_reset(active_port, 20);
+    waited = 0;
+    while ((events_written == written_before || fabric_held_count() == 0) && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(events_written == written_before + 1 && fabric_held_count() == 1,
+          $sformatf("%s: %0d events written, %0d fences held", what, events_written - written_before,
+                    fabric_held_count()));
+    reg_write(REG_DCPORTSC, 32'h0020_0000, 4'b0100);
+
+    @(negedge clk);
+    rp_bus_reset[active_port] = 1'b1;
+    wait_clk(20);
+    if (delay < 0) begin
+      @(negedge clk);
+      rp_bus_reset[active_port] = 1'b0;
+      wait_clk(-delay);
+      fabric_hold_events = 0;
+      fabric_release_all();
+    end else begin
+      fabric_hold_events = 0;
+      fabric_release_all();
+      wait_clk(delay);
+      @(negedge clk);
+      rp_bus_reset[active_port] = 1'b0;
+    end
+    device.bus_reset();
+    wait_clk(4);
+    reconfigure();
+    reg_write(REG_DCPORTSC, 32'h0020_0000, 4'b0100);
+    software_drain(50000, what);
+    wait_clk(500);
+    software_drain(50000, what);
+    check(psc_events - psc_before == 2,
+          $sformatf("%s: %0d Port Status Change events for 2 bus resets that each set PRC from 0", what,
+                    psc_events - psc_before));
+  end
+  host_enable = 1;
+endtask
+
+// Requests to the bulk endpoints other than CLEAR_FEATURE and SET_FEATURE,
+// and feature requests for a feature other than halt, are stalled, and
+// neither halt bit moves
+task automatic endpoint_requests_stalled();
+  logic [7:0] codes[$];
+  codes = '{8'h00, 8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0C, 8'hFF};
+  foreach (codes[k]) begin
+    control_request(8'h02, codes[k], 16'h0, 16'h01, 16'h0);
+    control_request(8'h02, codes[k], 16'h0, 16'h81, 16'h0);
+  end
+  control_request(8'h02, 8'h03, 16'h1, 16'h01, 16'h0);
+  control_request(8'h02, 8'h03, 16'h1, 16'h81, 16'h0);
+  control_request(8'h02, 8'h01, 16'h1, 16'h81, 16'h0);
+  check_device_state("after other requests to the bulk endpoints");
+endtask
+
+// Writes that leave byte 0 out change no byte 0 in the engine: the device
+// descriptor keeps the protocol and the low byte of the product ID, and a
+// DCE write of byte 3 alone clears none of the RW1C bits in byte 0
+task automatic writes_without_byte0();
+  logic [31:0] value;
+  value = $urandom;
+  value[7:0] = ~regs.ddi1[7:0];
+  reg_write(REG_DCDDI1, value, 4'b1110);
+  value = $urandom;
+  value[7:0] = ~regs.ddi2[7:0];
+  reg_write(REG_DCDDI2, value, 4'b1010);
+  reg_check(REG_DCDDI1);
+  reg_check(REG_DCDDI2);
+  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
+
+  control_request(8'h02, 8'h03, 16'h0, 16'h01, 16'h0);
+  control_request(8'h02, 8'h03, 16'h0, 16'h81, 16'h0);
+  reg_write(REG_DCCTRL, 32'h8000_001C, 4'b1000);
+  check_device_state("after a DCE write of byte 3 alone with HOT, HIT and DRC written 1");
+  control_request(8'h02, 8'h01, 16'h0, 16'h01, 16'h0);
+  control_request(8'h02, 8'h01, 16'h0, 16'h81, 16'h0);
+  check_device_state("after CLEAR_FEATURE halt on both bulk endpoints");
+endtask
+
+// Puts string descriptor s at an offset of its slot and points the context
+// at it
+function automatic void string_place(int s, int length, int offset);
+  string_addr[s] = STRING_BASE + 64'h400 * s + 64'h1000 * (session % 8) + offset;
+  string_data[s] = random_bytes(length);
+  string_data[s][0] = 8'(length);
+  string_data[s][1] = 8'h03;
+  memory_write_bytes(string_addr[s], string_data[s]);
+  for (int b = 0; b < 8; b++) memory_write(context_addr + 8 * s + b, string_addr[s][8 * b +: 8]);
+  memory_write(context_addr + 'h20 + s, string_data[s][0]);
+endfunction
+
+// Every address bit that the last session's addresses left 0 becomes 1
+function automatic void software_addresses_inverted();
+  context_addr = ~context_addr & 64'hFFFF_FFFF_FFFF_FFC0;
+  erst_addr    = ~erst_addr & 64'hFFFF_FFFF_FFFF_FFF0;
+  if (context_addr[63:12] == '1) context_addr[63] = 1'b0;
+  if (erst_addr[63:12] == '1)    erst_addr[63]    = 1'b0;
+endfunction
+
+// A register written whole, then once with each byte alone and once with no
+// byte, in random order, with random data in the bytes not written
+task automatic reg_write_bytes(logic [11:0] addr, logic [31:0] value);
+  logic [3:0] strobes[$];
+  reg_write(addr, value);
+  strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000};
+  for (int k = 3; k > 0; k--) begin
+    int         other;
+    logic [3:0] held;
+    other          = $urandom_range(k, 0);
+    held           = strobes[k];
+    strobes[k]     = strobes[other];
+    strobes[other] = held;
+  end
+  strobes.push_back(4'b0000);
+  foreach (strobes[k]) begin
+    logic [31:0] mask;
+    for (int b = 0; b < 4; b++) mask[8 * b +: 8] = {8{strobes[k][b]}};
+    reg_write(addr, (value & mask) | ($urandom & ~mask), strobes[k]);
+  end
+endtask
+
+task automatic software_program_bytes(int port);
+  longint unsigned segment;
+  segment = segment_base(session);
+  reg_write_bytes(REG_DCCP,      context_addr[31:0]);
+  reg_write_bytes(REG_DCCPH,     context_addr[63:32]);
+  reg_write_bytes(REG_DCERSTSZ,  32'h1);
+  reg_write_bytes(REG_DCERSTBA,  erst_addr[31:0]);
+  reg_write_bytes(REG_DCERSTBAH, erst_addr[63:32]);
+  reg_write_bytes(REG_DCERDP,    segment[31:0]);
+  reg_write_bytes(REG_DCERDPH,   segment[63:32]);
+  reg_write_bytes(REG_DCDDI1,    {16'hD0C5, 8'h00, 8'h01});
+  reg_write_bytes(REG_DCDDI2,    {16'h0102, 16'hDB61 + 16'(session)});
+  reg_write_bytes(REG_PORTSEL,   32'(port));
+  reg_write_bytes(REG_INTEN,     32'h1);
+endtask
+
+// String descriptors of 241 to 255 bytes at every offset in their line, in
+// four sessions of four, so that the last rows of the store are written from
+// every position. The sessions move the context and the segment table, the
+// second and fourth to the complement of the address before, and program
+// every address register whole, byte by byte and with no byte.
+task automatic long_strings();
+  for (int round = 0; round < 4; round++) begin
+    string what;
+    what = $sformatf("session %0d of long string descriptors", round);
+    software_drain(50000, {what, ": before"});
+    software_disable();
+    wait_idle({what, ": IDLE after the disable"});
+    if (round % 2 == 0) software_addresses();
+    else                software_addresses_inverted();
+    software_layout();
+    for (int s = 0; s < 4; s++) begin
+      int position;
+      position = 4 * round + s;
+      string_place(s, 241 + (7 * position) % 15, position + 16 * $urandom_range(12, 0));
+    end
+    software_program_bytes(active_port);
+    context_reads = 0;
+    erst_reads    = 0;
+    software_enable(active_port);
+    host_enumerate(active_port);
+    check(context_reads >= 3 && erst_reads >= 1,
+          $sformatf("%s: %0d context and %0d ERST reads at the programmed addresses", what, context_reads,
+                    erst_reads));
+    for (int s = 0; s < 4; s++) control_request(8'h80, 8'h06, 16'h0300 | 16'(s), 16'h0409, 16'd255);
+    in_transfer('{$urandom_range(300, 1)});
+    software_drain(50000, what);
+  end
+endtask
+
+// String descriptors read while 0 to 15 IN data reads are held in the
+// fabric, one for each TRB of a single packet, so that the string's read
+// opens each entry of the engine's table of open reads in turn. Once the
+// answer has been checked the IN reads are let go and their packet follows.
+task automatic strings_beside_held_reads();
+  int waited;
+
+  // Only the last TRB has IOC: an IN packet whose TRBs need more than eight
+  // events never completes on this RTL
+  in_ioc_percent = 0;
+  for (int held = 0; held < 16; held++) begin
+    int    lengths[$];
+    int    offsets[$];
+    string what;
+    what = $sformatf("string descriptor beside %0d held IN reads", held);
+    software_drain(50000, {what, ": before"});
+    fabric_hold_in_data = 1;
+    for (int i = 0; i < held; i++) begin
+      offsets.push_back($urandom_range(8, 0));
+      lengths.push_back($urandom_range(16 - offsets[i], 1));
+    end
+    if (held != 0) begin
+      in_transfer(lengths, offsets);
+      waited = 0;
+      while (fabric_held_count() < held && waited < 5000) begin
+        @(posedge clk);
+        waited++;
+      end
+      check(fabric_held_count() == held, $sformatf("%s: %0d IN reads held", what, fabric_held_count()));
+    end
+    control_request(8'h80, 8'h06, 16'h0300 | 16'(held % 4), 16'h0409, 16'd255);
+    fabric_hold_in_data = 0;
+    fabric_release_all();
+    software_drain(50000, what);
+  end
+  in_ioc_percent = 30;
 endtask
 
 // DBGCTL beside DROPCNT and the end of the map: a write to DROPCNT changes
@@ -926,6 +1201,7 @@
   wait_clk(300);
   reg_read(REG_DROPCNT, value);
   check(value[15:0] == strays, $sformatf("DROPCNT %0d after %0d stray beats", value[15:0], strays));
+  strays_on_allocated_tags(strays);
 
   // DROPCNT saturates
   host_enable = 0;
@@ -960,6 +1236,57 @@
   out_transfer('{1500}, '{1024, 100});
   in_transfer('{1500});
   software_drain(50000, "transfers after the context error");
+  failed_reads_alone();
+endtask
+
+// Stray beats on the tag that the engine allocates next, while an IN TD of
+// 64 line reads takes every tag against held data. Each tag takes strays from
+// its allocation until the fabric sees its read, and every one is dropped
+// and counted in DROPCNT beside the strays before.
+task automatic strays_on_allocated_tags(inout int strays);
+  logic [31:0] value;
+  int          first;
+  int          waited;
+
+  software_drain(50000, "before strays on the allocated tags");
+  first               = stray_lowest_count;
+  fabric_hold_in_data = 1;
+  stray_lowest        = 1;
+  in_transfer('{8192}, '{0});
+  waited = 0;
+  while (fabric_held_count() < TAGS && waited < 20000) begin
+    @(posedge clk);
+    waited++;
+  end
+  check(fabric_held_count() == TAGS, $sformatf("%0d IN reads held, one on every tag expected", fabric_held_count()));
+  stray_lowest = 0;
+  while (stray_tags.size() != 0) @(posedge clk);
+  strays += stray_lowest_count - first;
+  $display("NOTE errors: %0d stray beats on the tags being allocated", stray_lowest_count - first);
+
+  fabric_hold_in_data = 0;
+  fabric_release_all();
+  software_drain(100000, "IN data after strays on the allocated tags");
+  wait_clk(300);
+  reg_read(REG_DROPCNT, value);
+  check(value[15:0] == strays, $sformatf("DROPCNT %0d after %0d stray beats", value[15:0], strays));
+endtask
+
+// A failed IN read with no other event in flight, so that its record becomes
+// ready and is taken in consecutive cycles
+task automatic failed_reads_alone();
+  for (int status = 1; status <= 2; status++) begin
+    software_drain(50000, "before a failed IN read alone");
+    wait_clk(500);
+    in_error_td(status);
+    software_drain(50000, $sformatf("failed IN read alone, status %0d", status));
+    error_low.delete();
+    error_high.delete();
+    error_status.delete();
+    clear_halt_in();
+  end
+  in_transfer('{$urandom_range(1500, 1)});
+  software_drain(50000, "IN TD after the failed reads alone");
 endtask
 
 // ============================================================================
@@ -1557,6 +1884,13 @@
   event_at_zero = 0;
 endtask
 
+// Waits until rst_n has been high for 60 ns. A process that the rise itself
+// woke can run before the rise is recorded, so the wait starts from the record.
+task automatic wait_core_steady();
+  wait (core_rise_time > core_fall_time);
+  while (core_rise_time + 60.0 > $realtime) @(posedge pclk);
+endtask
+
 // rst_n alone held for 260 cycles: a DBGCTL write while pclk sees the reset
 // completes at once, a DCE write fails, a DCDDI1 write completes at once, a
 // DCDDI2 write arrives during the replay that follows, and the engine answers
@@ -1602,7 +1936,7 @@
   regs.core_reset();
   software_expect_reset();
   events_on = 0;
-  while (core_rise_time + 60.0 > $realtime) @(posedge pclk);
+  wait_core_steady();
   reg_write(REG_DCDDI2, second);
   reg_check(REG_DCCTRL);
   reg_check(REG_DBGCTL);
@@ -1633,6 +1967,74 @@
   reset_sweep();
   presetn_erdp_zero();
   replay_write();
+  replay_write_at_rise();
+endtask
+
+// rst_n alone held 200 cycles, with a DCDDI1 write issued 8 to 64 cycles
+// before the release, so that the write completes from about 30 ns before
+// to about 20 ns after rst_n rises. It completes while pclk still sees the
+// reset, or waits for the replay, and either way the engine answers with its
+// value. A DCDDI2 write follows 60 ns after the rise, during the replay.
+task automatic replay_write_at_rise();
+  int      ends_after;
+  realtime earliest;
+  realtime latest;
+  ends_after = 0;
+  earliest   = 1.0e9;
+  latest     = -1.0e9;
+  for (int lead = 8; lead <= 64; lead += 4) begin
+    apb_request  request;
+    logic [31:0] first;
+    logic [31:0] second;
+    realtime     write_end;
+    string       what;
+
+    what = $sformatf("DCDDI1 written %0d cycles before rst_n alone rises", lead);
+    software_drain(20000, {what, ": before"});
+    handler_stop();
+    irq_check_on = 0;
+    reg_write(REG_DCERDP, 32'(event_ring.base));
+    first  = $urandom;
+    second = $urandom;
+    host_first_request  = 1;
+    fabric_first_credit = 1;
+    fork
+      core_reset(200);
+      begin
+        wait_clk(200 - lead);
+        void'(regs.write(REG_DCDDI1, first, 4'hF));
+        request = apb_make(1, REG_DCDDI1, first, 4'hF);
+        apb_run(request);
+        write_end = request.start + (1.5 + request.waits) * pclk_period;
+        check(request.slverr === 1'b0, $sformatf("%s: pslverr", what));
+      end
+    join
+    regs.core_reset();
+    software_expect_reset();
+    events_on = 0;
+    wait (core_rise_time > core_fall_time);
+    if (write_end > core_rise_time) ends_after++;
+    if (write_end - core_rise_time < earliest) earliest = write_end - core_rise_time;
+    if (write_end - core_rise_time > latest)   latest   = write_end - core_rise_time;
+    wait_core_steady();
+    reg_write(REG_DCDDI2, second);
+    reg_check(REG_DCDDI1);
+    reg_check(REG_DCCTRL);
+    irq_check_on = 1;
+
+    software_relayout();
+    device.bus_reset();
+    device.dcr = 0;
+    software_enable(regs.portsel);
+    handler_on = 1;
+    host_enumerate(active_port);
+    control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
+    in_transfer('{$urandom_range(300, 1)});
+    software_drain(50000, what);
+  end
+  check(ends_after != 0, "no DCDDI1 write ended after rst_n rose");
+  $display("NOTE resets: %0d of 15 DCDDI1 writes ended after rst_n rose, from %0.1f to %0.1f ns after it", ends_after,
+           earliest, latest);
 endtask
 
 // ============================================================================
--- a/tb/tb_software.svh
+++ b/tb/tb_software.svh
@@ -64,6 +64,14 @@
 longint unsigned out_allocate = 0;
 longint unsigned in_allocate  = 0;
 
+// Buffers that a run places at chosen addresses, outside the windows above
+longint unsigned placed_buffers[$];
+longint unsigned placed_low[$];
+longint unsigned placed_high[$];
+
+// IOC on the TRBs of an IN TD before its last
+int              in_ioc_percent = 30;
+
 bytes_t          string_data [4];
 longint unsigned string_addr [4];
 device_state     device       = new;
@@ -216,7 +224,7 @@
     software_event(addr, trb, now);
     return;
   end
-  if (addr >= OUT_BUFFERS && addr < OUT_BUFFERS + BUFFER_WINDOW) begin
+  if ((addr >= OUT_BUFFERS && addr < OUT_BUFFERS + BUFFER_WINDOW) || placed_buffer(addr)) begin
     foreach (values[i]) begin
       if (out_addr_stream.size() == 0) begin
         fail($sformatf("OUT data written at %h with no OUT data expected", addr + i));
@@ -360,9 +368,20 @@
   reg_write(REG_DCDB, {16'h0, 8'(endpoint), 8'h0});
 endtask
 
+function automatic bit placed_buffer(longint unsigned addr);
+  foreach (placed_low[i]) if (addr >= placed_low[i] && addr < placed_high[i]) return 1;
+  return 0;
+endfunction
+
 // Buffers at a chosen byte offset inside their 16-byte line
 function automatic longint unsigned allocate(int endpoint, int length, int offset);
   longint unsigned addr;
+  if (placed_buffers.size() != 0) begin
+    addr = placed_buffers.pop_front();
+    placed_low.push_back(addr);
+    placed_high.push_back(addr + length);
+    return addr;
+  end
   if (endpoint == 0) begin
     out_allocate = ((out_allocate + 64'h40) & ~64'hF) + offset;
     if (out_allocate + length >= BUFFER_WINDOW - 64'h1000) out_allocate = offset;
@@ -476,7 +495,7 @@
     trb.trb_type = TRB_NORMAL;
     trb.chain    = (i != lengths.size() - 1);
     trb.isp      = chance(50);
-    trb.ioc      = (i == lengths.size() - 1) ? 1 : chance(30);
+    trb.ioc      = (i == lengths.size() - 1) ? 1 : chance(in_ioc_percent);
     part = random_bytes(lengths[i]);
     memory_write_bytes(trb.buffer, part);
     foreach (part[k]) data.push_back(part[k]);
