// ----------------------------------------------------------------------------
// tb_port.svh : debug hosts on the four root ports (south)
// ----------------------------------------------------------------------------

class port_packet;
  int     endpoint;
  bit     setup;
  bit     stall;
  bytes_t data;
  longint edge_done;
endclass

// ============================================================================
// Settings and state
// ============================================================================

// tx_ready per endpoint: 0 held off, 1 on, 2 random, 3 off for
// tx_ready_delay + 1 cycles after each last beat
int         tx_ready_mode [4][2];
int         tx_ready_delay [4][2];
int         tx_ready_low   [4][2];
int         rx_gap_percent        = 0;
logic [3:0] port_quiet_mask       = 4'hF;

port_packet rx_queue      [4][$];
port_packet rx_current    [4];
bit         rx_active     [4];
int         rx_position   [4];
longint     rx_last_edge  [4][2];
int         rx_aborted    [4];
longint     rx_bulk_bytes [4];

port_packet tx_current    [4];
bit         tx_in_packet  [4];
int         tx_cut        [4];
int         tx_refused    [4];
port_packet control_in    [4][$];
longint     in_bytes_seen      = 0;
longint     in_packets_seen    = 0;

initial begin
  for (int p = 0; p < 4; p++) begin
    tx_ready_mode[p][0] = 1;
    tx_ready_mode[p][1] = 1;
    tx_ready_delay[p][0] = 0;
    tx_ready_delay[p][1] = 0;
    tx_ready_low[p][0]   = 0;
    tx_ready_low[p][1]   = 0;
    rx_active[p]        = 0;
    tx_in_packet[p]     = 0;
    rx_aborted[p]       = 0;
    tx_cut[p]           = 0;
    tx_refused[p]       = 0;
    rx_bulk_bytes[p]    = 0;
    rx_last_edge[p][0]  = -1;
    rx_last_edge[p][1]  = -1;
  end
  rp_connect   = '0;
  rp_bus_reset = '0;
end

// ============================================================================
// Packet helpers
// ============================================================================

function automatic port_packet make_packet(int endpoint, bit setup, bytes_t data);
  port_packet packet;
  packet = new;
  packet.endpoint = endpoint;
  packet.setup    = setup;
  packet.data     = data;
  return packet;
endfunction

function automatic bytes_t random_bytes(int count);
  bytes_t data;
  for (int i = 0; i < count; i++) data.push_back(byte'($urandom));
  return data;
endfunction

function automatic string bytes_text(bytes_t data, int first, int count);
  string text;
  text = "";
  for (int i = first; i < first + count && i < data.size(); i++) text = {text, $sformatf("%02h ", data[i])};
  return text;
endfunction

// ============================================================================
// Port process
// ============================================================================

function automatic void port_receive(int p, longint now);
  bit       moved;
  bit       last;
  int       endpoint;
  logic [3:0] keep;

  moved = rp_tx_valid[p] === 1'b1 && rp_tx_ready[p][rp_tx_ep[p]] === 1'b1;
  if (fabric_trace && rp_tx_valid[p] === 1'b1 && !tx_in_packet[p])
    $display("TRACE %0d port %0d tx ep %0d ready %b moved %0d", now, p, rp_tx_ep[p], rp_tx_ready[p], moved);
  if (rp_tx_valid[p] === 1'b1 && !moved && !tx_in_packet[p] && !rp_bus_reset[p]) tx_refused[p]++;
  if (!moved || rp_bus_reset[p]) return;
  last     = rp_tx_last[p];
  endpoint = rp_tx_ep[p];
  keep     = rp_tx_keep[p];

  if (!tx_in_packet[p]) begin
    tx_current[p] = new;
    tx_current[p].endpoint = endpoint;
    tx_current[p].stall    = rp_tx_stall[p];
    tx_in_packet[p]        = 1;
    if (rp_tx_stall[p])
      check(endpoint == 0 && keep == 0 && last, $sformatf("port %0d: STALL beat with ep %0d keep %b last %b", p, endpoint, keep, last));
    if (keep == 0 && !rp_tx_stall[p])
      check(last, $sformatf("port %0d: empty beat that is not a zero-length packet", p));
  end else begin
    check(endpoint == tx_current[p].endpoint,
          $sformatf("port %0d: tx beat on ep %0d inside a packet on ep %0d", p, endpoint, tx_current[p].endpoint));
    check(keep != 0 && !rp_tx_stall[p], $sformatf("port %0d: empty or STALL beat inside a packet", p));
  end
  if (!last) check(keep == 4'b1111, $sformatf("port %0d: keep %b on a beat that is not the last", p, keep));
  else       check(keep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111},
                   $sformatf("port %0d: keep %b on the last beat", p, keep));
  for (int b = 0; b < 4; b++) if (keep[b]) tx_current[p].data.push_back(rp_tx_data[p][8 * b +: 8]);

  if (last) begin
    if (fabric_trace)
      $display("TRACE %0d port %0d tx packet ep %0d stall %0d bytes %0d", now, p, tx_current[p].endpoint,
               tx_current[p].stall, tx_current[p].data.size());
    tx_current[p].edge_done = now;
    tx_in_packet[p] = 0;
    if (tx_current[p].endpoint == 1) bench.software_in_packet(p, tx_current[p], now);
    else                             control_in[p].push_back(tx_current[p]);
  end
endfunction

function automatic void port_send(int p, longint now);
  int         endpoint;
  port_packet packet;

  // A bus reset aborts the packet being sent
  if (rp_bus_reset[p]) begin
    if (rx_active[p]) rx_aborted[p]++;
    rx_active[p]     = 0;
    rp_rx_valid[p]  <= 1'b0;
    return;
  end

  if (rx_active[p]) begin
    packet   = rx_current[p];
    endpoint = packet.endpoint;
    if (rp_rx_ready[p][endpoint] !== 1'b1)
      fail($sformatf("port %0d: rx_ready[%0d] fell before the last beat of the packet moved", p, endpoint));
    if (rp_rx_valid[p] && rp_rx_ready[p][endpoint] === 1'b1) begin
      if (rp_rx_last[p]) begin
        rx_active[p] = 0;
        rx_last_edge[p][endpoint] = now;
        if (endpoint == 1) rx_bulk_bytes[p] += packet.data.size();
      end else begin
        rx_position[p] += 4;
      end
    end
  end

  // A new packet starts only while its endpoint is ready. Each endpoint
  // keeps its own order, and a blocked endpoint holds back no other.
  if (!rx_active[p]) begin
    bit seen [2];
    seen[0] = 0;
    seen[1] = 0;
    foreach (rx_queue[p][k]) begin
      endpoint = rx_queue[p][k].endpoint;
      if (!seen[endpoint] && rp_rx_ready[p][endpoint] === 1'b1 && rx_last_edge[p][endpoint] != now) begin
        if (fabric_trace)
          $display("TRACE %0d port %0d rx packet ep %0d setup %0d bytes %0d", now, p, endpoint,
                   rx_queue[p][k].setup, rx_queue[p][k].data.size());
        rx_current[p]  = rx_queue[p][k];
        rx_queue[p].delete(k);
        rx_active[p]   = 1;
        rx_position[p] = 0;
        break;
      end
      seen[endpoint] = 1;
    end
  end

  if (rx_active[p] && !(rx_position[p] != 0 && chance(rx_gap_percent))) begin
    logic [31:0] data;
    logic [3:0]  keep;
    int          size;
    packet = rx_current[p];
    size   = packet.data.size();
    data   = $urandom;
    keep   = 0;
    for (int b = 0; b < 4; b++) begin
      if (rx_position[p] + b < size) begin
        data[8 * b +: 8] = packet.data[rx_position[p] + b];
        keep[b] = 1;
      end
    end
    rp_rx_valid[p] <= 1'b1;
    rp_rx_data[p]  <= data;
    rp_rx_keep[p]  <= keep;
    rp_rx_last[p]  <= rx_position[p] + 4 >= size;
    rp_rx_ep[p]    <= packet.endpoint[0];
    rp_rx_setup[p] <= packet.setup;
  end else begin
    rp_rx_valid[p] <= 1'b0;
    rp_rx_data[p]  <= $urandom;
    rp_rx_ep[p]    <= 1'($urandom);
  end
endfunction

function automatic void port_ready(int p);
  for (int e = 0; e < 2; e++) begin
    bit last_moved;
    bit next;
    last_moved = rp_tx_valid[p] === 1'b1 && rp_tx_ready[p][e] && rp_tx_ep[p] == e && rp_tx_last[p] === 1'b1;
    if (rp_bus_reset[p])                        next = 0;
    else if (rp_tx_ready[p][e] && !last_moved)  next = 1;
    else if (tx_ready_mode[p][e] == 1)          next = 1;
    else if (tx_ready_mode[p][e] == 2)          next = chance(50);
    else if (tx_ready_mode[p][e] == 3)          next = !last_moved && tx_ready_low[p][e] == 0;
    else                                        next = 0;

    if (rp_bus_reset[p])                        tx_ready_low[p][e] = 0;
    else if (last_moved)                        tx_ready_low[p][e] = tx_ready_delay[p][e];
    else if (tx_ready_low[p][e] != 0)           tx_ready_low[p][e]--;
    rp_tx_ready[p][e] <= next;
  end
endfunction

function automatic void port_quiet(int p);
  check(rp_rx_ready[p] === 2'b00 && rp_tx_valid[p] === 1'b0 && rp_tx_data[p] === 32'h0 && rp_tx_keep[p] === 4'h0
        && rp_tx_last[p] === 1'b0 && rp_tx_ep[p] === 1'b0 && rp_tx_stall[p] === 1'b0,
        $sformatf("port %0d is not chosen but drives rx_ready %b tx_valid %b tx_data %h tx_keep %b",
                  p, rp_rx_ready[p], rp_tx_valid[p], rp_tx_data[p], rp_tx_keep[p]));
endfunction

bit port_reset_prev  = 0;
int port_reset_edges = 0;

always @(posedge clk) begin
  longint now;
  now = edge_count + 1;
  for (int p = 0; p < 4; p++) begin
    if (rst_n !== 1'b1) begin
      rp_rx_valid[p] <= 1'b0;
      rp_rx_data[p]  <= '0;
      rp_rx_keep[p]  <= '0;
      rp_rx_last[p]  <= 1'b0;
      rp_rx_ep[p]    <= 1'b0;
      rp_rx_setup[p] <= 1'b0;
      rp_tx_ready[p] <= 2'b00;
      if (rx_active[p]) rx_aborted[p]++;
      rx_active[p]    = 0;
      tx_in_packet[p] = 0;
      if (port_reset_edges != 0)
        check(rp_rx_ready[p] === 2'b00 && rp_tx_valid[p] === 1'b0,
              $sformatf("port %0d: rx_ready %b tx_valid %b during rst_n", p, rp_rx_ready[p], rp_tx_valid[p]));
    end else begin
      if (port_quiet_mask[p] && port_reset_prev == 1) port_quiet(p);
      if (rp_bus_reset[p] && tx_in_packet[p]) begin
        tx_in_packet[p] = 0;
        tx_cut[p]++;
      end
      port_receive(p, now);
      port_send(p, now);
      port_ready(p);
    end
  end
  port_reset_prev  = (rst_n === 1'b1) ? 1 : 0;
  port_reset_edges = (rst_n === 1'b1) ? 0 : port_reset_edges + 1;
end
