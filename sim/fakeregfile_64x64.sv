// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : behavioural model of the register file macro
// ----------------------------------------------------------------------------
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read before write: a read of the row being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // ==========================================================================
  // Clock edges while idle
  // ==========================================================================

  // Each clock pin is gated by its own enable, so an edge with that enable
  // low is a clock running while the macro has nothing to read or write. The
  // check is on in testbench runs (+test=NAME) only, since scan shift opens
  // every gate. The first edge of each pin is not judged, because the gate's
  // latch may start from any value.
  bit check_on;
  bit read_started;
  bit write_started;

  initial begin
    check_on      = $test$plusargs("test=");
    read_started  = 1'b0;
    write_started = 1'b0;
  end

  always @(posedge rclk) begin
    if (check_on && read_started && ren_in === 1'b0) $error("read clock edge with ren_in low");
    read_started = 1'b1;
  end

  always @(posedge wclk) begin
    if (check_on && write_started && wen_in === 1'b0) $error("write clock edge with wen_in low");
    write_started = 1'b1;
  end

endmodule
