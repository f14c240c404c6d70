// ----------------------------------------------------------------------------
// in_transfer.sv : IN TD buffers into TX packets
// ----------------------------------------------------------------------------
module in_transfer (
  input  logic         clk,
  input  logic         rst_n,

  // control
  input  logic         start,
  input  logic         running,
  input  logic         configured,
  input  logic         port_attached,
  input  logic         ep_hit,
  output logic         halt_in_set,

  // TRB from the walker
  input  logic         trb_valid,
  input  logic [63:0]  trb_buffer,
  input  logic [16:0]  trb_length,
  input  logic         trb_chain,
  input  logic         trb_ioc,
  input  logic         trb_normal,
  input  logic [59:0]  trb_pointer,
  output logic         trb_take,

  // READ_IN commands
  output logic         read_req,
  output logic [63:0]  read_addr,
  output logic [10:0]  read_len,
  output logic [12:0]  read_offset,
  input  logic         read_grant,
  input  logic         in_done,
  input  logic [2:0]   in_done_slot,
  input  logic         in_done_error,

  // packets to send
  output logic         tx_pkt_valid,
  input  logic         tx_pkt_ready,
  output logic [2:0]   tx_pkt_slot,
  output logic [10:0]  tx_pkt_len,
  input  logic         tx_pkt_sent,

  // transfer event
  output logic         event_valid,
  output logic [59:0]  event_pointer,
  output logic [3:0]   event_code,
  input  logic         event_take
);

  localparam logic [3:0] CODE_SUCCESS      = 4'd1;
  localparam logic [3:0] CODE_BUFFER_ERROR = 4'd2;
  localparam logic [3:0] CODE_TRB_ERROR    = 4'd5;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------
  // current TRB
  logic        trb_loaded;
  logic [63:0] buffer_addr;
  logic [16:0] trb_left;
  logic        chain;
  logic        ioc;
  logic [59:0] trb_addr;
  logic        error_wait;

  // packet being assembled, sequence numbers count packets modulo 32
  logic [4:0]  packet_seq;
  logic [10:0] packet_pos;
  logic        piece_pending;
  logic [10:0] piece;

  // TX slots
  logic [7:0]  slot_error;
  logic [7:0]  slot_end;
  logic [7:0]  slot_dropped;
  logic [10:0] slot_len   [8];
  logic [3:0]  slot_reads [8];

  // offer and release
  logic [4:0]  offer_seq;
  logic [4:0]  free_seq;
  logic        failing;
  logic [3:0]  sent_credit;
  logic [1:0]  hit_wait;

  // TRBs that may need an event, in ring order
  logic [59:0] record_pointer [8];
  logic [4:0]  record_target  [8];
  logic [7:0]  record_valid;
  logic [7:0]  record_ready;
  logic [7:0]  record_fail;
  logic [7:0]  record_ioc;
  logic [7:0]  record_end;
  logic [7:0]  record_trb_error;
  logic [2:0]  record_head;
  logic [2:0]  record_tail;

  // ----------------------------------------------------------------------------
  // Packet assembly decode
  // ----------------------------------------------------------------------------
  logic [2:0]  open_slot;
  logic [4:0]  slots_used;
  logic        slot_ok;
  logic        record_full;
  logic        position_full;
  logic        position_zero;
  logic        trb_empty;
  logic        step_ok;
  logic        needs_record;
  logic [10:0] packet_room;

  logic        do_close_full;
  logic        take_error;
  logic        take_normal;
  logic        do_piece;
  logic        do_finish;
  logic        do_read;
  logic        read_taken;
  logic        close;
  logic        close_end;
  logic        push;
  logic [4:0]  push_target;
  logic        push_ready;
  logic        push_fail;

  assign open_slot     = packet_seq[2:0];
  assign slots_used    = packet_seq - free_seq;
  assign slot_ok       = slots_used < 5'd8;
  assign record_full   = record_valid[record_tail];
  assign position_full = packet_pos[10];
  assign position_zero = packet_pos == 11'd0;
  assign trb_empty     = trb_left == 17'd0;
  assign step_ok       = running && !piece_pending && !error_wait && !position_full;
  assign needs_record  = ioc || !chain;
  assign packet_room   = 11'd1024 - packet_pos;

  assign do_close_full = running && !piece_pending && position_full;
  assign take_error    = step_ok && !trb_loaded && trb_valid && !trb_normal && !record_full;
  assign take_normal   = step_ok && !trb_loaded && trb_valid && trb_normal;
  assign trb_take      = take_error || take_normal;
  assign do_piece      = step_ok && trb_loaded && !trb_empty && slot_ok && (slot_reads[open_slot] != 4'd15);
  assign do_finish     = step_ok && trb_loaded && trb_empty && !(needs_record && record_full) &&
                         (chain || slot_ok);
  assign do_read       = read_req && read_grant;

  // A TD end closes the open packet, which is a zero-length packet when empty
  assign close      = do_close_full || (do_finish && !chain) || (take_error && !position_zero);
  assign close_end  = !do_close_full;

  assign push        = take_error || (do_finish && needs_record);
  assign push_target = (position_zero && !(do_finish && !chain)) ? packet_seq - 5'd1 : packet_seq;

  // ----------------------------------------------------------------------------
  // Offer and release decode
  // ----------------------------------------------------------------------------
  logic [2:0]  offer_slot;
  logic        head_ready;
  logic        head_bad;
  logic        do_drop;
  logic        offer_ok;
  logic        tx_accept;
  logic [2:0]  free_slot;
  logic        free_pending;
  logic        free_drop;
  logic        free_sent;
  logic        free_now;

  assign offer_slot   = offer_seq[2:0];
  assign head_ready   = running && (offer_seq != packet_seq) && (slot_reads[offer_slot] == 4'd0);
  assign head_bad     = slot_error[offer_slot] || failing;
  assign do_drop      = head_ready && head_bad;
  assign offer_ok     = head_ready && !head_bad && configured && port_attached && !ep_hit && (hit_wait == 2'd0);
  assign tx_accept    = tx_pkt_valid && tx_pkt_ready;

  assign free_slot    = free_seq[2:0];
  assign free_pending = free_seq != offer_seq;
  assign free_drop    = free_pending && slot_dropped[free_slot];
  assign free_sent    = free_pending && !slot_dropped[free_slot] && (sent_credit != 4'd0);
  assign free_now     = free_drop || free_sent;

  // A record can name the packet being released in this very cycle
  assign push_ready = (push_target == packet_seq - 5'd1) &&
                      ((free_seq == packet_seq) || (free_now && (free_seq == push_target)));
  assign push_fail  = free_drop && (free_seq == push_target);

  // ----------------------------------------------------------------------------
  // Event decode
  // ----------------------------------------------------------------------------
  logic        head_valid;
  logic        head_event;
  logic        pop;
  logic [3:0]  head_code;

  assign head_valid = record_valid[record_head] && record_ready[record_head];
  assign head_event = record_trb_error[record_head] ||
                      (record_fail[record_head] ? record_end[record_head] : record_ioc[record_head]);
  assign pop        = head_valid && !(head_event && event_valid);

  always_comb begin
    if (record_trb_error[record_head]) begin
      head_code = CODE_TRB_ERROR;
    end else if (record_fail[record_head]) begin
      head_code = CODE_BUFFER_ERROR;
    end else begin
      head_code = CODE_SUCCESS;
    end
  end

  // ----------------------------------------------------------------------------
  // Command fields
  // ----------------------------------------------------------------------------
  assign read_req    = piece_pending && running && !read_taken;
  assign read_addr   = buffer_addr;
  assign read_len    = piece;
  assign read_offset = {open_slot, packet_pos[9:0]};

  // ----------------------------------------------------------------------------
  // Packet assembly
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trb_loaded    <= 1'b0;
      error_wait    <= 1'b0;
      packet_seq    <= 5'd0;
      packet_pos    <= 11'd0;
      piece_pending <= 1'b0;
      read_taken    <= 1'b0;
    end else if (start) begin
      trb_loaded    <= 1'b0;
      error_wait    <= 1'b0;
      packet_seq    <= 5'd0;
      packet_pos    <= 11'd0;
      piece_pending <= 1'b0;
      read_taken    <= 1'b0;
    end else begin
      // A granted read takes effect in the next cycle, so the grant reaches
      // no counter or wide register
      read_taken <= do_read;

      if (take_normal) begin
        trb_loaded <= 1'b1;
      end

      if (do_finish) begin
        trb_loaded <= 1'b0;
      end

      // The walk waits at a TRB error until its event has halted the endpoint
      if (take_error) begin
        error_wait <= 1'b1;
      end else if (record_valid == 8'd0) begin
        error_wait <= 1'b0;
      end

      if (close) begin
        packet_seq <= packet_seq + 5'd1;
        packet_pos <= 11'd0;
      end else if (read_taken) begin
        packet_pos <= packet_pos + piece;
      end

      if (do_piece) begin
        piece_pending <= 1'b1;
      end

      if (read_taken || !running) begin
        piece_pending <= 1'b0;
      end
    end
  end

  // The TRB fields follow the walker while no TRB is loaded, so the step
  // decode reaches no wide enable
  always_ff @(posedge clk) begin
    if (!trb_loaded) begin
      buffer_addr <= trb_buffer;
      trb_left    <= trb_length;
      chain       <= trb_chain;
      ioc         <= trb_ioc;
      trb_addr    <= trb_pointer;
    end else if (read_taken) begin
      buffer_addr <= buffer_addr + {53'd0, piece};
      trb_left    <= trb_left - {6'd0, piece};
    end
  end

  // Piece ends at the TRB end or the packet end, whichever comes first
  always_ff @(posedge clk) begin
    if (do_piece) begin
      if (trb_left < {6'd0, packet_room}) begin
        piece <= trb_left[10:0];
      end else begin
        piece <= packet_room;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // TX slots
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        slot_reads[i] <= 4'd0;
      end
      slot_error   <= 8'd0;
      slot_dropped <= 8'd0;
    end else if (start) begin
      for (int i = 0; i < 8; i++) begin
        slot_reads[i] <= 4'd0;
      end
      slot_error   <= 8'd0;
      slot_dropped <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        slot_reads[i] <= slot_reads[i] + {3'd0, read_taken && (open_slot == 3'(i))} -
                         {3'd0, in_done && (in_done_slot == 3'(i))};
      end

      if (in_done && in_done_error) begin
        slot_error[in_done_slot] <= 1'b1;
      end

      if (do_drop) begin
        slot_dropped[offer_slot] <= 1'b1;
      end

      if (free_now) begin
        slot_error[free_slot]   <= 1'b0;
        slot_dropped[free_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      slot_len[open_slot] <= packet_pos;
      slot_end[open_slot] <= close_end;
    end
  end

  // ----------------------------------------------------------------------------
  // Offer, drop and release
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_seq    <= 5'd0;
      free_seq     <= 5'd0;
      failing      <= 1'b0;
      sent_credit  <= 4'd0;
      hit_wait     <= 2'd0;
      halt_in_set  <= 1'b0;
      tx_pkt_valid <= 1'b0;
    end else if (start) begin
      offer_seq    <= 5'd0;
      free_seq     <= 5'd0;
      failing      <= 1'b0;
      sent_credit  <= 4'd0;
      hit_wait     <= 2'd0;
      halt_in_set  <= 1'b0;
      tx_pkt_valid <= 1'b0;
    end else begin
      tx_pkt_valid <= offer_ok && !tx_accept;

      if (tx_accept || do_drop) begin
        offer_seq <= offer_seq + 5'd1;
      end

      // A failed read drops the rest of its TD
      if (do_drop) begin
        failing <= !slot_end[offer_slot];
      end

      halt_in_set <= (do_drop && !failing) || (pop && record_trb_error[record_head]);

      // Hold off until HIT from the halt pulse is visible
      if ((do_drop && !failing) || (pop && record_trb_error[record_head])) begin
        hit_wait <= 2'd3;
      end else if (hit_wait != 2'd0) begin
        hit_wait <= hit_wait - 2'd1;
      end

      if (free_now) begin
        free_seq <= free_seq + 5'd1;
      end

      sent_credit <= sent_credit + {3'd0, tx_pkt_sent} - {3'd0, free_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (offer_ok) begin
      tx_pkt_slot <= offer_slot;
      tx_pkt_len  <= slot_len[offer_slot];
    end
  end

  // ----------------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 8'd0;
      record_ready <= 8'd0;
      record_head  <= 3'd0;
      record_tail  <= 3'd0;
    end else if (start) begin
      record_valid <= 8'd0;
      record_ready <= 8'd0;
      record_head  <= 3'd0;
      record_tail  <= 3'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (record_valid[i] && !record_ready[i] && free_now && (record_target[i] == free_seq)) begin
          record_ready[i] <= 1'b1;
        end
      end

      if (push) begin
        record_valid[record_tail] <= 1'b1;
        record_ready[record_tail] <= push_ready;
        record_tail               <= record_tail + 3'd1;
      end

      if (pop) begin
        record_valid[record_head] <= 1'b0;
        record_head               <= record_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (record_valid[i] && !record_ready[i] && free_now && (record_target[i] == free_seq)) begin
        record_fail[i] <= free_drop;
      end
    end

    if (push) begin
      record_pointer[record_tail]   <= take_error ? trb_pointer : trb_addr;
      record_target[record_tail]    <= push_target;
      record_fail[record_tail]      <= push_fail;
      record_ioc[record_tail]       <= !take_error && ioc;
      record_end[record_tail]       <= !take_error && !chain;
      record_trb_error[record_tail] <= take_error;
    end
  end

  // ----------------------------------------------------------------------------
  // Event register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (start) begin
      event_valid <= 1'b0;
    end else begin
      if (event_take) begin
        event_valid <= 1'b0;
      end

      if (pop && head_event) begin
        event_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_event) begin
      event_pointer <= record_pointer[record_head];
      event_code    <= head_code;
    end
  end

endmodule
