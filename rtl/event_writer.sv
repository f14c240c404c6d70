// ----------------------------------------------------------------------------
// event_writer.sv : event ring enqueue, posting and pending level
// ----------------------------------------------------------------------------
module event_writer (
  input  logic         clk,
  input  logic         rst_n,

  // segment from ERST entry 0
  input  logic         load,
  input  logic [57:0]  load_base,
  input  logic [12:0]  load_size,
  input  logic         running,
  input  logic         enabled,
  input  logic [12:0]  dequeue_low,

  // port status change
  input  logic         psc_event_req,
  output logic         psc_event_ack,
  input  logic [2:0]   port_number,

  // OUT transfer events
  input  logic         out_valid,
  input  logic [59:0]  out_pointer,
  input  logic [16:0]  out_residual,
  input  logic [3:0]   out_code,
  output logic         out_take,

  // IN transfer events
  input  logic         in_valid,
  input  logic [59:0]  in_pointer,
  input  logic [3:0]   in_code,
  output logic         in_take,

  // WRITE_EVT
  output logic         write_req,
  output logic [59:0]  write_pointer,
  output logic [59:0]  event_pointer,
  output logic [16:0]  event_residual,
  output logic [3:0]   event_code,
  output logic         event_port_change,
  output logic         event_endpoint,
  output logic         event_cycle,
  output logic [4:0]   event_seq,
  input  logic         write_grant,
  input  logic         evt_done,
  input  logic [4:0]   evt_done_seq,

  output logic         st_pending
);

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------
  logic        ring_loaded;
  logic [59:0] base;
  logic [12:0] size;

  // positions in the segment count TRBs from its base
  logic [59:0] enqueue_pointer;
  logic [12:0] enqueue_index;
  logic        cycle_state;
  logic [12:0] next_index;
  logic        next_wrap;
  logic [12:0] dequeue_index;
  logic        room;
  logic [1:0]  settle;

  logic [12:0] posted_index;
  logic [12:0] dequeue_distance;
  logic [12:0] enqueue_distance;
  logic [1:0]  warm;

  // events count modulo 32 as they are written and posted
  logic [4:0]  written_count;
  logic [4:0]  posted_count;
  logic [4:0]  post_step;
  logic [12:0] posted_sum;
  logic        done_q;
  logic [4:0]  done_seq_q;
  logic        ahead_room;

  logic        staged;
  logic        psc_busy;
  logic        psc_written;
  logic [4:0]  psc_seq;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------
  logic        stage_free;
  logic        take_psc;
  logic        drop_psc;
  logic        drop_staged;
  logic [4:0]  open_events;
  logic [31:0] fence_open;
  logic        number_free;
  logic [4:0]  done_step;
  logic        post_new;
  logic        psc_posted;
  logic [13:0] dequeue_ahead;
  logic [13:0] enqueue_ahead;

  assign stage_free  = running && !staged;
  assign take_psc    = stage_free && psc_event_req && !psc_busy && !psc_event_ack;
  assign out_take    = stage_free && !take_psc && out_valid;
  assign in_take     = stage_free && !take_psc && !out_valid && in_valid;

  // Without a running engine a port change is acknowledged and not written
  assign drop_psc    = !running && psc_event_req && !psc_busy && !psc_event_ack;
  assign drop_staged = !running && staged;

  // A late fence must never be taken for a newer event of the same number,
  // so a number is not written again while its fence is open
  assign number_free   = !fence_open[written_count];
  assign write_req     = running && staged && room && (settle == 2'd0) && ahead_room && number_free;
  assign write_pointer = enqueue_pointer;
  assign event_cycle   = cycle_state;
  assign event_seq     = written_count;

  // A completed fence posts every event up to its own. Fences complete in
  // any order, so one whose events were posted by a later fence posts none.
  assign open_events = written_count - posted_count;
  assign done_step   = done_seq_q + 5'd1 - posted_count;
  assign post_new    = done_q && (done_step != 5'd0) && (done_step <= open_events);
  assign psc_posted  = psc_written && post_new && ((psc_seq - posted_count) < done_step);

  assign dequeue_ahead  = {1'b0, dequeue_index} - {1'b0, posted_index};
  assign enqueue_ahead  = {1'b0, enqueue_index} - {1'b0, posted_index};

  // ----------------------------------------------------------------------------
  // Staging
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged        <= 1'b0;
      psc_busy      <= 1'b0;
      psc_written   <= 1'b0;
      psc_event_ack <= 1'b0;
    end else begin
      psc_event_ack <= psc_posted || drop_psc || (drop_staged && event_port_change);

      if (take_psc || out_take || in_take) begin
        staged <= 1'b1;
      end

      if (write_grant || drop_staged) begin
        staged <= 1'b0;
      end

      if (take_psc) begin
        psc_busy <= 1'b1;
      end

      // The acknowledge waits until the port change event itself is posted
      if (write_grant && event_port_change) begin
        psc_written <= 1'b1;
      end

      if (psc_posted || (drop_staged && event_port_change)) begin
        psc_busy    <= 1'b0;
        psc_written <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant && event_port_change) begin
      psc_seq <= written_count;
    end
  end

  always_ff @(posedge clk) begin
    if (take_psc) begin
      event_pointer     <= {37'd0, port_number, 20'd0};
      event_residual    <= 17'd0;
      event_code        <= 4'd1;
      event_port_change <= 1'b1;
      event_endpoint    <= 1'b0;
    end else if (out_take) begin
      event_pointer     <= out_pointer;
      event_residual    <= out_residual;
      event_code        <= out_code;
      event_port_change <= 1'b0;
      event_endpoint    <= 1'b0;
    end else if (in_take) begin
      event_pointer     <= in_pointer;
      event_residual    <= 17'd0;
      event_code        <= in_code;
      event_port_change <= 1'b0;
      event_endpoint    <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Enqueue pointer
  // ----------------------------------------------------------------------------
  // The next position and the full test are registered, so a grant is followed
  // by two settling cycles before the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_loaded <= 1'b0;
      cycle_state <= 1'b0;
      settle      <= 2'd0;
      room        <= 1'b0;
    end else if (load) begin
      ring_loaded <= 1'b1;
      cycle_state <= 1'b1;
      settle      <= 2'd2;
      room        <= 1'b0;
    end else begin
      if (!enabled) begin
        ring_loaded <= 1'b0;
      end

      room        <= dequeue_index != next_index;

      if (write_grant) begin
        cycle_state <= cycle_state ^ next_wrap;
        settle      <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      base            <= {load_base, 2'b00};
      size            <= load_size;
      enqueue_pointer <= {load_base, 2'b00};
      enqueue_index   <= 13'd0;
    end else if (write_grant) begin
      enqueue_pointer <= next_wrap ? base : enqueue_pointer + 60'd1;
      enqueue_index   <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    next_wrap <= (enqueue_index + 13'd1) == size;
    if ((enqueue_index + 13'd1) == size) begin
      next_index <= 13'd0;
    end else begin
      next_index <= enqueue_index + 13'd1;
    end
  end

  // DCERDP as a position in the segment, which holds at most 4096 TRBs
  always_ff @(posedge clk) begin
    dequeue_index <= dequeue_low - base[12:0];
  end

  // ----------------------------------------------------------------------------
  // Posted position and pending level
  // ----------------------------------------------------------------------------
  // The fence result is registered before use, since its source fans out
  // across the die. The posted position moves a cycle after the count.
  assign posted_sum = posted_index + {8'd0, post_step};

  always_ff @(posedge clk) begin
    done_seq_q <= evt_done_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q        <= 1'b0;
      ahead_room    <= 1'b0;
      written_count <= 5'd0;
      posted_count  <= 5'd0;
      post_step     <= 5'd0;
    end else if (load) begin
      done_q        <= 1'b0;
      ahead_room    <= 1'b0;
      written_count <= 5'd0;
      posted_count  <= 5'd0;
      post_step     <= 5'd0;
    end else begin
      done_q <= evt_done;

      // Registered; writes are three cycles apart at least, so the count
      // cannot have grown since
      ahead_room <= open_events < 5'd14;

      if (write_grant) begin
        written_count <= written_count + 5'd1;
      end

      if (post_new) begin
        posted_count <= done_seq_q + 5'd1;
      end

      post_step <= post_new ? done_step : 5'd0;
    end
  end

  // Open fences by event number
  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      fence_open <= 32'd0;
    end else begin
      if (done_q) begin
        fence_open[done_seq_q] <= 1'b0;
      end
      if (write_grant) begin
        fence_open[written_count] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      posted_index <= 13'd0;
    end else if (posted_sum >= size) begin
      posted_index <= posted_sum - size;
    end else begin
      posted_index <= posted_sum;
    end
  end

  // Distances ahead of the posted position, both from one snapshot. DCERDP
  // anywhere from the posted position to the enqueue position means software
  // has taken every posted event, even one it read before the post.
  always_ff @(posedge clk) begin
    dequeue_distance <= dequeue_ahead[13] ? dequeue_ahead[12:0] + size : dequeue_ahead[12:0];
    enqueue_distance <= enqueue_ahead[13] ? enqueue_ahead[12:0] + size : enqueue_ahead[12:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm       <= 2'b00;
      st_pending <= 1'b0;
    end else begin
      // The distances follow a new segment base after two cycles
      warm       <= load ? 2'b00 : {warm[0], ring_loaded};
      st_pending <= warm[1] && ring_loaded && enabled &&
                    (dequeue_distance > enqueue_distance);
    end
  end

endmodule
