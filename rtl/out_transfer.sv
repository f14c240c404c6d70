// ----------------------------------------------------------------------------
// out_transfer.sv : bulk OUT packets into OUT TD buffers
// ----------------------------------------------------------------------------
module out_transfer (
  input  logic         clk,
  input  logic         rst_n,

  // control
  input  logic         start,
  input  logic         running,
  input  logic         configured,
  input  logic         port_attached,
  input  logic         ep_hot,
  output logic         halt_out_set,
  output logic         work_open,

  // TRB from the walker
  input  logic         trb_valid,
  input  logic [63:0]  trb_buffer,
  input  logic [16:0]  trb_length,
  input  logic         trb_isp,
  input  logic         trb_chain,
  input  logic         trb_ioc,
  input  logic         trb_normal,
  input  logic [59:0]  trb_pointer,
  output logic         trb_take,

  // received packets
  input  logic         rx_pkt_valid,
  output logic         rx_pkt_ready,
  input  logic [2:0]   rx_pkt_slot,
  input  logic [10:0]  rx_pkt_len,
  output logic         rx_slot_free,

  // WRITE_OUT commands
  output logic         write_req,
  output logic [63:0]  write_addr,
  output logic [10:0]  write_len,
  output logic [12:0]  write_offset,
  input  logic         write_grant,
  input  logic         out_done,

  // transfer event
  output logic         event_valid,
  output logic [59:0]  event_pointer,
  output logic [16:0]  event_residual,
  output logic [3:0]   event_code,
  input  logic         event_take
);

  localparam logic [3:0] CODE_SUCCESS   = 4'd1;
  localparam logic [3:0] CODE_BABBLE    = 4'd3;
  localparam logic [3:0] CODE_TRB_ERROR = 4'd5;
  localparam logic [3:0] CODE_SHORT     = 4'd13;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------
  // current TRB
  logic        trb_loaded;
  logic [63:0] buffer_addr;
  logic [16:0] trb_left;
  logic        chain;
  logic        ioc;
  logic        isp;
  logic [59:0] trb_addr;
  logic        skipping;
  logic        td_started;

  // current packet
  logic        packet_active;
  logic [2:0]  packet_slot;
  logic [10:0] packet_left;
  logic [9:0]  packet_pos;
  logic        packet_short;

  // write in preparation
  logic        piece_pending;
  logic [10:0] piece;

  logic [1:0]  halt_wait;
  logic        event_loaded;
  logic        event_released;

  // Each marker stands for one WRITE_OUT, a slot to free or an event to post, in issue order
  logic [7:0]  marker_write;
  logic [7:0]  marker_free;
  logic [7:0]  marker_event;
  logic [3:0]  marker_head;
  logic [3:0]  marker_tail;
  logic [3:0]  done_credit;

  // ----------------------------------------------------------------------------
  // Step decode
  // ----------------------------------------------------------------------------
  logic        active;
  logic        marker_full;
  logic        marker_space;
  logic        step_ok;
  logic        trb_empty;
  logic        packet_empty;
  logic        trb_finished;
  logic        td_filled;
  logic        packet_ends_td;
  logic        short_event;
  logic        rx_accept;

  logic        take_skip;
  logic        take_error;
  logic        take_normal;
  logic        do_complete;
  logic        do_packet_end;
  logic        do_babble;
  logic        do_filled;
  logic        do_piece;
  logic        do_drop;
  logic        do_write;
  logic        write_taken;

  logic        push;
  logic        push_write;
  logic        push_free;
  logic        push_event;
  logic        load_event;
  logic [3:0]  load_code;
  logic [16:0] load_residual;

  logic        pop;
  logic        head_write;

  assign active       = running && !ep_hot && (halt_wait == 2'd0);
  assign marker_full  = !marker_space;
  assign step_ok      = active && !piece_pending && !marker_full;
  assign trb_empty    = trb_left == 17'd0;
  assign packet_empty = packet_left == 11'd0;
  assign trb_finished = trb_empty && chain;
  assign td_filled    = trb_empty && !chain;
  assign short_event  = ioc || (isp && !trb_empty);
  assign rx_accept    = rx_pkt_valid && rx_pkt_ready;

  assign take_skip    = step_ok && !trb_loaded && trb_valid && skipping;
  assign take_error   = step_ok && !trb_loaded && trb_valid && !skipping && !trb_normal && !event_loaded;
  assign take_normal  = step_ok && !trb_loaded && trb_valid && !skipping && trb_normal;
  assign trb_take     = take_skip || take_error || take_normal;

  // A short packet ends the TD, and so does one that fills the TD exactly. A
  // packet that ends exactly at a TRB end is settled before that TRB completes.
  assign packet_ends_td = packet_short || td_filled;

  assign do_packet_end = step_ok && trb_loaded && packet_active && packet_empty &&
                         !(packet_ends_td && short_event && event_loaded);

  assign do_complete   = step_ok && trb_loaded && trb_finished && !(packet_active && packet_empty) &&
                         !(ioc && event_loaded);

  // The TD's data ended at the end of a TRB and only zero-length TRBs followed
  assign do_filled     = step_ok && trb_loaded && td_filled && !packet_active && td_started &&
                         !(ioc && event_loaded);

  // Packet bytes left over at the end of the TD are discarded
  assign do_babble     = step_ok && trb_loaded && packet_active && !packet_empty && trb_empty && !chain &&
                         !event_loaded;

  assign do_piece      = step_ok && trb_loaded && packet_active && !packet_empty && !trb_empty;

  assign do_drop       = !running && packet_active && !marker_full;
  assign do_write      = write_req && write_grant;

  assign push_write = write_taken;
  assign push_free  = (take_error && packet_active) || do_packet_end || do_babble || do_drop;
  assign push_event = take_error || ((do_complete || do_filled) && ioc) ||
                      (do_packet_end && packet_ends_td && short_event) || do_babble;
  assign push       = push_write || push_free || push_event;
  assign load_event = push_event;

  always_comb begin
    load_code     = CODE_SUCCESS;
    load_residual = 17'd0;
    if (take_error) begin
      load_code = CODE_TRB_ERROR;
    end else if (do_babble) begin
      load_code = CODE_BABBLE;
    end else if (do_packet_end && !trb_empty) begin
      load_code     = CODE_SHORT;
      load_residual = trb_left;
    end
  end

  assign head_write = marker_write[marker_head[2:0]];
  assign pop        = (marker_head != marker_tail) && (!head_write || (done_credit != 4'd0) || out_done);

  // ----------------------------------------------------------------------------
  // Command fields
  // ----------------------------------------------------------------------------
  assign write_req    = piece_pending && running && !write_taken;
  assign write_addr   = buffer_addr;
  assign write_len    = piece;
  assign write_offset = {packet_slot, packet_pos};
  assign work_open    = packet_active || (marker_head != marker_tail);

  // ----------------------------------------------------------------------------
  // TRB and packet progress
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trb_loaded    <= 1'b0;
      skipping      <= 1'b0;
      td_started    <= 1'b0;
      packet_active <= 1'b0;
      piece_pending <= 1'b0;
      write_taken   <= 1'b0;
      halt_wait     <= 2'd0;
      halt_out_set  <= 1'b0;
      rx_pkt_ready  <= 1'b0;
    end else if (start) begin
      trb_loaded    <= 1'b0;
      skipping      <= 1'b0;
      td_started    <= 1'b0;
      packet_active <= 1'b0;
      piece_pending <= 1'b0;
      write_taken   <= 1'b0;
      halt_wait     <= 2'd0;
      halt_out_set  <= 1'b0;
      rx_pkt_ready  <= 1'b0;
    end else begin
      // A granted write takes effect in the next cycle, so the grant reaches
      // no counter or wide register
      write_taken <= do_write;

      halt_out_set <= take_error;

      rx_pkt_ready <= active && configured && port_attached && trb_loaded && !trb_finished &&
                      !(td_filled && td_started) && !packet_active && !piece_pending && !rx_accept;

      // Hold off until HOT from the halt pulse is visible
      if (take_error) begin
        halt_wait <= 2'd3;
      end else if (halt_wait != 2'd0) begin
        halt_wait <= halt_wait - 2'd1;
      end

      if (take_skip) begin
        skipping <= trb_chain;
      end

      if (take_normal) begin
        trb_loaded <= 1'b1;
      end

      if (take_error || do_complete || do_babble || do_filled) begin
        trb_loaded <= 1'b0;
      end

      if (take_error || do_babble || do_drop) begin
        packet_active <= 1'b0;
      end

      if (do_packet_end) begin
        packet_active <= 1'b0;
        if (packet_ends_td) begin
          trb_loaded <= 1'b0;
          skipping   <= chain;
        end
      end

      if (rx_accept) begin
        packet_active <= 1'b1;
      end

      if (rx_accept) begin
        td_started <= 1'b1;
      end else if (take_error || do_babble || do_filled || (do_packet_end && packet_ends_td)) begin
        td_started <= 1'b0;
      end

      if (do_piece) begin
        piece_pending <= 1'b1;
      end

      if (write_taken || !running) begin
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
      isp         <= trb_isp;
      trb_addr    <= trb_pointer;
    end else if (write_taken) begin
      buffer_addr <= buffer_addr + {53'd0, piece};
      trb_left    <= trb_left - {6'd0, piece};
    end
  end

  always_ff @(posedge clk) begin
    if (rx_accept) begin
      packet_slot  <= rx_pkt_slot;
      packet_left  <= rx_pkt_len;
      packet_pos   <= 10'd0;
      packet_short <= !rx_pkt_len[10];
    end else if (write_taken) begin
      packet_left <= packet_left - piece;
      packet_pos  <= packet_pos + piece[9:0];
    end
  end

  // Piece ends at the TRB end or the packet end, whichever comes first
  always_ff @(posedge clk) begin
    if (do_piece) begin
      if (trb_left < {6'd0, packet_left}) begin
        piece <= trb_left[10:0];
      end else begin
        piece <= packet_left;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Markers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_head  <= 4'd0;
      marker_tail  <= 4'd0;
      done_credit  <= 4'd0;
      rx_slot_free <= 1'b0;
      marker_space <= 1'b1;
    end else if (start) begin
      marker_head  <= 4'd0;
      marker_tail  <= 4'd0;
      done_credit  <= 4'd0;
      rx_slot_free <= 1'b0;
      marker_space <= 1'b1;
    end else begin
      rx_slot_free <= pop && marker_free[marker_head[2:0]];

      // Registered, so one more marker may come in the next cycle at most
      marker_space <= (marker_tail - marker_head) < 4'd7;

      if (push) begin
        marker_tail <= marker_tail + 4'd1;
      end

      if (pop) begin
        marker_head <= marker_head + 4'd1;
      end

      done_credit <= done_credit + {3'd0, out_done} - {3'd0, pop && head_write};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      marker_write[marker_tail[2:0]] <= push_write;
      marker_free[marker_tail[2:0]]  <= push_free;
      marker_event[marker_tail[2:0]] <= push_event;
    end
  end

  // ----------------------------------------------------------------------------
  // Event register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_loaded   <= 1'b0;
      event_released <= 1'b0;
    end else if (start) begin
      event_loaded   <= 1'b0;
      event_released <= 1'b0;
    end else begin
      if (load_event) begin
        event_loaded <= 1'b1;
      end

      if (pop && marker_event[marker_head[2:0]]) begin
        event_released <= 1'b1;
      end

      if (event_take) begin
        event_loaded   <= 1'b0;
        event_released <= 1'b0;
      end
    end
  end

  // Likewise the event fields follow while no event is loaded. A TRB error
  // is the one event raised without a loaded TRB.
  always_ff @(posedge clk) begin
    if (!event_loaded) begin
      event_pointer  <= trb_loaded ? trb_addr : trb_pointer;
      event_residual <= load_residual;
      event_code     <= load_code;
    end
  end

  assign event_valid = event_loaded && event_released;

endmodule
