// ----------------------------------------------------------------------------
// reset_x_tb.sv : no unknown control output after the resets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_x_tb;

  `include "dbc_ports.svh"

  localparam real CLK_HALF     = 0.5;
  localparam real PCLK_HALF    = 5.0;
  localparam real PCLK_OFFSET  = 0.3;
  localparam int  RESET_PCLKS  = 4;
  localparam int  RESET_CLKS   = 40;
  localparam int  CHECK_CYCLES = 2000;

  orillia_dbc dut (.*);

  // ==========================================================================
  // Clocks, asynchronous to each other
  // ==========================================================================

  // The first rising edges come at 1 ns and 10.3 ns, so each reset, low from
  // time 0, sees its minimum number of edges in at least 40 ns
  initial begin
    clk = 1'b1;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b1;
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // Every input but the clocks and resets holds a known random value from
  // time 0, changed after each edge of its own clock; scan stays off
  function automatic logic [CORE_INPUTS-1:0] random_core();
    logic [CORE_INPUTS-1:0] value;
    for (int bit_index = 0; bit_index < CORE_INPUTS; bit_index += 32) begin
      value = {value, 32'($urandom)};
    end
    return value;
  endfunction

  initial begin
    scan_en     = 1'b0;
    scan_in     = 8'($urandom);
    core_inputs = random_core();
    apb_inputs  = {19'($urandom), 32'($urandom)};
    fork
      forever begin
        @(negedge clk);
        core_inputs = random_core();
        scan_in     = 8'($urandom);
      end
      forever begin
        @(negedge pclk);
        apb_inputs = {19'($urandom), 32'($urandom)};
      end
    join_none
  end

  // ==========================================================================
  // Resets at their minimum length, together
  // ==========================================================================

  // Each reset is held for four pclk cycles (40 ns), released just after the
  // last edge that samples it low
  logic resets_done;

  initial begin
    resets_done = 1'b0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    fork
      begin
        repeat (RESET_CLKS) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (RESET_PCLKS) @(posedge pclk);
        #0.1 presetn = 1'b1;
      end
    join
    resets_done = 1'b1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 37;

  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {hc_req_credit, hc_cpl_valid, hc_cpl_last, fab_req_valid, fab_cpl_credit, fab_cpl_dbg_credit,
                     rp0_rx_ready, rp0_tx_valid, rp0_tx_last, rp0_tx_stall,
                     rp1_rx_ready, rp1_tx_valid, rp1_tx_last, rp1_tx_stall,
                     rp2_rx_ready, rp2_tx_valid, rp2_tx_last, rp2_tx_stall,
                     rp3_rx_ready, rp3_tx_valid, rp3_tx_last, rp3_tx_stall,
                     apb_pready, apb_pslverr, irq, scan_out};

  initial begin
    automatic string order [$] = '{"hc_req_credit", "hc_cpl_valid", "hc_cpl_last", "fab_req_valid", "fab_cpl_credit",
                         "fab_cpl_dbg_credit"};
    for (int port = 0; port < 4; port++) begin
      order.push_back($sformatf("rp%0d_rx_ready[1]", port));
      order.push_back($sformatf("rp%0d_rx_ready[0]", port));
      order.push_back($sformatf("rp%0d_tx_valid", port));
      order.push_back($sformatf("rp%0d_tx_last", port));
      order.push_back($sformatf("rp%0d_tx_stall", port));
    end
    order.push_back("apb_pready");
    order.push_back("apb_pslverr");
    order.push_back("irq");
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      order.push_back($sformatf("scan_out[%0d]", bit_index));
    end
    if (order.size() != CONTROLS) begin
      $fatal(1, "RESET-X FAIL: %0d names for %0d control outputs", order.size(), CONTROLS);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      names[index] = order[CONTROLS - 1 - index];
    end
  end

  // ==========================================================================
  // Check, every clk cycle after both resets have ended
  // ==========================================================================

  // On a netlist (+netlist) each scan output in func is the last flop of its
  // chain, which may hold data that reset does not clear, so the scan outputs
  // are reported there and not judged. +signatures prints a hash of each
  // output's values, which runs from different start states compare.
  int          unknown_cycles [CONTROLS];
  int          first_unknown  [CONTROLS];
  int          high_cycles    [CONTROLS];
  logic [31:0] signature      [CONTROLS];

  function automatic bit judged(int index);
    return !($test$plusargs("netlist") && names[index].substr(0, 7) == "scan_out");
  endfunction

  initial begin
    int failed;
    int judged_outputs;

    wait (resets_done);
    $display("resets released: rst_n after %0d clk, presetn after %0d pclk cycles, at %0t", RESET_CLKS,
             RESET_PCLKS, $realtime);
    for (int index = 0; index < CONTROLS; index++) begin
      signature[index] = 32'h811c9dc5;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
          signature[index] = (signature[index] ^ 32'd2) * 32'h01000193;
        end else begin
          if (controls[index]) begin
            high_cycles[index]++;
          end
          signature[index] = (signature[index] ^ 32'(controls[index])) * 32'h01000193;
        end
      end
    end

    failed         = 0;
    judged_outputs = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (!judged(index)) begin
        $display("%s: high in %0d cycles, unknown in %0d, scan data in func, not judged", names[index],
                 high_cycles[index], unknown_cycles[index]);
      end else begin
        judged_outputs++;
        $display("%s: high in %0d cycles, unknown in %0d", names[index], high_cycles[index], unknown_cycles[index]);
        if (unknown_cycles[index] != 0) begin
          $display("%s: unknown in %0d of %0d cycles, first in cycle %0d", names[index], unknown_cycles[index],
                   CHECK_CYCLES, first_unknown[index]);
          failed++;
        end
      end
      if ($test$plusargs("signatures")) begin
        $display("signature %s %08h", names[index], signature[index]);
      end
    end
    if (failed != 0) begin
      $error("RESET-X FAIL: %0d of %0d control outputs unknown after reset", failed, judged_outputs);
    end else begin
      $display("RESET-X PASS: %0d control outputs known in each of %0d cycles after reset", judged_outputs,
               CHECK_CYCLES);
    end
    $finish;
  end

endmodule
