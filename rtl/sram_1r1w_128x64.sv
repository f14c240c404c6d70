// ----------------------------------------------------------------------------
// sram_1r1w_128x64.sv : 128x64 register file with gated clocks
// ----------------------------------------------------------------------------
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_en,

  // read port, data one cycle after ren
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // write port, bit mask
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  clock_gate u_rgate (
    .clk       (clk),
    .enable    (ren),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  clock_gate u_wgate (
    .clk       (clk),
    .enable    (wen),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
