// ----------------------------------------------------------------------------
// pkt_buf.sv : 8 KB packet buffer, four banks of two macros
// ----------------------------------------------------------------------------
module pkt_buf #(
  parameter bit RX = 1'b1
) (
  input  logic         clk,
  input  logic         test_en,

  // Each direction uses one port-side and one memory-side channel and ignores
  // the inputs of the other two
  /* verilator lint_off UNUSEDSIGNAL */
  // port side, 32-bit words
  input  logic         port_wen,
  input  logic [10:0]  port_waddr,
  input  logic [31:0]  port_wdata,
  input  logic [3:0]   port_wstrb,
  input  logic         port_ren,
  input  logic [10:0]  port_raddr,
  output logic [31:0]  port_rdata,

  // memory side, two adjacent rows
  input  logic         mem_wen,
  input  logic [8:0]   mem_wrow,
  input  logic [255:0] mem_wdata,
  input  logic [31:0]  mem_wstrb,
  input  logic         mem_ren,
  input  logic [8:0]   mem_rrow,
  output logic [255:0] mem_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Macro m holds bank m / 2, half m % 2
  logic [7:0]  ram_ren;
  logic [6:0]  ram_raddr [8];
  logic [63:0] ram_rdata [8];
  logic [7:0]  ram_wen;
  logic [6:0]  ram_waddr [8];
  logic [63:0] ram_wdata [8];
  logic [63:0] ram_wmask [8];

  if (RX) begin : g_receive

    // ========================================================================
    // Port side writes one word
    // ========================================================================

    logic [31:0] word_mask;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        word_mask[8*i +: 8] = {8{port_wstrb[i]}};
      end
    end

    always_comb begin
      for (int m = 0; m < 8; m++) begin
        ram_wen[m]   = port_wen & (port_waddr[3:1] == 3'(m));
        ram_waddr[m] = port_waddr[10:4];
        ram_wdata[m] = {port_wdata, port_wdata};
        if (port_waddr[0]) begin
          ram_wmask[m] = {word_mask, 32'd0};
        end else begin
          ram_wmask[m] = {32'd0, word_mask};
        end
      end
    end

    // ========================================================================
    // Memory side reads rows r and r + 1
    // ========================================================================

    logic [1:0] read_bank;

    // A bank below the first row's bank holds row r + 1 on the next address
    always_comb begin
      for (int m = 0; m < 8; m++) begin
        ram_ren[m]   = mem_ren & ((2'(m / 2) == mem_rrow[1:0]) | (2'(m / 2) == mem_rrow[1:0] + 2'd1));
        ram_raddr[m] = mem_rrow[8:2] + 7'((m / 2) < 32'(mem_rrow[1:0]));
      end
    end

    // The macros hold their read data until the next read, and so does this select
    always_ff @(posedge clk) begin
      if (mem_ren) begin
        read_bank <= mem_rrow[1:0];
      end
    end

    always_comb begin
      mem_rdata = '0;
      for (int b = 0; b < 4; b++) begin
        if (2'(b) == read_bank) begin
          mem_rdata[127:0] = {ram_rdata[2*b+1], ram_rdata[2*b]};
        end
        if (2'(b) == read_bank + 2'd1) begin
          mem_rdata[255:128] = {ram_rdata[2*b+1], ram_rdata[2*b]};
        end
      end
    end

    assign port_rdata = '0;

  end else begin : g_transmit

    // ========================================================================
    // Memory side writes rows r and r + 1
    // ========================================================================

    logic [7:0] half_strb;
    logic       first_row;

    always_comb begin
      for (int m = 0; m < 8; m++) begin
        first_row    = (2'(m / 2) == mem_wrow[1:0]);
        half_strb    = first_row ? mem_wstrb[8*(m%2) +: 8] : mem_wstrb[16+8*(m%2) +: 8];
        ram_wen[m]   = mem_wen & (first_row | (2'(m / 2) == mem_wrow[1:0] + 2'd1)) & (|half_strb);
        ram_waddr[m] = mem_wrow[8:2] + 7'((m / 2) < 32'(mem_wrow[1:0]));
        ram_wdata[m] = first_row ? mem_wdata[64*(m%2) +: 64] : mem_wdata[128+64*(m%2) +: 64];
        for (int i = 0; i < 8; i++) begin
          ram_wmask[m][8*i +: 8] = {8{half_strb[i]}};
        end
      end
    end

    // ========================================================================
    // Port side reads one word
    // ========================================================================

    logic [3:0] read_word;

    always_comb begin
      for (int m = 0; m < 8; m++) begin
        ram_ren[m]   = port_ren & (port_raddr[3:1] == 3'(m));
        ram_raddr[m] = port_raddr[10:4];
      end
    end

    always_ff @(posedge clk) begin
      if (port_ren) begin
        read_word <= port_raddr[3:0];
      end
    end

    assign port_rdata = ram_rdata[read_word[3:1]][32*read_word[0] +: 32];
    assign mem_rdata  = '0;

  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_1r1w_128x64 u_ram0 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[0]),
    .raddr   (ram_raddr[0]),
    .rdata   (ram_rdata[0]),
    .wen     (ram_wen[0]),
    .waddr   (ram_waddr[0]),
    .wdata   (ram_wdata[0]),
    .wmask   (ram_wmask[0])
  );

  sram_1r1w_128x64 u_ram1 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[1]),
    .raddr   (ram_raddr[1]),
    .rdata   (ram_rdata[1]),
    .wen     (ram_wen[1]),
    .waddr   (ram_waddr[1]),
    .wdata   (ram_wdata[1]),
    .wmask   (ram_wmask[1])
  );

  sram_1r1w_128x64 u_ram2 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[2]),
    .raddr   (ram_raddr[2]),
    .rdata   (ram_rdata[2]),
    .wen     (ram_wen[2]),
    .waddr   (ram_waddr[2]),
    .wdata   (ram_wdata[2]),
    .wmask   (ram_wmask[2])
  );

  sram_1r1w_128x64 u_ram3 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[3]),
    .raddr   (ram_raddr[3]),
    .rdata   (ram_rdata[3]),
    .wen     (ram_wen[3]),
    .waddr   (ram_waddr[3]),
    .wdata   (ram_wdata[3]),
    .wmask   (ram_wmask[3])
  );

  sram_1r1w_128x64 u_ram4 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[4]),
    .raddr   (ram_raddr[4]),
    .rdata   (ram_rdata[4]),
    .wen     (ram_wen[4]),
    .waddr   (ram_waddr[4]),
    .wdata   (ram_wdata[4]),
    .wmask   (ram_wmask[4])
  );

  sram_1r1w_128x64 u_ram5 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[5]),
    .raddr   (ram_raddr[5]),
    .rdata   (ram_rdata[5]),
    .wen     (ram_wen[5]),
    .waddr   (ram_waddr[5]),
    .wdata   (ram_wdata[5]),
    .wmask   (ram_wmask[5])
  );

  sram_1r1w_128x64 u_ram6 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[6]),
    .raddr   (ram_raddr[6]),
    .rdata   (ram_rdata[6]),
    .wen     (ram_wen[6]),
    .waddr   (ram_waddr[6]),
    .wdata   (ram_wdata[6]),
    .wmask   (ram_wmask[6])
  );

  sram_1r1w_128x64 u_ram7 (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren[7]),
    .raddr   (ram_raddr[7]),
    .rdata   (ram_rdata[7]),
    .wen     (ram_wen[7]),
    .waddr   (ram_waddr[7]),
    .wdata   (ram_wdata[7]),
    .wmask   (ram_wmask[7])
  );

endmodule
