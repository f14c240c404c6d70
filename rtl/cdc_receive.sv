// ----------------------------------------------------------------------------
// cdc_receive.sv : toggle handshake, receiving half
// ----------------------------------------------------------------------------
module cdc_receive #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  // from the sending domain, data held while the toggle crosses
  input  logic             req_toggle,
  input  logic [WIDTH-1:0] req_data,

  // back to the sending domain
  output logic             ack_toggle,

  // local copy, loaded when a new toggle arrives
  output logic [WIDTH-1:0] data
);

  logic             req_sync;
  logic             seen_q;
  logic [WIDTH-1:0] data_q;
  logic             arrive;

  sync_2ff u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  assign arrive = req_sync ^ seen_q;

  // While the sender is in reset its toggle returns to 0, so the receiver
  // forgets what it has seen and waits for the first toggle after the reset
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      seen_q <= 1'b0;
      data_q <= '0;
    end else if (arrive) begin
      seen_q <= req_sync;
      data_q <= req_data;
    end
  end

  assign ack_toggle = seen_q;
  assign data       = data_q;

endmodule
