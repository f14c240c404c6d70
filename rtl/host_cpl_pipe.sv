// ----------------------------------------------------------------------------
// host_cpl_pipe.sv : completion channel east to west, debug divert
// ----------------------------------------------------------------------------
module host_cpl_pipe (
  input  logic         clk,
  input  logic         rst_n,

  // east, fabric
  input  logic         fab_cpl_valid,
  input  logic [7:0]   fab_cpl_tag,
  input  logic [127:0] fab_cpl_data,
  input  logic         fab_cpl_last,
  input  logic [1:0]   fab_cpl_status,
  output logic         fab_cpl_credit,
  output logic         fab_cpl_dbg_credit,

  // west, host controller
  output logic         hc_cpl_valid,
  output logic [7:0]   hc_cpl_tag,
  output logic [127:0] hc_cpl_data,
  output logic         hc_cpl_last,
  output logic [1:0]   hc_cpl_status,
  input  logic         hc_cpl_credit,

  // diverted debug beats
  output logic         dbg_cpl_valid,
  output logic [5:0]   dbg_cpl_index,
  output logic [127:0] dbg_cpl_data,
  output logic         dbg_cpl_last,
  output logic [1:0]   dbg_cpl_status
);

  // ==========================================================================
  // Stage 1, east input
  // ==========================================================================

  logic         east_host_valid;
  logic         east_debug_valid;
  logic [7:0]   east_tag;
  logic [127:0] east_data;
  logic         east_last;
  logic [1:0]   east_status;
  logic         debug_tag;

  // Class decoded at the edge register, so the divert register only moves bits
  assign debug_tag = (fab_cpl_tag[7:6] == 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_host_valid  <= 1'b0;
      east_debug_valid <= 1'b0;
    end else begin
      east_host_valid  <= fab_cpl_valid & ~debug_tag;
      east_debug_valid <= fab_cpl_valid & debug_tag;
    end
  end

  always_ff @(posedge clk) begin
    east_tag    <= fab_cpl_tag;
    east_data   <= fab_cpl_data;
    east_last   <= fab_cpl_last;
    east_status <= fab_cpl_status;
  end

  // ==========================================================================
  // Stage 2, divert
  // ==========================================================================

  logic         divert_host_valid;
  logic [7:0]   divert_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divert_host_valid <= 1'b0;
      dbg_cpl_valid     <= 1'b0;
    end else begin
      divert_host_valid <= east_host_valid;
      dbg_cpl_valid     <= east_debug_valid;
    end
  end

  always_ff @(posedge clk) begin
    divert_tag     <= east_tag;
    dbg_cpl_data   <= east_data;
    dbg_cpl_last   <= east_last;
    dbg_cpl_status <= east_status;
  end

  assign dbg_cpl_index = divert_tag[5:0];

  // Debug completion credit, returned as the divert register takes the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_cpl_dbg_credit <= 1'b0;
    end else begin
      fab_cpl_dbg_credit <= east_debug_valid;
    end
  end

  // ==========================================================================
  // Stage 3, west output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hc_cpl_valid <= 1'b0;
    end else begin
      hc_cpl_valid <= divert_host_valid;
    end
  end

  always_ff @(posedge clk) begin
    hc_cpl_tag    <= divert_tag;
    hc_cpl_data   <= dbg_cpl_data;
    hc_cpl_last   <= dbg_cpl_last;
    hc_cpl_status <= dbg_cpl_status;
  end

  // ==========================================================================
  // Host completion credits, west to east
  // ==========================================================================

  logic credit_west;
  logic credit_centre;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_west    <= 1'b0;
      credit_centre  <= 1'b0;
      fab_cpl_credit <= 1'b0;
    end else begin
      credit_west    <= hc_cpl_credit;
      credit_centre  <= credit_west;
      fab_cpl_credit <= credit_centre;
    end
  end

endmodule
