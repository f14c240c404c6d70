// ----------------------------------------------------------------------------
// tb_runs.svh : runs, resets, watchdog and verdict
// ----------------------------------------------------------------------------

// ============================================================================
// Resets
// ============================================================================

// Shortest legal reset, four pclk cycles
localparam real RESET_NS = 40.0;

realtime disable_done;
int spacing_seen[$];
bit in_flight_done;

// Workload statistics over the measured window
longint stat_reads      = 0;
longint stat_rx_ready   = 0;
longint stat_tx_beats   = 0;
longint stat_rx_waiting = 0;
longint stat_in_waiting = 0;

always @(posedge clk) begin
  if (measuring) begin
    stat_reads      += reads_open;
    stat_rx_ready   += rp_rx_ready[active_port][1];
    stat_tx_beats   += rp_tx_valid[active_port] && rp_tx_ready[active_port][rp_tx_ep[active_port]];
    stat_rx_waiting += rx_queue[active_port].size() != 0;
    stat_in_waiting += expected_in.size() != 0;
  end
end

class run_tasks extends software_tasks;

function automatic int reset_cycles();
  int cycles;
  cycles = int'(RESET_NS / clk_period);
  if (cycles * clk_period < RESET_NS) cycles++;
  return cycles;
endfunction

// Resets change on the falling edge, so the next rising edge samples them.
// The neighbours leave reset on the same edge as the engine.
task automatic core_reset(int cycles);
  @(negedge clk);
  rst_n = 1'b0;
  repeat (cycles) @(posedge clk);
  @(negedge clk);
  rst_n = 1'b1;
endtask

task automatic apb_reset(int cycles);
  @(negedge pclk);
  presetn = 1'b0;
  repeat (cycles) @(posedge pclk);
  @(negedge pclk);
  presetn = 1'b1;
endtask

// ============================================================================
// Common run steps
// ============================================================================

task automatic finish_run();
  int waited;

  host_enable = 0;
  waited = 0;
  while ((host_reads_open != 0 || host_path.pending() != 0) && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  check(host_reads_open == 0, $sformatf("%0d host reads never completed", host_reads_open));
  if (events_on) software_drain(200000, "end of run");

  // Credits settle once nothing is in flight
  waited = 0;
  while ((reads_open != 0 || debug_credit_due.size() != 0 || debug_cpl_credits != DEBUG_CREDITS
          || debug_req_available != DEBUG_CREDITS) && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  wait_clk(50);
  check(reads_open == 0, $sformatf("%0d debug reads still outstanding at the end", reads_open));
  check(debug_cpl_credits == DEBUG_CREDITS,
        $sformatf("fabric holds %0d debug completion credits at the end, %0d expected", debug_cpl_credits, DEBUG_CREDITS));
  check(debug_req_available == DEBUG_CREDITS,
        $sformatf("engine holds %0d debug request credits at the end, %0d expected", debug_req_available, DEBUG_CREDITS));
  check(host_path.pending() == 0, "host path scoreboard not empty at the end");
  for (int p = 0; p < 4; p++) begin
    check(rx_queue[p].size() == 0 && !rx_active[p], $sformatf("port %0d: %0d packets never sent", p, rx_queue[p].size()));
    check(control_in[p].size() == 0, $sformatf("port %0d: %0d control packets not expected", p, control_in[p].size()));
  end

  if (host_path.count[0] + host_path.count[1] + host_path.count[2] + host_path.count[3] != 0) begin
    $display("FIGURE host_latency_cycles %0d", host_path.worst_latency());
    $display("FIGURE host_latency_spread_cycles %0d", host_path.worst_spread());
  end
  $display("NOTE %s: %0d checks, %0d host requests, %0d debug requests (%0d reads, %0d writes), %0d events, %0d IN packets",
           test_name, check_count, host_requests_sent, debug_requests, debug_read_count, debug_write_count,
           transfer_events + psc_events, in_packets_done);
  if (error_count == 0) $display("BENCH PASS");
  else                  $display("BENCH FAIL %0d errors", error_count);
  $finish;
endtask


// Checks DCCTRL's engine fields against the device model
task automatic check_device_state(string what);
  logic [31:0] value;
  wait_clk(200);
  reg_read(REG_DCCTRL, value);
  check(value[DCCTRL_DCR] == device.dcr && value[DCCTRL_HOT] == device.hot && value[DCCTRL_HIT] == device.hit
        && value[30:24] == device.address,
        $sformatf("%s: DCCTRL %h, expected DCR %0d HOT %0d HIT %0d address %0d", what, value,
                  device.dcr, device.hot, device.hit, device.address));
endtask

// ============================================================================
// host_pass: host traffic alone, with the engine idle and then enabled
// ============================================================================

// Every bit of every software-owned register takes both values and reads
// back, whole words and single bytes, with the engine disabled
task automatic register_patterns();
  logic [11:0] registers[$];
  logic [31:0] patterns[$];
  registers = '{REG_DCERSTSZ, REG_DCERSTBA, REG_DCERSTBAH, REG_DCERDP, REG_DCERDPH, REG_DCCP, REG_DCCPH,
                REG_DCDDI1, REG_DCDDI2, REG_PORTSEL, REG_INTEN};
  patterns  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, $urandom};
  foreach (patterns[k]) begin
    foreach (registers[r]) reg_write(registers[r], patterns[k] ^ {4{8'(r)}}, (k == 3) ? 4'($urandom) : 4'hF);
    foreach (registers[r]) reg_check(registers[r]);
  end
  foreach (registers[r]) reg_write(registers[r], 32'h0);
endtask

// PM-11: host tags 0x80 to 0xBF pass west as host completions
task automatic pm11_divert();
  host_tag_low       = 8'h80;
  host_rate          = 80;
  host_drain_percent = 100;
  wait_clk(3000);
  host_tag_low       = 8'h00;
endtask

task automatic run_host_pass();
  host_enable       = 1;
  host_rate         = 100;
  host_read_percent = 50;
  wait_clk(6000);

  host_rate          = 50;
  host_drain_percent = 20;
  register_patterns();
  wait_clk(3000);

  pm11_divert();

  host_rate          = 70;
  host_drain_percent = 100;
  host_read_max_len  = 16;
  software_start(0);
  reg_check_all();
  wait_clk(4000);
endtask

// ============================================================================
// out_align: OUT data at every buffer offset, short packets and babble
// ============================================================================

task automatic run_out_align();
  host_enable = 1;
  host_rate   = 30;
  software_start(0);

  // Every start offset, one TRB, a full and a short packet
  for (int offset = 0; offset < 16; offset++) begin
    int length;
    int short_size;
    length     = 1100 + $urandom_range(900, 0);
    short_size = $urandom_range(length - 1024 - 1, 1);
    out_transfer('{length}, '{1024, short_size}, '{offset});
  end

  // Several TRBs at independent offsets, data ending in each of them
  for (int k = 0; k < 12; k++) begin
    int lengths[$];
    int sizes[$];
    int total;
    int target;
    lengths = '{$urandom_range(700, 17), $urandom_range(1500, 9), $urandom_range(600, 1)};
    total   = lengths[0] + lengths[1] + lengths[2];
    target  = $urandom_range(total - 1, 1);
    while (target >= 1024) begin
      sizes.push_back(1024);
      target -= 1024;
    end
    sizes.push_back(target);
    out_transfer(lengths, sizes);
  end

  // Short packets of every small length
  for (int size = 1; size <= 20; size++) out_transfer('{64 + size}, '{size});

  // Babble: the packet overruns the TD
  out_transfer('{1000}, '{1024});
  out_transfer('{1200, 800}, '{1024, 1024});
  out_transfer('{300, 5}, '{400});
  out_transfer('{600}, '{100});

  // A packet that fills the TD exactly ends it with code 1 and residual 0,
  // and a zero-length packet after it makes a TD of its own
  out_transfer('{1024}, '{1024});
  out_transfer('{1000, 1048}, '{1024, 1024});
  out_transfer('{300, 724}, '{1024});
  out_transfer('{3072}, '{1024, 1024, 1024});
  out_transfer('{500}, '{0});
  out_transfer('{1024, 0}, '{1024});
  out_transfer('{2048}, '{1024, 1024});
  out_transfer('{64}, '{0});
  out_transfer('{1024}, '{1024});
  out_transfer('{0}, '{0});

  // Short packets ending TRBs with ISP and IOC drawn at random, so that some
  // TDs end with no event and others with an event for ISP alone
  for (int k = 0; k < 24; k++) begin
    int lengths[$];
    int sizes[$];
    int total;
    lengths.push_back($urandom_range(400, 1));
    if (chance(50)) lengths.push_back($urandom_range(400, 1));
    total = 0;
    foreach (lengths[i]) total += lengths[i];
    sizes.push_back($urandom_range(total - 1 < 1 ? 1 : total - 1, 0));
    out_transfer(lengths, sizes, '{}, 1, END_RANDOM);
  end
  out_transfer('{200}, '{10});
  software_drain(200000, "OUT transfers");
endtask

// ============================================================================
// in_align: IN data at every offset, interleaved tags, TDs and ZLPs
// ============================================================================

// PM-1: with the walk stopped at an unowned TRB, a doorbell makes the engine
// read the slot again. The fabric holds that read, which took the unowned
// TRB, while software writes the TD and rings the doorbell once more; the
// transfer must still take place once the read returns.
task automatic pm1_doorbell_in_flight(int endpoint, int delay);
  int waited;
  software_drain(50000, "before a held TRB read");
  fabric_hold_ring[endpoint] = 1;
  doorbell(endpoint);
  waited = 0;
  while (fabric_held_count() == 0 && waited < 3000) begin
    @(posedge clk);
    waited++;
  end
  check(fabric_held_count() != 0, $sformatf("no TRB read of ring %0d after a doorbell on a stopped walk", endpoint));
  if (endpoint == 0) out_transfer('{$urandom_range(1500, 1100)}, '{1024, $urandom_range(60, 1)});
  else               in_transfer('{$urandom_range(1500, 1), $urandom_range(300, 1)});
  wait_clk(delay);
  fabric_hold_ring[endpoint] = 0;
  fabric_release_all();
  software_drain(50000, $sformatf("PM-1 on ring %0d, read returned %0d cycles after the doorbell", endpoint, delay));
endtask

// A TD of one TRB on either ring, rung at once or not
task automatic small_td(int endpoint, bit ring = 1);
  if (endpoint == 0) out_transfer('{$urandom_range(200, 61)}, '{$urandom_range(60, 1)}, '{}, ring);
  else               in_transfer('{$urandom_range(200, 1)}, '{}, ring);
endtask

// Waits for a held read that covers a byte, and returns its tag
task automatic wait_held_covering(longint unsigned addr, string what, output int tag);
  int waited;
  waited = 0;
  tag    = fabric_held_covering(addr);
  while (tag < 0 && waited < 5000) begin
    @(posedge clk);
    waited++;
    tag = fabric_held_covering(addr);
  end
  check(tag >= 0, $sformatf("%s: no read of %h held", what, addr));
endtask

// PM-14: software writes a TD of one TRB, then a TD of three TRBs whose first
// TRB it hands over last, as xHCI software does. The prefetch reads the line
// in between, so the line's second TRB is still a stale TRB of the lap before
// and the two behind it are owned. Nothing from the stale TRB on may be kept.
// Software then writes the TRB and rings, while the read is held or after it
// has landed, and every TRB is processed once, in order.
task automatic pm14_unowned_not_cached(int endpoint, bit ring_while_held);
  longint unsigned first;
  logic [127:0]    handed;
  logic [127:0]    stale;
  longint          bytes_before;
  longint          packets_before;
  int              tag;
  string           what;

  what = $sformatf("PM-14 on ring %0d, doorbell %s", endpoint, ring_while_held ? "while the read is held" : "after it landed");
  software_drain(50000, {what, ": before"});
  while (ring_enqueue[endpoint] % 8 != 0) small_td(endpoint);
  software_drain(50000, {what, ": walk at a line start"});

  fabric_hold_ring[endpoint] = 1;
  small_td(endpoint, 0);
  bytes_before   = out_stream_total;
  packets_before = in_packets_total;
  first = ring_base[endpoint] + 16 * ring_enqueue[endpoint];
  if (endpoint == 0) out_transfer('{$urandom_range(120, 100), $urandom_range(120, 100), $urandom_range(120, 100)},
                                  '{$urandom_range(250, 130)}, '{}, 0);
  else               in_transfer('{$urandom_range(300, 1), $urandom_range(300, 1), $urandom_range(300, 1)}, '{}, 0);

  // The first TRB of the TD still holds a Normal TRB of the lap before
  for (int i = 0; i < 16; i++) handed[8 * i +: 8] = memory_read(first + i);
  stale = encode_trb(allocate(endpoint, 64, 0), 64, TRB_NORMAL, !handed[96], 0, 1, 0, 1);
  memory_write_128(first, stale);
  doorbell(endpoint);
  wait_held_covering(first, what, tag);
  check(tag >= 0 && read_addr[tag] == first - 16 && read_addr[tag] + read_len[tag] >= first + 48,
        $sformatf("%s: the prefetch read %h to %h, expected the line from %h", what, read_addr[tag],
                  read_addr[tag] + read_len[tag], first - 16));

  // Software hands the TD over
  memory_write_128(first, handed);
  fabric_hold_ring[endpoint] = 0;
  if (ring_while_held) begin
    doorbell(endpoint);
    fabric_release_all();
  end else begin
    fabric_release_all();
    wait_clk(1500);
    check(out_stream_done == bytes_before && in_packets_done == packets_before,
          $sformatf("%s: the TD moved data before its doorbell (%0d of %0d OUT bytes, %0d of %0d IN packets)", what,
                    out_stream_done, bytes_before, in_packets_done, packets_before));
    doorbell(endpoint);
  end
  software_drain(50000, what);
endtask

// PM-15: the walk waits at a TD that cannot finish (OUT packets not yet sent,
// or no IN packet taken by the debug host) while the prefetch runs ahead
// through the Link TRB into the next lap, whose first line still holds TRBs
// of this lap. None of them may be processed. Once the walk goes on and
// software writes the next lap and rings, every TRB is processed once.
task automatic pm15_link_ahead(int endpoint);
  bytes_t packets[$];
  bytes_t one[$];
  longint start_reads;
  int     waited;
  string  what;

  what = $sformatf("PM-15 on ring %0d", endpoint);
  software_drain(50000, {what, ": before"});

  // Second lap or later, with the walk at least 16 TRBs before the Link TRB
  while (ring_laps[endpoint] == 0 || ring_enqueue[endpoint] < 1 || ring_enqueue[endpoint] > 14) small_td(endpoint);
  software_drain(50000, {what, ": walk placed"});

  if (endpoint == 1) tx_ready_mode[active_port][1] = 0;
  start_reads = ring_start_reads[endpoint];
  while (ring_enqueue[endpoint] != 0) begin
    if (endpoint == 0) begin
      one.delete();
      one.push_back(random_bytes($urandom_range(60, 1)));
      out_transfer_packets('{$urandom_range(200, 61)}, one, '{}, 0, 0);
      packets.push_back(one[0]);
    end else begin
      in_transfer('{$urandom_range(200, 1)}, '{}, 0);
    end
  end
  doorbell(endpoint);

  waited = 0;
  while (ring_start_reads[endpoint] == start_reads && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  check(ring_start_reads[endpoint] != start_reads, $sformatf("%s: the prefetch never read past the Link TRB", what));
  wait_clk(1000);

  // The walk goes on through this lap and stops at the start of the next
  if (endpoint == 0) foreach (packets[k]) rx_queue[active_port].push_back(make_packet(1, 0, packets[k]));
  else               tx_ready_mode[active_port][1] = 1;
  software_drain(100000, {what, ": end of the lap"});
  wait_clk(1000);

  for (int k = 0; k < 3; k++) small_td(endpoint, k == 2);
  software_drain(50000, {what, ": next lap"});
endtask

task automatic run_in_align();
  host_enable       = 1;
  host_rate         = 30;
  fabric_rtt        = 150;
  fabric_rtt_jitter = 120;
  event_slots       = 128;
  software_start(0);

  for (int k = 0; k < 6; k++) begin
    pm1_doorbell_in_flight(0, 12 * k);
    pm1_doorbell_in_flight(1, 12 * k);
  end
  for (int endpoint = 0; endpoint < 2; endpoint++) begin
    pm14_unowned_not_cached(endpoint, 1);
    pm14_unowned_not_cached(endpoint, 0);
    pm15_link_ahead(endpoint);
  end

  for (int offset = 0; offset < 16; offset++) begin
    in_transfer('{200 + $urandom_range(2400, 0)}, '{offset});
  end

  // Short packets of every length up to 40 bytes, at every offset
  for (int length = 1; length <= 40; length++) in_transfer('{length}, '{(length * 7) % 16});

  // A TD that runs across the Link TRB
  while (ring_enqueue[1] != ring_slots[1] - 2) in_transfer('{$urandom_range(300, 1)});
  in_transfer('{700, 500, 90});

  // Multi-TRB TDs at random offsets
  for (int k = 0; k < 8; k++) begin
    in_transfer('{$urandom_range(900, 1), $urandom_range(1500, 1), $urandom_range(300, 1)});
  end

  // Zero-length packets: empty TD, and TDs of whole packets
  in_transfer('{0});
  in_transfer('{1024});
  in_transfer('{1000, 1048});
  in_transfer('{5});
  in_transfer('{0});

  // The debug host takes packets at random
  tx_ready_mode[0][1] = 2;
  for (int k = 0; k < 6; k++) in_transfer('{$urandom_range(2000, 1)});
  software_drain(300000, "IN transfers");
  tx_ready_mode[0][1] = 1;
endtask

// ============================================================================
// control: standard requests, strings, STALL, control beside blocked bulk
// ============================================================================

task automatic run_control();
  logic [31:0] value;
  host_enable = 1;
  host_rate   = 20;
  event_slots = 4096;
  software_start(0);
  check_device_state("after enumeration");

  // Descriptors, whole and cut to wLength
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd8);
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd64);
  control_request(8'h80, 8'h06, 16'h0200, 16'h0, 16'd9);
  control_request(8'h80, 8'h06, 16'h0200, 16'h0, 16'd255);
  for (int s = 0; s < 4; s++) begin
    control_request(8'h80, 8'h06, 16'h0300 | 16'(s), 16'h0409, 16'd255);
    control_request(8'h80, 8'h06, 16'h0300 | 16'(s), 16'h0409, 16'd3);
  end

  // Address, configuration and status
  control_request(8'h00, 8'h05, 16'd23, 16'h0, 16'h0);
  check_device_state("after SET_ADDRESS 23");
  control_request(8'h80, 8'h08, 16'h0, 16'h0, 16'd1);
  control_request(8'h80, 8'h00, 16'h0, 16'h0, 16'd2);
  control_request(8'h82, 8'h00, 16'h0, 16'h01, 16'd2);
  control_request(8'h82, 8'h00, 16'h0, 16'h81, 16'd2);

  // Halt and clear each bulk endpoint
  control_request(8'h02, 8'h03, 16'h0, 16'h01, 16'h0);
  check_device_state("after SET_FEATURE halt OUT");
  wait_clk(20);
  check(rp_rx_ready[0][1] === 1'b0, "rx_ready[1] is 1 while HOT is set");
  control_request(8'h82, 8'h00, 16'h0, 16'h01, 16'd2);
  control_request(8'h02, 8'h01, 16'h0, 16'h01, 16'h0);
  control_request(8'h02, 8'h03, 16'h0, 16'h81, 16'h0);
  check_device_state("after SET_FEATURE halt IN");
  control_request(8'h82, 8'h00, 16'h0, 16'h81, 16'd2);
  reg_write(REG_DCCTRL, 32'h8000_0008);
  device.hit = 0;
  check_device_state("after software clears HIT");

  // Halt requests name only endpoints 0x01 and 0x81; others are stalled and
  // change neither halt bit
  control_request(8'h02, 8'h03, 16'h0, 16'h02, 16'h0);
  control_request(8'h02, 8'h03, 16'h0, 16'h82, 16'h0);
  control_request(8'h02, 8'h03, 16'h0, 16'h0181, 16'h0);
  control_request(8'h82, 8'h00, 16'h0, 16'h02, 16'd2);
  control_request(8'h82, 8'h00, 16'h0, 16'h82, 16'd2);
  check_device_state("after halt requests for endpoints the device lacks");
  control_request(8'h02, 8'h03, 16'h0, 16'h81, 16'h0);
  control_request(8'h02, 8'h03, 16'h0, 16'h01, 16'h0);
  control_request(8'h02, 8'h01, 16'h0, 16'h82, 16'h0);
  control_request(8'h02, 8'h01, 16'h0, 16'h02, 16'h0);
  control_request(8'h02, 8'h01, 16'h0, 16'h0101, 16'h0);
  check_device_state("HOT and HIT kept through clears for other endpoints");
  control_request(8'h82, 8'h00, 16'h0, 16'h01, 16'd2);
  control_request(8'h82, 8'h00, 16'h0, 16'h81, 16'd2);
  control_request(8'h02, 8'h01, 16'h0, 16'h81, 16'h0);
  check_device_state("after CLEAR_FEATURE halt on 0x81");
  control_request(8'h82, 8'h00, 16'h0, 16'h81, 16'd2);
  control_request(8'h02, 8'h01, 16'h0, 16'h01, 16'h0);
  check_device_state("after CLEAR_FEATURE halt on 0x01");

  // Unsupported requests
  control_request(8'h40, 8'h01, 16'h0, 16'h0, 16'h0);
  control_request(8'h80, 8'h06, 16'h0F00, 16'h0, 16'd5);
  control_request(8'h80, 8'h06, 16'h0305, 16'h0, 16'd20);
  control_request(8'hA1, 8'hFE, 16'h0, 16'h0, 16'd1);

  // Configuration 0 and back
  control_request(8'h00, 8'h09, 16'h0, 16'h0, 16'h0);
  check_device_state("after SET_CONFIGURATION 0");
  reg_write(REG_DCCTRL, 32'h8000_0010);
  device.drc = 0;
  reg_read(REG_DCCTRL, value);
  check(value[DCCTRL_DRC] == 0, $sformatf("DRC still set after software cleared it: DCCTRL %h", value));
  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0);
  check_device_state("after SET_CONFIGURATION 1");

  // Port status after enumeration, then clear its change bits
  reg_read(REG_DCPORTSC, value);
  check(value[0] == 1 && value[1] == 1 && value[4] == 0 && value[8:5] == 0 && value[13:10] == 4,
        $sformatf("DCPORTSC %h after enumeration, expected CCS 1 PED 1 PR 0 PLS 0 speed 4", value));
  reg_write(REG_DCPORTSC, 32'h0062_0000);
  reg_read(REG_DCPORTSC, value);
  check(value[17] == 0 && value[21] == 0 && value[22] == 0, $sformatf("DCPORTSC %h after clearing CSC PRC PLC", value));

  // Bulk blocked both ways: the RX buffer fills with no OUT TD, and the
  // debug host takes no IN packet. Control requests still pass.
  tx_ready_mode[0][1] = 0;
  in_transfer('{300});
  software_drain(20000, "IN packet before bulk IN is blocked");
  in_transfer('{600});
  begin
    bytes_t packets[$];
    for (int k = 0; k < 10; k++) packets.push_back(random_bytes(1024));
    packets.push_back(random_bytes(77));
    foreach (packets[k]) rx_queue[0].push_back(make_packet(1, 0, packets[k]));
    wait_clk(6000);
    check(rp_rx_ready[0][1] === 1'b0, "rx_ready[1] still 1 with every RX slot full");
    check(rp_rx_ready[0][0] === 1'b1, "rx_ready[0] fell while bulk OUT is blocked");
    control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
    control_request(8'h80, 8'h06, 16'h0302, 16'h0409, 16'd255);
    control_request(8'h80, 8'h00, 16'h0, 16'h0, 16'd2);
    tx_ready_mode[0][1] = 1;
    out_transfer_packets('{4096, 4096, 4096}, packets, '{}, 0);
  end
  software_drain(100000, "bulk after control");

  // A SETUP aborts the control transfer in progress: the first answer waits
  // for tx_ready[0], and only the second request is answered
  tx_ready_mode[0][0] = 0;
  control_request(8'h80, 8'h08, 16'h0, 16'h0, 16'd1);
  wait_clk(20);
  rx_queue[0].push_back(make_packet(0, 1, '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'd18, 8'h00}));
  wait_clk(2000);
  rx_queue[0].push_back(make_packet(0, 1, '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'd2, 8'h00}));
  while (rx_queue[0].size() != 0 || rx_active[0]) @(posedge clk);
  wait_clk(500);
  check(control_in[0].size() == 0, "control answer sent while tx_ready[0] was 0");
  tx_ready_mode[0][0] = 1;
  control_request(8'h80, 8'h00, 16'h0, 16'h0, 16'd2, 0, 20000, 1);

  // Register file: strobes, refused PORTSEL, offsets past the map
  reg_write(REG_DCDDI2, 32'hA5A5_5A5A, 4'b0101);
  reg_check(REG_DCDDI2);
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
  reg_write(REG_PORTSEL, 32'h3);
  reg_check(REG_PORTSEL);
  reg_write(12'h050, 32'h1);
  reg_write(12'hFFC, 32'h1);
  reg_read(12'h054, value);
  reg_check_all();

  psc_counts();
  psc_ack_late_fence();
endtask

// Waits for a number of event fences held in the fabric
task automatic wait_held(int count, string what);
  int waited;
  waited = 0;
  while (fabric_held_count() < count && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  check(fabric_held_count() >= count, $sformatf("%s: %0d event fences held, %0d expected", what, fabric_held_count(), count));
endtask

task automatic reconfigure();
  control_request(8'h00, 8'h05, 16'd7, 16'h0, 16'h0);
  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0);
endtask

// Port Status Change events are counted where one change bit is set from 0
// at a time: CSC and PLC stay set, software clears PRC, and each bus reset
// then sets PRC alone. The change comes with 0 to 13 before events still
// waiting for their fences, and later with five changes pending at once
// while the engine may write no more events.
task automatic psc_counts();
  logic [31:0] value;
  int          psc_before;
  int          expected;

  software_drain(50000, "before the counted port changes");
  @(negedge clk);
  rp_connect[active_port] = 1'b0;
  wait_clk(300);
  @(negedge clk);
  rp_connect[active_port] = 1'b1;
  wait_ready(active_port, 0, 20000, "control endpoint after a reconnect");
  port_bus_reset(active_port, 30);
  reconfigure();
  reg_write(REG_DCPORTSC, 32'h0020_0000, 4'b0100);
  software_drain(50000, "after the reconnect");
  reg_read(REG_DCPORTSC, value);
  check(value[17] == 1 && value[21] == 0 && value[22] == 1,
        $sformatf("DCPORTSC %h before the counted changes, expected CSC 1 PRC 0 PLC 1", value));

  psc_before = psc_events;
  expected = 0;
  for (int k = 0; k <= 13; k++) begin
    fabric_hold_events = 1;
    for (int i = 0; i < k; i++) in_transfer('{$urandom_range(60, 1)});
    wait_held(k, $sformatf("%0d events before a port change", k));
    port_bus_reset(active_port, 20);
    expected++;
    wait_held(k + 1, $sformatf("port change behind %0d events", k));
    fabric_hold_events = 0;
    fabric_release_all();
    reconfigure();
    reg_write(REG_DCPORTSC, 32'h0020_0000, 4'b0100);
    software_drain(50000, $sformatf("port change behind %0d events", k));
  end

  fabric_hold_events = 1;
  for (int i = 0; i < 14; i++) in_transfer('{$urandom_range(60, 1)});
  wait_held(14, "fourteen events ahead of the posted pointer");
  repeat (5) begin
    port_bus_reset(active_port, 20);
    expected++;
    reg_write(REG_DCPORTSC, 32'h0020_0000, 4'b0100);
  end
  wait_clk(500);
  fabric_hold_events = 0;
  fabric_release_all();
  reconfigure();
  software_drain(50000, "five pending port changes");
  wait_clk(500);
  software_drain(50000, "five pending port changes");
  check(psc_events - psc_before == expected,
        $sformatf("%0d Port Status Change events for %0d bus resets that each set PRC from 0", psc_events - psc_before, expected));
endtask

// Port Status Change acknowledged behind a held fence. Software clears PRC
// while the fence of its event is held: the write completes without waiting
// for memory and PRC reads 0, and nothing is pending. Three more bus resets
// follow, each acknowledged the same way, and each sets PRC from 0, so each
// writes an event of its own, at once or once the fence completes. All four
// events are taken when the fence has completed.
task automatic psc_ack_late_fence();
  logic [31:0] value;
  int          psc_before;
  longint      written_before;
  int          waited;

  software_drain(50000, "before acknowledging behind a held fence");
  reg_read(REG_DCPORTSC, value);
  check(value[17] == 1 && value[21] == 0 && value[22] == 1,
        $sformatf("DCPORTSC %h before acknowledging behind a held fence, expected CSC 1 PRC 0 PLC 1", value));
  psc_before         = psc_events;
  written_before     = events_written;
  fabric_hold_events = 1;
  for (int k = 0; k < 4; k++) begin
    port_bus_reset(active_port, 20);
    if (k == 0) begin
      waited = 0;
      while ((events_written == written_before || fabric_held_count() == 0) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      check(events_written == written_before + 1 && fabric_held_count() == 1,
            $sformatf("port change: %0d events written, %0d fences held", events_written - written_before,
                      fabric_held_count()));
    end
    reg_poll(REG_DCPORTSC, 32'h0020_0000, 32'h0020_0000, 50, $sformatf("PRC after bus reset %0d", k));
    reg_read(REG_DCST, value);
    check(value[0] == 0 && irq === 1'b0,
          $sformatf("DCST %h irq %b with the port change's fence held", value, irq));

    reg_write(REG_DCPORTSC, 32'h0020_0000, 4'b0100);
    check(fabric_held_count() != 0, "the PRC acknowledge completed only after the held fence");
    reg_read(REG_DCPORTSC, value);
    check(value[17] == 1 && value[21] == 0 && value[22] == 1,
          $sformatf("DCPORTSC %h after PRC was acknowledged behind a held fence, expected CSC 1 PRC 0 PLC 1", value));
    reconfigure();
  end
  reg_read(REG_DCST, value);
  check(value[0] == 0 && irq === 1'b0, $sformatf("DCST %h irq %b with the fence held", value, irq));
  $display("NOTE control: %0d of 4 Port Status Change events written while the first one's fence was held",
           psc_events - psc_before);

  fabric_hold_events = 0;
  fabric_release_all();
  software_drain(50000, "port changes acknowledged behind a held fence");
  wait_clk(500);
  software_drain(50000, "port changes acknowledged behind a held fence");
  check(psc_events - psc_before == 4,
        $sformatf("%0d Port Status Change events for 4 bus resets that each set PRC from 0, acknowledged behind a held fence",
                  psc_events - psc_before));
  reg_read(REG_DCPORTSC, value);
  check(value[21] == 0, $sformatf("DCPORTSC %h after the held fence completed, PRC expected 0", value));
endtask

// ============================================================================
// errors: failed reads, TRB errors, stray tags, context errors
// ============================================================================

task automatic in_error_td(int status);
  trb_item     trb;
  td_item      td;
  event_expect want;
  bytes_t      data;
  trb = new;
  td  = new;
  trb.length = 200;
  trb.buffer = allocate(1, 200, 7);
  data = random_bytes(200);
  memory_write_bytes(trb.buffer, data);
  error_low.push_back(trb.buffer);
  error_high.push_back(trb.buffer + 200);
  error_status.push_back(status);
  ring_wait(1, 1);
  trb.trb_addr = ring_put(1, encode_trb(trb.buffer, 200, TRB_NORMAL, 0, 0, 0, 0, 1));
  td.trbs.push_back(trb);
  want = new;
  want.trb_addr       = trb.trb_addr;
  want.code           = CC_DATA_BUFFER;
  want.residual       = 0;
  want.endpoint       = 1;
  want.check_residual = 1;
  want.need_packets   = in_packets_total;
  want.final_event    = 1;
  want.td             = td;
  ring_account(1, 1, '{want});
  expected_events[1].push_back(want);
  doorbell(1);
endtask

task automatic clear_halt_in();
  device.hit = 1;
  check_device_state("after a failed IN TD");
  reg_write(REG_DCCTRL, 32'h8000_0008);
  device.hit = 0;
  check_device_state("after software clears HIT");
  doorbell(1);
endtask

task automatic run_errors();
  logic [31:0] value;
  int          strays;
  int          waited;
  host_enable = 1;
  host_rate   = 30;
  software_start(0);

  // Failed IN reads end the TD with code 2 and halt the endpoint
  in_transfer('{500});
  in_error_td(1);
  software_drain(50000, "IN TD with an unsupported request");
  clear_halt_in();
  in_transfer('{700});
  in_error_td(2);
  software_drain(50000, "IN TD with a completer abort");
  clear_halt_in();
  in_transfer('{1500});
  software_drain(50000, "IN TD after the failed ones");

  // A TRB read that fails writes no event and moves nothing; the ring waits
  // for its next doorbell
  for (int endpoint = 0; endpoint < 2; endpoint++) begin
    longint unsigned slot;
    longint          bytes_before;
    longint          packets_before;
    longint          events_before;
    slot = ring_base[endpoint] + 16 * ring_enqueue[endpoint];
    error_low.push_back(slot);
    error_high.push_back(slot + 16);
    error_status.push_back(1 + endpoint);
    bytes_before   = out_stream_done;
    packets_before = in_packets_done;
    events_before  = events_written;
    if (endpoint == 0) out_transfer('{600}, '{$urandom_range(500, 1)});
    else               in_transfer('{$urandom_range(900, 1)});
    wait_clk(1500);
    check(out_stream_done == bytes_before && in_packets_done == packets_before && events_written == events_before,
          $sformatf("ring %0d moved data or wrote an event after its TRB read failed", endpoint));
    error_low.delete();
    error_high.delete();
    error_status.delete();
    doorbell(endpoint);
    software_drain(50000, $sformatf("ring %0d after a failed TRB read and a doorbell", endpoint));
  end

  // A TRB of an unknown type ends its TD with code 5
  begin
    event_expect want;
    ring_wait(1, 1);
    want = new;
    want.trb_addr       = ring_put(1, encode_trb(64'h0, 16, 3, 0, 0, 0, 0, 1));
    want.code           = CC_TRB_ERROR;
    want.endpoint       = 1;
    want.check_residual = 0;
    want.need_packets   = in_packets_total;
    want.final_event    = 1;
    ring_account(1, 1, '{want});
    expected_events[1].push_back(want);
    doorbell(1);
    software_drain(50000, "TRB error");
    clear_halt_in();
    in_transfer('{64});
    software_drain(50000, "IN TD after the TRB error");
  end

  // Debug beats of tags that are not outstanding
  strays = 40;
  stray_idle = strays;
  wait_clk(300);
  reg_read(REG_DROPCNT, value);
  check(value[15:0] == strays, $sformatf("DROPCNT %0d after %0d stray beats", value[15:0], strays));

  // Strays beside reads in flight. The fabric keeps the debug request
  // credits, so no read can be issued while the strays pass.
  fabric_rtt          = 400;
  fabric_hold_credits = 1;
  in_transfer('{6000});
  out_transfer('{2000}, '{1024, 500});
  waited = 0;
  while (debug_req_available != 0 && waited < 5000) begin
    @(posedge clk);
    waited++;
  end
  check(debug_req_available == 0, "engine never used its debug request credits");
  wait_clk(20);

  // One stray beat on every tag that is idle
  foreach (read_busy[t]) begin
    if (t < TAGS && !read_busy[t]) begin
      stray_tags.push_back({2'b11, 6'(t)});
      strays++;
    end
  end
  while (stray_tags.size() != 0) @(posedge clk);
  fabric_hold_credits = 0;
  fabric_rtt          = 40;
  software_drain(100000, "traffic with stray beats");
  wait_clk(300);
  reg_read(REG_DROPCNT, value);
  check(value[15:0] == strays, $sformatf("DROPCNT %0d after %0d stray beats", value[15:0], strays));

  // DROPCNT saturates
  host_enable = 0;
  repeat (65535 - strays + 10) stray_tags.push_back(8'hFE);
  while (stray_tags.size() != 0) @(posedge clk);
  wait_clk(300);
  reg_read(REG_DROPCNT, value);
  check(value[15:0] == 16'hFFFF, $sformatf("DROPCNT %0d after more than 65535 stray beats", value[15:0]));
  host_enable = 1;

  // Context read fails: CTXERR, and the engine stays disabled
  software_disable();
  wait_idle("IDLE after disable");
  software_layout();
  error_low.push_back(context_addr + 'h40);
  error_high.push_back(context_addr + 'h80);
  error_status.push_back(2);
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(0);
  reg_poll(REG_DCST, 32'h4, 32'h4, 2000, "CTXERR after a failed context read");
  wait_clk(500);
  check(rp_rx_ready[0] === 2'b00, "root port ready while the context read failed");
  error_low.delete();
  error_high.delete();
  error_status.delete();
  software_disable();
  wait_idle("IDLE after disable");
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(0);
  host_enumerate(0);
  out_transfer('{1500}, '{1024, 100});
  in_transfer('{1500});
  software_drain(50000, "transfers after the context error");
endtask

// ============================================================================
// disable: disable with every tag outstanding, quick re-enable, port switch,
// bus reset in mid-packet
// ============================================================================


task automatic quick_reenable(int port);
  realtime gap;
  software_disable();
  disable_done = $realtime;
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  gap = $realtime - disable_done;
  check(gap <= 200.0, $sformatf("re-enable started %0.1f ns after the disable", gap));
  context_reads = 0;
  software_enable(port);
endtask

// PM-7: disable with every tag busy on a long round trip and nothing sent on
// the port, then DCE set again within 200 ns. The context is read only once
// every old read has returned.
task automatic pm7_disable_tags();
  int waited;
  fabric_rtt        = 800;
  fabric_rtt_jitter = 200;
  in_transfer('{8192});
  waited = 0;
  while (reads_open < TAGS && waited < 5000) begin
    @(posedge clk);
    waited++;
  end
  check(reads_open == TAGS, $sformatf("%0d of %0d tags outstanding for an 8 KB IN TD", reads_open, TAGS));

  quick_reenable(0);
  waited = 0;
  while (context_reads == 0 && waited < 10000) begin
    check(context_reads == 0 || reads_open <= 1, "context read while older reads are outstanding");
    @(posedge clk);
    waited++;
  end
  check(context_reads != 0, "no context read after the re-enable");
  check(reads_open <= 1, $sformatf("context read issued with %0d reads outstanding", reads_open));
endtask

// PM-8: every beat discarded after the disable has returned its credit
task automatic pm8_discard_credit();
  int waited;
  waited = 0;
  while (reads_open != 0 && waited < 5000) begin
    @(posedge clk);
    waited++;
  end
  wait_clk(10);
  check(debug_cpl_credits == DEBUG_CREDITS,
        $sformatf("fabric holds %0d debug completion credits after the disable's reads returned, %0d expected",
                  debug_cpl_credits, DEBUG_CREDITS));
endtask

// A disable with one TRB read outstanding on a chosen tag: IDLE stays 0 and
// a new enable waits until that read has returned. Held IN data reads take
// every tag, the one on the chosen tag then completes, and the TRB read of an
// OUT doorbell takes that tag. After the disable the fabric fails the other
// IN data reads with one beat each.
task automatic tag_alone(int tag);
  int          waited;
  logic [31:0] value;
  software_drain(20000, "before a single-tag disable");
  in_allocate         = ((in_allocate + 64'h100) & ~64'h7F) - 64'h40;
  fabric_hold_in_data = 1;
  in_transfer('{128 * TAGS}, '{0});
  waited = 0;
  while (!(fabric_held_count() == TAGS && reads_open == TAGS) && waited < 4000) begin
    @(posedge clk);
    waited++;
  end
  fabric_hold_in_data = 0;
  check(fabric_held_count() == TAGS, $sformatf("%0d IN data reads held, %0d expected", fabric_held_count(), TAGS));

  fabric_hold_ring[0] = 1;
  doorbell(0);
  wait_clk(30);
  fabric_release_tag(tag);
  waited = 0;
  while (!(read_busy[tag] && read_held[tag]) && waited < 2000) begin
    @(posedge clk);
    waited++;
  end
  fabric_hold_ring[0] = 0;
  check(read_busy[tag] && read_addr[tag] >= ring_base[0] && read_addr[tag] < ring_base[0] + 16 * ring_slots[0],
        $sformatf("the TRB read of the OUT doorbell did not take tag %0d when it was freed", tag));

  software_disable();
  fabric_fail_held(tag);
  waited = 0;
  while (reads_open > 1 && waited < 3000) begin
    @(posedge clk);
    waited++;
  end
  check(reads_open == 1, $sformatf("%0d reads outstanding, only the one on tag %0d expected", reads_open, tag));
  wait_clk(20);
  reg_read(REG_DCST, value);
  check(value[1] == 0, $sformatf("DCST.IDLE is 1 with the TRB read on tag %0d outstanding", tag));

  // DCE set again at once: no context read until the tag is free
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  context_reads = 0;
  software_enable(active_port);
  wait_clk(40);
  check(context_reads == 0, $sformatf("context read while the read on tag %0d is outstanding", tag));
  fabric_release_all();
  waited = 0;
  while (context_reads < 3 && waited < 4000) begin
    @(posedge clk);
    waited++;
  end
  check(context_reads >= 3, $sformatf("no enable after the read on tag %0d returned", tag));
  device.bus_reset();
  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0);
endtask

task automatic run_disable();
  int waited;
  logic [31:0] value;
  host_enable         = 1;
  host_rate           = 30;
  tx_ready_mode[0][1] = 0;
  software_start(0);

  pm7_disable_tags();
  pm8_discard_credit();
  fabric_rtt          = 40;
  fabric_rtt_jitter   = 24;
  tx_ready_mode[0][1] = 1;
  host_enumerate(0);
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
  in_transfer('{3000});
  out_transfer('{2500}, '{1024, 1024, 11});
  software_drain(100000, "transfers after the quick re-enable");

  // One tag at a time left as the only read outstanding across a disable
  tx_ready_mode[0][1] = 0;
  for (int tag = 0; tag < TAGS; tag++) tag_alone(tag);
  tx_ready_mode[0][1] = 1;
  host_enumerate(0);
  in_transfer('{1000});
  software_drain(50000, "transfers after the single-tag disables");

  // Port switch with reads outstanding
  fabric_rtt = 600;
  tx_ready_mode[0][1] = 0;
  wait_clk(2000);
  in_transfer('{4096});
  wait_clk(300);
  software_disable();
  @(negedge clk);
  rp_connect[0] = 1'b0;
  reg_write(REG_PORTSEL, 32'h2);
  port_quiet_mask = 4'b1010;
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(2);
  reg_read(REG_DCST, value);
  check(value[31:24] == 3, $sformatf("DCST port number %0d, expected 3", value[31:24]));
  fabric_rtt = 40;
  host_enumerate(2);
  in_transfer('{2000});
  out_transfer('{3000}, '{1024, 1000});
  software_drain(100000, "transfers on port 2");

  // Disable with an IN packet on the port and more in the TX buffer: the
  // packet that started finishes, the others are discarded
  tx_ready_mode[2][1] = 2;
  in_transfer('{5000});
  waited = 0;
  while (!(tx_in_packet[2] && in_packets_done >= 1) && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  check(tx_in_packet[2], "no IN packet in progress at the disable");
  software_disable();
  begin
    longint finished;
    finished = in_packets_done + tx_in_packet[2];
    wait_idle("IDLE after a disable in mid-packet");
    check(in_packets_done == finished && !tx_in_packet[2],
          $sformatf("%0d IN packets sent after the disable, the one in progress expected", in_packets_done - finished + 1));
  end
  tx_ready_mode[2][1] = 1;
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(2);
  host_enumerate(2);
  in_transfer('{1500});
  software_drain(100000, "IN TD after a disable in mid-packet");

  // Bus reset in the middle of an IN packet: the packet is sent again whole
  rx_gap_percent = 0;
  tx_ready_mode[2][1] = 2;
  in_transfer('{3000});
  waited = 0;
  while (!(tx_in_packet[2] && tx_current[2].data.size() > 200) && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  check(tx_in_packet[2], "no IN packet in progress to cut");
  port_bus_reset(2, 30);
  check(tx_cut[2] == 1, $sformatf("%0d IN packets cut by the bus reset", tx_cut[2]));
  tx_ready_mode[2][1] = 1;
  control_request(8'h00, 8'h05, 16'd9, 16'h0, 16'h0, 2);
  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0, 2);
  software_drain(100000, "IN TD after a bus reset");

  // Bus reset in the middle of an OUT packet: the packet is dropped
  rx_gap_percent = 85;
  rx_queue[2].push_back(make_packet(1, 0, random_bytes(1024)));
  waited = 0;
  while (!(rx_active[2] && rx_position[2] > 400) && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  check(rx_active[2], "no OUT packet in progress to cut");
  port_bus_reset(2, 30);
  rx_gap_percent = 0;
  check(rx_aborted[2] == 1, $sformatf("%0d OUT packets cut by the bus reset", rx_aborted[2]));
  control_request(8'h00, 8'h05, 16'd9, 16'h0, 16'h0, 2);
  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0, 2);
  out_transfer('{2048}, '{1024, 700});
  in_transfer('{100});
  software_drain(100000, "OUT TD after a bus reset");
endtask

// ============================================================================
// resets: each reset alone and both together, mid-traffic and swept across
// a register write crossing and a status word crossing
// ============================================================================

bit sweep_enabled = 0;

// One reset of a kind: 0 rst_n alone, 1 presetn alone, 2 both, at the
// shortest legal length. The neighbours send a host beat, a credit and a
// completion beat (host or stray debug, by first_beat) in the first cycle
// after rst_n, and software reads a register in the first cycle after presetn.
task automatic reset_pulse(int kind, int first_beat);
  irq_check_on = 0;
  handler_on   = 0;
  if (kind != 1) begin
    host_first_request  = 1;
    fabric_first_credit = 1;
    host_grants_wanted  = 1;
    fabric_first_beat   = first_beat;
    host_stray_allowed  = first_beat == 1;
  end
  fork
    if (kind != 1) core_reset(reset_cycles());
    if (kind != 0) begin
      apb_reset(4);
      regs.defaults();
      reg_check(REG_DCID);
    end
  join

  // What the reset leaves
  if (kind != 1) regs.core_reset();
  for (int p = 0; p < 4; p++) begin
    rx_queue[p].delete();
    control_in[p].delete();
  end
  if (kind != 1) begin
    software_expect_reset();
    events_on = 0;
  end
endtask

// Engine-owned fields read 0 after any reset, and DROPCNT counts at most the
// stray beat of the first cycle after rst_n
task automatic reset_state_check(int kind, int first_beat);
  logic [31:0] value;
  reg_read(REG_DCCTRL, value);
  check(value[31] == 0 && value[4:0] == 0 && value[30:24] == 0,
        $sformatf("DCCTRL %h after reset kind %0d, DCE and engine fields must be 0", value, kind));
  reg_read(REG_DCST, value);
  check(value[0] == 0 && value[2] == 0 && value[31:24] == 0, $sformatf("DCST %h after reset kind %0d", value, kind));
  if (kind != 1) begin
    check(debug_cpl_credits == DEBUG_CREDITS,
          $sformatf("%0d debug completion credits after the first-cycle beat, %0d expected", debug_cpl_credits, DEBUG_CREDITS));
    reg_read(REG_DROPCNT, value);
    check(value[15:0] <= (first_beat == 2 ? 1 : 0),
          $sformatf("DROPCNT %0d after reset with %0d stray beats since", value[15:0], first_beat == 2));
  end
endtask

// Handler stopped between two of its DCERDP writes
task automatic handler_stop();
  handler_on = 0;
  while (handler_busy) @(posedge pclk);
endtask

// A reset from a random start state with traffic both ways, doorbells and
// events outstanding, started some cycles into a DCDDI2 write, then a full
// enable and transfers
task automatic reset_once(int kind, int delay, int first_beat);
  logic [31:0] in_flight;
  bit          dce_only;

  if (fabric_trace) $display("TRACE %0d reset kind %0d delay %0d", edge_count, kind, delay);

  in_transfer('{$urandom_range(3000, 100)}, '{}, 0);
  out_transfer('{$urandom_range(2500, 1100)}, '{1024, $urandom_range(70, 1)}, '{}, 0);
  doorbell(0);
  doorbell(1);
  doorbell(0);
  wait_clk($urandom_range(1500, 0));

  // Before a reset of rst_n alone software points DCERDP at the segment that
  // the next enable will use, since it then writes DCE alone
  handler_stop();
  if (kind == 0) begin
    irq_check_on = 0;
    reg_write(REG_DCERDP, 32'(segment_base(session + 1)));
  end

  in_flight = $urandom;
  in_flight_done = 0;
  while (apb_queue.size() != 0 || apb_busy) @(posedge pclk);
  fork
    begin
      reg_write(REG_DCDDI2, in_flight);
      in_flight_done = 1;
    end
  join_none
  while (apb_psel !== 1'b1) @(posedge clk);
  wait_clk(delay);
  reset_pulse(kind, first_beat);
  while (!in_flight_done) @(posedge pclk);
  if (kind == 0) regs.ddi2 = in_flight;
  irq_check_on = 1;
  wait_clk(300);
  host_stray_allowed = 0;

  reg_check_all();
  reset_state_check(kind, first_beat);

  // presetn alone leaves the engine busy for a while
  if (kind == 1) begin
    wait_idle("IDLE after presetn");
    wait_clk(3000);
  end
  software_expect_reset();
  device.bus_reset();
  device.dcr = 0;

  // Re-enable: DCE alone after rst_n alone, else everything at new addresses
  dce_only = (kind == 0);
  if (!dce_only) software_addresses();
  software_layout();
  context_reads = 0;
  erst_reads    = 0;
  if (dce_only) begin
    software_enable(regs.portsel);
  end else begin
    software_program(active_port);
    software_enable(active_port);
  end
  handler_on = 1;
  host_enumerate(active_port);
  check(context_reads >= 3 && erst_reads >= 1,
        $sformatf("%0d context and %0d ERST reads at the programmed addresses after the enable", context_reads, erst_reads));
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
  for (int s = 1; s < 4; s++) control_request(8'h80, 8'h06, 16'h0300 | 16'(s), 16'h0409, 16'd255);
  out_transfer('{1600}, '{1024, $urandom_range(500, 1)});
  in_transfer('{$urandom_range(2000, 1)});
  software_drain(100000, "transfers after the reset");
  irq_check_on = 1;
endtask

// Rings and the event segment set up again at the addresses of the session
function automatic void software_relayout();
  ring_init(0, ring_base[0]);
  ring_init(1, ring_base[1]);
  for (int i = 0; i < 16 * event_slots; i++) memory_write(event_ring.base + i, 8'h00);
  software_expect_reset();
  event_ring.start(event_ring.base, event_slots);
endfunction

// Enable between sweep resets, programming only what the reset cleared
task automatic sweep_enable();
  longint unsigned segment;
  wait_idle("IDLE before an enable of the sweep");
  software_relayout();
  segment = event_ring.base;
  if (regs.dccp != context_addr) begin
    software_program(active_port);
  end else begin
    reg_write(REG_DCERDP,  segment[31:0]);
    reg_write(REG_DCERDPH, segment[63:32]);
  end
  device.bus_reset();
  device.dcr = 0;
  software_enable(active_port);
  handler_on    = 1;
  sweep_enabled = 1;
endtask

// One reset of the sweep. With status set it starts delay cycles after a
// stray beat whose DROPCNT change then crosses to pclk, with the engine
// enabled; else delay cycles after the setup phase of a DCDDI2 write, from
// whatever state the sweep has reached.
task automatic sweep_once(int kind, int delay, bit status);
  logic [31:0] in_flight;
  int          first_beat;
  int          waited;

  if (status && !sweep_enabled) sweep_enable();
  if (!status && !sweep_enabled && chance(20)) sweep_enable();

  // Random start
  if (sweep_enabled && chance(40)) in_transfer('{$urandom_range(700, 1)});
  if (chance(50)) doorbell($urandom_range(1, 0));
  if (chance(30)) reg_write(REG_DCDDI1, $urandom);
  wait_clk($urandom_range(60, 0));
  handler_stop();
  while (apb_queue.size() != 0 || apb_busy) @(posedge pclk);

  in_flight_done = 1;
  if (status) begin
    stray_idle = 1;
    waited = 0;
    while (stray_idle != 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
  end else begin
    in_flight      = $urandom;
    in_flight_done = 0;
    fork
      begin
        reg_write(REG_DCDDI2, in_flight);
        in_flight_done = 1;
      end
    join_none
    while (apb_psel !== 1'b1) @(posedge clk);
  end
  wait_clk(delay);

  first_beat = $urandom_range(2, 0);
  if (fabric_trace)
    $display("TRACE %0d sweep reset kind %0d delay %0d status %0d enabled %0d", edge_count, kind, delay, status, sweep_enabled);
  reset_pulse(kind, first_beat);
  sweep_enabled = 0;
  while (!in_flight_done) @(posedge pclk);
  if (!status && kind == 0) regs.ddi2 = in_flight;
  irq_check_on = 1;
  wait_clk(60);
  host_stray_allowed = 0;

  // Register file, and a write after the reset that must wait for its crossing
  reg_check(REG_DCDDI2);
  reset_state_check(kind, first_beat);
  reg_write(REG_DCDDI1, $urandom);
  reg_check(REG_DCDDI1);
  handler_on = 1;
endtask

task automatic reset_sweep();
  int window;
  int start;

  // Length of a register write crossing, from the setup phase to pready
  handler_stop();
  while (apb_queue.size() != 0 || apb_busy) @(posedge pclk);
  fork
    reg_write(REG_DCDDI1, $urandom);
  join_none
  while (apb_psel !== 1'b1) @(posedge clk);
  start = edge_count;
  while (!(apb_penable === 1'b1 && apb_pready === 1'b1)) @(posedge clk);
  window = edge_count - start + 4;
  handler_on    = 1;
  sweep_enabled = 1;
  $display("NOTE reset sweep: write crossing window %0d cycles, status word window 44 cycles", window);

  for (int delay = 0; delay < 44; delay++) begin
    for (int kind = 0; kind < 3; kind++) sweep_once(kind, delay, 1);
  end
  for (int delay = 0; delay < window; delay++) begin
    for (int kind = 0; kind < 3; kind++) sweep_once(kind, delay, 0);
  end

  // Back to a configured engine
  if (!sweep_enabled) sweep_enable();
  host_enumerate(active_port);
  in_transfer('{$urandom_range(2000, 1)});
  software_drain(50000, "transfers after the sweep");
endtask

// presetn alone, then an enable that relies on DCERDP's reset value: the
// segment sits at address 0, where DCERDP already points. The engine's own
// copy of DCERDP must have returned to 0 as well.
task automatic presetn_erdp_zero();
  software_drain(20000, "before presetn with the segment at 0");
  if (events_consumed % event_slots == 0) begin
    in_transfer('{$urandom_range(100, 1)});
    software_drain(20000, "one more event");
  end
  handler_stop();
  reset_pulse(1, 0);
  irq_check_on = 1;
  wait_idle("IDLE after presetn");
  reg_check(REG_DCERDP);

  // Nothing is posted while the fences are held, so nothing may be pending
  event_at_zero = 1;
  software_addresses();
  software_layout();
  software_program(active_port, 1);
  device.bus_reset();
  device.dcr = 0;
  fabric_hold_events = 1;
  software_enable(active_port);
  wait_clk(400);
  check(irq === 1'b0, "irq is 1 after an enable with no event posted");
  fabric_hold_events = 0;
  fabric_release_all();
  handler_on = 1;
  host_enumerate(active_port);
  for (int k = 0; k < event_slots + 4; k++) in_transfer('{$urandom_range(100, 1)});
  software_drain(50000, "events in a segment at address 0");
  event_at_zero = 0;
endtask

// rst_n alone held for 200 ns: a DCE write while pclk sees the reset fails,
// a DCDDI1 write completes at once, a DCDDI2 write arrives during the replay
// that follows, and the engine answers with both values
task automatic replay_write();
  apb_request request;
  logic [31:0] first;
  logic [31:0] second;

  software_drain(20000, "before the replay");
  handler_stop();
  irq_check_on = 0;
  reg_write(REG_DCERDP, 32'(event_ring.base));
  first  = $urandom;
  second = $urandom;
  host_first_request  = 1;
  fabric_first_credit = 1;
  fork
    core_reset(200);
    begin
      wait_clk(60);
      request = apb_make(1, REG_DCCTRL, 32'h8000_0000, 4'hF);
      apb_run(request);
      check(request.slverr === 1'b1, "DCE write while pclk sees rst_n completed without pslverr");
      void'(regs.write(REG_DCDDI1, first, 4'hF));
      request = apb_make(1, REG_DCDDI1, first, 4'hF);
      apb_run(request);
      check(request.slverr === 1'b0 && request.waits == 0,
            $sformatf("DCDDI1 write while pclk sees rst_n: pslverr %b after %0d wait states, none expected",
                      request.slverr, request.waits));
    end
  join
  regs.core_reset();
  software_expect_reset();
  events_on = 0;
  while (core_rise_time + 60.0 > $realtime) @(posedge pclk);
  reg_write(REG_DCDDI2, second);
  reg_check(REG_DCCTRL);
  irq_check_on = 1;

  software_relayout();
  device.bus_reset();
  device.dcr = 0;
  software_enable(regs.portsel);
  handler_on = 1;
  host_enumerate(active_port);
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
  in_transfer('{$urandom_range(1500, 1)});
  software_drain(50000, "transfers after the replay");
endtask

task automatic run_resets();
  host_enable = 1;
  host_rate   = 40;
  software_start(1);
  for (int kind = 0; kind < 3; kind++) begin
    for (int step = 0; step < 3; step++) reset_once(kind, $urandom_range(65, 0), step);
  end
  reset_sweep();
  presetn_erdp_zero();
  replay_write();
endtask

// ============================================================================
// irq: two events at every spacing, and DCERDP writes racing new events
// ============================================================================


// PM-2: polling software reads an event from memory and moves DCERDP past it
// before the event's fence has completed. Nothing is pending then or after.
task automatic pm2_poll_before_fence();
  logic [31:0] value;
  int          waited;
  software_drain(20000, "before polling");
  handler_on         = 0;
  fabric_hold_events = 1;
  for (int k = 0; k < 4; k++) begin
    longint written_before;
    written_before = events_written;
    in_transfer('{$urandom_range(60, 1)});
    waited = 0;
    while ((events_written == written_before || fabric_held_count() == 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(events_written > written_before && fabric_held_count() != 0, "PM-2: no event written with its fence held");
    software_poll_consume();
    repeat (3) begin
      reg_read(REG_DCST, value);
      check(value[0] == 0, $sformatf("PM-2: DCST %h shows an event pending that software has already taken", value));
      wait_clk(30);
    end
    check(irq === 1'b0, "PM-2: irq is 1 for an event that software has already taken");
    void'(fabric_release_held());
    wait_clk(150);
    reg_read(REG_DCST, value);
    check(value[0] == 0, $sformatf("PM-2: DCST %h shows an event pending after its late fence", value));
  end
  fabric_hold_events = 0;
  handler_on         = 1;
  software_drain(20000, "after polling");
endtask

// Sixteen posted events left unread in segments of 2^b + 16 TRBs, b from 0
// to 11, so that DCERDP lies each power of two ahead of the posted position
// in ring order. DCST.ER and irq stay 1 until software takes them.
task automatic pending_sizes();
  logic [31:0] value;
  int          waited;
  for (int b = 0; b < 12; b++) begin
    software_drain(20000, "before a new segment size");
    software_disable();
    wait_idle("IDLE before a new segment size");
    event_slots = (1 << b) + 16;
    software_layout();
    reg_write(REG_DCERDP, 32'(event_ring.base));
    software_enable(active_port);
    host_enumerate(active_port);
    software_drain(20000, "enable with a new segment size");

    handler_on = 0;
    for (int k = 0; k < 16; k++) in_transfer('{$urandom_range(40, 1)});
    waited = 0;
    while (events_posted < events_consumed + 16 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(300);
    reg_read(REG_DCST, value);
    check(value[0] == 1, $sformatf("DCST %h with 16 events unread in a segment of %0d", value, event_slots));
    handler_on = 1;
  end
  software_drain(20000, "last segment size");
  event_slots = 32;
endtask

// Time for which the fabric model holds a fence completion back, from the
// arrival of the read. The first bound outlasts 31 later events.
localparam int FENCE_HOLD_LONG  = 30000;
localparam int FENCE_HOLD_SHORT = 8000;

int     fence_hold_tag    = -1;
longint fence_hold_covers = 0;
longint fence_hold_posted = 0;
int     fence_hold_others = 0;
bit     fence_hold_done   = 0;

// Holds the next event fence and completes it a fixed time after it arrives,
// whatever the engine does meanwhile
task automatic fence_hold_bounded(int cycles);
  fence_hold_tag     = -1;
  fence_hold_done    = 0;
  fabric_hold_fences = 1;
  fork
    begin
      while (fence_hold_tag < 0) begin
        @(posedge clk);
        foreach (read_held[t]) if (read_busy[t] && read_held[t]) fence_hold_tag = t;
      end
      fence_hold_covers = read_covers[fence_hold_tag];
      wait_clk(cycles);
      fence_hold_posted = events_posted;
      fence_hold_others = fabric_held_count() - 1;
      fabric_release_tag(fence_hold_tag);
      fence_hold_done = 1;
    end
  join_none
endtask

// PM-3 and PM-13: one event fence is held back while 30 later events are
// written, posted by their own fences, taken and acknowledged. The fences of
// the next two events are held as well, and the second of them takes the held
// fence's event number again. The late fence then completes at its fixed time,
// and the other two after it. irq follows the events in memory throughout.
task automatic pm3_fence_held();
  longint consumed_before;
  software_drain(20000, "before a held fence");
  consumed_before = events_consumed;
  fence_hold_bounded(FENCE_HOLD_LONG);
  for (int k = 0; k < 31; k++) in_transfer('{$urandom_range(80, 1)});
  software_drain(FENCE_HOLD_LONG, "events past a held fence");
  check(fence_hold_done == 0, "PM-13: the held fence completed before the event numbers came round to it");

  fabric_hold_events = 1;
  for (int k = 0; k < 2; k++) in_transfer('{$urandom_range(80, 1)});
  while (fence_hold_done == 0) @(posedge clk);
  $display("NOTE irq late fence of event %0d completed after %0d cycles, %0d events posted past it, %0d newer fences held",
           fence_hold_covers - 1, FENCE_HOLD_LONG, fence_hold_posted - fence_hold_covers, fence_hold_others);
  check(fence_hold_posted - fence_hold_covers > 18,
        $sformatf("PM-13: %0d events posted past the held fence when it completed, more than 18 expected",
                  fence_hold_posted - fence_hold_covers));
  check(fence_hold_others >= 1, "PM-13: no newer fence held when the late fence completed");
  wait_clk(2000);
  fabric_hold_events = 0;
  fabric_release_all();

  for (int k = 33; k < event_slots + 10; k++) in_transfer('{$urandom_range(80, 1)});
  software_drain(20000, "events after the late fence");
  check(events_consumed - consumed_before == event_slots + 10,
        $sformatf("PM-13: %0d events consumed past a held fence, %0d expected", events_consumed - consumed_before,
                  event_slots + 10));

  // Single events far apart, each posted by its own fence alone
  fence_hold_bounded(FENCE_HOLD_SHORT);
  in_transfer('{$urandom_range(80, 1)});
  for (int k = 0; k < 3; k++) begin
    wait_clk(400);
    in_transfer('{$urandom_range(80, 1)});
    software_drain(2000, "a single event past a held fence");
  end
  check(fence_hold_done == 0, "PM-3: the held fence completed before the single events");
  wait_clk(FENCE_HOLD_SHORT);
  check(fence_hold_done == 1, "PM-3: the held fence is still open after its bound");
  wait_clk(400);
  in_transfer('{$urandom_range(80, 1)});
  software_drain(20000, "after the late fence");
endtask

// Two events written with both fences held, nothing pending yet
task automatic two_held_events(string what);
  logic [31:0] value;
  longint      written_before;
  int          waited;
  software_drain(20000, {what, ": before"});
  handler_on         = 0;
  fabric_hold_events = 1;
  written_before     = events_written;
  in_transfer('{$urandom_range(40, 1)}, '{}, 0);
  in_transfer('{$urandom_range(40, 1)}, '{}, 1);
  wait_held(2, what);
  waited = 0;
  while (events_written < written_before + 2 && waited < 2000) begin
    @(posedge clk);
    waited++;
  end
  check(events_written == written_before + 2, $sformatf("%s: %0d events written, 2 expected", what,
                                                        events_written - written_before));
  wait_clk(200);
  reg_read(REG_DCST, value);
  check(value[0] == 0 && irq === 1'b0, $sformatf("%s: DCST %h irq %b with both fences held", what, value, irq));
endtask

task automatic wait_irq(bit level, int limit, string what);
  int waited;
  waited = 0;
  while (irq !== level && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  check(irq === level, $sformatf("%s: irq still %b after %0d cycles", what, irq, limit));
endtask

// PM-16: the fence of the later event completes first and posts both
// events, so irq rises then, and DCST.ER stays 1 once software has taken
// the first event alone
task automatic pm16_fence_out_of_order();
  logic [31:0] value;
  two_held_events("PM-16");
  void'(fabric_release_newest());
  wait_irq(1, 300, "PM-16: the later fence completed first");
  software_take(1);
  wait_clk(300);
  reg_read(REG_DCST, value);
  check(value[0] == 1 && irq === 1'b1,
        $sformatf("PM-16: DCST %h irq %b with the second event posted and not yet taken", value, irq));
endtask

// PM-17: the earlier fence completes last. With the second event still
// unread DCST.ER and irq stay 1; with both taken they stay 0.
task automatic pm17_late_fence(bit both_taken);
  logic [31:0] value;
  if (both_taken) begin
    software_take(1);
    wait_irq(0, 300, "PM-17: both events taken");
  end
  void'(fabric_release_held());
  repeat (4) begin
    wait_clk(100);
    reg_read(REG_DCST, value);
    check(value[0] == !both_taken && irq === !both_taken,
          $sformatf("PM-17: DCST %h irq %b after the earlier fence completed late, %0d of 2 events taken", value,
                    irq, both_taken ? 2 : 1));
  end
  if (!both_taken) software_take(1);
  wait_irq(0, 300, "PM-17: every event taken");
  fabric_hold_events = 0;
  handler_on         = 1;
endtask

task automatic run_irq();
  host_enable = 0;
  software_start(0);
  software_drain(20000, "start");

  // Two events whose fence reads complete d cycles apart
  fabric_hold_events = 1;
  for (int d = 1; d <= 20; d++) begin
    longint first;
    longint second;
    int     waited;
    in_transfer('{16 + d}, '{}, 0);
    in_transfer('{40}, '{}, 1);
    waited = 0;
    while (fabric_held_count() == 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (fabric_held_count() < 2 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    void'(fabric_release_held());
    first = edge_count;
    waited = 0;
    while (fabric_held_count() == 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    while (edge_count < first + d) @(posedge clk);
    void'(fabric_release_held());
    second = edge_count;
    spacing_seen.push_back(int'(second - first));
    software_drain(20000, $sformatf("event pair %0d cycles apart", d));
  end

  // DCERDP write of the first event racing the second event's post
  handler_on = 0;
  for (int offset = 0; offset < 84; offset += 4) begin
    int waited;
    in_transfer('{20}, '{}, 0);
    in_transfer('{30}, '{}, 1);
    waited = 0;
    while (fabric_held_count() < 2 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    void'(fabric_release_held());
    waited = 0;
    while (irq !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    fork
      software_consume();
      begin
        wait_clk(offset);
        if (fabric_held_count() == 0) begin
          waited = 0;
          while (fabric_held_count() == 0 && waited < 2000) begin
            @(posedge clk);
            waited++;
          end
        end
        void'(fabric_release_held());
      end
    join
    wait_clk(600);
    software_consume();
    software_drain(20000, $sformatf("DCERDP race at offset %0d", offset));
  end
  fabric_hold_events = 0;
  handler_on = 1;

  pm2_poll_before_fence();
  pm16_fence_out_of_order();
  pm17_late_fence(0);
  pm16_fence_out_of_order();
  pm17_late_fence(1);

  // irq follows INTEN
  reg_write(REG_INTEN, 32'h0);
  handler_on = 0;
  in_transfer('{50});
  wait_clk(3000);
  check(irq === 1'b0, "irq is 1 with INTEN 0");
  reg_write(REG_INTEN, 32'h1);
  handler_on = 1;
  software_drain(20000, "events after INTEN is set");

  $write("NOTE irq pair spacings reached:");
  foreach (spacing_seen[i]) $write(" %0d", spacing_seen[i]);
  $write("\n");

  pending_sizes();
  pm3_fence_held();
endtask

// ============================================================================
// credits: host completions against a full buffer, 8 debug credits, DR-10
// ============================================================================

// PM-12: debug credits come back 1 to 8 cycles after their requests, so
// some arrive in the cycle of a take; with none returned after that the
// engine spends every credit it holds
task automatic pm12_credit_same_cycle();
  bytes_t packets[$];
  longint base;
  int     waited;
  fabric_credit_delay  = 8;
  fabric_credit_random = 1;
  for (int k = 0; k < 8; k++) packets.push_back(random_bytes(1024));
  packets.push_back(random_bytes(33));
  base = out_stream_done;
  out_transfer_packets('{3000, 3000, 3000}, packets);
  waited = 0;
  while (out_stream_done < base + 3000 && waited < 40000) begin
    @(posedge clk);
    waited++;
  end

  fabric_hold_credits = 1;
  wait_clk(300);
  check(debug_req_available == 0,
        $sformatf("engine keeps %0d debug request credits unused with OUT data waiting", debug_req_available));
  fabric_hold_credits  = 0;
  fabric_credit_random = 0;
  fabric_credit_delay  = 20;
  software_drain(50000, "OUT data with credits in the cycle of a take");
endtask

// PM-10: host requests in every other cycle while debug requests wait;
// every debug request taken reaches the fabric
task automatic pm10_take();
  host_enable        = 1;
  host_alternate     = 1;
  host_read_percent  = 40;
  host_drain_percent = 100;
  out_transfer('{2048, 2048}, '{1024, 1024, 1024, 1024});
  in_transfer('{2500});
  out_transfer('{3000}, '{1024, 1024, 500});
  software_drain(50000, "debug requests beside host requests in alternate cycles");
  host_alternate = 0;
  host_enable    = 0;
endtask

task automatic run_credits();
  logic [31:0] value;
  longint      requests_before;
  longint      start;
  longint      finish;
  int          strays;
  int          waited;
  longint      base;

  // Host completions with the host controller's buffer full and no debug
  // reads; stray debug beats pass on debug credits meanwhile
  software_start(0);
  software_drain(20000, "start");
  host_enable        = 1;
  host_rate          = 80;
  host_read_percent  = 90;
  host_drain_percent = 4;
  strays = 0;
  for (int k = 0; k < 60; k++) begin
    wait_clk(100);
    stray_idle++;
    strays++;
  end
  host_drain_percent = 100;
  wait_clk(3000);
  reg_read(REG_DROPCNT, value);
  check(value[15:0] == strays, $sformatf("DROPCNT %0d after %0d stray beats", value[15:0], strays));
  host_enable = 0;
  wait_clk(2000);

  // With no credit returned the engine sends exactly its 8 debug requests
  fabric_hold_credits = 1;
  requests_before = debug_requests;
  out_transfer('{4096, 1024}, '{1024, 1024, 1024, 1024, 512});
  wait_clk(3000);
  check(debug_requests - requests_before == DEBUG_CREDITS,
        $sformatf("%0d debug requests with no credit returned, %0d expected", debug_requests - requests_before, DEBUG_CREDITS));
  fabric_hold_credits = 0;
  software_drain(50000, "OUT TD after credits return");

  // Credits returned after 20 cycles hold the quarter-slot rate
  fabric_credit_delay = 20;
  begin
    bytes_t packets[$];
    for (int k = 0; k < 8; k++) packets.push_back(random_bytes(1024));
    foreach (packets[k]) rx_queue[0].push_back(make_packet(1, 0, packets[k]));
    waited = 0;
    while ((rx_queue[0].size() != 0 || rx_active[0]) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(200);
    check(rp_rx_ready[0][1] === 1'b0, "rx_ready[1] still 1 with eight packets waiting for a TD");
    packets.push_back(random_bytes(100));
    base = out_stream_done;
    out_transfer_packets('{1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024}, packets, '{}, 0);
    rx_queue[0].push_back(make_packet(1, 0, packets[8]));
    waited = 0;
    while (out_stream_done == base && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    start  = edge_count;
    requests_before = debug_requests;
    while (out_stream_done < base + 8192 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    finish = edge_count;
    $display("NOTE debug request rate %0.3f per slot over %0d cycles, credits back after %0d cycles",
             real'(debug_requests - requests_before) / real'(finish - start), finish - start, fabric_credit_delay);
    check(real'(debug_requests - requests_before) / real'(finish - start) >= 0.9 * 0.25,
          $sformatf("debug requests take %0.3f of slots with 8 KB of OUT data waiting, at least 0.225 expected",
                    real'(debug_requests - requests_before) / real'(finish - start)));
  end
  software_drain(50000, "OUT data at the quarter-slot rate");

  pm12_credit_same_cycle();
  pm10_take();
endtask

// ============================================================================
// order: events after their data, irq after its event, idle after a fence
// ============================================================================

// PM-4: rings of three Normal TRBs and a Link TRB, software keeping one
// TRB free, and every prefetch that holds a Link TRB returned late
task automatic pm4_ring_limit();
  software_disable();
  wait_idle("IDLE before the smallest rings");

  ring_slots[0] = 4;
  ring_slots[1] = 4;
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(0);
  host_enumerate(0);

  fabric_link_delay = 700;
  fork
    for (int k = 0; k < 8; k++) begin
      if (chance(50)) out_transfer('{$urandom_range(300, 1)}, '{$urandom_range(60, 1)});
      else            out_transfer('{$urandom_range(300, 1), $urandom_range(300, 1)}, '{$urandom_range(200, 1)});
    end
    for (int k = 0; k < 8; k++) begin
      if (chance(50)) in_transfer('{$urandom_range(300, 1)});
      else            in_transfer('{$urandom_range(300, 1), $urandom_range(300, 1)});
    end
  join
  software_drain(100000, "smallest rings with late Link TRB reads");
  fabric_link_delay = 0;
  ring_slots[0] = RING_SLOTS;
  ring_slots[1] = RING_SLOTS;
endtask

task automatic run_order();
  logic [31:0] value;
  host_enable          = 1;
  host_rate            = 40;
  fabric_rtt           = 120;
  fabric_rtt_jitter    = 100;
  fabric_credit_random = 1;
  handler_delay        = 3;
  software_start(0);

  // Many small TDs with an event each, both ways at once
  fork
    for (int k = 0; k < 30; k++) out_transfer('{$urandom_range(400, 20)}, '{$urandom_range(19, 1)});
    for (int k = 0; k < 30; k++) in_transfer('{$urandom_range(600, 1), $urandom_range(300, 1)});
  join
  software_drain(200000, "small TDs");

  // IDLE after a disable only once the last write has been fenced
  out_transfer('{3000}, '{1024, 1024, 77});
  software_drain(50000, "TD before the disable");
  software_disable();
  wait_idle("IDLE after disable");
  check(fence_done_edge > last_write_edge,
        "IDLE without a completed read of the last written line after the last write");
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(0);
  host_enumerate(0);
  out_transfer('{100}, '{50});
  software_drain(20000, "after re-enable");

  // A TD that ends with no event, and the next TD loaded with no packet yet:
  // the disable's fence reads the last line written
  out_transfer('{700}, '{$urandom_range(600, 1)}, '{}, 1, END_SILENT);
  software_drain(20000, "TD with no event");
  begin
    bytes_t none[$];
    out_transfer_packets('{$urandom_range(900, 1)}, none, '{}, 0);
  end
  wait_clk(400);
  software_disable();
  wait_idle("IDLE after a TD with no event");
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(0);
  host_enumerate(0);

  pm4_ring_limit();
endtask

// ============================================================================
// workload: both directions at full debug load beside 60% host traffic
// ============================================================================

task automatic run_workload();
  longint total_in;
  longint total_out;
  longint window;

  host_enable       = 1;
  host_rate         = 60;
  host_read_percent = 50;
  host_read_max_len = 16;
  fabric_rtt        = 1000;
  fabric_rtt_jitter = 8;
  fabric_credit_delay = 20;
  software_start(1);

  window    = 16000;
  total_in  = 0;
  total_out = 0;
  fork
    begin
      measure_start = edge_count + 3000;
      wait_clk(3000);
      measuring = 1;
      wait_clk(window);
      measuring = 0;
    end
    while (edge_count < measure_start + window + 200 || measure_start == 0) begin
      in_transfer('{1024, 1024, 1024, 1024, 512});
      total_in += 4608;
    end
    while (edge_count < measure_start + window + 200 || measure_start == 0) begin
      out_transfer('{1024, 1024, 1024, 1024, 1024}, '{1024, 1024, 1024, 1024, 1000});
      total_out += 5096;
    end
  join
  software_drain(200000, "workload");
  $display("NOTE workload window %0d cycles: %0.1f reads open on average, rx_ready[1] %0.0f%%, IN beats %0.0f%%, OUT packets waiting %0.0f%%, IN packets waiting %0.0f%%",
           window, real'(stat_reads) / window, 100.0 * stat_rx_ready / window, 100.0 * stat_tx_beats / window,
           100.0 * stat_rx_waiting / window, 100.0 * stat_in_waiting / window);
  $display("FIGURE in_gbps %0.2f", real'(measure_in) * 8.0 / (real'(window) * clk_period));
  $display("FIGURE out_gbps %0.2f", real'(measure_out) * 8.0 / (real'(window) * clk_period));
endtask


// ============================================================================
// replay: a write during the replay after rst_n alone, at every step of it
// and every phase of clk; DCE written during it; IN packets queued two deep
// ============================================================================

// rst_n alone, then a write to DCDDI1 or DCDDI2 issued 0 to 59 pclk cycles
// after rst_n rises, so that it meets every step of the replay; every third
// time a write to the other follows at once. DCE alone then re-enables, and
// the engine must use the replayed addresses and the new values.
task automatic replay_pacing();
  for (int offset = 0; offset < 60; offset++) begin
    logic [11:0] first_register;
    logic [11:0] second_register;
    string       what;

    what = $sformatf("replay with a write %0d pclk cycles after rst_n", offset);
    software_drain(20000, {what, ": before"});
    handler_stop();
    irq_check_on = 0;
    reg_write(REG_DCERDP, 32'(event_ring.base));
    host_first_request  = 1;
    fabric_first_credit = 1;
    core_reset(reset_cycles());
    regs.core_reset();
    software_expect_reset();
    events_on = 0;

    first_register  = (offset % 2 == 0) ? REG_DCDDI1 : REG_DCDDI2;
    second_register = (offset % 2 == 0) ? REG_DCDDI2 : REG_DCDDI1;
    repeat (offset) @(posedge pclk);
    reg_write(first_register, $urandom);
    if (offset % 3 == 0) reg_write(second_register, $urandom);
    irq_check_on = 1;
    reg_check_all();

    software_relayout();
    device.bus_reset();
    device.dcr    = 0;
    context_reads = 0;
    erst_reads    = 0;
    software_enable(regs.portsel);
    handler_on = 1;
    host_enumerate(active_port);
    check(context_reads >= 3 && erst_reads >= 1,
          $sformatf("%s: %0d context and %0d ERST reads at the replayed addresses", what, context_reads, erst_reads));
    control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
    in_transfer('{$urandom_range(300, 1)});
    software_drain(50000, what);
  end
endtask

// DCE written while the replay after rst_n alone is still running, with
// rst_n released at each clk edge of a pclk period. The write must wait for
// a status word that the engine took after it, so DCPORTSC already follows
// the port in the read that comes next (PLS 5 while CCS is 0).
task automatic replay_enable();
  for (int phase = 0; phase < 10; phase++) begin
    logic [31:0] value;
    string       what;

    what = $sformatf("DCE written during the replay, rst_n released %0d clk cycles late", phase);
    software_drain(20000, {what, ": before"});
    handler_stop();
    irq_check_on = 0;
    reg_write(REG_DCERDP, 32'(event_ring.base));
    host_first_request  = 1;
    fabric_first_credit = 1;
    core_reset(reset_cycles() + phase);
    regs.core_reset();
    software_expect_reset();
    events_on = 0;

    software_relayout();
    device.bus_reset();
    device.dcr    = 0;
    context_reads = 0;
    erst_reads    = 0;

    // A DCE write is refused until pclk has seen rst_n rise
    repeat (5) @(posedge pclk);
    software_enable(regs.portsel);
    reg_read(REG_DCPORTSC, value);
    check(value[8:5] == expected_pls(value[0], value[1]) && value[13:10] == (value[0] ? 4'd4 : 4'd0),
          $sformatf("%s: DCPORTSC %h does not follow the port after the write completed", what, value));

    handler_on = 1;
    host_enumerate(active_port);
    check(context_reads >= 3 && erst_reads >= 1,
          $sformatf("%s: %0d context and %0d ERST reads at the replayed addresses", what, context_reads, erst_reads));
    in_transfer('{$urandom_range(300, 1)});
    software_drain(50000, what);
  end
endtask

// IN packets of one TD each, the debug host taking them at random, so that
// two wait behind the one on the port: each is sent once and in order, and
// each TD's event follows its packet. A bus reset then cuts a packet with
// more queued behind it, and the cut packet is sent again whole first.
task automatic in_two_queued();
  int waited;
  int cut_before;
  tx_ready_mode[active_port][1] = 2;
  for (int k = 0; k < 12; k++) in_transfer('{$urandom_range(1000, 300)}, '{}, k == 11);
  software_drain(50000, "IN packets queued two deep");

  rx_gap_percent = 0;
  cut_before     = tx_cut[active_port];
  for (int k = 0; k < 6; k++) in_transfer('{$urandom_range(1000, 600)}, '{}, k == 5);
  waited = 0;
  while (!(tx_in_packet[active_port] && tx_current[active_port].data.size() > 200 && in_packets_done >= 1)
         && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  check(tx_in_packet[active_port], "no IN packet in progress to cut with more queued");
  port_bus_reset(active_port, 30);
  check(tx_cut[active_port] == cut_before + 1,
        $sformatf("%0d IN packets cut by the bus reset", tx_cut[active_port] - cut_before));
  tx_ready_mode[active_port][1] = 1;
  control_request(8'h00, 8'h05, 16'd9, 16'h0, 16'h0);
  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0);
  software_drain(50000, "IN packets after a bus reset with more queued");
endtask

// IN packets of 13 to 24 bytes, one TD each and queued back to back, on a
// port whose tx_ready[1] falls after every last beat and stays low for 1 to
// 5 cycles. A packet that follows at once finds the ready bit low and its
// first beat is refused, yet every packet must arrive once, whole and in
// order, ahead of its event.
task automatic in_refused_first_beat();
  for (int delay = 0; delay <= 4; delay++) begin
    int    refused[2];
    string low;
    tx_ready_delay[active_port][1] = delay;
    if (delay == 0) low = "tx_ready[1] low for 1 cycle after each packet";
    else            low = $sformatf("tx_ready[1] low for %0d cycles after each packet", delay + 1);

    // Every length from 4 to 6 beats as the reads complete, then packets of
    // 5 beats from a backlog that the port held back
    for (int round = 0; round < 2; round++) begin
      int     lengths[$];
      int     refused_start;
      longint packets_start;
      string  what;

      for (int k = 0; k < 12; k++) lengths.push_back((round == 0) ? 13 + k : $urandom_range(20, 17));
      lengths.shuffle();
      what = $sformatf("IN packets of %0d to %0d bytes, %s", (round == 0) ? 13 : 17, (round == 0) ? 24 : 20, low);
      refused_start = tx_refused[active_port];
      packets_start = in_packets_done;
      tx_ready_mode[active_port][1] = (round == 0) ? 3 : 0;
      foreach (lengths[k]) in_transfer('{lengths[k]}, '{}, k == lengths.size() - 1);
      if (round == 1) begin
        int waited;
        waited = 0;
        while (in_packets_done == packets_start && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        wait_clk(1000);
        tx_ready_mode[active_port][1] = 3;
      end
      software_drain(20000, what);
      refused[round] = tx_refused[active_port] - refused_start;
    end
    $display("NOTE %s: %s, %0d first beats refused as the reads completed and %0d from the backlog", test_name, low,
             refused[0], refused[1]);
  end
  tx_ready_mode[active_port][1]  = 1;
  tx_ready_delay[active_port][1] = 0;
endtask

task automatic run_replay();
  host_enable = 1;
  host_rate   = 30;
  software_start(0);
  replay_pacing();
  replay_enable();
  in_two_queued();
  in_refused_first_beat();
endtask


endclass

initial begin
  longint limit;
  #1;
  limit = watchdog_cycles;
  #(limit * clk_period);
  $display("BENCH FAIL watchdog after %0d cycles in %s", limit, test_name);
  $finish;
end


// ============================================================================
// Start
// ============================================================================

initial begin
  bench   = new;
  rst_n   = 1'b0;
  presetn = 1'b0;
  if (test_name == "credits") host_cpl_buffer = 2;
  if (test_name == "disable") tx_ready_mode[0][1] = 0;
  #100;
  @(negedge pclk);
  presetn = 1'b1;
  @(negedge clk);
  rst_n = 1'b1;
  repeat (20) @(posedge clk);

  case (test_name)
    "host_pass": bench.run_host_pass();
    "out_align": bench.run_out_align();
    "in_align":  bench.run_in_align();
    "control":   bench.run_control();
    "errors":    bench.run_errors();
    "disable":   bench.run_disable();
    "resets":    bench.run_resets();
    "irq":       bench.run_irq();
    "credits":   bench.run_credits();
    "order":     bench.run_order();
    "workload":  bench.run_workload();
    "replay":    bench.run_replay();
    default:     fail($sformatf("no run named %s", test_name));
  endcase
  bench.finish_run();
end

