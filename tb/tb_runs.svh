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

task automatic run_host_pass();
  host_enable       = 1;
  host_rate         = 100;
  host_read_percent = 50;
  wait_clk(6000);

  host_rate          = 50;
  host_drain_percent = 20;
  wait_clk(6000);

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
  software_drain(200000, "OUT transfers");
endtask

// ============================================================================
// in_align: IN data at every offset, interleaved tags, TDs and ZLPs
// ============================================================================

task automatic run_in_align();
  host_enable       = 1;
  host_rate         = 30;
  fabric_rtt        = 150;
  fabric_rtt_jitter = 120;
  software_start(0);

  for (int offset = 0; offset < 16; offset++) begin
    in_transfer('{200 + $urandom_range(2400, 0)}, '{offset});
  end

  // Short packets of every length up to 40 bytes, at every offset
  for (int length = 1; length <= 40; length++) in_transfer('{length}, '{(length * 7) % 16});

  // A TD that runs across the Link TRB
  while (ring_enqueue[1] != RING_SLOTS - 2) in_transfer('{$urandom_range(300, 1)});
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
  ring_free[1]--;
  ring_td_slots[1].push_back(1);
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
    ring_free[1]--;
    ring_td_slots[1].push_back(1);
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
  reg_poll(REG_DCST, 32'h2, 32'h2, 2000, "IDLE after disable");
  software_layout();
  error_low.push_back(CONTEXT_BASE + 'h40);
  error_high.push_back(CONTEXT_BASE + 'h80);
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
  reg_poll(REG_DCST, 32'h2, 32'h2, 2000, "IDLE after disable");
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

task automatic run_disable();
  int waited;
  logic [31:0] value;
  host_enable         = 1;
  host_rate           = 30;
  tx_ready_mode[0][1] = 0;
  software_start(0);

  // Every tag outstanding on a long round trip, nothing sent on the port
  fabric_rtt        = 800;
  fabric_rtt_jitter = 200;
  in_transfer('{8192});
  waited = 0;
  while (reads_open < TAGS && waited < 5000) begin
    @(posedge clk);
    waited++;
  end
  check(reads_open == TAGS, $sformatf("%0d of %0d tags outstanding for an 8 KB IN TD", reads_open, TAGS));

  // Re-enable within 200 ns; the context must be read only once every old
  // read has returned
  quick_reenable(0);
  waited = 0;
  while (context_reads == 0 && waited < 10000) begin
    check(context_reads == 0 || reads_open <= 1, "context read while older reads are outstanding");
    @(posedge clk);
    waited++;
  end
  check(context_reads != 0, "no context read after the re-enable");
  check(reads_open <= 1, $sformatf("context read issued with %0d reads outstanding", reads_open));
  fabric_rtt          = 40;
  fabric_rtt_jitter   = 24;
  tx_ready_mode[0][1] = 1;
  host_enumerate(0);
  control_request(8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
  in_transfer('{3000});
  out_transfer('{2500}, '{1024, 1024, 11});
  software_drain(100000, "transfers after the quick re-enable");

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
// resets: each reset alone and both together, swept across a write crossing
// ============================================================================

// Kinds: 0 rst_n alone, 1 presetn alone, 2 both
task automatic reset_once(int kind, int delay, int first_beat);
  logic [31:0] in_flight;
  logic [31:0] value;
  bit          dce_only;

  if (fabric_trace) $display("TRACE %0d reset kind %0d delay %0d", edge_count, kind, delay);

  // Random start state: traffic both ways, doorbells and events outstanding
  in_transfer('{$urandom_range(3000, 100)}, '{}, 0);
  out_transfer('{$urandom_range(2500, 1100)}, '{1024, $urandom_range(70, 1)}, '{}, 0);
  doorbell(0);
  doorbell(1);
  doorbell(0);
  wait_clk($urandom_range(1500, 0));

  // Before a reset of rst_n alone software points DCERDP at the segment that
  // the next enable will use, since it then writes DCE alone
  handler_on = 0;
  while (handler_busy) @(posedge pclk);
  if (kind == 0) begin
    irq_check_on = 0;
    reg_write(REG_DCERDP, 32'(EVENT_BASE + 64'h1000 * ((session + 1) % 16)));
  end

  // A register write crossing to clk, and the reset some cycles into it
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

  irq_check_on = 0;
  handler_on   = 0;
  if (kind != 1) begin
    host_first_request = 1;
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
  while (!in_flight_done) @(posedge pclk);

  // What the reset leaves
  if (kind != 1) regs.core_reset();
  if (kind != 0) regs.defaults();
  else           regs.ddi2 = in_flight;
  for (int p = 0; p < 4; p++) begin
    rx_queue[p].delete();
    control_in[p].delete();
  end
  if (kind != 1) begin
    software_expect_reset();
    events_on = 0;
  end
  irq_check_on = 1;
  wait_clk(300);
  host_stray_allowed = 0;

  // rst_n alone: DCE and engine-owned fields clear, software fields stay
  reg_check_all();
  reg_read(REG_DCCTRL, value);
  check(value[31] == 0 && value[4:0] == 0 && value[30:24] == 0,
        $sformatf("DCCTRL %h after reset, DCE and engine fields must be 0", value));
  reg_read(REG_DCST, value);
  check(value[0] == 0 && value[2] == 0 && value[31:24] == 0, $sformatf("DCST %h after reset", value));
  // The stray debug beat of the first cycle has its credit back; whether a
  // beat discarded while DCE is 0 counts in DROPCNT is left open
  if (kind != 1) begin
    check(debug_cpl_credits == DEBUG_CREDITS,
          $sformatf("%0d debug completion credits after the first-cycle beat, %0d expected", debug_cpl_credits, DEBUG_CREDITS));
    reg_read(REG_DROPCNT, value);
    check(value[15:0] <= (first_beat == 2 ? 1 : 0),
          $sformatf("DROPCNT %0d after reset with %0d stray beats since", value[15:0], first_beat == 2));
  end

  // presetn alone leaves the engine busy for a while
  if (kind == 1) begin
    reg_poll(REG_DCST, 32'h2, 32'h2, 2000, "IDLE after presetn");
    wait_clk(3000);
  end
  software_expect_reset();
  device.bus_reset();
  device.dcr = 0;

  // Re-enable: DCE alone after rst_n alone, else everything
  dce_only = (kind == 0);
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
  out_transfer('{1600}, '{1024, $urandom_range(500, 1)});
  in_transfer('{$urandom_range(2000, 1)});
  software_drain(100000, "transfers after the reset");
  irq_check_on = 1;
endtask

task automatic run_resets();
  host_enable = 1;
  host_rate   = 40;
  software_start(1);
  for (int kind = 0; kind < 3; kind++) begin
    for (int step = 0; step < 8; step++) begin
      reset_once(kind, 9 * step + kind, (step % 3));
    end
  end
endtask

// ============================================================================
// irq: two events at every spacing, and DCERDP writes racing new events
// ============================================================================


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
endtask

// ============================================================================
// credits: host completions against a full buffer, 8 debug credits, DR-10
// ============================================================================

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
endtask

// ============================================================================
// order: events after their data, irq after its event, idle after a fence
// ============================================================================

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
  reg_poll(REG_DCST, 32'h2, 32'h2, 4000, "IDLE after disable");
  check(reads_open == 0, $sformatf("IDLE with %0d reads outstanding", reads_open));
  check(fence_done_edge > last_write_edge,
        "IDLE without a completed read of the last written line after the last write");
  software_layout();
  reg_write(REG_DCERDP, 32'(event_ring.base));
  software_enable(0);
  host_enumerate(0);
  out_transfer('{100}, '{50});
  software_drain(20000, "after re-enable");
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
    default:     fail($sformatf("no run named %s", test_name));
  endcase
  bench.finish_run();
end

