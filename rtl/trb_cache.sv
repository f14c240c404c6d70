// ----------------------------------------------------------------------------
// trb_cache.sv : 64 TRBs per transfer ring
// ----------------------------------------------------------------------------
module trb_cache (
  input  logic         clk,
  input  logic         test_en,

  // write, one TRB
  input  logic         wen,
  input  logic         wring,
  input  logic [5:0]   windex,
  input  logic [127:0] wdata,

  // OUT ring read
  input  logic         out_ren,
  input  logic [5:0]   out_rindex,
  output logic [127:0] out_rdata,

  // IN ring read
  input  logic         in_ren,
  input  logic [5:0]   in_rindex,
  output logic [127:0] in_rdata
);

  localparam logic [63:0] FULL_MASK = '1;

  logic out_wen;
  logic in_wen;

  assign out_wen = wen & ~wring;
  assign in_wen  = wen & wring;

  // ==========================================================================
  // OUT ring
  // ==========================================================================

  sram_1r1w_64x64 u_ram0 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (out_ren),
    .raddr   (out_rindex),
    .rdata   (out_rdata[63:0]),
    .wen     (out_wen),
    .waddr   (windex),
    .wdata   (wdata[63:0]),
    .wmask   (FULL_MASK)
  );

  sram_1r1w_64x64 u_ram1 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (out_ren),
    .raddr   (out_rindex),
    .rdata   (out_rdata[127:64]),
    .wen     (out_wen),
    .waddr   (windex),
    .wdata   (wdata[127:64]),
    .wmask   (FULL_MASK)
  );

  // ==========================================================================
  // IN ring
  // ==========================================================================

  sram_1r1w_64x64 u_ram2 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (in_ren),
    .raddr   (in_rindex),
    .rdata   (in_rdata[63:0]),
    .wen     (in_wen),
    .waddr   (windex),
    .wdata   (wdata[63:0]),
    .wmask   (FULL_MASK)
  );

  sram_1r1w_64x64 u_ram3 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (in_ren),
    .raddr   (in_rindex),
    .rdata   (in_rdata[127:64]),
    .wen     (in_wen),
    .waddr   (windex),
    .wdata   (wdata[127:64]),
    .wmask   (FULL_MASK)
  );

endmodule
