// ----------------------------------------------------------------------------
// dbc_ports.svh : signals of every port of orillia_dbc
// ----------------------------------------------------------------------------

// ============================================================================
// Clocks, resets and scan
// ============================================================================

logic           clk;
logic           pclk;
logic           rst_n;
logic           presetn;
logic           scan_en;
logic [7:0]     scan_in;
logic [7:0]     scan_out;

// ============================================================================
// Inputs of each clock, driven as one vector
// ============================================================================

localparam int CORE_INPUTS = 529;
localparam int APB_INPUTS  = 51;

logic [CORE_INPUTS-1:0] core_inputs;
logic [APB_INPUTS-1:0]  apb_inputs;

logic           hc_req_valid;
logic           hc_req_write;
logic [63:0]    hc_req_addr;
logic [7:0]     hc_req_len;
logic [7:0]     hc_req_tag;
logic [127:0]   hc_req_data;
logic           hc_cpl_credit;
logic           fab_req_credit;
logic           fab_req_dbg_credit;
logic           fab_cpl_valid;
logic [7:0]     fab_cpl_tag;
logic [127:0]   fab_cpl_data;
logic           fab_cpl_last;
logic [1:0]     fab_cpl_status;
logic           rp0_rx_valid;
logic [31:0]    rp0_rx_data;
logic [3:0]     rp0_rx_keep;
logic           rp0_rx_last;
logic           rp0_rx_ep;
logic           rp0_rx_setup;
logic [1:0]     rp0_tx_ready;
logic           rp0_connect;
logic           rp0_bus_reset;
logic           rp1_rx_valid;
logic [31:0]    rp1_rx_data;
logic [3:0]     rp1_rx_keep;
logic           rp1_rx_last;
logic           rp1_rx_ep;
logic           rp1_rx_setup;
logic [1:0]     rp1_tx_ready;
logic           rp1_connect;
logic           rp1_bus_reset;
logic           rp2_rx_valid;
logic [31:0]    rp2_rx_data;
logic [3:0]     rp2_rx_keep;
logic           rp2_rx_last;
logic           rp2_rx_ep;
logic           rp2_rx_setup;
logic [1:0]     rp2_tx_ready;
logic           rp2_connect;
logic           rp2_bus_reset;
logic           rp3_rx_valid;
logic [31:0]    rp3_rx_data;
logic [3:0]     rp3_rx_keep;
logic           rp3_rx_last;
logic           rp3_rx_ep;
logic           rp3_rx_setup;
logic [1:0]     rp3_tx_ready;
logic           rp3_connect;
logic           rp3_bus_reset;
logic           apb_psel;
logic           apb_penable;
logic           apb_pwrite;
logic [11:0]    apb_paddr;
logic [31:0]    apb_pwdata;
logic [3:0]     apb_pstrb;

assign {hc_req_valid, hc_req_write, hc_req_addr, hc_req_len, hc_req_tag, hc_req_data, hc_cpl_credit,
        fab_req_credit, fab_req_dbg_credit, fab_cpl_valid, fab_cpl_tag, fab_cpl_data, fab_cpl_last, fab_cpl_status,
        rp0_rx_valid, rp0_rx_data, rp0_rx_keep, rp0_rx_last, rp0_rx_ep, rp0_rx_setup, rp0_tx_ready, rp0_connect, rp0_bus_reset,
        rp1_rx_valid, rp1_rx_data, rp1_rx_keep, rp1_rx_last, rp1_rx_ep, rp1_rx_setup, rp1_tx_ready, rp1_connect, rp1_bus_reset,
        rp2_rx_valid, rp2_rx_data, rp2_rx_keep, rp2_rx_last, rp2_rx_ep, rp2_rx_setup, rp2_tx_ready, rp2_connect, rp2_bus_reset,
        rp3_rx_valid, rp3_rx_data, rp3_rx_keep, rp3_rx_last, rp3_rx_ep, rp3_rx_setup, rp3_tx_ready, rp3_connect, rp3_bus_reset}
       = core_inputs;

assign {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb} = apb_inputs;

// ============================================================================
// Outputs
// ============================================================================

logic           hc_req_credit;
logic           hc_cpl_valid;
logic [7:0]     hc_cpl_tag;
logic [127:0]   hc_cpl_data;
logic           hc_cpl_last;
logic [1:0]     hc_cpl_status;
logic           fab_req_valid;
logic           fab_req_write;
logic [63:0]    fab_req_addr;
logic [7:0]     fab_req_len;
logic [7:0]     fab_req_tag;
logic [127:0]   fab_req_data;
logic           fab_cpl_credit;
logic           fab_cpl_dbg_credit;
logic [1:0]     rp0_rx_ready;
logic           rp0_tx_valid;
logic [31:0]    rp0_tx_data;
logic [3:0]     rp0_tx_keep;
logic           rp0_tx_last;
logic           rp0_tx_ep;
logic           rp0_tx_stall;
logic [1:0]     rp1_rx_ready;
logic           rp1_tx_valid;
logic [31:0]    rp1_tx_data;
logic [3:0]     rp1_tx_keep;
logic           rp1_tx_last;
logic           rp1_tx_ep;
logic           rp1_tx_stall;
logic [1:0]     rp2_rx_ready;
logic           rp2_tx_valid;
logic [31:0]    rp2_tx_data;
logic [3:0]     rp2_tx_keep;
logic           rp2_tx_last;
logic           rp2_tx_ep;
logic           rp2_tx_stall;
logic [1:0]     rp3_rx_ready;
logic           rp3_tx_valid;
logic [31:0]    rp3_tx_data;
logic [3:0]     rp3_tx_keep;
logic           rp3_tx_last;
logic           rp3_tx_ep;
logic           rp3_tx_stall;
logic [31:0]    apb_prdata;
logic           apb_pready;
logic           apb_pslverr;
logic           irq;
