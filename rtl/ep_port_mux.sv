// ----------------------------------------------------------------------------
// ep_port_mux.sv : root port select, packet streams and control endpoint
// ----------------------------------------------------------------------------
module ep_port_mux (
  input  logic         clk,
  input  logic         rst_n,

  // root ports
  input  logic         rp0_rx_valid,
  output logic [1:0]   rp0_rx_ready,
  input  logic [31:0]  rp0_rx_data,
  input  logic [3:0]   rp0_rx_keep,
  input  logic         rp0_rx_last,
  input  logic         rp0_rx_ep,
  input  logic         rp0_rx_setup,
  output logic         rp0_tx_valid,
  input  logic [1:0]   rp0_tx_ready,
  output logic [31:0]  rp0_tx_data,
  output logic [3:0]   rp0_tx_keep,
  output logic         rp0_tx_last,
  output logic         rp0_tx_ep,
  output logic         rp0_tx_stall,
  input  logic         rp0_connect,
  input  logic         rp0_bus_reset,
  input  logic         rp1_rx_valid,
  output logic [1:0]   rp1_rx_ready,
  input  logic [31:0]  rp1_rx_data,
  input  logic [3:0]   rp1_rx_keep,
  input  logic         rp1_rx_last,
  input  logic         rp1_rx_ep,
  input  logic         rp1_rx_setup,
  output logic         rp1_tx_valid,
  input  logic [1:0]   rp1_tx_ready,
  output logic [31:0]  rp1_tx_data,
  output logic [3:0]   rp1_tx_keep,
  output logic         rp1_tx_last,
  output logic         rp1_tx_ep,
  output logic         rp1_tx_stall,
  input  logic         rp1_connect,
  input  logic         rp1_bus_reset,
  input  logic         rp2_rx_valid,
  output logic [1:0]   rp2_rx_ready,
  input  logic [31:0]  rp2_rx_data,
  input  logic [3:0]   rp2_rx_keep,
  input  logic         rp2_rx_last,
  input  logic         rp2_rx_ep,
  input  logic         rp2_rx_setup,
  output logic         rp2_tx_valid,
  input  logic [1:0]   rp2_tx_ready,
  output logic [31:0]  rp2_tx_data,
  output logic [3:0]   rp2_tx_keep,
  output logic         rp2_tx_last,
  output logic         rp2_tx_ep,
  output logic         rp2_tx_stall,
  input  logic         rp2_connect,
  input  logic         rp2_bus_reset,
  input  logic         rp3_rx_valid,
  output logic [1:0]   rp3_rx_ready,
  input  logic [31:0]  rp3_rx_data,
  input  logic [3:0]   rp3_rx_keep,
  input  logic         rp3_rx_last,
  input  logic         rp3_rx_ep,
  input  logic         rp3_rx_setup,
  output logic         rp3_tx_valid,
  input  logic [1:0]   rp3_tx_ready,
  output logic [31:0]  rp3_tx_data,
  output logic [3:0]   rp3_tx_keep,
  output logic         rp3_tx_last,
  output logic         rp3_tx_ep,
  output logic         rp3_tx_stall,
  input  logic         rp3_connect,
  input  logic         rp3_bus_reset,
  // RX buffer, port side
  output logic         rxbuf_wen,
  output logic [10:0]  rxbuf_waddr,
  output logic [31:0]  rxbuf_wdata,
  output logic [3:0]   rxbuf_wstrb,

  // TX buffer, port side
  output logic         txbuf_ren,
  output logic [10:0]  txbuf_raddr,
  input  logic [31:0]  txbuf_rdata,

  // descriptor store, written by ring_dma
  input  logic         desc_wen,
  input  logic [3:0]   desc_wrow,
  input  logic [255:0] desc_wdata,
  input  logic [31:0]  desc_wstrb,

  // configuration from core_regs
  input  logic         cfg_dce,
  input  logic [1:0]   cfg_portsel,
  input  logic [31:0]  cfg_ddi1,
  input  logic [31:0]  cfg_ddi2,
  input  logic         clear_hot,
  input  logic         clear_hit,
  input  logic         clear_drc,
  input  logic         clear_csc,
  input  logic         clear_prc,
  input  logic         clear_plc,

  // ring_mgr
  input  logic         engine_running,
  input  logic         halt_out_set,
  input  logic         halt_in_set,
  output logic         configured,
  output logic         port_attached,
  output logic         port_idle,
  output logic         ep_hot,
  output logic         ep_hit,
  output logic         rx_pkt_valid,
  input  logic         rx_pkt_ready,
  output logic [2:0]   rx_pkt_slot,
  output logic [10:0]  rx_pkt_len,
  input  logic         rx_slot_free,
  input  logic         tx_pkt_valid,
  output logic         tx_pkt_ready,
  input  logic [2:0]   tx_pkt_slot,
  input  logic [10:0]  tx_pkt_len,
  output logic         tx_pkt_sent,
  output logic         psc_event_req,
  input  logic         psc_event_ack,
  output logic         str_req_valid,
  output logic [1:0]   str_req_index,
  input  logic         str_req_ready,
  input  logic         str_done,
  input  logic [7:0]   str_done_len,
  input  logic         str_done_error,

  // status to core_regs
  output logic         st_dcr,
  output logic         st_hot,
  output logic         st_hit,
  output logic         st_drc,
  output logic [6:0]   st_devaddr,
  output logic [22:0]  st_portsc
);

  // ==========================================================================
  // Port pins as arrays
  // ==========================================================================

  logic [3:0]  pin_rx_valid;
  logic [31:0] pin_rx_data [4];
  logic [3:0]  pin_rx_keep [4];
  logic [3:0]  pin_rx_last;
  logic [3:0]  pin_rx_ep;
  logic [3:0]  pin_rx_setup;
  logic [1:0]  pin_tx_ready [4];
  logic [3:0]  pin_connect;
  logic [3:0]  pin_bus_reset;

  assign pin_rx_valid  = {rp3_rx_valid, rp2_rx_valid, rp1_rx_valid, rp0_rx_valid};
  assign pin_rx_last   = {rp3_rx_last, rp2_rx_last, rp1_rx_last, rp0_rx_last};
  assign pin_rx_ep     = {rp3_rx_ep, rp2_rx_ep, rp1_rx_ep, rp0_rx_ep};
  assign pin_rx_setup  = {rp3_rx_setup, rp2_rx_setup, rp1_rx_setup, rp0_rx_setup};
  assign pin_connect   = {rp3_connect, rp2_connect, rp1_connect, rp0_connect};
  assign pin_bus_reset = {rp3_bus_reset, rp2_bus_reset, rp1_bus_reset, rp0_bus_reset};
  assign pin_rx_data[0] = rp0_rx_data;
  assign pin_rx_data[1] = rp1_rx_data;
  assign pin_rx_data[2] = rp2_rx_data;
  assign pin_rx_data[3] = rp3_rx_data;
  assign pin_rx_keep[0] = rp0_rx_keep;
  assign pin_rx_keep[1] = rp1_rx_keep;
  assign pin_rx_keep[2] = rp2_rx_keep;
  assign pin_rx_keep[3] = rp3_rx_keep;
  assign pin_tx_ready[0] = rp0_tx_ready;
  assign pin_tx_ready[1] = rp1_tx_ready;
  assign pin_tx_ready[2] = rp2_tx_ready;
  assign pin_tx_ready[3] = rp3_tx_ready;

  // ==========================================================================
  // Port select
  // ==========================================================================

  logic [1:0]  port_q;
  logic        port_quiet;
  logic        port_idle_q;
  logic        tx_busy;
  logic        open_control_q;
  logic        open_bulk_q;
  logic        in_valid_q;
  logic        sent_valid_q;

  // PORTSEL is followed only while the engine is stopped and the port is
  // quiet, so the port in use is the one sampled when the enable proceeds
  assign port_quiet = !open_control_q && !open_bulk_q && !in_valid_q && !tx_busy && !sent_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_q      <= 2'd0;
      port_idle_q <= 1'b1;
    end else begin
      if (!engine_running && port_quiet) begin
        port_q <= cfg_portsel;
      end
      port_idle_q <= port_quiet;
    end
  end

  assign port_idle = port_idle_q;

  logic        sel_rx_valid;
  logic [31:0] sel_rx_data;
  logic [3:0]  sel_rx_keep;
  logic        sel_rx_last;
  logic        sel_rx_ep;
  logic        sel_rx_setup;

  assign sel_rx_valid = pin_rx_valid[port_q];
  assign sel_rx_data  = pin_rx_data[port_q];
  assign sel_rx_keep  = pin_rx_keep[port_q];
  assign sel_rx_last  = pin_rx_last[port_q];
  assign sel_rx_ep    = pin_rx_ep[port_q];
  assign sel_rx_setup = pin_rx_setup[port_q];

  // Link inputs, registered
  logic       connect_q;
  logic       bus_reset_q;
  logic [1:0] tx_ready_q;
  logic       port_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      connect_q   <= 1'b0;
      bus_reset_q <= 1'b0;
      tx_ready_q  <= 2'b00;
    end else begin
      connect_q   <= pin_connect[port_q];
      bus_reset_q <= pin_bus_reset[port_q];
      tx_ready_q  <= pin_tx_ready[port_q];
    end
  end

  // A bus reset or a disconnect drops the packets in progress both ways
  assign port_abort = !connect_q || bus_reset_q;

  // ==========================================================================
  // Port status and device state
  // ==========================================================================

  logic ccs;
  logic ped;
  logic pr;
  logic dcr;
  logic drc;
  logic hot;
  logic hit;

  port_status u_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_dce        (cfg_dce),
    .engine_running (engine_running),
    .connect        (connect_q),
    .bus_reset      (bus_reset_q),
    .clear_csc      (clear_csc),
    .clear_prc      (clear_prc),
    .clear_plc      (clear_plc),
    .psc_event_req  (psc_event_req),
    .psc_event_ack  (psc_event_ack),
    .ccs            (ccs),
    .ped            (ped),
    .pr             (pr),
    .portsc         (st_portsc)
  );

  // ==========================================================================
  // Receive ready
  // ==========================================================================

  // A ready bit promises room for a whole packet. It is decided from the
  // beat on the pins in this cycle, so it falls right after the last beat of
  // a packet when no further slot is free.
  logic [1:0] ready_q;
  logic [3:0] used_q;
  logic       first_bulk_q;
  logic       beat_control;
  logic       beat_bulk;
  logic       first_bulk;
  logic       open_control_next;
  logic       open_bulk_next;
  logic       bulk_receive;
  logic [3:0] used_now;
  logic       room_after_first;
  logic       room;
  logic       rx_flush;
  logic [1:0] ready_next;
  logic [3:0] used_next;

  assign beat_control      = sel_rx_valid && ready_q[0] && !sel_rx_ep;
  assign beat_bulk         = sel_rx_valid && ready_q[1] && sel_rx_ep;
  assign first_bulk        = beat_bulk && !open_bulk_q && !port_abort;
  assign open_control_next = !port_abort && (beat_control ? !sel_rx_last : open_control_q);
  assign open_bulk_next    = !port_abort && (beat_bulk ? !sel_rx_last : open_bulk_q);

  // Slots count from the first beat of their packet until ring_mgr frees
  // them; the first beat is added a cycle late, off the path from the pins
  assign used_now         = used_q + {3'd0, first_bulk_q};
  assign room_after_first = used_now < 4'd7;
  assign room             = first_bulk ? room_after_first : (used_now < 4'd8);
  assign bulk_receive     = dcr && !hot && engine_running && !port_abort;
  assign ready_next[0]    = open_control_next || (ccs && !port_abort);
  assign ready_next[1]    = open_bulk_next || (bulk_receive && room);

  // Once a disable has let the packet in progress finish, every slot is free
  assign rx_flush = !engine_running && !open_bulk_q;

  always_comb begin
    used_next = used_now - {3'd0, port_abort && open_bulk_q} - {3'd0, rx_slot_free};
    if (rx_flush) begin
      used_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 2'b00;
      used_q         <= 4'd0;
      first_bulk_q   <= 1'b0;
      open_control_q <= 1'b0;
      open_bulk_q    <= 1'b0;
    end else begin
      ready_q        <= ready_next;
      used_q         <= used_next;
      first_bulk_q   <= first_bulk && !rx_flush;
      open_control_q <= open_control_next;
      open_bulk_q    <= open_bulk_next;
    end
  end

  // ==========================================================================
  // Received beats
  // ==========================================================================

  logic        in_write_q;
  logic        in_last_q;
  logic        in_ep_q;
  logic        in_setup_q;
  logic [31:0] in_data_q;
  logic [3:0]  in_keep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_write_q <= 1'b0;
    end else begin
      in_valid_q <= (beat_control || beat_bulk) && !port_abort;
      in_write_q <= beat_bulk && !port_abort && (sel_rx_keep != 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    in_last_q  <= sel_rx_last;
    in_ep_q    <= sel_rx_ep;
    in_setup_q <= sel_rx_setup;
    in_data_q  <= sel_rx_data;
    in_keep_q  <= sel_rx_keep;
  end

  // ==========================================================================
  // Bulk OUT packets into RX slots
  // ==========================================================================

  logic        bulk_beat;
  logic        complete;
  logic        load;
  logic [2:0]  last_bytes;
  logic [10:0] packet_length;
  logic [7:0]  beat_index_q;
  logic [2:0]  fill_slot_q;
  logic [2:0]  hand_slot_q;
  logic [3:0]  waiting_q;
  logic [10:0] length_q [8];
  logic        rx_pkt_valid_q;
  logic [2:0]  rx_pkt_slot_q;
  logic [10:0] rx_pkt_len_q;

  assign bulk_beat     = in_valid_q && in_ep_q;
  assign complete      = bulk_beat && in_last_q;
  assign load          = engine_running && (waiting_q != 4'd0) && (!rx_pkt_valid_q || rx_pkt_ready);
  assign last_bytes    = {2'd0, in_keep_q[0]} + {2'd0, in_keep_q[1]} + {2'd0, in_keep_q[2]} + {2'd0, in_keep_q[3]};
  assign packet_length = {1'b0, beat_index_q, 2'b00} + {8'd0, last_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n || rx_flush) begin
      beat_index_q   <= 8'd0;
      fill_slot_q    <= 3'd0;
      hand_slot_q    <= 3'd0;
      waiting_q      <= 4'd0;
      rx_pkt_valid_q <= 1'b0;
    end else begin
      if (complete) begin
        beat_index_q <= 8'd0;
        fill_slot_q  <= fill_slot_q + 3'd1;
      end else if (port_abort) begin
        beat_index_q <= 8'd0;
      end else if (bulk_beat) begin
        beat_index_q <= beat_index_q + 8'd1;
      end

      if (load) begin
        rx_pkt_valid_q <= 1'b1;
        hand_slot_q    <= hand_slot_q + 3'd1;
      end else if (rx_pkt_ready) begin
        rx_pkt_valid_q <= 1'b0;
      end

      waiting_q <= waiting_q + {3'd0, complete} - {3'd0, load};
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      length_q[fill_slot_q] <= packet_length;
    end
    if (load) begin
      rx_pkt_slot_q <= hand_slot_q;
      rx_pkt_len_q  <= length_q[hand_slot_q];
    end
  end

  assign rxbuf_wen    = in_write_q;
  assign rxbuf_waddr  = {fill_slot_q, beat_index_q};
  assign rxbuf_wdata  = in_data_q;
  assign rxbuf_wstrb  = in_keep_q;

  assign rx_pkt_valid = rx_pkt_valid_q;
  assign rx_pkt_slot  = rx_pkt_slot_q;
  assign rx_pkt_len   = rx_pkt_len_q;

  // ==========================================================================
  // Control endpoint
  // ==========================================================================

  logic        response_valid;
  logic [7:0]  response_len;
  logic        response_stall;
  logic        response_start;
  logic [5:0]  store_index;
  logic [3:0]  word_index;
  logic [31:0] response_word;
  logic [31:0] store_word;
  logic [31:0] store_word_q;
  logic [6:0]  devaddr;

  descriptor_store u_store (
    .clk        (clk),
    .desc_wen   (desc_wen),
    .desc_wrow  (desc_wrow),
    .desc_wdata (desc_wdata),
    .desc_wstrb (desc_wstrb),
    .read_index (store_index),
    .read_word  (store_word)
  );

  always_ff @(posedge clk) begin
    store_word_q <= store_word;
  end

  control_endpoint u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_dce        (cfg_dce),
    .cfg_ddi1       (cfg_ddi1),
    .cfg_ddi2       (cfg_ddi2),
    .engine_running (engine_running),
    .attached       (ccs),
    .port_abort     (port_abort),
    .bus_reset      (pr),
    .beat_valid     (in_valid_q && !in_ep_q),
    .beat_setup     (in_setup_q),
    .beat_last      (in_last_q),
    .beat_data      (in_data_q),
    .halt_out_set   (halt_out_set),
    .halt_in_set    (halt_in_set),
    .clear_hot      (clear_hot),
    .clear_hit      (clear_hit),
    .clear_drc      (clear_drc),
    .str_req_valid  (str_req_valid),
    .str_req_index  (str_req_index),
    .str_req_ready  (str_req_ready),
    .str_done       (str_done),
    .str_done_len   (str_done_len),
    .str_done_error (str_done_error),
    .store_word     (store_word_q),
    .response_valid (response_valid),
    .response_len   (response_len),
    .response_stall (response_stall),
    .response_start (response_start),
    .word_index     (word_index),
    .response_word  (response_word),
    .dcr            (dcr),
    .drc            (drc),
    .hot            (hot),
    .hit            (hit),
    .devaddr        (devaddr)
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic        beat_ep;
  logic        beat_stall;
  logic        beat_first;
  logic        done_q;
  logic        moved_q;
  logic        done_first_q;
  logic        done_last_q;
  logic        done_ep_q;

  packet_transmit u_transmit (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_running (engine_running),
    .port_abort     (port_abort),
    .bulk_enable    (dcr && !hit && engine_running && !port_abort),
    .control_enable (ccs && !port_abort),
    .tx_ready       (tx_ready_q),
    .port_done      (done_q),
    .port_moved     (moved_q),
    .port_first     (done_first_q),
    .port_last      (done_last_q),
    .port_ep        (done_ep_q),
    .tx_pkt_valid   (tx_pkt_valid),
    .tx_pkt_ready   (tx_pkt_ready),
    .tx_pkt_slot    (tx_pkt_slot),
    .tx_pkt_len     (tx_pkt_len),
    .tx_pkt_sent    (tx_pkt_sent),
    .response_valid (response_valid),
    .response_len   (response_len),
    .response_stall (response_stall),
    .response_start (response_start),
    .store_index    (store_index),
    .word_index     (word_index),
    .response_word  (response_word),
    .txbuf_ren      (txbuf_ren),
    .txbuf_raddr    (txbuf_raddr),
    .txbuf_rdata    (txbuf_rdata),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_ep        (beat_ep),
    .beat_stall     (beat_stall),
    .beat_first     (beat_first),
    .busy           (tx_busy)
  );

  // ==========================================================================
  // Port output registers
  // ==========================================================================

  // The beat in the port registers, and whether the port took it
  logic sent_first_q;
  logic sent_last_q;
  logic sent_ep_q;
  logic port_tx_ready;
  logic refused;

  assign port_tx_ready = pin_tx_ready[port_q][sent_ep_q];
  assign refused       = done_q && done_first_q && !moved_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid_q <= 1'b0;
      done_q       <= 1'b0;
      moved_q      <= 1'b0;
    end else begin
      sent_valid_q <= beat_valid && !port_abort && !refused;
      done_q       <= sent_valid_q && !port_abort;
      moved_q      <= sent_valid_q && !port_abort && port_tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_first_q <= beat_first;
    sent_last_q  <= beat_last;
    sent_ep_q    <= beat_ep;
    done_first_q <= sent_first_q;
    done_last_q  <= sent_last_q;
    done_ep_q    <= sent_ep_q;
  end

  logic [1:0]  out_rx_ready_q [4];
  logic        out_tx_valid_q [4];
  logic [31:0] out_tx_data_q [4];
  logic [3:0]  out_tx_keep_q [4];
  logic        out_tx_last_q [4];
  logic        out_tx_ep_q [4];
  logic        out_tx_stall_q [4];
  logic [3:0]  selected;
  logic [3:0]  sending;

  // Ports other than the chosen one see every output at 0
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      selected[p] = port_q == 2'(p);
      sending[p]  = selected[p] && beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        out_rx_ready_q[p] <= 2'b00;
        out_tx_valid_q[p] <= 1'b0;
        out_tx_keep_q[p]  <= 4'b0000;
        out_tx_last_q[p]  <= 1'b0;
        out_tx_ep_q[p]    <= 1'b0;
        out_tx_stall_q[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        out_rx_ready_q[p] <= selected[p] ? ready_next : 2'b00;
        out_tx_valid_q[p] <= sending[p] && !port_abort && !refused;
        out_tx_keep_q[p]  <= sending[p] ? beat_keep : 4'b0000;
        out_tx_last_q[p]  <= sending[p] && beat_last;
        out_tx_ep_q[p]    <= sending[p] && beat_ep;
        out_tx_stall_q[p] <= sending[p] && beat_stall;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      out_tx_data_q[p] <= sending[p] ? beat_data : 32'd0;
    end
  end

  assign rp0_rx_ready = out_rx_ready_q[0];
  assign rp0_tx_valid = out_tx_valid_q[0];
  assign rp0_tx_data  = out_tx_data_q[0];
  assign rp0_tx_keep  = out_tx_keep_q[0];
  assign rp0_tx_last  = out_tx_last_q[0];
  assign rp0_tx_ep    = out_tx_ep_q[0];
  assign rp0_tx_stall = out_tx_stall_q[0];

  assign rp1_rx_ready = out_rx_ready_q[1];
  assign rp1_tx_valid = out_tx_valid_q[1];
  assign rp1_tx_data  = out_tx_data_q[1];
  assign rp1_tx_keep  = out_tx_keep_q[1];
  assign rp1_tx_last  = out_tx_last_q[1];
  assign rp1_tx_ep    = out_tx_ep_q[1];
  assign rp1_tx_stall = out_tx_stall_q[1];

  assign rp2_rx_ready = out_rx_ready_q[2];
  assign rp2_tx_valid = out_tx_valid_q[2];
  assign rp2_tx_data  = out_tx_data_q[2];
  assign rp2_tx_keep  = out_tx_keep_q[2];
  assign rp2_tx_last  = out_tx_last_q[2];
  assign rp2_tx_ep    = out_tx_ep_q[2];
  assign rp2_tx_stall = out_tx_stall_q[2];

  assign rp3_rx_ready = out_rx_ready_q[3];
  assign rp3_tx_valid = out_tx_valid_q[3];
  assign rp3_tx_data  = out_tx_data_q[3];
  assign rp3_tx_keep  = out_tx_keep_q[3];
  assign rp3_tx_last  = out_tx_last_q[3];
  assign rp3_tx_ep    = out_tx_ep_q[3];
  assign rp3_tx_stall = out_tx_stall_q[3];
  // ==========================================================================
  // Device state to ring_mgr and core_regs
  // ==========================================================================

  assign configured    = dcr;
  assign port_attached = ped;
  assign ep_hot        = hot;
  assign ep_hit        = hit;
  assign st_dcr        = dcr;
  assign st_hot        = hot;
  assign st_hit        = hit;
  assign st_drc        = drc;
  assign st_devaddr    = devaddr;

endmodule
