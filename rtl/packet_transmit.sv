// ----------------------------------------------------------------------------
// packet_transmit.sv : IN and control packet scheduler and beat pipeline
// ----------------------------------------------------------------------------
module packet_transmit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         engine_running,
  input  logic         port_abort,
  input  logic         bulk_enable,
  input  logic         control_enable,
  input  logic [1:0]   tx_ready,

  // outcome of the beat that left the port registers
  input  logic         port_done,
  input  logic         port_moved,
  input  logic         port_first,
  input  logic         port_last,
  input  logic         port_ep,

  // IN packets from the ring manager
  input  logic         tx_pkt_valid,
  output logic         tx_pkt_ready,
  input  logic [2:0]   tx_pkt_slot,
  input  logic [10:0]  tx_pkt_len,
  output logic         tx_pkt_sent,

  // control responses
  input  logic         response_valid,
  input  logic [7:0]   response_len,
  input  logic         response_stall,
  output logic         response_start,
  output logic [5:0]   store_index,
  output logic [3:0]   word_index,
  input  logic [31:0]  response_word,

  // TX buffer, port side
  output logic         txbuf_ren,
  output logic [10:0]  txbuf_raddr,
  input  logic [31:0]  txbuf_rdata,

  // beat to the port registers
  output logic         beat_valid,
  output logic [31:0]  beat_data,
  output logic [3:0]   beat_keep,
  output logic         beat_last,
  output logic         beat_ep,
  output logic         beat_stall,
  output logic         beat_first,
  output logic         busy
);

  // ==========================================================================
  // IN packet queue
  // ==========================================================================

  // Entry 0 is the oldest packet. An entry stays until its last beat has
  // moved, so a packet cut by a bus reset can be sent again.
  logic [1:0]  queued_q;
  logic [1:0]  issued_q;
  logic [2:0]  queue_slot_q [2];
  logic [10:0] queue_len_q [2];
  logic        take_ready_q;
  logic        take;
  logic        sent;
  logic        flush;
  logic [1:0]  queued_after_pop;
  logic        counted_q;
  logic        issue_done;
  logic        refused;
  logic        pipe_busy;

  assign take             = tx_pkt_valid && take_ready_q;
  assign sent             = port_done && port_moved && port_last && port_ep && (queued_q != 2'd0);
  assign queued_after_pop = queued_q - {1'b0, sent};

  // Packets that have not started are dropped once a disable has let the
  // packet on the port finish
  assign flush = !engine_running && !pipe_busy;

  // The port refuses a first beat five cycles after it is issued, which for a
  // packet of five beats is the cycle that issues its last one: that count is
  // taken back too, so the refused packet is offered again
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queued_q     <= 2'd0;
      issued_q     <= 2'd0;
      take_ready_q <= 1'b0;
    end else begin
      queued_q     <= queued_after_pop + {1'b0, take};
      take_ready_q <= engine_running && ((queued_after_pop + {1'b0, take}) != 2'd2);
      if (port_abort) begin
        issued_q <= 2'd0;
      end else begin
        issued_q <= issued_q - {1'b0, sent} + {1'b0, issue_done} - {1'b0, refused && (counted_q || issue_done)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      queue_slot_q[0] <= queue_slot_q[1];
      queue_len_q[0]  <= queue_len_q[1];
    end
    if (take) begin
      queue_slot_q[queued_after_pop[0]] <= tx_pkt_slot;
      queue_len_q[queued_after_pop[0]]  <= tx_pkt_len;
    end
  end

  assign tx_pkt_ready = take_ready_q;

  // ==========================================================================
  // Packet start
  // ==========================================================================

  // The first beat of a packet is followed by one empty cycle. A port that
  // has no room lets the first beat pass without taking it; the beats behind
  // it are then dropped and the packet is offered again later, so a control
  // response never waits behind a refused IN packet.
  logic        busy_q;
  logic        waiting_q;
  logic        start_control;
  logic        start_bulk;
  logic [7:0]  start_last_index;
  logic [3:0]  start_last_keep;

  assign start_control = !busy_q && !waiting_q && response_valid && control_enable && tx_ready[0];
  assign start_bulk    = !busy_q && !waiting_q && !start_control && (issued_q < queued_q) && bulk_enable &&
                         tx_ready[1];

  // Both shapes are worked out ahead of the start decision, which only selects
  function automatic logic [11:0] packet_shape(input logic [10:0] length);
    logic [7:0] last_index;
    logic [3:0] last_keep;
    if (length == 11'd0) begin
      last_index = 8'd0;
      last_keep  = 4'b0000;
    end else begin
      last_index = length[9:2] - {7'd0, length[1:0] == 2'd0};
      case (length[1:0])
        2'd1:    last_keep = 4'b0001;
        2'd2:    last_keep = 4'b0011;
        2'd3:    last_keep = 4'b0111;
        default: last_keep = 4'b1111;
      endcase
    end
    return {last_index, last_keep};
  endfunction

  logic [11:0] control_shape;
  logic [11:0] bulk_shape;

  assign control_shape    = packet_shape({3'd0, response_len});
  assign bulk_shape       = packet_shape(queue_len_q[issued_q[0]]);
  assign start_last_index = start_control ? control_shape[11:4] : bulk_shape[11:4];
  assign start_last_keep  = start_control ? control_shape[3:0] : bulk_shape[3:0];

  assign refused        = port_done && port_first && !port_moved;
  assign response_start = port_done && port_first && port_moved && !port_ep;

  // ==========================================================================
  // Beat pipeline: issue, buffer read, data, then the port registers
  // ==========================================================================

  logic        issue_q;
  logic        gap_q;
  logic        control_q;
  logic        stall_q;
  logic [2:0]  slot_q;
  logic [7:0]  index_q;
  logic [7:0]  last_index_q;
  logic [3:0]  last_keep_q;
  logic        first_beat;
  logic        last_beat;

  logic        read_valid_q;
  logic        read_first_q;
  logic        read_last_q;
  logic [3:0]  read_keep_q;
  logic        read_control_q;
  logic        read_stall_q;
  logic [3:0]  read_word_q;
  logic        ren_q;
  logic [10:0] raddr_q;

  logic        wait_valid_q;
  logic        wait_first_q;
  logic        wait_last_q;
  logic [3:0]  wait_keep_q;
  logic        wait_control_q;
  logic        wait_stall_q;
  logic [31:0] wait_word_q;

  logic        data_valid_q;
  logic        data_first_q;
  logic        data_last_q;
  logic [3:0]  data_keep_q;
  logic        data_control_q;
  logic        data_stall_q;
  logic [31:0] data_q;

  logic        sent_q;

  assign first_beat = index_q == 8'd0;
  assign last_beat  = index_q == last_index_q;
  assign issue_done = issue_q && last_beat && !control_q;
  assign pipe_busy  = busy_q || waiting_q || read_valid_q || wait_valid_q || data_valid_q;

  // Control state; an abort drops the pipeline and every IN packet is issued
  // again, a refused first beat drops the beats of its own packet
  always_ff @(posedge clk) begin
    if (!rst_n || port_abort || refused) begin
      busy_q       <= 1'b0;
      waiting_q    <= 1'b0;
      issue_q      <= 1'b0;
      gap_q        <= 1'b0;
      counted_q    <= 1'b0;
      read_valid_q <= 1'b0;
      ren_q        <= 1'b0;
      wait_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      if (start_control || start_bulk) begin
        busy_q    <= 1'b1;
        waiting_q <= 1'b1;
        issue_q   <= 1'b1;
        counted_q <= 1'b0;
      end else begin
        if (issue_q && last_beat) begin
          issue_q <= 1'b0;
          busy_q  <= 1'b0;
        end else if (issue_q && first_beat) begin
          issue_q <= 1'b0;
          gap_q   <= 1'b1;
        end else if (gap_q) begin
          issue_q <= 1'b1;
          gap_q   <= 1'b0;
        end
        if (issue_done) begin
          counted_q <= 1'b1;
        end
        if (port_done && port_first) begin
          waiting_q <= 1'b0;
        end
      end

      read_valid_q <= issue_q;
      ren_q        <= issue_q && !control_q && (!last_beat || (last_keep_q != 4'b0000));
      wait_valid_q <= read_valid_q;
      data_valid_q <= wait_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= sent && engine_running;
    end
  end

  // Packet fields
  always_ff @(posedge clk) begin
    if (start_control || start_bulk) begin
      control_q    <= start_control;
      stall_q      <= start_control && response_stall;
      slot_q       <= queue_slot_q[issued_q[0]];
      index_q      <= 8'd0;
      last_index_q <= start_last_index;
      last_keep_q  <= start_last_keep;
    end else if (issue_q) begin
      index_q <= index_q + 8'd1;
    end
  end

  // Beat fields; the buffer word and the stored string word arrive in the
  // cycle after the read
  always_ff @(posedge clk) begin
    read_first_q   <= first_beat;
    read_last_q    <= last_beat;
    read_keep_q    <= last_beat ? last_keep_q : 4'b1111;
    read_control_q <= control_q;
    read_stall_q   <= stall_q;
    read_word_q    <= index_q[3:0];
    raddr_q        <= {slot_q, index_q};

    wait_first_q   <= read_first_q;
    wait_last_q    <= read_last_q;
    wait_keep_q    <= read_keep_q;
    wait_control_q <= read_control_q;
    wait_stall_q   <= read_stall_q;
    wait_word_q    <= response_word;

    data_first_q   <= wait_first_q;
    data_last_q    <= wait_last_q;
    data_keep_q    <= wait_keep_q;
    data_control_q <= wait_control_q;
    data_stall_q   <= wait_stall_q;
    data_q         <= wait_control_q ? wait_word_q : txbuf_rdata;
  end

  assign store_index = index_q[5:0];
  assign word_index  = read_word_q;
  assign txbuf_ren   = ren_q;
  assign txbuf_raddr = raddr_q;

  assign beat_valid  = data_valid_q;
  assign beat_data   = data_q;
  assign beat_keep   = data_keep_q;
  assign beat_last   = data_last_q;
  assign beat_ep     = !data_control_q;
  assign beat_stall  = data_stall_q;
  assign beat_first  = data_first_q;
  assign busy        = pipe_busy;
  assign tx_pkt_sent = sent_q;

endmodule
