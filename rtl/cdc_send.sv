// ----------------------------------------------------------------------------
// cdc_send.sv : toggle handshake, sending half
// ----------------------------------------------------------------------------
module cdc_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  // local side
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,

  // to the receiving domain
  output logic             req_toggle,
  output logic [WIDTH-1:0] req_data,
  input  logic             ack_toggle
);

  logic             ack_sync;
  logic             req_q;
  logic [WIDTH-1:0] data_q;
  logic             busy;

  sync_2ff u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  assign busy = req_q ^ ack_sync;

  // data changes only after the receiver has echoed the last toggle
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      req_q  <= 1'b0;
      data_q <= '0;
    end else if (send && !busy) begin
      req_q  <= !req_q;
      data_q <= send_data;
    end
  end

  assign req_toggle = req_q;
  assign req_data   = data_q;

endmodule
