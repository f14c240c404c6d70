// ----------------------------------------------------------------------------
// host_req_pipe.sv : request channel west to east, debug insertion
// ----------------------------------------------------------------------------
module host_req_pipe (
  input  logic         clk,
  input  logic         rst_n,

  // west, host controller
  input  logic         hc_req_valid,
  input  logic         hc_req_write,
  input  logic [63:0]  hc_req_addr,
  input  logic [7:0]   hc_req_len,
  input  logic [7:0]   hc_req_tag,
  input  logic [127:0] hc_req_data,
  output logic         hc_req_credit,

  // east, fabric
  output logic         fab_req_valid,
  output logic         fab_req_write,
  output logic [63:0]  fab_req_addr,
  output logic [7:0]   fab_req_len,
  output logic [7:0]   fab_req_tag,
  output logic [127:0] fab_req_data,
  input  logic         fab_req_credit,
  input  logic         fab_req_dbg_credit,

  // debug offer
  input  logic         dbg_req_valid,
  input  logic         dbg_req_write,
  input  logic [63:0]  dbg_req_addr,
  input  logic [7:0]   dbg_req_len,
  input  logic [7:0]   dbg_req_tag,
  input  logic [127:0] dbg_req_data,
  output logic         dbg_req_take
);

  localparam logic [3:0] DEBUG_CREDITS = 4'd8;

  // ==========================================================================
  // Stage 1, west input
  // ==========================================================================

  logic         west_valid;
  logic         west_write;
  logic [63:0]  west_addr;
  logic [7:0]   west_len;
  logic [7:0]   west_tag;
  logic [127:0] west_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= hc_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_write <= hc_req_write;
    west_addr  <= hc_req_addr;
    west_len   <= hc_req_len;
    west_tag   <= hc_req_tag;
    west_data  <= hc_req_data;
  end

  // ==========================================================================
  // Debug insertion
  // ==========================================================================

  logic       debug_credit_in;
  logic [3:0] debug_credits;
  logic [3:0] debug_credits_next;
  logic [1:0] debug_history;
  logic       insert_allowed;

  // Every term is a register, so the merge select stays short
  assign dbg_req_take = dbg_req_valid & insert_allowed & ~west_valid;

  assign debug_credits_next = debug_credits + {3'b000, debug_credit_in} - {3'b000, dbg_req_take};

  // insert_allowed holds for the next edge: a credit is left and no debug
  // request entered the merge register at this edge or the two before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_credit_in <= 1'b0;
      debug_credits   <= DEBUG_CREDITS;
      debug_history   <= 2'b00;
      insert_allowed  <= 1'b1;
    end else begin
      debug_credit_in <= fab_req_dbg_credit;
      debug_credits   <= debug_credits_next;
      debug_history   <= {debug_history[0], dbg_req_take};
      insert_allowed  <= (debug_credits_next != 4'd0) & ~dbg_req_take & ~(|debug_history);
    end
  end

  // ==========================================================================
  // Stage 2, merge
  // ==========================================================================

  logic         merge_valid;
  logic         merge_write;
  logic [63:0]  merge_addr;
  logic [7:0]   merge_len;
  logic [7:0]   merge_tag;
  logic [127:0] merge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= west_valid | dbg_req_take;
    end
  end

  // Fields follow the host beat whenever stage 1 holds one
  always_ff @(posedge clk) begin
    if (west_valid) begin
      merge_write <= west_write;
      merge_addr  <= west_addr;
      merge_len   <= west_len;
      merge_tag   <= west_tag;
      merge_data  <= west_data;
    end else begin
      merge_write <= dbg_req_write;
      merge_addr  <= dbg_req_addr;
      merge_len   <= dbg_req_len;
      merge_tag   <= dbg_req_tag;
      merge_data  <= dbg_req_data;
    end
  end

  // ==========================================================================
  // Stage 3, east output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
    end else begin
      fab_req_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    fab_req_write <= merge_write;
    fab_req_addr  <= merge_addr;
    fab_req_len   <= merge_len;
    fab_req_tag   <= merge_tag;
    fab_req_data  <= merge_data;
  end

  // ==========================================================================
  // Host request credits, east to west
  // ==========================================================================

  logic credit_east;
  logic credit_centre;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_east   <= 1'b0;
      credit_centre <= 1'b0;
      hc_req_credit <= 1'b0;
    end else begin
      credit_east   <= fab_req_credit;
      credit_centre <= credit_east;
      hc_req_credit <= credit_centre;
    end
  end

endmodule
