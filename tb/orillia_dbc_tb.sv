// ----------------------------------------------------------------------------
// orillia_dbc_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module orillia_dbc_tb;

  import orillia_dbc_model_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;

  logic         hc_req_valid;
  logic         hc_req_write;
  logic [63:0]  hc_req_addr;
  logic [7:0]   hc_req_len;
  logic [7:0]   hc_req_tag;
  logic [127:0] hc_req_data;
  logic         hc_req_credit;
  logic         hc_cpl_valid;
  logic [7:0]   hc_cpl_tag;
  logic [127:0] hc_cpl_data;
  logic         hc_cpl_last;
  logic [1:0]   hc_cpl_status;
  logic         hc_cpl_credit;

  logic         fab_req_valid;
  logic         fab_req_write;
  logic [63:0]  fab_req_addr;
  logic [7:0]   fab_req_len;
  logic [7:0]   fab_req_tag;
  logic [127:0] fab_req_data;
  logic         fab_req_credit;
  logic         fab_req_dbg_credit;
  logic         fab_cpl_valid;
  logic [7:0]   fab_cpl_tag;
  logic [127:0] fab_cpl_data;
  logic         fab_cpl_last;
  logic [1:0]   fab_cpl_status;
  logic         fab_cpl_credit;
  logic         fab_cpl_dbg_credit;

  logic [3:0]        rp_rx_valid;
  logic [3:0][1:0]   rp_rx_ready;
  logic [3:0][31:0]  rp_rx_data;
  logic [3:0][3:0]   rp_rx_keep;
  logic [3:0]        rp_rx_last;
  logic [3:0]        rp_rx_ep;
  logic [3:0]        rp_rx_setup;
  logic [3:0]        rp_tx_valid;
  logic [3:0][1:0]   rp_tx_ready;
  logic [3:0][31:0]  rp_tx_data;
  logic [3:0][3:0]   rp_tx_keep;
  logic [3:0]        rp_tx_last;
  logic [3:0]        rp_tx_ep;
  logic [3:0]        rp_tx_stall;
  logic [3:0]        rp_connect;
  logic [3:0]        rp_bus_reset;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  orillia_dbc dut (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .hc_req_valid       (hc_req_valid),
    .hc_req_write       (hc_req_write),
    .hc_req_addr        (hc_req_addr),
    .hc_req_len         (hc_req_len),
    .hc_req_tag         (hc_req_tag),
    .hc_req_data        (hc_req_data),
    .hc_req_credit      (hc_req_credit),
    .hc_cpl_valid       (hc_cpl_valid),
    .hc_cpl_tag         (hc_cpl_tag),
    .hc_cpl_data        (hc_cpl_data),
    .hc_cpl_last        (hc_cpl_last),
    .hc_cpl_status      (hc_cpl_status),
    .hc_cpl_credit      (hc_cpl_credit),
    .fab_req_valid      (fab_req_valid),
    .fab_req_write      (fab_req_write),
    .fab_req_addr       (fab_req_addr),
    .fab_req_len        (fab_req_len),
    .fab_req_tag        (fab_req_tag),
    .fab_req_data       (fab_req_data),
    .fab_req_credit     (fab_req_credit),
    .fab_req_dbg_credit (fab_req_dbg_credit),
    .fab_cpl_valid      (fab_cpl_valid),
    .fab_cpl_tag        (fab_cpl_tag),
    .fab_cpl_data       (fab_cpl_data),
    .fab_cpl_last       (fab_cpl_last),
    .fab_cpl_status     (fab_cpl_status),
    .fab_cpl_credit     (fab_cpl_credit),
    .fab_cpl_dbg_credit (fab_cpl_dbg_credit),
    .rp0_rx_valid       (rp_rx_valid[0]),
    .rp0_rx_ready       (rp_rx_ready[0]),
    .rp0_rx_data        (rp_rx_data[0]),
    .rp0_rx_keep        (rp_rx_keep[0]),
    .rp0_rx_last        (rp_rx_last[0]),
    .rp0_rx_ep          (rp_rx_ep[0]),
    .rp0_rx_setup       (rp_rx_setup[0]),
    .rp0_tx_valid       (rp_tx_valid[0]),
    .rp0_tx_ready       (rp_tx_ready[0]),
    .rp0_tx_data        (rp_tx_data[0]),
    .rp0_tx_keep        (rp_tx_keep[0]),
    .rp0_tx_last        (rp_tx_last[0]),
    .rp0_tx_ep          (rp_tx_ep[0]),
    .rp0_tx_stall       (rp_tx_stall[0]),
    .rp0_connect        (rp_connect[0]),
    .rp0_bus_reset      (rp_bus_reset[0]),
    .rp1_rx_valid       (rp_rx_valid[1]),
    .rp1_rx_ready       (rp_rx_ready[1]),
    .rp1_rx_data        (rp_rx_data[1]),
    .rp1_rx_keep        (rp_rx_keep[1]),
    .rp1_rx_last        (rp_rx_last[1]),
    .rp1_rx_ep          (rp_rx_ep[1]),
    .rp1_rx_setup       (rp_rx_setup[1]),
    .rp1_tx_valid       (rp_tx_valid[1]),
    .rp1_tx_ready       (rp_tx_ready[1]),
    .rp1_tx_data        (rp_tx_data[1]),
    .rp1_tx_keep        (rp_tx_keep[1]),
    .rp1_tx_last        (rp_tx_last[1]),
    .rp1_tx_ep          (rp_tx_ep[1]),
    .rp1_tx_stall       (rp_tx_stall[1]),
    .rp1_connect        (rp_connect[1]),
    .rp1_bus_reset      (rp_bus_reset[1]),
    .rp2_rx_valid       (rp_rx_valid[2]),
    .rp2_rx_ready       (rp_rx_ready[2]),
    .rp2_rx_data        (rp_rx_data[2]),
    .rp2_rx_keep        (rp_rx_keep[2]),
    .rp2_rx_last        (rp_rx_last[2]),
    .rp2_rx_ep          (rp_rx_ep[2]),
    .rp2_rx_setup       (rp_rx_setup[2]),
    .rp2_tx_valid       (rp_tx_valid[2]),
    .rp2_tx_ready       (rp_tx_ready[2]),
    .rp2_tx_data        (rp_tx_data[2]),
    .rp2_tx_keep        (rp_tx_keep[2]),
    .rp2_tx_last        (rp_tx_last[2]),
    .rp2_tx_ep          (rp_tx_ep[2]),
    .rp2_tx_stall       (rp_tx_stall[2]),
    .rp2_connect        (rp_connect[2]),
    .rp2_bus_reset      (rp_bus_reset[2]),
    .rp3_rx_valid       (rp_rx_valid[3]),
    .rp3_rx_ready       (rp_rx_ready[3]),
    .rp3_rx_data        (rp_rx_data[3]),
    .rp3_rx_keep        (rp_rx_keep[3]),
    .rp3_rx_last        (rp_rx_last[3]),
    .rp3_rx_ep          (rp_rx_ep[3]),
    .rp3_rx_setup       (rp_rx_setup[3]),
    .rp3_tx_valid       (rp_tx_valid[3]),
    .rp3_tx_ready       (rp_tx_ready[3]),
    .rp3_tx_data        (rp_tx_data[3]),
    .rp3_tx_keep        (rp_tx_keep[3]),
    .rp3_tx_last        (rp_tx_last[3]),
    .rp3_tx_ep          (rp_tx_ep[3]),
    .rp3_tx_stall       (rp_tx_stall[3]),
    .rp3_connect        (rp_connect[3]),
    .rp3_bus_reset      (rp_bus_reset[3]),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int TAGS = 64;

  // pclk of the replay run, 200 ppm slow: its edges move 2 ps against clk
  // every cycle and pass through every phase of clk in 500 cycles
  localparam real PCLK_DRIFTING = 10.002;

  string  test_name       = "host_pass";
  int     seed            = 1;
  real    clk_period      = 1.0;
  real    pclk_period     = 10.0;
  real    pclk_phase      = 3.37;
  longint watchdog_cycles = 600_000;
  int     error_count     = 0;
  int     check_count     = 0;
  longint edge_count      = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (test_name == "replay") pclk_period = PCLK_DRIFTING;
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($urandom(seed));
  end

  // Every failed check goes through here
  function automatic void fail(string message);
    error_count++;
    $error("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) fail(message);
  endfunction

  function automatic int chance(int percent);
    return ($urandom_range(99, 0) < percent) ? 1 : 0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #(clk_period);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  // pclk is asynchronous to clk, with an odd phase
  initial begin
    pclk = 1'b0;
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // Edge number shared by every clk process; each process reads the count of
  // the edges before the current one
  always @(posedge clk) edge_count <= edge_count + 1;

  // ==========================================================================
  // Neighbours, software and runs
  // ==========================================================================

  typedef class run_tasks;
  run_tasks bench;

  `include "tb_host.svh"
  `include "tb_fabric.svh"
  `include "tb_port.svh"
  `include "tb_apb.svh"
  `include "tb_software.svh"
  `include "tb_runs.svh"

endmodule
