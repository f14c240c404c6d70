// ----------------------------------------------------------------------------
// ring_walker.sv : transfer ring prefetch and TRB scan
// ----------------------------------------------------------------------------
module ring_walker (
  input  logic         clk,
  input  logic         rst_n,

  // control
  input  logic         load,
  input  logic [59:0]  load_pointer,
  input  logic         load_cycle,
  input  logic         running,
  input  logic         doorbell,

  // TRB prefetch
  output logic         fetch_req,
  output logic [59:0]  fetch_pointer,
  output logic [3:0]   fetch_count,
  output logic [5:0]   fetch_slot,
  input  logic         fetch_grant,
  input  logic         fetch_done,
  input  logic         fetch_error,

  // TRB beats as they are written to the cache
  input  logic         beat_valid,
  input  logic         beat_cycle,
  input  logic [5:0]   beat_type,
  input  logic [59:0]  beat_pointer,
  input  logic         beat_toggle,

  // TRB cache read
  output logic         cache_ren,
  output logic [5:0]   cache_rindex,
  // Reserved and interrupter fields of the TRB are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cache_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // TRB to the transfer engine
  output logic         trb_valid,
  output logic [63:0]  trb_buffer,
  output logic [16:0]  trb_length,
  output logic         trb_isp,
  output logic         trb_chain,
  output logic         trb_ioc,
  output logic         trb_normal,
  output logic [59:0]  trb_pointer,
  input  logic         trb_take
);

  localparam logic [5:0] TYPE_NORMAL = 6'd1;
  localparam logic [5:0] TYPE_LINK   = 6'd6;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------
  logic [59:0] dequeue_pointer;
  logic        pointer_set;
  logic        cycle_state;
  logic [6:0]  scan_slot;
  logic [6:0]  valid_slot;
  logic        fetch_busy;
  logic        room;
  logic        fetch_stopped;
  logic        landed;
  logic        landed_error;
  logic        doorbell_flag;
  logic        read_pending;
  logic        decode_pending;
  logic        scan_is_link;

  // beats of the prefetch in flight
  logic [3:0]  kept_count;
  logic        cut;
  logic        cut_link;
  logic        link_toggle;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------
  logic [6:0]  used_slots;
  logic [7:0]  room_needed;
  logic        scan_start;
  logic [5:0]  trb_type;
  logic        scan_link;
  logic        scan_other;

  logic        beat_open;
  logic        beat_owned;
  logic        beat_link;
  logic [3:0]  kept_next;
  logic        cut_next;
  logic        cut_link_next;

  assign fetch_count  = 4'd8 - {1'b0, fetch_pointer[2:0]};
  assign fetch_slot   = valid_slot[5:0];
  assign used_slots   = valid_slot - scan_slot;
  assign room_needed  = {1'b0, used_slots} + {4'd0, fetch_count};

  assign fetch_req    = running && !fetch_busy && !fetch_stopped && room;

  // Read, register, then decode, so the macro output drives no wide enables
  assign scan_start   = running && !read_pending && !decode_pending && !trb_valid && (scan_slot != valid_slot);
  assign cache_ren    = scan_start;
  assign cache_rindex = scan_slot[5:0];

  assign trb_type     = cache_rdata[111:106];
  assign scan_link    = decode_pending && scan_is_link;
  assign scan_other   = decode_pending && !scan_is_link;

  // Ownership is judged as each beat arrives, against the cycle state of the
  // lap being read. The first unowned TRB, and anything after a Link TRB, is
  // not kept, so every cached TRB between scan and valid slot is owned. The
  // prefetch follows a Link TRB as soon as it has arrived and judges the TRBs
  // behind it against the toggled state, so the cache may hold the end of one
  // lap and the start of the next.
  assign beat_open     = fetch_busy && beat_valid && !cut;
  assign beat_owned    = beat_cycle == cycle_state;
  assign beat_link     = beat_type == TYPE_LINK;
  assign kept_next     = kept_count + {3'd0, beat_open && beat_owned};
  assign cut_next      = cut || (beat_open && (!beat_owned || beat_link));
  assign cut_link_next = cut_link || (beat_open && beat_owned && beat_link);

  // ----------------------------------------------------------------------------
  // Prefetch
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_slot    <= 7'd0;
      fetch_busy    <= 1'b0;
      room          <= 1'b0;
      fetch_stopped <= 1'b0;
      doorbell_flag <= 1'b0;
      landed        <= 1'b0;
      kept_count    <= 4'd0;
      cut           <= 1'b0;
      cut_link      <= 1'b0;
    end else if (load) begin
      valid_slot    <= 7'd0;
      fetch_busy    <= 1'b0;
      room          <= 1'b0;
      fetch_stopped <= 1'b0;
      doorbell_flag <= 1'b0;
      landed        <= 1'b0;
      kept_count    <= 4'd0;
      cut           <= 1'b0;
      cut_link      <= 1'b0;
    end else begin
      // Room is registered; it is cleared for a cycle whenever the window moves
      room <= (room_needed <= 8'd64) && !fetch_grant && !landed;

      // A doorbell after the read was issued means an unowned TRB may be stale
      if (doorbell) begin
        doorbell_flag <= 1'b1;
      end else if (fetch_grant) begin
        doorbell_flag <= 1'b0;
      end

      if (fetch_grant) begin
        fetch_busy <= 1'b1;
        kept_count <= 4'd0;
        cut        <= 1'b0;
        cut_link   <= 1'b0;
      end else if (fetch_busy) begin
        kept_count <= kept_next;
        cut        <= cut_next;
        cut_link   <= cut_link_next;
      end

      // The window moves in the cycle after the last beat, from registers
      landed <= fetch_done && fetch_busy;

      // An unowned TRB is read again at once after a doorbell, else at the next one
      if (landed) begin
        fetch_busy <= 1'b0;
        if (landed_error) begin
          fetch_stopped <= !doorbell;
        end else begin
          valid_slot    <= valid_slot + {3'd0, kept_count};
          fetch_stopped <= cut && !cut_link && !doorbell_flag && !doorbell;
        end
      end else if (doorbell) begin
        fetch_stopped <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done) begin
      landed_error <= fetch_error;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_open && beat_owned && beat_link) begin
      link_toggle <= beat_toggle;
    end
  end

  // The fetch pointer is free while its read is in flight, so a Link TRB's
  // target goes straight into it and the next read starts there
  always_ff @(posedge clk) begin
    if (load) begin
      fetch_pointer <= load_pointer;
    end else if (beat_open && beat_owned && beat_link) begin
      fetch_pointer <= beat_pointer;
    end else if (landed && !landed_error && !cut_link) begin
      fetch_pointer <= fetch_pointer + {56'd0, kept_count};
    end
  end

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slot      <= 7'd0;
      read_pending   <= 1'b0;
      decode_pending <= 1'b0;
      trb_valid      <= 1'b0;
    end else if (load) begin
      scan_slot      <= 7'd0;
      read_pending   <= 1'b0;
      decode_pending <= 1'b0;
      trb_valid      <= 1'b0;
    end else begin
      read_pending   <= scan_start;
      decode_pending <= read_pending;

      if (trb_take) begin
        trb_valid <= 1'b0;
      end

      if (scan_other) begin
        trb_valid <= 1'b1;
      end

      if (decode_pending) begin
        scan_slot <= scan_slot + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_state <= 1'b0;
    end else if (load) begin
      cycle_state <= load_cycle;
    end else if (landed && !landed_error && cut_link) begin
      cycle_state <= cycle_state ^ link_toggle;
    end
  end

  // The dequeue pointer names the TRB on offer, and the last one taken until
  // the next is decoded. It steps at the decode, so a take drives no wide
  // enable. After a load or a Link TRB it already names the next TRB.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_set <= 1'b0;
    end else if (load || scan_link) begin
      pointer_set <= 1'b1;
    end else if (scan_other) begin
      pointer_set <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dequeue_pointer <= load_pointer;
    end else if (scan_link) begin
      dequeue_pointer <= trb_buffer[63:4];
    end else if (scan_other && !pointer_set) begin
      dequeue_pointer <= dequeue_pointer + 60'd1;
    end
  end

  assign trb_pointer = dequeue_pointer;

  // ----------------------------------------------------------------------------
  // TRB register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (read_pending) begin
      trb_buffer   <= cache_rdata[63:0];
      trb_length   <= cache_rdata[80:64];
      trb_isp      <= cache_rdata[98];
      trb_chain    <= cache_rdata[100];
      trb_ioc      <= cache_rdata[101];
      trb_normal   <= trb_type == TYPE_NORMAL;
      scan_is_link <= trb_type == TYPE_LINK;
    end
  end

endmodule
