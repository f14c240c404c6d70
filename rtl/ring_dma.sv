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
  localparam logic [2:0] OP_FENCE     = 3'd6;

  logic         offer_valid;
  logic         tag_free;
  logic [5:0]   tag_free_index;
  logic         command_free;
  logic [3:0]   command_free_index;
  logic         command_empty;

  // ==========================================================================
  // Command accept
  // ==========================================================================

  logic split_active;
  logic cmd_ready_next;
  logic cmd_accept;
  logic evt_accept;
  logic fence_accept;
  logic zero_out_accept;

  assign cmd_accept      = cmd_valid & cmd_ready;
  assign evt_accept      = cmd_accept & (cmd_op == OP_WRITE_EVT);
  assign fence_accept    = cmd_accept & ((cmd_op == OP_WRITE_EVT) | (cmd_op == OP_FENCE));
  assign zero_out_accept = cmd_accept & (cmd_op == OP_WRITE_OUT) & (cmd_len == 11'd0);

  // Registered one cycle behind the state it tests. Only an accept can make the
  // splitter busy, fill the offer or take a command entry, so this is safe.
  assign cmd_ready_next = ~split_active & ~offer_valid & command_free & ~cmd_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= cmd_ready_next;
    end
  end

  // ==========================================================================
  // Splitter
  // ==========================================================================

  logic [2:0]  split_op;
  logic [63:0] split_addr;
  logic [10:0] split_remaining;
  logic [12:0] split_offset;
  logic [7:0]  split_room;
  logic [3:0]  split_rotation;
  logic        split_ring;
  logic [5:0]  split_index;
  logic [3:0]  split_command;

  logic        split_write;
  logic        split_counted;
  logic        cmd_write;
  logic [7:0]  cmd_room;
  logic        request_last;
  logic [7:0]  request_len;
  logic        split_starting;
  logic        split_settled;
  logic [50:0] split_high_next;
  logic        low_carry;
  logic [8:0]  low_next;
  logic [59:0] next_chunk;
  logic [8:0]  buffer_row;
  logic        read_issue;
  logic        write_issue;
  logic        split_advance;
  logic        split_close;
  logic        rx_ready;

  assign split_write   = (split_op == OP_WRITE_OUT);
  assign split_counted = (split_op == OP_READ_IN) | (split_op == OP_READ_STR);

  // Reads stop at 128-byte lines, writes at 16-byte lines. Every request after
  // the first starts on a line, so the room left in the line is registered.
  assign cmd_write = (cmd_op == OP_WRITE_OUT);

  always_comb begin
    if (cmd_write) begin
      cmd_room = 8'd16 - {4'd0, cmd_addr[3:0]};
    end else begin
      cmd_room = 8'd128 - {1'b0, cmd_addr[6:0]};
    end
  end

  assign request_last = (split_remaining <= {3'd0, split_room});
  assign request_len  = request_last ? split_remaining[7:0] : split_room;

  // Only bits 12:4 step per request. A command spans less than 8 KB, so bits
  // 63:13 step at most once, to split_high_next. That value is built over two
  // cycles (chunk flags, then the step) to avoid a 51-bit carry chain, and is
  // ready when requests start, two cycles after accept. It is briefly stale
  // after the step, when no second step can come.
  logic [5:0]  high_chunk_ones;
  logic [50:0] high_stepped;
  logic [6:0]  chunk_step;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      chunk_step[k] = &(high_chunk_ones | ~6'((7'd1 << k) - 7'd1));
    end
    for (int k = 0; k < 6; k++) begin
      high_stepped[8*k +: 8] = split_addr[13+8*k +: 8] + {7'd0, chunk_step[k]};
    end
    high_stepped[50:48] = split_addr[63:61] + {2'd0, chunk_step[6]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      high_chunk_ones[k] <= &split_addr[13+8*k +: 8];
    end
    split_high_next <= high_stepped;
  end

  assign {low_carry, low_next} = {1'b0, split_addr[12:7], split_write ? split_addr[6:4] : 3'b111} + 10'd1;
  assign next_chunk            = {low_carry ? split_high_next : split_addr[63:13], low_next};

  // Buffer row of lane 0 of the request's first chunk. The byte within the row
  // is the rotation, constant over the command and kept in split_rotation.
  assign buffer_row = 9'((split_offset - {9'd0, split_addr[3:0]}) >> 4);

  assign read_issue    = split_settled & ~split_write & ~offer_valid & (split_remaining != 11'd0) & tag_free;
  assign write_issue   = split_active & split_write & ~offer_valid & rx_ready;
  assign split_advance = read_issue | write_issue;
  assign split_close   = split_active & (split_remaining == 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_active   <= 1'b0;
      split_starting <= 1'b0;
      split_settled  <= 1'b0;
    end else if (cmd_accept) begin
      split_active   <= 1'b1;
      split_starting <= 1'b0;
      split_settled  <= 1'b0;
    end else if (split_close) begin
      split_active   <= 1'b0;
      split_starting <= 1'b0;
      split_settled  <= 1'b0;
    end else begin
      split_starting <= split_active;
      split_settled  <= split_starting;
    end
  end

  // WRITE_EVT and FENCE leave one 16-byte read of the line behind
  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      split_op      <= cmd_op;
      split_ring    <= cmd_ring;
      split_index   <= cmd_index;
      split_command <= command_free_index;
      if (fence_accept) begin
        split_addr      <= {cmd_addr[63:4], 4'd0};
        split_remaining <= 11'd16;
        split_room      <= 8'd128;
      end else begin
        split_addr      <= cmd_addr;
        split_remaining <= cmd_len;
        split_room      <= cmd_room;
      end
      if (cmd_op == OP_READ_STR) begin
        split_offset   <= 13'd0;
        split_rotation <= 4'd0 - cmd_addr[3:0];
      end else begin
        split_offset   <= cmd_offset;
        split_rotation <= cmd_offset[3:0] - cmd_addr[3:0];
      end
    end else if (split_advance) begin
      split_addr   <= {next_chunk, 4'd0};
      split_offset <= split_offset + {5'd0, split_room};
      split_room   <= split_write ? 8'd16 : 8'd128;
      if (request_last) begin
        split_remaining <= 11'd0;
      end else begin
        split_remaining <= split_remaining - {3'd0, split_room};
      end
    end
  end

  // ==========================================================================
  // RX buffer read for the next write
  // ==========================================================================

  logic       rx_issue;
  logic       rx_read;
  logic [8:0] rx_row;

  // The buffer holds its read data until the next read, so the rows wait
  // there until the offer register is free
  assign rx_issue = split_active & split_write & (split_remaining != 11'd0) & ~rx_read & ~rx_ready;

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
      rx_row <= buffer_row;
    end
  end

  assign rx_mem_ren  = rx_read;
  assign rx_mem_rrow = rx_row;

  // ==========================================================================
  // Offer register
  // ==========================================================================

  logic         offer_load;
  logic         offer_write;
  logic [63:0]  offer_addr;
  logic [7:0]   offer_len;
  logic [5:0]   offer_index;
  logic [127:0] offer_data;
  logic         offer_out_last;
  logic [127:0] rx_shifted;

  assign offer_load = evt_accept | read_issue | write_issue;
  assign rx_shifted = 128'(rx_mem_rdata >> {split_rotation, 3'b000});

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
      offer_write <= ~read_issue;
      offer_len   <= evt_accept ? 8'd16 : request_len;
      offer_index <= read_issue ? tag_free_index : 6'd0;
    end else if (dbg_req_take) begin
      offer_valid <= 1'b0;
    end
  end

  // Address and data follow their source while the offer is empty, so that
  // neither cmd_valid nor the take reaches their enables
  always_ff @(posedge clk) begin
    if (!offer_valid) begin
      if (split_active) begin
        offer_addr <= split_addr;
        offer_data <= rx_shifted;
      end else begin
        offer_addr <= cmd_addr;
        offer_data <= cmd_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_out_last <= write_issue & request_last;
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

  // Position of the first beat: chunk number, TRB slot or buffer row
  always_comb begin
    case (split_op)
      OP_READ_REG: alloc_position = {6'd0, split_addr[6:4]};
      OP_READ_TRB: alloc_position = {3'd0, split_index};
      default:     alloc_position = buffer_row;
    endcase
  end

  assign alloc_rotation  = split_counted ? split_rotation : 4'd0;
  assign alloc_last_lane = split_addr[3:0] + request_len[3:0] - 4'd1;

  tag_table #(
    .TAGS (TAGS)
  ) u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .free_valid       (tag_free),
    .free_index       (tag_free_index),
    .alloc_valid      (read_issue),
    .alloc_kind       (split_op),
    .alloc_ring       (split_ring),
    .alloc_position   (alloc_position),
    .alloc_rotation   (alloc_rotation),
    .alloc_first_lane (split_addr[3:0]),
    .alloc_last_lane  (alloc_last_lane),
    .alloc_command    (split_command),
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
    .open_valid   (cmd_accept & ((cmd_op == OP_READ_IN) | (cmd_op == OP_READ_STR))),
    .open_string  (cmd_op == OP_READ_STR),
    .open_slot    (cmd_offset[12:10]),
    .issue_valid  (read_issue & split_counted),
    .issue_index  (split_command),
    .close_valid  (split_close & split_counted),
    .close_index  (split_command),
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
      dma_idle <= ~busy_any & ~split_active & ~offer_valid & command_empty & ~beat_valid & ~retire_valid;
    end
  end

endmodule
