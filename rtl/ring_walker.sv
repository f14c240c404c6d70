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
  logic        cycle_state;
  logic [6:0]  scan_slot;
  logic [6:0]  valid_slot;
  logic        fetch_busy;
  logic [3:0]  busy_count;
  logic        room;
  logic        stopped;
  logic        refetch;
  logic        doorbell_seen;
  logic        fetch_hold;
  logic        read_pending;
  logic        decode_pending;
  logic        scan_owned;
  logic        scan_is_link;
  logic        scan_toggle;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------
  logic [6:0]  used_slots;
  logic [7:0]  room_needed;
  logic        redirect;
  logic        scan_start;
  logic [5:0]  trb_type;
  logic        scan_unowned;
  logic        scan_link;
  logic        scan_other;

  assign fetch_count  = 4'd8 - {1'b0, fetch_pointer[2:0]};
  assign fetch_slot   = valid_slot[5:0];
  assign used_slots   = valid_slot - scan_slot;
  assign room_needed  = {1'b0, used_slots} + {4'd0, fetch_count};

  assign fetch_req    = running && !fetch_busy && !stopped && !fetch_hold && !refetch && room;

  // Discard everything beyond the scan slot once no fetch can still land
  assign redirect     = refetch && !fetch_busy;

  // Read, register, then decode, so the macro output drives no wide enables
  assign scan_start   = running && !stopped && !refetch && !read_pending && !decode_pending && !trb_valid &&
                        (scan_slot != valid_slot);
  assign cache_ren    = scan_start;
  assign cache_rindex = scan_slot[5:0];

  assign trb_type     = cache_rdata[111:106];
  assign scan_unowned = decode_pending && !scan_owned;
  assign scan_link    = decode_pending && scan_owned && scan_is_link;
  assign scan_other   = decode_pending && scan_owned && !scan_is_link;

  // ----------------------------------------------------------------------------
  // Fetch window
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_slot <= 7'd0;
      fetch_busy <= 1'b0;
      busy_count <= 4'd0;
      room       <= 1'b0;
      fetch_hold <= 1'b0;
    end else if (load) begin
      valid_slot <= 7'd0;
      fetch_busy <= 1'b0;
      busy_count <= 4'd0;
      room       <= 1'b0;
      fetch_hold <= 1'b0;
    end else begin
      // Room is registered; it is cleared for a cycle whenever the window moves
      room <= (room_needed <= 8'd64) && !fetch_grant && !fetch_done && !redirect;

      if (fetch_grant) begin
        fetch_busy <= 1'b1;
        busy_count <= fetch_count;
      end

      if (fetch_done && fetch_busy) begin
        fetch_busy <= 1'b0;
        if (fetch_error) begin
          fetch_hold <= 1'b1;
        end else begin
          valid_slot <= valid_slot + {3'd0, busy_count};
        end
      end

      if (redirect) begin
        valid_slot <= scan_slot;
        fetch_hold <= 1'b0;
      end

      if (doorbell) begin
        fetch_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fetch_pointer <= load_pointer;
    end else if (redirect) begin
      fetch_pointer <= dequeue_pointer;
    end else if (fetch_done && fetch_busy && !fetch_error) begin
      fetch_pointer <= fetch_pointer + {56'd0, busy_count};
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
      stopped        <= 1'b0;
      refetch        <= 1'b0;
      doorbell_seen  <= 1'b0;
      trb_valid      <= 1'b0;
    end else if (load) begin
      scan_slot      <= 7'd0;
      read_pending   <= 1'b0;
      decode_pending <= 1'b0;
      stopped        <= 1'b0;
      refetch        <= 1'b0;
      doorbell_seen  <= 1'b0;
      trb_valid      <= 1'b0;
    end else begin
      read_pending   <= scan_start;
      decode_pending <= read_pending;

      if (trb_take) begin
        trb_valid <= 1'b0;
      end

      // doorbell
      if (doorbell) begin
        if (stopped) begin
          refetch <= 1'b1;
        end else begin
          doorbell_seen <= 1'b1;
        end
      end

      // A cached unowned TRB may predate the doorbell, so read it again
      if (scan_unowned) begin
        if (doorbell_seen || doorbell) begin
          refetch       <= 1'b1;
          doorbell_seen <= 1'b0;
        end else begin
          stopped <= 1'b1;
        end
      end

      if (scan_link) begin
        refetch       <= 1'b1;
        doorbell_seen <= 1'b0;
      end

      if (scan_other) begin
        trb_valid <= 1'b1;
        scan_slot <= scan_slot + 7'd1;
      end

      if (redirect) begin
        refetch <= 1'b0;
        stopped <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_state <= 1'b0;
    end else if (load) begin
      cycle_state <= load_cycle;
    end else if (scan_link) begin
      cycle_state <= cycle_state ^ scan_toggle;
    end
  end

  // The dequeue pointer names the TRB on offer and moves on when it is taken
  always_ff @(posedge clk) begin
    if (load) begin
      dequeue_pointer <= load_pointer;
    end else if (scan_link) begin
      dequeue_pointer <= trb_buffer[63:4];
    end else if (trb_take) begin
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
      scan_owned   <= cache_rdata[96] == cycle_state;
      scan_is_link <= trb_type == TYPE_LINK;
      scan_toggle  <= cache_rdata[97];
    end
  end

endmodule
