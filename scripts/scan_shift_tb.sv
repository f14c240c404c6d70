// ----------------------------------------------------------------------------
// scan_shift_tb.sv : known pattern through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "dbc_ports.svh"

  localparam int CHAINS       = 8;
  localparam int CORE_CHAINS  = 7;
  localparam int PATTERN_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  orillia_dbc dut (.*);

  // ==========================================================================
  // Shift clocks, 100 MHz each
  // ==========================================================================

  // pclk runs a quarter period behind clk, so neither chain group leans on
  // the two clocks sharing an edge
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(HALF_PERIOD / 2.0);
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];

  // Bit n of the pattern is driven in cycle n and must appear on scan_out,
  // inverted where the chain inverts, exactly length cycles later
  task automatic shift_chain(int index);
    bit [15:0] lfsr = 16'hACE1 + 16'(index);
    bit        sent [$];
    bit        expected;

    for (int cycle = 0; cycle < length[index] + PATTERN_BITS; cycle++) begin
      if (index < CORE_CHAINS) begin
        @(negedge clk);
      end else begin
        @(negedge pclk);
      end

      if (cycle >= length[index]) begin
        expected = sent[cycle - length[index]] ^ invert[index];
        if (scan_out[index] !== expected) begin
          if (mismatches[index] < 4) begin
            $display("chain %0d: cycle %0d, scan_out %b, expected %b", index, cycle, scan_out[index], expected);
          end
          mismatches[index]++;
        end
      end

      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      sent.push_back(lfsr[0]);
      scan_in[index] = lfsr[0];
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int failed;

    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_en     = 1'b1;
    scan_in     = '0;
    core_inputs = '0;
    apb_inputs  = '0;

    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), length[index]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", index), invert[index]) || length[index] < 1) begin
        $display("SCAN FAIL: no length or polarity given for chain %0d", index);
        $fatal(1);
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      automatic int chain = index;
      fork
        shift_chain(chain);
      join_none
    end
    wait fork;

    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", index, length[index], mismatches[index], PATTERN_BITS);
      if (mismatches[index] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

  // Watchdog, well past the longest chain
  initial begin
    #(2.0 * HALF_PERIOD * 4.0 * (2000 + PATTERN_BITS));
    $display("SCAN FAIL: watchdog");
    $fatal(1);
  end

endmodule
