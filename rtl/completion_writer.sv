// ----------------------------------------------------------------------------
// completion_writer.sv : aligns debug beats and writes them out
// ----------------------------------------------------------------------------
module completion_writer (
  input  logic         clk,
  input  logic         rst_n,

  // looked-up beat
  input  logic         beat_valid,
  input  logic [2:0]   beat_kind,
  input  logic         beat_ring,
  input  logic [8:0]   beat_position,
  input  logic [3:0]   beat_rotation,
  input  logic [3:0]   beat_first_lane,
  input  logic [3:0]   beat_last_lane,
  input  logic [3:0]   beat_command,
  input  logic [2:0]   beat_count,
  input  logic         beat_final,
  input  logic         beat_error,
  input  logic [127:0] beat_data,

  // row pair write, shared by TX buffer, descriptor store and TRB cache
  output logic         tx_wen,
  output logic         desc_wen,
  output logic         trb_wen,
  output logic         trb_ring,
  output logic [8:0]   row,
  output logic [255:0] data,
  output logic [31:0]  strb,

  // beat and read results
  output logic         rsp_valid,
  output logic         final_beat,
  output logic         error,
  output logic         trb_done,
  output logic         evt_done,
  output logic         fence_done,
  output logic         retire_valid,
  output logic [3:0]   retire_command
);

  localparam logic [2:0] OP_READ_REG  = 3'd0;
  localparam logic [2:0] OP_READ_TRB  = 3'd1;
  localparam logic [2:0] OP_READ_IN   = 3'd2;
  localparam logic [2:0] OP_READ_STR  = 3'd3;
  localparam logic [2:0] OP_WRITE_EVT = 3'd5;
  localparam logic [2:0] OP_FENCE     = 3'd6;

  // ==========================================================================
  // Lane mask and rotation
  // ==========================================================================

  logic [15:0]  lane_mask;
  logic [255:0] shifted_data;
  logic [31:0]  shifted_strb;

  // Only the requested bytes of the first and last chunk are written
  always_comb begin
    lane_mask = 16'hFFFF;
    if (beat_count == 3'd0) begin
      lane_mask = lane_mask & (16'hFFFF << beat_first_lane);
    end
    if (beat_final) begin
      lane_mask = lane_mask & (16'hFFFF >> ~beat_last_lane);
    end
  end

  assign shifted_data = {128'd0, beat_data} << {beat_rotation, 3'b000};
  assign shifted_strb = {16'd0, lane_mask} << beat_rotation;

  // ==========================================================================
  // Write and result registers
  // ==========================================================================

  logic beat_good;

  assign beat_good = beat_valid & ~beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_wen       <= 1'b0;
      desc_wen     <= 1'b0;
      trb_wen      <= 1'b0;
      rsp_valid    <= 1'b0;
      trb_done     <= 1'b0;
      evt_done     <= 1'b0;
      fence_done   <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      tx_wen       <= beat_good & (beat_kind == OP_READ_IN);
      desc_wen     <= beat_good & (beat_kind == OP_READ_STR);
      trb_wen      <= beat_good & (beat_kind == OP_READ_TRB);
      rsp_valid    <= beat_valid & (beat_kind == OP_READ_REG);
      trb_done     <= beat_valid & beat_final & (beat_kind == OP_READ_TRB);
      evt_done     <= beat_valid & beat_final & (beat_kind == OP_WRITE_EVT);
      fence_done   <= beat_valid & beat_final & (beat_kind == OP_FENCE);
      retire_valid <= beat_valid & beat_final & ((beat_kind == OP_READ_IN) | (beat_kind == OP_READ_STR));
    end
  end

  always_ff @(posedge clk) begin
    row            <= beat_position + {6'd0, beat_count};
    data           <= shifted_data;
    strb           <= shifted_strb;
    trb_ring       <= beat_ring;
    final_beat     <= beat_final;
    error          <= beat_error;
    retire_command <= beat_command;
  end

endmodule
