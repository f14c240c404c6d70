// ----------------------------------------------------------------------------
// orillia_dbc_model_pkg.sv : reference model of ORILLIA-DBC
// ----------------------------------------------------------------------------
package orillia_dbc_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Register offsets
  localparam logic [11:0] REG_DCID      = 12'h000;
  localparam logic [11:0] REG_DCDB      = 12'h004;
  localparam logic [11:0] REG_DCERSTSZ  = 12'h008;
  localparam logic [11:0] REG_DCERSTBA  = 12'h010;
  localparam logic [11:0] REG_DCERSTBAH = 12'h014;
  localparam logic [11:0] REG_DCERDP    = 12'h018;
  localparam logic [11:0] REG_DCERDPH   = 12'h01C;
  localparam logic [11:0] REG_DCCTRL    = 12'h020;
  localparam logic [11:0] REG_DCST      = 12'h024;
  localparam logic [11:0] REG_DCPORTSC  = 12'h028;
  localparam logic [11:0] REG_DCCP      = 12'h030;
  localparam logic [11:0] REG_DCCPH     = 12'h034;
  localparam logic [11:0] REG_DCDDI1    = 12'h038;
  localparam logic [11:0] REG_DCDDI2    = 12'h03C;
  localparam logic [11:0] REG_PORTSEL   = 12'h040;
  localparam logic [11:0] REG_INTEN     = 12'h044;
  localparam logic [11:0] REG_DROPCNT   = 12'h048;
  localparam logic [11:0] REG_LIMIT     = 12'h050;

  // DCCTRL bits
  localparam int DCCTRL_DCR = 0;
  localparam int DCCTRL_HOT = 2;
  localparam int DCCTRL_HIT = 3;
  localparam int DCCTRL_DRC = 4;
  localparam int DCCTRL_DCE = 31;

  // TRB types and completion codes
  localparam int TRB_NORMAL        = 1;
  localparam int TRB_LINK          = 6;
  localparam int EVT_TRANSFER      = 32;
  localparam int EVT_PORT_STATUS   = 34;
  localparam int CC_SUCCESS        = 1;
  localparam int CC_DATA_BUFFER    = 2;
  localparam int CC_BABBLE         = 3;
  localparam int CC_TRB_ERROR      = 5;
  localparam int CC_SHORT_PACKET   = 13;

  // Packet sizes
  localparam int BULK_PACKET       = 1024;
  localparam int DEBUG_CREDITS     = 8;

  typedef byte unsigned bytes_t[$];

  // ==========================================================================
  // Host path beats
  // ==========================================================================

  typedef struct packed {
    logic         write;
    logic [63:0]  addr;
    logic [7:0]   len;
    logic [7:0]   tag;
    logic [127:0] data;
  } req_beat_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [127:0] data;
    logic         last;
    logic [1:0]   status;
  } cpl_beat_t;

  function automatic bit is_debug_tag(logic [7:0] tag);
    return tag[7:6] == 2'b11;
  endfunction

  // Lanes of a write beat that carry its bytes
  function automatic logic [127:0] write_lane_mask(logic [63:0] addr, logic [7:0] len);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < len; i++) begin
      mask[8 * ((addr[3:0] + i) % 16) +: 8] = 8'hFF;
    end
    return mask;
  endfunction

  // Beats a successful read returns (interface section 3.2)
  function automatic int read_beats(logic [63:0] addr, int len);
    logic [63:0] last_byte;
    last_byte = addr + len - 1;
    return int'(last_byte[6:4]) - int'(addr[6:4]) + 1;
  endfunction

  // ==========================================================================
  // Host path model
  // ==========================================================================

  // Every host beat and credit leaves exactly three edges after the engine
  // samples it. Kinds: 0 request, 1 completion, 2 request credit, 3 completion credit.
  localparam int HOST_LATENCY = 3;

  class host_path_model;
    longint    req_edge[$];
    req_beat_t req_beat[$];
    longint    cpl_edge[$];
    cpl_beat_t cpl_beat[$];
    longint    credit_edge[2][$];
    int        latency_min[4];
    int        latency_max[4];
    int        count[4];
    longint    last_debug_edge;

    function new();
      for (int k = 0; k < 4; k++) begin
        latency_min[k] = 1 << 30;
        latency_max[k] = -1;
        count[k]       = 0;
      end
      last_debug_edge = -100;
    endfunction

    function void flush();
      req_edge.delete();
      req_beat.delete();
      cpl_edge.delete();
      cpl_beat.delete();
      credit_edge[0].delete();
      credit_edge[1].delete();
      last_debug_edge = -100;
    endfunction

    function void record(int kind, int latency);
      if (latency < latency_min[kind]) latency_min[kind] = latency;
      if (latency > latency_max[kind]) latency_max[kind] = latency;
      count[kind]++;
    endfunction

    function void push_request(longint edge_index, req_beat_t beat);
      req_edge.push_back(edge_index);
      req_beat.push_back(beat);
    endfunction

    function void push_completion(longint edge_index, cpl_beat_t beat);
      cpl_edge.push_back(edge_index);
      cpl_beat.push_back(beat);
    endfunction

    function void push_credit(int which, longint edge_index);
      credit_edge[which].push_back(edge_index);
    endfunction

    // Returns an empty string when the east-bound host beat matches
    function string take_request(longint edge_index, req_beat_t seen);
      req_beat_t    want;
      longint       sent;
      logic [127:0] mask;
      if (req_beat.size() == 0) return "host request beat with no request sent";
      want = req_beat.pop_front();
      sent = req_edge.pop_front();
      record(0, int'(edge_index - sent));
      if (edge_index - sent != HOST_LATENCY)
        return $sformatf("host request latency %0d, expected %0d", edge_index - sent, HOST_LATENCY);
      if (seen.write != want.write || seen.addr != want.addr || seen.len != want.len)
        return $sformatf("host request changed: sent write %0d addr %h len %0d, seen write %0d addr %h len %0d",
                         want.write, want.addr, want.len, seen.write, seen.addr, seen.len);
      if (!want.write && seen.tag != want.tag)
        return $sformatf("host read tag changed: sent %h, seen %h", want.tag, seen.tag);
      mask = write_lane_mask(want.addr, want.len);
      if (want.write && ((seen.data ^ want.data) & mask) != 0)
        return $sformatf("host write data changed: sent %h, seen %h", want.data, seen.data);
      return "";
    endfunction

    function string take_completion(longint edge_index, cpl_beat_t seen);
      cpl_beat_t want;
      longint    sent;
      if (cpl_beat.size() == 0) return "host completion beat with none sent";
      want = cpl_beat.pop_front();
      sent = cpl_edge.pop_front();
      record(1, int'(edge_index - sent));
      if (edge_index - sent != HOST_LATENCY)
        return $sformatf("host completion latency %0d, expected %0d", edge_index - sent, HOST_LATENCY);
      if (seen.tag != want.tag || seen.last != want.last || seen.status != want.status)
        return $sformatf("host completion changed: sent tag %h last %0d status %0d, seen tag %h last %0d status %0d",
                         want.tag, want.last, want.status, seen.tag, seen.last, seen.status);
      if (want.status == 0 && seen.data != want.data)
        return $sformatf("host completion data changed: sent %h, seen %h", want.data, seen.data);
      return "";
    endfunction

    function string take_credit(int which, longint edge_index);
      longint sent;
      if (credit_edge[which].size() == 0)
        return (which == 0) ? "hc_req_credit with no fab_req_credit sent" : "fab_cpl_credit with no hc_cpl_credit sent";
      sent = credit_edge[which].pop_front();
      record(2 + which, int'(edge_index - sent));
      if (edge_index - sent != HOST_LATENCY)
        return $sformatf("%s latency %0d, expected %0d", (which == 0) ? "request credit" : "completion credit",
                         edge_index - sent, HOST_LATENCY);
      return "";
    endfunction

    // Something sent long enough ago that it should have left by now
    function string overdue(longint edge_index);
      if (req_edge.size() != 0 && req_edge[0] + HOST_LATENCY < edge_index)
        return $sformatf("host request sampled at edge %0d never left", req_edge[0]);
      if (cpl_edge.size() != 0 && cpl_edge[0] + HOST_LATENCY < edge_index)
        return $sformatf("host completion sampled at edge %0d never left", cpl_edge[0]);
      if (credit_edge[0].size() != 0 && credit_edge[0][0] + HOST_LATENCY < edge_index)
        return $sformatf("request credit sampled at edge %0d never left", credit_edge[0][0]);
      if (credit_edge[1].size() != 0 && credit_edge[1][0] + HOST_LATENCY < edge_index)
        return $sformatf("completion credit sampled at edge %0d never left", credit_edge[1][0]);
      return "";
    endfunction

    // At most one debug request in four slots
    function string take_debug(longint edge_index);
      longint gap;
      gap = edge_index - last_debug_edge;
      last_debug_edge = edge_index;
      if (gap < 4) return $sformatf("debug requests %0d slots apart, at least 4 expected", gap);
      return "";
    endfunction

    function int pending();
      return req_edge.size() + cpl_edge.size() + credit_edge[0].size() + credit_edge[1].size();
    endfunction

    function int worst_latency();
      int worst;
      worst = 0;
      for (int k = 0; k < 4; k++) if (count[k] != 0 && latency_max[k] > worst) worst = latency_max[k];
      return worst;
    endfunction

    function int worst_spread();
      int worst;
      worst = 0;
      for (int k = 0; k < 4; k++) begin
        if (count[k] != 0 && latency_max[k] - latency_min[k] > worst) worst = latency_max[k] - latency_min[k];
      end
      return worst;
    endfunction
  endclass

  // ==========================================================================
  // TRBs and transfer descriptors
  // ==========================================================================

  class trb_item;
    longint unsigned trb_addr;
    longint unsigned buffer;
    int              length;
    int              trb_type;
    bit              ioc;
    bit              isp;
    bit              chain;
  endclass

  class td_item;
    trb_item trbs[$];
    int      endpoint;
  endclass

  // A Transfer event the model predicts. need_bytes (OUT) or need_packets (IN)
  // must be reached before the event may appear in memory. A final event
  // gives software back the ring slots of its TD and of the silent TDs before.
  class event_expect;
    longint unsigned trb_addr;
    int              residual;
    int              code;
    int              endpoint;
    bit              check_residual;
    longint          need_bytes;
    longint          need_packets;
    bit              final_event;
    int              slots;
    td_item          td;
  endclass

  function automatic logic [127:0] encode_trb(longint unsigned pointer, int length, int trb_type,
                                              bit cycle, bit toggle, bit isp, bit chain, bit ioc);
    logic [127:0] trb;
    trb             = '0;
    trb[63:0]       = pointer;
    trb[80:64]      = length[16:0];
    trb[96]         = cycle;
    trb[97]         = toggle;
    trb[98]         = isp;
    trb[100]        = chain;
    trb[101]        = ioc;
    trb[111:106]    = trb_type[5:0];
    return trb;
  endfunction

  // ==========================================================================
  // OUT transfer prediction (interface section 6.5)
  // ==========================================================================

  // Writes the bytes that the packets leave in memory, in order, and the events.
  // Packets are the debug host's, data already chosen.
  class out_prediction;
    longint unsigned addr_stream[$];
    byte unsigned    data_stream[$];
    event_expect     events[$];
  endclass

  function automatic out_prediction predict_out(td_item td, bytes_t packets[$], longint stream_base);
    out_prediction result;
    int            trb_index;
    int            offset;
    int            room;
    bit            ended;
    int            written[$];
    result = new;
    trb_index = 0;
    offset    = 0;
    room      = 0;
    ended     = 0;
    foreach (td.trbs[t]) begin
      room += td.trbs[t].length;
      written.push_back(0);
    end

    foreach (packets[p]) begin
      int length;
      int fit;
      if (ended) break;
      length = packets[p].size();
      fit    = (length < room) ? length : room;
      for (int i = 0; i < fit; i++) begin
        while (offset == td.trbs[trb_index].length) begin
          trb_index++;
          offset = 0;
        end
        result.addr_stream.push_back(td.trbs[trb_index].buffer + offset);
        result.data_stream.push_back(packets[p][i]);
        offset++;
        written[trb_index]++;
        room--;

        // A filled TRB that the TD goes on past
        if (offset == td.trbs[trb_index].length && td.trbs[trb_index].ioc && room != 0
            && !(i == fit - 1 && (length > fit || length < BULK_PACKET))) begin
          event_expect done;
          done = new;
          done.trb_addr       = td.trbs[trb_index].trb_addr;
          done.residual       = 0;
          done.code           = CC_SUCCESS;
          done.endpoint       = 0;
          done.check_residual = 1;
          done.need_bytes     = stream_base + result.addr_stream.size();
          done.td             = td;
          result.events.push_back(done);
        end
      end

      // A short packet, a packet that fills the TD exactly, or babble ends it
      if (length > fit || length < BULK_PACKET || room == 0) begin
        event_expect last_event;
        trb_item     ending;
        ended = 1;
        ending = td.trbs[trb_index];
        last_event = new;
        last_event.trb_addr       = ending.trb_addr;
        last_event.endpoint       = 0;
        last_event.check_residual = 1;
        last_event.need_bytes     = stream_base + result.addr_stream.size();
        last_event.final_event    = 1;
        last_event.td             = td;
        if (length > fit) begin
          last_event.residual = 0;
          last_event.code     = CC_BABBLE;
        end else begin
          last_event.residual = ending.length - written[trb_index];
          last_event.code     = (last_event.residual != 0) ? CC_SHORT_PACKET : CC_SUCCESS;
        end
        if (length > fit || ending.ioc || (ending.isp && last_event.residual != 0))
          result.events.push_back(last_event);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // IN transfer prediction (interface section 6.6)
  // ==========================================================================

  class in_prediction;
    bytes_t      packets[$];
    event_expect events[$];
  endclass

  // data holds the TD's bytes in order, read from memory when the TD was built
  function automatic in_prediction predict_in(td_item td, bytes_t data, longint packet_base);
    in_prediction result;
    int           total;
    int           position;
    result = new;
    total  = data.size();

    for (int start = 0; start < total; start += BULK_PACKET) begin
      bytes_t packet;
      for (int i = start; i < total && i < start + BULK_PACKET; i++) packet.push_back(data[i]);
      result.packets.push_back(packet);
    end
    if (total % BULK_PACKET == 0) begin
      bytes_t empty;
      result.packets.push_back(empty);
    end

    position = 0;
    foreach (td.trbs[t]) begin
      int last_byte_packet;
      position += td.trbs[t].length;
      last_byte_packet = (position == 0) ? 0 : (position - 1) / BULK_PACKET;
      if (td.trbs[t].ioc) begin
        event_expect done;
        done = new;
        done.trb_addr       = td.trbs[t].trb_addr;
        done.residual       = 0;
        done.code           = CC_SUCCESS;
        done.endpoint       = 1;
        done.check_residual = 1;
        done.need_packets   = packet_base + last_byte_packet + 1;
        done.final_event    = (t == td.trbs.size() - 1);
        done.td             = td;
        result.events.push_back(done);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Event ring position
  // ==========================================================================

  class event_ring_model;
    longint unsigned base;
    int              size;
    int              index;
    bit              cycle;
    longint          written;

    function void start(longint unsigned segment_base, int segment_size);
      base    = segment_base;
      size    = segment_size;
      index   = 0;
      cycle   = 1;
      written = 0;
    endfunction

    function longint unsigned slot_addr();
      return base + 16 * index;
    endfunction

    function void advance();
      index++;
      written++;
      if (index == size) begin
        index = 0;
        cycle = !cycle;
      end
    endfunction

    function bit holds(longint unsigned addr);
      return addr >= base && addr < base + 16 * size;
    endfunction
  endclass

  // ==========================================================================
  // Control endpoint (interface section 6.8)
  // ==========================================================================

  typedef enum int {CONTROL_DATA, CONTROL_STATUS, CONTROL_STALL} control_kind_t;

  class control_expect;
    control_kind_t kind;
    bytes_t        data;
    bytes_t        care;
  endclass

  // State the control endpoint changes, as software can read it in DCCTRL
  class device_state;
    bit       dcr;
    bit       drc;
    bit       hot;
    bit       hit;
    bit [6:0] address;

    function void bus_reset();
      dcr     = 0;
      hot     = 0;
      hit     = 0;
      address = 0;
    endfunction
  endclass

  // care is the mask of compared bits in each byte
  function automatic void push_bytes(control_expect e, bytes_t values, byte unsigned care);
    foreach (values[i]) begin
      e.data.push_back(values[i]);
      e.care.push_back(care);
    end
  endfunction

  function automatic bytes_t device_descriptor(logic [31:0] ddi1, logic [31:0] ddi2);
    bytes_t d;
    d = '{8'h12, 8'h01, 8'h20, 8'h03, 8'hDC, 8'h02, ddi1[7:0], 8'h09,
          ddi1[23:16], ddi1[31:24], ddi2[7:0], ddi2[15:8], ddi2[23:16], ddi2[31:24],
          8'h01, 8'h02, 8'h03, 8'h01};
    return d;
  endfunction

  // Configuration, interface, two endpoints with companions. Bytes the
  // specification leaves open are not compared.
  function automatic control_expect configuration_descriptor(logic [7:0] max_burst);
    control_expect e;
    bytes_t        part;
    e = new;
    e.kind = CONTROL_DATA;
    part = '{8'h09, 8'h02, 8'h2C, 8'h00, 8'h01};
    push_bytes(e, part, 8'hFF);
    part = '{8'h00, 8'h00};
    push_bytes(e, part, 8'h00);
    part = '{8'h40};
    push_bytes(e, part, 8'h40);
    part = '{8'h00};
    push_bytes(e, part, 8'h00);
    part = '{8'h09, 8'h04};
    push_bytes(e, part, 8'hFF);
    part = '{8'h00, 8'h00};
    push_bytes(e, part, 8'h00);
    part = '{8'h02, 8'hDC};
    push_bytes(e, part, 8'hFF);
    part = '{8'h00, 8'h00, 8'h00};
    push_bytes(e, part, 8'h00);
    part = '{8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h04};
    push_bytes(e, part, 8'hFF);
    part = '{8'h00};
    push_bytes(e, part, 8'h00);
    part = '{8'h06, 8'h30, max_burst};
    push_bytes(e, part, 8'hFF);
    part = '{8'h00, 8'h00, 8'h00};
    push_bytes(e, part, 8'h00);
    part = '{8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h04};
    push_bytes(e, part, 8'hFF);
    part = '{8'h00};
    push_bytes(e, part, 8'h00);
    part = '{8'h06, 8'h30, max_burst};
    push_bytes(e, part, 8'hFF);
    part = '{8'h00, 8'h00, 8'h00};
    push_bytes(e, part, 8'h00);
    return e;
  endfunction

  // Expected answer to one SETUP packet, and its effect on the device state.
  // strings holds the four string descriptors as the context gives them.
  function automatic control_expect predict_control(bytes_t setup, device_state state,
                                                    logic [31:0] ddi1, logic [31:0] ddi2,
                                                    bytes_t strings[4]);
    control_expect e;
    logic [7:0]    request_type;
    logic [7:0]    request;
    logic [15:0]   value;
    logic [15:0]   index;
    logic [15:0]   length;
    request_type = setup[0];
    request      = setup[1];
    value        = {setup[3], setup[2]};
    index        = {setup[5], setup[4]};
    length       = {setup[7], setup[6]};
    e = new;
    e.kind = CONTROL_STALL;

    // Standard requests
    if (request_type == 8'h80 && request == 8'h06 && value[15:8] == 8'h01 && value[7:0] == 0) begin
      e.kind = CONTROL_DATA;
      push_bytes(e, device_descriptor(ddi1, ddi2), 8'hFF);
    end else if (request_type == 8'h80 && request == 8'h06 && value[15:8] == 8'h02 && value[7:0] == 0) begin
      e = configuration_descriptor(8'h0F);
    end else if (request_type == 8'h80 && request == 8'h06 && value[15:8] == 8'h03 && value[7:0] < 4) begin
      e.kind = CONTROL_DATA;
      push_bytes(e, strings[value[1:0]], 8'hFF);
    end else if (request_type == 8'h00 && request == 8'h05 && length == 0 && value < 128) begin
      e.kind = CONTROL_STATUS;
      state.address = value[6:0];
    end else if (request_type == 8'h00 && request == 8'h09 && length == 0 && value == 1) begin
      e.kind = CONTROL_STATUS;
      state.dcr = 1;
      state.drc = 1;
    end else if (request_type == 8'h00 && request == 8'h09 && length == 0 && value == 0) begin
      e.kind = CONTROL_STATUS;
      state.dcr = 0;
      state.drc = 1;
    end else if (request_type == 8'h80 && request == 8'h08 && value == 0) begin
      e.kind = CONTROL_DATA;
      e.data.push_back(state.dcr ? 8'h01 : 8'h00);
      e.care.push_back(8'hFF);
    end else if (request_type == 8'h80 && request == 8'h00 && value == 0 && index == 0) begin
      e.kind = CONTROL_DATA;
      push_bytes(e, '{8'h01, 8'h00}, 8'hFF);
    end else if (request_type == 8'h82 && request == 8'h00 && value == 0 && (index == 16'h01 || index == 16'h81)) begin
      e.kind = CONTROL_DATA;
      push_bytes(e, '{((index == 16'h01) ? state.hot : state.hit) ? 8'h01 : 8'h00, 8'h00}, 8'hFF);
    end else if (request_type == 8'h02 && (request == 8'h03 || request == 8'h01) && value == 0 && length == 0
                 && (index == 16'h01 || index == 16'h81)) begin
      e.kind = CONTROL_STATUS;
      if (index == 16'h01) state.hot = (request == 8'h03);
      else                 state.hit = (request == 8'h03);
    end

    // Data stages are cut to wLength
    if (e.kind == CONTROL_DATA) begin
      while (e.data.size() > length) begin
        void'(e.data.pop_back());
        void'(e.care.pop_back());
      end
    end
    return e;
  endfunction

  // ==========================================================================
  // Register file (interface section 5)
  // ==========================================================================

  // Software-owned fields and the read value each offset should give. The
  // mask leaves out engine-owned fields, which tests check on their own.
  class register_model;
    logic [15:0] erstsz;
    logic [63:0] erstba;
    logic [63:0] erdp;
    logic [63:0] dccp;
    logic [31:0] ddi1;
    logic [31:0] ddi2;
    logic [1:0]  portsel;
    logic        inten;
    logic        dce;

    function new();
      defaults();
    endfunction

    function void defaults();
      erstsz  = 0;
      erstba  = 0;
      erdp    = 0;
      dccp    = 0;
      ddi1    = 0;
      ddi2    = 0;
      portsel = 0;
      inten   = 0;
      dce     = 0;
    endfunction

    // rst_n alone clears DCE and keeps every software-owned field
    function void core_reset();
      dce = 0;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] value, logic [3:0] strobe);
      logic [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++) if (strobe[b]) result[8 * b +: 8] = value[8 * b +: 8];
      return result;
    endfunction

    // Returns the expected pslverr
    function bit write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe);
      logic [11:0] offset;
      offset = {addr[11:2], 2'b00};
      if (offset >= REG_LIMIT) return 1;
      case (offset)
        REG_DCERSTSZ:  erstsz         = merge({16'h0, erstsz}, value, strobe) & 32'hFFFF;
        REG_DCERSTBA:  erstba[31:0]   = merge(erstba[31:0], value, strobe) & 32'hFFFF_FFF0;
        REG_DCERSTBAH: erstba[63:32]  = merge(erstba[63:32], value, strobe);
        REG_DCERDP:    erdp[31:0]     = merge(erdp[31:0], value, strobe) & 32'hFFFF_FFF0;
        REG_DCERDPH:   erdp[63:32]    = merge(erdp[63:32], value, strobe);
        REG_DCCP:      dccp[31:0]     = merge(dccp[31:0], value, strobe) & 32'hFFFF_FFC0;
        REG_DCCPH:     dccp[63:32]    = merge(dccp[63:32], value, strobe);
        REG_DCDDI1:    ddi1           = merge(ddi1, value, strobe);
        REG_DCDDI2:    ddi2           = merge(ddi2, value, strobe);
        REG_INTEN:     if (strobe[0]) inten = value[0];
        REG_PORTSEL: begin
          if (dce) return 1;
          if (strobe[0]) portsel = value[1:0];
        end
        REG_DCCTRL:    if (strobe[3]) dce = value[31];
        default: ;
      endcase
      return 0;
    endfunction

    // Expected value and the bits that are compared
    function void expect_read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care);
      logic [11:0] offset;
      offset = {addr[11:2], 2'b00};
      value = 0;
      care  = 32'hFFFF_FFFF;
      case (offset)
        REG_DCID:      begin value = 32'h0000_000A; care = 32'h001F_FFFF; end
        REG_DCDB:      value = 0;
        REG_DCERSTSZ:  begin value = {16'h0, erstsz}; care = 32'h0000_FFFF; end
        REG_DCERSTBA:  value = {erstba[31:4], 4'h0};
        REG_DCERSTBAH: value = erstba[63:32];
        REG_DCERDP:    value = {erdp[31:4], 4'h0};
        REG_DCERDPH:   value = erdp[63:32];
        REG_DCCTRL:    begin value = {dce, 7'h0, 8'h0F, 16'h0}; care = 32'h80FF_0000; end
        REG_DCST:      begin value = {dce ? 8'(portsel + 1) : 8'h00, 24'h0}; care = 32'hFF00_0000; end
        REG_DCPORTSC:  care = 0;
        REG_DCCP:      value = {dccp[31:6], 6'h0};
        REG_DCCPH:     value = dccp[63:32];
        REG_DCDDI1:    begin value = ddi1; care = 32'hFFFF_00FF; end
        REG_DCDDI2:    value = ddi2;
        REG_PORTSEL:   begin value = {30'h0, portsel}; care = 32'h0000_0003; end
        REG_INTEN:     begin value = {31'h0, inten}; care = 32'h0000_0001; end
        REG_DROPCNT:   care = 0;
        default:       value = 0;
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Port status (interface section 5.3)
  // ==========================================================================

  function automatic logic [3:0] expected_pls(bit ccs, bit ped);
    if (!ccs) return 4'd5;
    if (!ped) return 4'd7;
    return 4'd0;
  endfunction

  // Memory bytes that nothing has written read as a pattern of their address
  function automatic byte unsigned fill_pattern(longint unsigned addr);
    return byte'(addr[7:0] ^ addr[15:8] ^ addr[23:16] ^ addr[39:32] ^ 8'h5A);
  endfunction

endpackage
