// ----------------------------------------------------------------------------
// command_splitter.sv : steps one command through its memory lines
// ----------------------------------------------------------------------------
module command_splitter #(
  parameter int LINE_BITS = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  // command, followed while the lane is idle and taken at start
  input  logic        follow,
  input  logic        start,
  input  logic [63:0] start_addr,
  input  logic [10:0] start_len,
  input  logic [12:0] start_offset,

  // one request taken
  input  logic        advance,

  output logic        active,
  output logic        settled,
  output logic        closing,
  output logic [63:0] addr,
  output logic [7:0]  request_len,
  output logic        request_last,
  output logic [3:0]  remaining_low,
  output logic [8:0]  buffer_row,
  output logic [3:0]  rotation
);

  localparam logic [7:0] LINE_BYTES = 8'(1 << LINE_BITS);

  logic        starting;
  logic [10:0] remaining;
  logic [12:0] offset;
  logic [7:0]  room;
  logic [7:0]  start_room;

  // ==========================================================================
  // Request
  // ==========================================================================

  // Every request after the first starts on a line, so the room left in the
  // line is registered
  assign start_room   = LINE_BYTES - 8'(start_addr[LINE_BITS-1:0]);
  assign request_last = (remaining <= {3'd0, room});
  assign request_len  = request_last ? remaining[7:0] : room;
  assign closing      = active & (remaining == 11'd0);
  assign remaining_low = remaining[3:0];

  // Buffer row of lane 0 of the request's first chunk. The byte within the row
  // is the rotation, constant over the command.
  assign buffer_row = 9'((offset - {9'd0, addr[3:0]}) >> 4);

  // ==========================================================================
  // Next line
  // ==========================================================================

  // Only bits 12:4 step per request. A command spans less than 8 KB, so bits
  // 63:13 step at most once, to high_next. That value is built over two cycles
  // (chunk flags, then the step) to avoid a 51-bit carry chain, and is ready
  // when requests start, two cycles after start. It is briefly stale after the
  // step, when no second step can come.
  logic [5:0]  high_chunk_ones;
  logic [50:0] high_stepped;
  logic [50:0] high_next;
  logic [6:0]  chunk_step;
  logic        low_carry;
  logic [8:0]  low_next;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      chunk_step[k] = &(high_chunk_ones | ~6'((7'd1 << k) - 7'd1));
    end
    for (int k = 0; k < 6; k++) begin
      high_stepped[8*k +: 8] = addr[13+8*k +: 8] + {7'd0, chunk_step[k]};
    end
    high_stepped[50:48] = addr[63:61] + {2'd0, chunk_step[6]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      high_chunk_ones[k] <= &addr[13+8*k +: 8];
    end
    high_next <= high_stepped;
  end

  // Ones below the line size make the step carry into the line number
  assign {low_carry, low_next} = {1'b0, addr[12:4] | 9'((1 << (LINE_BITS - 4)) - 1)} + 10'd1;

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      starting <= 1'b0;
      settled  <= 1'b0;
    end else if (start) begin
      active   <= 1'b1;
      starting <= 1'b0;
      settled  <= 1'b0;
    end else if (closing) begin
      active   <= 1'b0;
      starting <= 1'b0;
      settled  <= 1'b0;
    end else begin
      starting <= active;
      settled  <= starting;
    end
  end

  // Loading while idle keeps cmd_valid off this wide enable
  always_ff @(posedge clk) begin
    if (follow) begin
      addr      <= start_addr;
      remaining <= start_len;
      offset    <= start_offset;
      room      <= start_room;
      rotation  <= start_offset[3:0] - start_addr[3:0];
    end else if (advance) begin
      addr   <= {low_carry ? high_next : addr[63:13], low_next, 4'd0};
      offset <= offset + {5'd0, room};
      room   <= LINE_BYTES;
      if (request_last) begin
        remaining <= 11'd0;
      end else begin
        remaining <= remaining - {3'd0, room};
      end
    end
  end

endmodule
