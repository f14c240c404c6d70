// ----------------------------------------------------------------------------
// descriptor_store.sv : 256-byte string descriptor store in flops
// ----------------------------------------------------------------------------
module descriptor_store (
  input  logic         clk,

  // two adjacent 16-byte rows from ring_dma
  input  logic         desc_wen,
  input  logic [3:0]   desc_wrow,
  input  logic [255:0] desc_wdata,
  input  logic [31:0]  desc_wstrb,

  // one word to the control endpoint
  input  logic [5:0]   read_index,
  output logic [31:0]  read_word
);

  logic [7:0] store_q [256];
  logic [3:0] next_row;

  assign next_row = desc_wrow + 4'd1;

  // Row desc_wrow takes bytes 0 to 15 of the data, the next row bytes 16 to 31
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      for (int b = 0; b < 16; b++) begin
        if (desc_wen && (desc_wrow == 4'(r)) && desc_wstrb[b]) begin
          store_q[16*r + b] <= desc_wdata[8*b +: 8];
        end else if (desc_wen && (next_row == 4'(r)) && desc_wstrb[16 + b]) begin
          store_q[16*r + b] <= desc_wdata[128 + 8*b +: 8];
        end
      end
    end
  end

  assign read_word = {store_q[{read_index, 2'd3}], store_q[{read_index, 2'd2}],
                      store_q[{read_index, 2'd1}], store_q[{read_index, 2'd0}]};

endmodule
