// ----------------------------------------------------------------------------
// tb_software.svh : debug software, rings and the transfer scoreboard
// ----------------------------------------------------------------------------

// ============================================================================
// Memory layout
// ============================================================================

localparam longint unsigned CONTEXT_BASE  = 64'h0000_0012_3400_0000;
localparam longint unsigned ERST_BASE     = 64'h0000_0012_3401_0000;
localparam longint unsigned EVENT_BASE    = 64'h0000_0012_3402_0000;
localparam longint unsigned RING_BASE     = 64'h0000_0012_3480_0000;
localparam longint unsigned STRING_BASE   = 64'h0000_0012_3500_0000;
localparam longint unsigned OUT_BUFFERS   = 64'h0000_0013_0000_0000;
localparam longint unsigned IN_BUFFERS    = 64'h0000_0014_0000_0000;
localparam longint unsigned BUFFER_WINDOW = 64'h0000_0000_4000_0000;

localparam int RING_SLOTS = 32;

// Addresses the enable reads, moved at random by software_addresses
longint unsigned context_addr = CONTEXT_BASE;
longint unsigned erst_addr    = ERST_BASE;
bit              event_at_zero = 0;

// ============================================================================
// Software state
// ============================================================================

int              session         = 0;
int              active_port     = 0;
int              event_slots     = 32;
event_ring_model event_ring      = new;
longint          events_written  = 0;
longint          events_posted   = 0;
longint          events_consumed = 0;
longint          events_released = 0;
longint          slot_written    [int];
int              psc_events      = 0;
int              transfer_events = 0;
bit              events_on       = 0;
bit              handler_on      = 0;
bit              handler_busy    = 0;
int              handler_delay   = 0;

longint unsigned ring_base    [2];
int              ring_slots   [2] = '{RING_SLOTS, RING_SLOTS};
int              ring_enqueue [2];
bit              ring_cycle   [2];
int              ring_free    [2];
int              ring_silent  [2];
int              ring_laps    [2];
longint          ring_start_reads [2] = '{0, 0};

event_expect     expected_events [2][$];
longint unsigned out_addr_stream[$];
byte unsigned    out_data_stream[$];
longint          out_stream_total = 0;
longint          out_stream_done  = 0;
bytes_t          expected_in[$];
bytes_t          last_in_packet;
longint          in_packets_total = 0;
longint          in_packets_done  = 0;

longint unsigned out_allocate = 0;
longint unsigned in_allocate  = 0;

bytes_t          string_data [4];
longint unsigned string_addr [4];
device_state     device       = new;

longint unsigned last_write_line  = 0;
longint          last_write_edge  = 0;
longint          fence_done_edge  = 0;
longint          context_reads    = 0;
longint          erst_reads       = 0;

// Throughput window
bit              measuring       = 0;
longint          measure_start   = 0;
longint          measure_in      = 0;
longint          measure_out     = 0;


class control_job;
  bytes_t setup;
  int     port;
  int     limit;
  bit     sent;
  bit     done;
endclass

control_job control_queue[$];

// ============================================================================
// Software routines
// ============================================================================

class software_tasks;

// ============================================================================
// Register access
// ============================================================================

task automatic reg_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe = 4'hF);
  apb_request request;
  bit         expect_error;
  expect_error = regs.write(addr, value, strobe);
  request = apb_make(1, addr, value, strobe);
  apb_run(request);
  reg_write_check(request, expect_error);
endtask

task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
  apb_request request;
  request = apb_make(0, addr, 0, 0);
  apb_run(request);
  reg_read_check(request);
  value = request.rdata;
endtask

// Compares the bits that the register model predicts
task automatic reg_check(logic [11:0] addr);
  apb_request request;
  request = apb_make(0, addr, 0, 0);
  apb_run(request);
  reg_read_check(request);
  reg_value_check(request);
endtask

task automatic reg_check_all();
  for (int offset = 0; offset < 'h50; offset += 4) reg_check(12'(offset));
endtask

task automatic reg_poll(logic [11:0] addr, logic [31:0] mask, logic [31:0] want, int limit, string what);
  logic [31:0] value;
  int          tries;
  tries = 0;
  do begin
    reg_read(addr, value);
    tries++;
  end while ((value & mask) != want && tries < limit);
  check((value & mask) == want, $sformatf("%s: register %h reads %h, waited for %h under %h", what, addr, value, want, mask));
endtask

// ============================================================================
// Scoreboard hooks called by the fabric and the ports
// ============================================================================

function automatic string event_text(logic [127:0] trb);
  return $sformatf("type %0d pointer %h residual %0d code %0d endpoint %0d cycle %0d",
                   trb[111:106], trb[63:0], trb[87:64], trb[95:88], trb[116:112], trb[96]);
endfunction

function automatic void software_event(longint unsigned addr, logic [127:0] trb, longint now);
  int type_field;
  type_field = trb[111:106];
  check(addr == event_ring.slot_addr(),
        $sformatf("event written at %h, the enqueue slot is %h", addr, event_ring.slot_addr()));
  check(trb[96] == event_ring.cycle,
        $sformatf("event at %h has cycle bit %0d, expected %0d", addr, trb[96], event_ring.cycle));
  check(events_written + 1 - events_posted <= 14,
        $sformatf("event %0d written with only %0d posted, at most 14 may be written ahead", events_written + 1,
                  events_posted));

  if (type_field == EVT_TRANSFER) begin
    int          endpoint;
    event_expect want;
    endpoint = trb[116:112];
    transfer_events++;
    if (endpoint > 1 || expected_events[endpoint].size() == 0) begin
      fail($sformatf("unexpected Transfer event: %s", event_text(trb)));
    end else begin
      want = expected_events[endpoint].pop_front();
      check(trb[63:0] == want.trb_addr && trb[95:88] == want.code
            && (!want.check_residual || trb[87:64] == want.residual),
            $sformatf("Transfer event %s, expected pointer %h residual %0d code %0d",
                      event_text(trb), want.trb_addr, want.residual, want.code));
      if (endpoint == 0)
        check(out_stream_done >= want.need_bytes,
              $sformatf("OUT event for %h written after %0d of its %0d data bytes", want.trb_addr, out_stream_done, want.need_bytes));
      else
        check(in_packets_done >= want.need_packets,
              $sformatf("IN event for %h written after %0d of its %0d packets were sent", want.trb_addr, in_packets_done, want.need_packets));
      if (want.final_event) ring_free[endpoint] += want.slots;
    end
  end else if (type_field == EVT_PORT_STATUS) begin
    psc_events++;
    check(trb[31:24] == regs.portsel + 1 && trb[95:88] == CC_SUCCESS,
          $sformatf("Port Status Change event with port %0d code %0d, expected port %0d code 1",
                    trb[31:24], trb[95:88], regs.portsel + 1));
  end else begin
    fail($sformatf("event of unknown type: %s", event_text(trb)));
  end

  slot_written[event_ring.index] = events_written + 1;
  event_ring.advance();
  events_written++;
endfunction

function automatic void software_debug_write(longint unsigned addr, bytes_t values, longint now);
  last_write_line = (addr + values.size() - 1) & ~64'hF;
  last_write_edge = now;
  if (events_on && event_ring.holds(addr)) begin
    logic [127:0] trb;
    check(values.size() == 16 && addr[3:0] == 0, $sformatf("event write at %h of %0d bytes", addr, values.size()));
    trb = '0;
    foreach (values[i]) if (i < 16) trb[8 * i +: 8] = values[i];
    software_event(addr, trb, now);
    return;
  end
  if (addr >= OUT_BUFFERS && addr < OUT_BUFFERS + BUFFER_WINDOW) begin
    foreach (values[i]) begin
      if (out_addr_stream.size() == 0) begin
        fail($sformatf("OUT data written at %h with no OUT data expected", addr + i));
        return;
      end
      if (out_addr_stream[0] != addr + i || out_data_stream[0] != values[i]) begin
        fail($sformatf("OUT data byte %h written at %h, expected %h at %h (byte %0d of the OUT stream)",
                       values[i], addr + i, out_data_stream[0], out_addr_stream[0], out_stream_done));
        return;
      end
      void'(out_addr_stream.pop_front());
      void'(out_data_stream.pop_front());
      out_stream_done++;
      if (measuring) measure_out++;
    end
    return;
  end
  fail($sformatf("debug write of %0d bytes at %h, outside the event ring and the OUT buffers", values.size(), addr));
endfunction

// Returns the events that a read of the event ring posts when it completes:
// every event up to the one its slot held when the read arrived
function automatic longint software_debug_read(longint unsigned addr, int len, longint now);
  int slot;
  if (addr >= context_addr && addr < context_addr + 'h100) context_reads++;
  if (addr >= erst_addr && addr < erst_addr + 'h10) erst_reads++;
  for (int e = 0; e < 2; e++) if (addr == ring_base[e]) ring_start_reads[e]++;
  if (!events_on || !event_ring.holds(addr)) return 0;
  slot = (addr - event_ring.base) / 16;
  return slot_written.exists(slot) ? slot_written[slot] : 0;
endfunction

// A fence that completes posts its event and every event before it, and a
// late fence posts nothing new
function automatic void software_read_done(longint unsigned addr, int len, int status, longint now, longint arrival,
                                           longint covers);
  if ((addr & ~64'hF) == last_write_line && arrival > last_write_edge) fence_done_edge = now;
  if (!events_on || !event_ring.holds(addr)) return;
  if (covers > events_posted) events_posted = covers;
endfunction

function automatic bit same_bytes(bytes_t first, bytes_t second);
  if (first.size() != second.size()) return 0;
  foreach (first[i]) if (first[i] != second[i]) return 0;
  return 1;
endfunction

// Names the packet that arrived in place of the expected one
function automatic string in_packet_origin(bytes_t data);
  if (in_packets_done != 0 && same_bytes(data, last_in_packet))
    return $sformatf(", a second copy of packet %0d", in_packets_done - 1);
  foreach (expected_in[k])
    if (k != 0 && same_bytes(data, expected_in[k])) return $sformatf(", which is packet %0d", in_packets_done + k);
  return "";
endfunction

function automatic void software_in_packet(int p, port_packet packet, longint now);
  bytes_t want;
  if (p != active_port) fail($sformatf("bulk IN packet on port %0d, which is not chosen", p));
  if (expected_in.size() == 0) begin
    fail($sformatf("bulk IN packet of %0d bytes with none expected%s", packet.data.size(),
                   in_packet_origin(packet.data)));
    return;
  end
  want = expected_in[0];
  if (packet.data.size() != want.size()) begin
    fail($sformatf("bulk IN packet %0d has %0d bytes, expected %0d%s", in_packets_done, packet.data.size(),
                   want.size(), in_packet_origin(packet.data)));
  end else begin
    foreach (want[i]) begin
      if (packet.data[i] != want[i]) begin
        fail($sformatf("bulk IN packet %0d byte %0d is %h, expected %h (bytes %s, expected %s)%s", in_packets_done, i,
                       packet.data[i], want[i], bytes_text(packet.data, i, 8), bytes_text(want, i, 8),
                       in_packet_origin(packet.data)));
        break;
      end
    end
  end
  void'(expected_in.pop_front());
  last_in_packet = packet.data;
  in_packets_done++;
  if (measuring) measure_in += packet.data.size();
endfunction

// ============================================================================
// Rings
// ============================================================================

function automatic void ring_init(int endpoint, longint unsigned base);
  ring_base[endpoint]    = base;
  ring_enqueue[endpoint] = 0;
  ring_cycle[endpoint]   = 1;
  ring_free[endpoint]    = ring_slots[endpoint] - 1;
  ring_silent[endpoint]  = 0;
  ring_laps[endpoint]    = 0;
  for (int s = 0; s < ring_slots[endpoint] - 1; s++) memory_write_128(base + 16 * s, '0);
  memory_write_128(base + 16 * (ring_slots[endpoint] - 1), encode_trb(base, 0, TRB_LINK, 1, 1, 0, 0, 0));
endfunction

// The final event of a TD frees its slots and those of silent TDs before it
function automatic void ring_account(int endpoint, int slots, event_expect events[$]);
  ring_free[endpoint] -= slots;
  ring_silent[endpoint] += slots;
  foreach (events[i]) begin
    if (events[i].final_event) begin
      events[i].slots = ring_silent[endpoint];
      ring_silent[endpoint] = 0;
    end
  end
endfunction

// Writes one TRB at the enqueue slot and returns its address
function automatic longint unsigned ring_put(int endpoint, logic [127:0] trb);
  longint unsigned addr;
  addr = ring_base[endpoint] + 16 * ring_enqueue[endpoint];
  trb[96] = ring_cycle[endpoint];
  memory_write_128(addr, trb);
  ring_enqueue[endpoint]++;
  if (ring_enqueue[endpoint] == ring_slots[endpoint] - 1) begin
    memory_write_128(ring_base[endpoint] + 16 * (ring_slots[endpoint] - 1),
                     encode_trb(ring_base[endpoint], 0, TRB_LINK, ring_cycle[endpoint], 1, 0, 0, 0));
    ring_enqueue[endpoint] = 0;
    ring_cycle[endpoint]   = !ring_cycle[endpoint];
    ring_laps[endpoint]++;
  end
  return addr;
endfunction

task automatic ring_wait(int endpoint, int slots);
  int waited;
  waited = 0;
  // One TRB always stays free
  while (ring_free[endpoint] < slots + 1 && waited < 400000) begin
    @(posedge clk);
    waited++;
  end
  check(ring_free[endpoint] >= slots + 1, $sformatf("ring %0d never freed %0d slots", endpoint, slots));
endtask

task automatic doorbell(int endpoint);
  reg_write(REG_DCDB, {16'h0, 8'(endpoint), 8'h0});
endtask

// Buffers at a chosen byte offset inside their 16-byte line
function automatic longint unsigned allocate(int endpoint, int length, int offset);
  longint unsigned addr;
  if (endpoint == 0) begin
    out_allocate = ((out_allocate + 64'h40) & ~64'hF) + offset;
    if (out_allocate + length >= BUFFER_WINDOW - 64'h1000) out_allocate = offset;
    addr = OUT_BUFFERS + out_allocate;
    out_allocate += length;
  end else begin
    in_allocate = ((in_allocate + 64'h40) & ~64'hF) + offset;
    if (in_allocate + length >= BUFFER_WINDOW - 64'h1000) in_allocate = offset;
    addr = IN_BUFFERS + in_allocate;
    in_allocate += length;
  end
  return addr;
endfunction

// ============================================================================
// Transfers
// ============================================================================

// Flags of the TRB where an OUT TD's data ends
typedef enum int {END_EVENT, END_RANDOM, END_SILENT} end_flags_t;

// An OUT TD and the packets that the debug host sends into it. The TRB where
// the data ends has IOC and ISP set, or both drawn at random, or neither, so
// that a TD can end with no event at all.
function automatic void out_td_build(int lengths[$], bytes_t packets[$], int offsets[$], bit queue, int port,
                                     end_flags_t end_flags = END_EVENT);
  td_item        td;
  out_prediction prediction;
  int            total;
  int            sent;
  int            end_trb;
  int            position;

  td = new;
  td.endpoint = 0;
  total = 0;
  foreach (lengths[i]) total += lengths[i];

  // TRB in which the data ends
  sent = 0;
  foreach (packets[i]) sent += packets[i].size();
  if (sent > total) sent = total;
  end_trb  = lengths.size() - 1;
  position = 0;
  foreach (lengths[i]) begin
    if (sent > position && sent <= position + lengths[i]) begin
      end_trb = i;
      break;
    end
    position += lengths[i];
  end

  foreach (lengths[i]) begin
    trb_item trb;
    trb = new;
    trb.buffer   = allocate(0, lengths[i], (offsets.size() > i) ? offsets[i] : $urandom_range(15, 0));
    trb.length   = lengths[i];
    trb.trb_type = TRB_NORMAL;
    trb.chain    = (i != lengths.size() - 1);
    trb.isp      = chance(50);
    trb.ioc      = (i <= end_trb) ? chance(30) : 0;
    if (i == end_trb && end_flags != END_RANDOM) begin
      trb.isp = (end_flags == END_EVENT);
      trb.ioc = (end_flags == END_EVENT);
    end
    td.trbs.push_back(trb);
  end
  foreach (td.trbs[i]) begin
    td.trbs[i].trb_addr = ring_put(0, encode_trb(td.trbs[i].buffer, td.trbs[i].length, TRB_NORMAL, 0, 0,
                                                 td.trbs[i].isp, td.trbs[i].chain, td.trbs[i].ioc));
  end
  prediction = predict_out(td, packets, out_stream_total);
  ring_account(0, lengths.size(), prediction.events);
  foreach (prediction.addr_stream[i]) begin
    out_addr_stream.push_back(prediction.addr_stream[i]);
    out_data_stream.push_back(prediction.data_stream[i]);
  end
  out_stream_total += prediction.addr_stream.size();
  foreach (prediction.events[i]) expected_events[0].push_back(prediction.events[i]);
  if (queue) foreach (packets[i]) rx_queue[port].push_back(make_packet(1, 0, packets[i]));
endfunction

task automatic out_transfer_packets(int lengths[$], bytes_t packets[$], int offsets[$] = {}, bit queue = 1,
                                    bit ring = 1, end_flags_t end_flags = END_EVENT);
  ring_wait(0, lengths.size());
  out_td_build(lengths, packets, offsets, queue, active_port, end_flags);
  if (ring) doorbell(0);
endtask

task automatic out_transfer(int lengths[$], int packet_sizes[$], int offsets[$] = {}, bit ring = 1,
                            end_flags_t end_flags = END_EVENT);
  bytes_t packets[$];
  foreach (packet_sizes[i]) packets.push_back(random_bytes(packet_sizes[i]));
  out_transfer_packets(lengths, packets, offsets, 1, ring, end_flags);
endtask

// An IN TD from buffers filled with random bytes
function automatic void in_td_build(int lengths[$], int offsets[$]);
  td_item       td;
  bytes_t       data;
  in_prediction prediction;

  td = new;
  td.endpoint = 1;
  foreach (lengths[i]) begin
    trb_item trb;
    bytes_t  part;
    trb = new;
    trb.buffer   = allocate(1, lengths[i], (offsets.size() > i) ? offsets[i] : $urandom_range(15, 0));
    trb.length   = lengths[i];
    trb.trb_type = TRB_NORMAL;
    trb.chain    = (i != lengths.size() - 1);
    trb.isp      = chance(50);
    trb.ioc      = (i == lengths.size() - 1) ? 1 : chance(30);
    part = random_bytes(lengths[i]);
    memory_write_bytes(trb.buffer, part);
    foreach (part[k]) data.push_back(part[k]);
    td.trbs.push_back(trb);
  end
  foreach (td.trbs[i]) begin
    td.trbs[i].trb_addr = ring_put(1, encode_trb(td.trbs[i].buffer, td.trbs[i].length, TRB_NORMAL, 0, 0,
                                                 td.trbs[i].isp, td.trbs[i].chain, td.trbs[i].ioc));
  end
  prediction = predict_in(td, data, in_packets_total);
  ring_account(1, lengths.size(), prediction.events);
  if (fabric_trace) begin
    $write("TRACE %0d IN TD from packet %0d:", edge_count, in_packets_total);
    foreach (td.trbs[i]) $write(" TRB %h len %0d ioc %0d buffer %h;", td.trbs[i].trb_addr, td.trbs[i].length, td.trbs[i].ioc, td.trbs[i].buffer);
    $write("\n");
  end
  foreach (prediction.packets[i]) expected_in.push_back(prediction.packets[i]);
  in_packets_total += prediction.packets.size();
  foreach (prediction.events[i]) expected_events[1].push_back(prediction.events[i]);
endfunction

task automatic in_transfer(int lengths[$], int offsets[$] = {}, bit ring = 1);
  ring_wait(1, lengths.size());
  in_td_build(lengths, offsets);
  if (ring) doorbell(1);
endtask

// ============================================================================
// Session set-up
// ============================================================================

function automatic longint unsigned segment_base(int number);
  return event_at_zero ? 64'h0 : EVENT_BASE + 64'h1000 * (number % 16);
endfunction

// New context and segment table addresses, every bit of DCCP and DCERSTBA
// taking both values over a run. Only a session that writes the registers
// again may move them.
function automatic void software_addresses();
  context_addr = {$urandom, $urandom} & 64'hFFFF_FFFF_FFFF_FFC0;
  erst_addr    = {$urandom, $urandom} & 64'hFFFF_FFFF_FFFF_FFF0;
  if (context_addr[63:12] == '1) context_addr[63] = 1'b0;
  if (erst_addr[63:12] == '1)    erst_addr[63]    = 1'b0;
endfunction

function automatic void software_layout();
  longint unsigned base;
  longint unsigned segment;
  session++;
  base = RING_BASE + 64'h2000 * session;
  ring_init(0, base);
  ring_init(1, base + 64'h1000);

  // String descriptors at every offset in their line over the sessions,
  // most of them long enough to fill the store's upper rows
  for (int s = 0; s < 4; s++) begin
    int length;
    int offset;
    length = (s == 0) ? 4 : chance(70) ? $urandom_range(255, 145) : $urandom_range(255, 2);
    offset = (5 * (4 * session + s)) % 16 + 16 * $urandom_range(12, 0);
    string_addr[s] = STRING_BASE + 64'h400 * s + 64'h1000 * (session % 8) + offset;
    string_data[s] = random_bytes(length);
    string_data[s][0] = 8'(length);
    string_data[s][1] = 8'h03;
    memory_write_bytes(string_addr[s], string_data[s]);
  end

  // DbC info context and endpoint contexts
  for (int i = 0; i < 'hC0; i++) memory_write(context_addr + i, 8'h00);
  for (int s = 0; s < 4; s++) begin
    for (int b = 0; b < 8; b++) memory_write(context_addr + 8 * s + b, string_addr[s][8 * b +: 8]);
    memory_write(context_addr + 'h20 + s, string_data[s][0]);
  end
  for (int b = 0; b < 8; b++) begin
    memory_write(context_addr + 'h48 + b, ((ring_base[0] & ~64'hF) | 64'h1) >> (8 * b));
    memory_write(context_addr + 'h88 + b, ((ring_base[1] & ~64'hF) | 64'h1) >> (8 * b));
  end

  // Event ring segment table, one entry
  segment = segment_base(session);
  memory_write_128(erst_addr, {48'h0, 16'(event_slots), segment});
  for (int i = 0; i < 16 * event_slots; i++) memory_write(segment + i, 8'h00);

  software_expect_reset();
  event_ring.start(segment, event_slots);
endfunction

function automatic void software_expect_reset();
  expected_events[0].delete();
  expected_events[1].delete();
  out_addr_stream.delete();
  out_data_stream.delete();
  expected_in.delete();
  slot_written.delete();
  out_stream_total = 0;
  out_stream_done  = 0;
  in_packets_total = 0;
  in_packets_done  = 0;
  events_written   = 0;
  events_posted    = 0;
  events_consumed  = 0;
  events_released  = 0;
endfunction

// Writes every register the engine needs. With keep_erdp the segment sits
// at address 0 and DCERDP keeps its reset value, which already points there.
task automatic software_program(int port, bit keep_erdp = 0);
  longint unsigned segment;
  segment = segment_base(session);
  reg_write(REG_DCCP,      context_addr[31:0]);
  reg_write(REG_DCCPH,     context_addr[63:32]);
  reg_write(REG_DCERSTSZ,  32'h1);
  reg_write(REG_DCERSTBA,  erst_addr[31:0]);
  reg_write(REG_DCERSTBAH, erst_addr[63:32]);
  if (!keep_erdp) begin
    reg_write(REG_DCERDP,  segment[31:0]);
    reg_write(REG_DCERDPH, segment[63:32]);
  end
  reg_write(REG_DCDDI1,    {16'hD0C5, 8'h00, 8'h01});
  reg_write(REG_DCDDI2,    {16'h0102, 16'hDB61 + 16'(session)});
  reg_write(REG_PORTSEL,   32'(port));
  reg_write(REG_INTEN,     32'h1);
endtask

task automatic software_enable(int port);
  active_port     = port;
  events_on       = 1;
  port_quiet_mask = ~(4'b0001 << port);
  reg_write(REG_DCCTRL, 32'h8000_0000);
  irq_check_on = 1;
endtask

task automatic software_disable();
  reg_write(REG_DCCTRL, 32'h0000_0000);
endtask

// ============================================================================
// Event handler
// ============================================================================

// Consumes posted events and moves DCERDP past them
task automatic software_consume();
  longint          available;
  longint unsigned pointer;
  available = events_posted - events_consumed;
  if (available <= 0) return;
  for (longint k = events_consumed; k < events_posted; k++) begin
    longint unsigned addr;
    bit              cycle;
    addr  = event_ring.base + 16 * (k % event_ring.size);
    cycle = ((k / event_ring.size) % 2) == 0;
    check(memory_read(addr + 12) % 2 == cycle,
          $sformatf("posted event %0d at %h is not in memory with cycle bit %0d", k, addr, cycle));
  end
  pointer = event_ring.base + 16 * (events_posted % event_ring.size);
  events_consumed = events_posted;
  reg_write(REG_DCERDP, pointer[31:0]);
  events_released = (events_released > events_consumed) ? events_released : events_consumed;
endtask

// Takes the next count posted events and moves DCERDP past them alone
task automatic software_take(longint count);
  longint unsigned pointer;
  check(events_consumed + count <= events_posted,
        $sformatf("software takes %0d events with only %0d posted past %0d consumed", count,
                  events_posted - events_consumed, events_consumed));
  for (longint k = events_consumed; k < events_consumed + count; k++) begin
    longint unsigned addr;
    bit              cycle;
    addr  = event_ring.base + 16 * (k % event_ring.size);
    cycle = ((k / event_ring.size) % 2) == 0;
    check(memory_read(addr + 12) % 2 == cycle,
          $sformatf("posted event %0d at %h is not in memory with cycle bit %0d", k, addr, cycle));
  end
  events_consumed += count;
  pointer = event_ring.base + 16 * (events_consumed % event_ring.size);
  reg_write(REG_DCERDP, pointer[31:0]);
  events_released = (events_released > events_consumed) ? events_released : events_consumed;
endtask

// Polling software takes every event that has reached memory, posted or not
task automatic software_poll_consume();
  longint unsigned pointer;
  if (events_written <= events_consumed) return;
  pointer = event_ring.base + 16 * (events_written % event_ring.size);
  events_consumed = events_written;
  reg_write(REG_DCERDP, pointer[31:0]);
  events_released = (events_released > events_consumed) ? events_released : events_consumed;
endtask

// DCST.IDLE after a disable: no read outstanding, and the last write fenced
task automatic wait_idle(string what, int limit = 4000);
  reg_poll(REG_DCST, 32'h2, 32'h2, limit, what);
  check(reads_open == 0, $sformatf("%s: IDLE with %0d reads outstanding", what, reads_open));
  check(last_write_edge == 0 || fence_done_edge > last_write_edge,
        $sformatf("%s: IDLE without a completed read of line %h after its write at edge %0d", what, last_write_line,
                  last_write_edge));
endtask


// ============================================================================
// Debug host procedures
// ============================================================================

task automatic wait_clk(int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic wait_ready(int port, int endpoint, int limit, string what);
  int waited;
  waited = 0;
  while (rp_rx_ready[port][endpoint] !== 1'b1 && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  check(rp_rx_ready[port][endpoint] === 1'b1, $sformatf("port %0d rx_ready[%0d] never rose: %s", port, endpoint, what));
endtask

// Inputs driven from here change on the falling edge of their clock
task automatic port_bus_reset(int port, int cycles);
  @(negedge clk);
  rp_bus_reset[port] = 1'b1;
  wait_clk(cycles);
  @(negedge clk);
  rp_bus_reset[port] = 1'b0;
  device.bus_reset();
  wait_clk(4);
endtask



// One control transfer, checked against the model
task automatic control_perform(control_job job);
  control_expect want;
  port_packet    got;
  int            waited;
  string         name;

  name = $sformatf("SETUP %02h %02h %02h%02h %02h%02h %0d", job.setup[0], job.setup[1], job.setup[3], job.setup[2],
                   job.setup[5], job.setup[4], {job.setup[7], job.setup[6]});
  want = predict_control(job.setup, device, regs.ddi1, regs.ddi2, string_data);
  if (!job.sent) rx_queue[job.port].push_back(make_packet(0, 1, job.setup));

  waited = 0;
  while (control_in[job.port].size() == 0 && waited < job.limit) begin
    @(posedge clk);
    waited++;
  end
  if (control_in[job.port].size() == 0) begin
    fail($sformatf("%s: no answer on endpoint 0 after %0d cycles", name, job.limit));
    return;
  end
  got = control_in[job.port].pop_front();

  case (want.kind)
    CONTROL_STALL: begin
      check(got.stall, $sformatf("%s: answered with %0d bytes, STALL expected", name, got.data.size()));
    end
    CONTROL_STATUS: begin
      check(!got.stall && got.data.size() == 0,
            $sformatf("%s: answered with stall %0d and %0d bytes, a zero-length status expected", name, got.stall, got.data.size()));
    end
    CONTROL_DATA: begin
      if (got.stall || got.data.size() != want.data.size()) begin
        fail($sformatf("%s: answered with stall %0d and %0d bytes, %0d bytes expected",
                       name, got.stall, got.data.size(), want.data.size()));
      end else begin
        foreach (want.data[i]) begin
          if (((got.data[i] ^ want.data[i]) & want.care[i]) != 0) begin
            fail($sformatf("%s: byte %0d is %h, expected %h under mask %h", name, i, got.data[i], want.data[i], want.care[i]));
            break;
          end
        end
      end
      rx_queue[job.port].push_back(make_packet(0, 0, '{}));
    end
  endcase
endtask


// With sent set the SETUP packet is already on its way
task automatic control_request(logic [7:0] request_type, logic [7:0] request, logic [15:0] value,
                               logic [15:0] index, logic [15:0] length, int port = -1, int limit = 20000,
                               bit sent = 0);
  control_job job;
  job = new;
  job.sent  = sent;
  job.setup = '{request_type, request, value[7:0], value[15:8], index[7:0], index[15:8], length[7:0], length[15:8]};
  job.port  = (port < 0) ? active_port : port;
  job.limit = limit;
  control_queue.push_back(job);
  while (!job.done) @(posedge clk);
endtask

// Bus reset, address and configuration
task automatic host_enumerate(int port, int address = 5);
  @(negedge clk);
  rp_connect[port] = 1'b1;
  wait_ready(port, 0, 20000, "control endpoint after attach");
  port_bus_reset(port, 40);
  wait_ready(port, 0, 2000, "control endpoint after bus reset");
  control_request(8'h00, 8'h05, 16'(address), 16'h0, 16'h0, port);
  control_request(8'h00, 8'h09, 16'h1, 16'h0, 16'h0, port);
endtask

// Full start: memory, registers, enable and enumeration
task automatic software_start(int port);
  software_addresses();
  software_layout();
  software_program(port);
  software_enable(port);
  handler_on = 1;
  host_enumerate(port);
endtask

// Waits until every expected event, packet and byte has been seen
function automatic bit software_open();
  return expected_events[0].size() != 0 || expected_events[1].size() != 0 || expected_in.size() != 0
         || out_addr_stream.size() != 0 || events_consumed != events_written;
endfunction

function automatic void software_open_check(string what, int limit);
  check(!software_open(),
        $sformatf("%s: after %0d cycles still open: %0d OUT events, %0d IN events, %0d IN packets, %0d OUT bytes, %0d of %0d events consumed",
                  what, limit, expected_events[0].size(), expected_events[1].size(), expected_in.size(),
                  out_addr_stream.size(), events_consumed, events_written));
endfunction

task automatic software_drain(int limit, string what);
  int waited;
  waited = 0;
  while (software_open() && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  software_open_check(what, limit);
endtask

endclass

// ============================================================================
// Event handler and control endpoint processes
// ============================================================================

initial begin
  forever begin
    @(posedge pclk);
    if (handler_on && presetn === 1'b1 && (irq === 1'b1 || !regs.inten) && events_posted > events_consumed) begin
      handler_busy = 1;
      repeat (handler_delay) @(posedge pclk);
      bench.software_consume();
      handler_busy = 0;
    end
  end
end


initial begin
  control_job job;
  forever begin
    @(posedge clk);
    if (control_queue.size() != 0) begin
      job = control_queue.pop_front();
      bench.control_perform(job);
      job.done = 1;
    end
  end
end

