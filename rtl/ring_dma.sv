// ----------------------------------------------------------------------------
// ring_dma.sv : debug request generation and completion routing
// ----------------------------------------------------------------------------
module ring_dma #(
  parameter int TAGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // commands from ring_mgr
  input  logic         cmd_valid,
  output logic         cmd_ready,
  output logic         cmd_read_ready,
  output logic         cmd_write_ready,
  input  logic [2:0]   cmd_op,
  input  logic [63:0]  cmd_addr,
  input  logic [10:0]  cmd_len,
  input  logic [12:0]  cmd_offset,
  input  logic         cmd_ring,
  input  logic [5:0]   cmd_index,
  input  logic [127:0] cmd_data,

  // results to ring_mgr
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  output logic [2:0]   rsp_chunk,
  output logic         rsp_last,
  output logic         rsp_error,
  output logic         trb_done,
  output logic         trb_done_ring,
  output logic         trb_done_error,
  output logic         in_done,
  output logic [2:0]   in_done_slot,
  output logic         in_done_error,
  output logic         str_done_dma,
  output logic         str_error_dma,
  output logic         out_done,
  output logic         evt_done,
  output logic [4:0]   evt_done_seq,
  output logic         fence_done,
  output logic         dma_idle,

  // DROPCNT
  output logic [15:0]  st_dropcnt,
  input  logic         dropcnt_clear,

  // debug offer to host_req_pipe
  output logic         dbg_req_valid,
  output logic         dbg_req_write,
  output logic [63:0]  dbg_req_addr,
  output logic [7:0]   dbg_req_len,
  output logic [7:0]   dbg_req_tag,
  output logic [127:0] dbg_req_data,
  input  logic         dbg_req_take,

  // diverted beats from host_cpl_pipe
  input  logic         dbg_cpl_valid,
  input  logic [5:0]   dbg_cpl_index,
  input  logic [127:0] dbg_cpl_data,
  input  logic         dbg_cpl_last,
  input  logic [1:0]   dbg_cpl_status,

  // RX buffer, memory-side read
  output logic         rx_mem_ren,
  output logic [8:0]   rx_mem_rrow,
  input  logic [255:0] rx_mem_rdata,

  // TX buffer, memory-side write
  output logic         tx_mem_wen,
  output logic [8:0]   tx_mem_wrow,
  output logic [255:0] tx_mem_wdata,
  output logic [31:0]  tx_mem_wstrb,

  // TRB cache write
  output logic         trb_wen,
  output logic         trb_wring,
  output logic [5:0]   trb_windex,
  output logic [127:0] trb_wdata,

  // descriptor store write
  output logic         desc_wen,
  output logic [3:0]   desc_wrow,
  output logic [255:0] desc_wdata,
  output logic [31:0]  desc_wstrb
);

  localparam logic [2:0] OP_READ_REG  = 3'd0;
  localparam logic [2:0] OP_READ_TRB  = 3'd1;
  localparam logic [2:0] OP_READ_IN   = 3'd2;
  localparam logic [2:0] OP_READ_STR  = 3'd3;
  localparam logic [2:0] OP_WRITE_OUT = 3'd4;
  localparam logic [2:0] OP_WRITE_EVT = 3'd5;

  logic         offer_valid;
  logic         offer_write;
  logic         tag_free;
  logic [5:0]   tag_free_index;
  logic         command_free;
  logic [3:0]   command_free_index;
  logic         command_empty;

  // ==========================================================================
  // Command accept
  // ==========================================================================

  // Reads go to the read lane, and writes and fences to the write lane, so a
  // read waiting for a tag never holds up a write, nor a long write the reads.
  // Reads may pass writes, because the engine never reads what it wrote.
  // Fences stay behind the writes of their lane.
  logic read_busy;
  logic write_busy;
  logic cmd_is_read;
  logic cmd_counted;
  logic lane_free;
  logic cmd_accept;
  logic read_accept;
  logic write_accept;
  logic zero_out_accept;

  assign cmd_is_read     = ~cmd_op[2];
  assign cmd_counted     = (cmd_op == OP_READ_IN) | (cmd_op == OP_READ_STR);
  assign cmd_accept      = cmd_valid & cmd_ready;
  assign read_accept     = cmd_accept & cmd_is_read;
  assign write_accept    = cmd_accept & ~cmd_is_read;
  assign zero_out_accept = cmd_accept & (cmd_op == OP_WRITE_OUT) & (cmd_len == 11'd0);

  // The lane ready bits tell ring_mgr which lane can take a command. A lane
  // becomes busy, and the command table full, only by an accept, which the
  // bits show from the next cycle on. The write lane also waits until no write
  // of its own is left in the offer, since an event parks its data there.
  assign cmd_read_ready  = ~read_busy & command_free;
  assign cmd_write_ready = ~write_busy & ~(offer_valid & offer_write);

  assign lane_free = cmd_is_read ? (~read_busy & (~cmd_counted | command_free)) : cmd_write_ready;

  // Registered one cycle behind the offered command, which holds while it
  // waits, so ring_mgr sees no path from its own outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= cmd_valid & lane_free & ~cmd_accept;
    end
  end

  // ==========================================================================
  // Read lane
  // ==========================================================================

  logic [2:0]  read_op;
  logic        read_ring;
  logic [5:0]  read_index;
  logic [3:0]  read_command;
  logic        read_counted;
  logic        read_settled;
  logic        read_closing;
  logic [63:0] read_addr;
  logic [7:0]  read_len;
  logic        read_last;
  logic [3:0]  read_remaining;
  logic [8:0]  read_row;
  logic [3:0]  read_rotation;
  logic        read_request;
  logic        read_issue;

  command_splitter #(
    .LINE_BITS (7)
  ) u_read_split (
    .clk           (clk),
    .rst_n         (rst_n),
    .follow        (~read_busy),
    .start         (read_accept),
    .start_addr    (cmd_addr),
    .start_len     (cmd_len),
    .start_offset  ((cmd_op == OP_READ_STR) ? 13'd0 : cmd_offset),
    .advance       (read_issue),
    .active        (read_busy),
    .settled       (read_settled),
    .closing       (read_closing),
    .addr          (read_addr),
    .request_len   (read_len),
    .request_last  (read_last),
    .remaining_low (read_remaining),
    .buffer_row    (read_row),
    .rotation      (read_rotation)
  );

  always_ff @(posedge clk) begin
    if (!read_busy) begin
      read_op      <= cmd_op;
      read_ring    <= cmd_ring;
      read_index   <= cmd_index;
      read_command <= command_free_index;
    end
  end

  assign read_counted = (read_op == OP_READ_IN) | (read_op == OP_READ_STR);
  // A waiting fence takes a free tag first (write lane below)
  assign read_request = read_settled & ~read_closing & tag_free & ~fence_request;
  assign read_issue   = read_request & ~offer_valid;

  // ==========================================================================
  // Write lane
  // ==========================================================================

  logic [2:0]  write_op;
  logic [4:0]  write_seq;
  logic        write_out;
  logic        evt_pending;
  logic        fence_pending;
  logic        out_settled;
  logic        out_closing;
  logic        out_active;
  logic [63:0] write_addr;
  logic [7:0]  out_len;
  logic        out_last;
  logic [8:0]  out_row;
  // Writes need only the last-request flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  out_remaining;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  out_rotation;
  logic        rx_ready;
  logic        out_request;
  logic        evt_request;
  logic        fence_request;
  logic        write_select;
  logic        write_issue;
  logic        evt_issue;
  logic        fence_issue;

  // WRITE_EVT and FENCE use the splitter for their address only
  command_splitter #(
    .LINE_BITS (4)
  ) u_write_split (
    .clk           (clk),
    .rst_n         (rst_n),
    .follow        (~write_busy),
    .start         (write_accept),
    .start_addr    (cmd_addr),
    .start_len     ((cmd_op == OP_WRITE_OUT) ? cmd_len : 11'd0),
    .start_offset  (cmd_offset),
    .advance       (write_issue),
    .active        (out_active),
    .settled       (out_settled),
    .closing       (out_closing),
    .addr          (write_addr),
    .request_len   (out_len),
    .request_last  (out_last),
    .remaining_low (out_remaining),
    .buffer_row    (out_row),
    .rotation      (out_rotation)
  );

  // An event's fence carries the event's sequence number from cmd_index, so
  // ring_mgr can post every event up to the one whose fence completed
  always_ff @(posedge clk) begin
    if (!write_busy) begin
      write_op  <= cmd_op;
      write_seq <= cmd_index[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_pending   <= 1'b0;
      fence_pending <= 1'b0;
    end else if (write_accept) begin
      evt_pending   <= (cmd_op == OP_WRITE_EVT);
      fence_pending <= (cmd_op != OP_WRITE_OUT);
    end else begin
      if (evt_issue) begin
        evt_pending <= 1'b0;
      end
      if (fence_issue) begin
        fence_pending <= 1'b0;
      end
    end
  end

  assign write_out  = (write_op == OP_WRITE_OUT);
  assign write_busy = out_active | evt_pending | fence_pending;

  // Reads go first. They are few, and each waits a round trip for its tag.
  // A fence takes a free tag ahead of them, since the whole write lane waits
  // on it, and with few tags the reads would otherwise take every one.
  assign out_request   = out_active & rx_ready;
  assign evt_request   = evt_pending;
  assign fence_request = fence_pending & ~evt_pending & tag_free;
  assign write_select  = ~read_request & (out_request | evt_request | fence_request);
  assign write_issue   = write_select & ~offer_valid & out_request;
  assign evt_issue     = write_select & ~offer_valid & evt_request;
  assign fence_issue   = write_select & ~offer_valid & fence_request;

  // ==========================================================================
  // RX buffer read for the next write
  // ==========================================================================

  logic       rx_issue;
  logic       rx_read;
  logic [8:0] rx_row;

  // The buffer holds its read data until the next read, so the rows wait
  // there until the offer register is free
  assign rx_issue = out_settled & ~out_closing & ~rx_read & ~rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_read  <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      rx_read  <= rx_issue;
      rx_ready <= (rx_read | rx_ready) & ~write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_issue) begin
      rx_row <= out_row;
    end
  end

  assign rx_mem_ren  = rx_read;
  assign rx_mem_rrow = rx_row;

  // ==========================================================================
  // Offer register
  // ==========================================================================

  logic         offer_load;
  logic [63:0]  offer_addr;
  logic [7:0]   offer_len;
  logic [5:0]   offer_index;
  logic [127:0] offer_data;
  logic         offer_out_last;
  logic [127:0] rx_shifted;

  assign offer_load = read_issue | write_issue | evt_issue | fence_issue;
  assign rx_shifted = 128'(rx_mem_rdata >> {out_rotation, 3'b000});

  // Writes carry tag 0xC0. Write, length and tag reset too, so the east
  // outputs are never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_write <= 1'b0;
      offer_len   <= 8'd0;
      offer_index <= 6'd0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
      offer_write <= write_issue | evt_issue;
      offer_index <= (read_issue | fence_issue) ? tag_free_index : 6'd0;
      if (read_issue) begin
        offer_len <= read_len;
      end else if (write_issue) begin
        offer_len <= out_len;
      end else begin
        offer_len <= 8'd16;
      end
    end else if (dbg_req_take) begin
      offer_valid <= 1'b0;
    end
  end

  // The address follows the selected lane while the offer is empty, so that
  // the take reaches no wide enable. A fence reads the whole 16-byte line.
  always_ff @(posedge clk) begin
    if (!offer_valid) begin
      if (write_select) begin
        offer_addr <= {write_addr[63:4], (fence_pending & ~evt_pending) ? 4'd0 : write_addr[3:0]};
      end else begin
        offer_addr <= read_addr;
      end
    end
  end

  // While the write lane can take a command, the data follows cmd_data, so an
  // event's data parks here at its accept, also while a read waits in the
  // offer, whose data is unused. The select is cmd_write_ready one cycle late
  // and cleared by a write accept, so it is 1 at every event accept (whose
  // cmd_ready needed cmd_write_ready the cycle before) and 0 right after it.
  logic data_follows_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_follows_cmd <= 1'b0;
    end else begin
      data_follows_cmd <= cmd_write_ready & ~write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (data_follows_cmd) begin
      offer_data <= cmd_data;
    end else if (!offer_valid && write_out) begin
      offer_data <= rx_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_out_last <= write_issue & out_last;
    end
  end

  assign dbg_req_valid = offer_valid;
  assign dbg_req_write = offer_write;
  assign dbg_req_addr  = offer_addr;
  assign dbg_req_len   = offer_len;
  assign dbg_req_tag   = {2'b11, offer_index};
  assign dbg_req_data  = offer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_done <= 1'b0;
    end else begin
      out_done <= (dbg_req_take & offer_out_last) | zero_out_accept;
    end
  end

  // ==========================================================================
  // Tag table
  // ==========================================================================

  logic [2:0]   alloc_kind;
  logic [8:0]   alloc_position;
  logic [3:0]   alloc_rotation;
  logic [3:0]   alloc_last_lane;

  logic         beat_valid;
  logic         beat_drop;
  logic [2:0]   beat_kind;
  logic         beat_ring;
  logic [8:0]   beat_position;
  logic [3:0]   beat_rotation;
  logic [3:0]   beat_first_lane;
  logic [3:0]   beat_last_lane;
  logic [3:0]   beat_command;
  logic [2:0]   beat_count;
  logic         beat_final;
  logic         beat_error;
  logic [127:0] beat_data;
  logic         busy_any;

  // Position of the first beat: chunk number, TRB slot or buffer row. Fence
  // reads from the write lane keep the event sequence number there.
  always_comb begin
    if (!read_issue) begin
      alloc_position = {4'd0, write_seq};
    end else begin
      case (read_op)
        OP_READ_REG: alloc_position = {6'd0, read_addr[6:4]};
        OP_READ_TRB: alloc_position = {3'd0, read_index};
        default:     alloc_position = read_row;
      endcase
    end
  end

  assign alloc_kind      = read_issue ? read_op : write_op;
  assign alloc_rotation  = read_counted ? read_rotation : 4'd0;
  // A read that is not its command's last ends at the end of its line
  assign alloc_last_lane = read_last ? read_addr[3:0] + read_remaining[3:0] - 4'd1 : 4'hF;

  tag_table #(
    .TAGS (TAGS)
  ) u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .free_valid       (tag_free),
    .free_index       (tag_free_index),
    .alloc_valid      (read_issue | fence_issue),
    .alloc_kind       (alloc_kind),
    .alloc_ring       (read_ring),
    .alloc_position   (alloc_position),
    .alloc_rotation   (alloc_rotation),
    .alloc_first_lane (read_addr[3:0]),
    .alloc_last_lane  (alloc_last_lane),
    .alloc_command    (read_command),
    .issue_valid      (dbg_req_take & ~offer_write),
    .issue_index      (offer_index),
    .dbg_cpl_valid    (dbg_cpl_valid),
    .dbg_cpl_index    (dbg_cpl_index),
    .dbg_cpl_data     (dbg_cpl_data),
    .dbg_cpl_last     (dbg_cpl_last),
    .dbg_cpl_status   (dbg_cpl_status),
    .beat_valid       (beat_valid),
    .beat_drop        (beat_drop),
    .beat_kind        (beat_kind),
    .beat_ring        (beat_ring),
    .beat_position    (beat_position),
    .beat_rotation    (beat_rotation),
    .beat_first_lane  (beat_first_lane),
    .beat_last_lane   (beat_last_lane),
    .beat_command     (beat_command),
    .beat_count       (beat_count),
    .beat_final       (beat_final),
    .beat_error       (beat_error),
    .beat_data        (beat_data),
    .busy_any         (busy_any)
  );

  // ==========================================================================
  // Completion writes
  // ==========================================================================

  logic         write_trb;
  logic         write_ring;
  logic [8:0]   write_row;
  logic [255:0] write_data;
  logic [31:0]  write_strb;
  logic         write_final;
  logic         write_error;
  logic         retire_valid;
  logic [3:0]   retire_command;

  completion_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_ring       (beat_ring),
    .beat_position   (beat_position),
    .beat_rotation   (beat_rotation),
    .beat_first_lane (beat_first_lane),
    .beat_last_lane  (beat_last_lane),
    .beat_command    (beat_command),
    .beat_count      (beat_count),
    .beat_final      (beat_final),
    .beat_error      (beat_error),
    .beat_data       (beat_data),
    .tx_wen          (tx_mem_wen),
    .desc_wen        (desc_wen),
    .trb_wen         (write_trb),
    .trb_ring        (write_ring),
    .row             (write_row),
    .data            (write_data),
    .strb            (write_strb),
    .rsp_valid       (rsp_valid),
    .final_beat      (write_final),
    .error           (write_error),
    .trb_done        (trb_done),
    .evt_done        (evt_done),
    .fence_done      (fence_done),
    .retire_valid    (retire_valid),
    .retire_command  (retire_command)
  );

  // One register set feeds every destination, and only the enables differ
  assign tx_mem_wrow    = write_row;
  assign tx_mem_wdata   = write_data;
  assign tx_mem_wstrb   = write_strb;
  assign desc_wrow      = write_row[3:0];
  assign desc_wdata     = write_data;
  assign desc_wstrb     = write_strb;
  assign trb_wen        = write_trb;
  assign trb_wring      = write_ring;
  assign trb_windex     = write_row[5:0];
  assign trb_wdata      = write_data[127:0];
  assign rsp_data       = write_data[127:0];
  assign rsp_chunk      = write_row[2:0];
  assign evt_done_seq   = write_row[4:0];
  assign rsp_last       = write_final;
  assign rsp_error      = write_error;
  assign trb_done_ring  = write_ring;
  assign trb_done_error = write_error;

  // ==========================================================================
  // Command table
  // ==========================================================================

  logic done_error;

  command_table u_commands (
    .clk          (clk),
    .rst_n        (rst_n),
    .free_valid   (command_free),
    .free_index   (command_free_index),
    .open_valid   (cmd_accept & cmd_counted),
    .open_string  (cmd_op == OP_READ_STR),
    .open_slot    (cmd_offset[12:10]),
    .issue_valid  (read_issue & read_counted),
    .issue_index  (read_command),
    .close_valid  (read_closing & read_counted),
    .close_index  (read_command),
    .retire_valid (retire_valid),
    .retire_index (retire_command),
    .retire_error (write_error),
    .in_done      (in_done),
    .in_done_slot (in_done_slot),
    .str_done     (str_done_dma),
    .done_error   (done_error),
    .empty        (command_empty)
  );

  assign in_done_error = done_error;
  assign str_error_dma = done_error;

  // ==========================================================================
  // Drop count and idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_dropcnt <= 16'd0;
    end else if (dropcnt_clear) begin
      st_dropcnt <= 16'd0;
    end else if (beat_drop && st_dropcnt != 16'hFFFF) begin
      st_dropcnt <= st_dropcnt + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_idle <= 1'b1;
    end else begin
      dma_idle <= ~busy_any & ~read_busy & ~write_busy & ~offer_valid & command_empty & ~beat_valid & ~retire_valid;
    end
  end

endmodule
