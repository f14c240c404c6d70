// ----------------------------------------------------------------------------
// orillia_dbc.sv : xHCI debug capability engine, top level
// ----------------------------------------------------------------------------
module orillia_dbc #(
  parameter int TAGS = 64
) (
  // clocks, resets and scan
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // west, host controller
  input  logic         hc_req_valid,
  input  logic         hc_req_write,
  input  logic [63:0]  hc_req_addr,
  input  logic [7:0]   hc_req_len,
  input  logic [7:0]   hc_req_tag,
  input  logic [127:0] hc_req_data,
  output logic         hc_req_credit,
  output logic         hc_cpl_valid,
  output logic [7:0]   hc_cpl_tag,
  output logic [127:0] hc_cpl_data,
  output logic         hc_cpl_last,
  output logic [1:0]   hc_cpl_status,
  input  logic         hc_cpl_credit,

  // east, fabric router
  output logic         fab_req_valid,
  output logic         fab_req_write,
  output logic [63:0]  fab_req_addr,
  output logic [7:0]   fab_req_len,
  output logic [7:0]   fab_req_tag,
  output logic [127:0] fab_req_data,
  input  logic         fab_req_credit,
  input  logic         fab_req_dbg_credit,
  input  logic         fab_cpl_valid,
  input  logic [7:0]   fab_cpl_tag,
  input  logic [127:0] fab_cpl_data,
  input  logic         fab_cpl_last,
  input  logic [1:0]   fab_cpl_status,
  output logic         fab_cpl_credit,
  output logic         fab_cpl_dbg_credit,

  // south, root port 0
  input  logic         rp0_rx_valid,
  output logic [1:0]   rp0_rx_ready,
  input  logic [31:0]  rp0_rx_data,
  input  logic [3:0]   rp0_rx_keep,
  input  logic         rp0_rx_last,
  input  logic         rp0_rx_ep,
  input  logic         rp0_rx_setup,
  output logic         rp0_tx_valid,
  input  logic [1:0]   rp0_tx_ready,
  output logic [31:0]  rp0_tx_data,
  output logic [3:0]   rp0_tx_keep,
  output logic         rp0_tx_last,
  output logic         rp0_tx_ep,
  output logic         rp0_tx_stall,
  input  logic         rp0_connect,
  input  logic         rp0_bus_reset,

  // south, root port 1
  input  logic         rp1_rx_valid,
  output logic [1:0]   rp1_rx_ready,
  input  logic [31:0]  rp1_rx_data,
  input  logic [3:0]   rp1_rx_keep,
  input  logic         rp1_rx_last,
  input  logic         rp1_rx_ep,
  input  logic         rp1_rx_setup,
  output logic         rp1_tx_valid,
  input  logic [1:0]   rp1_tx_ready,
  output logic [31:0]  rp1_tx_data,
  output logic [3:0]   rp1_tx_keep,
  output logic         rp1_tx_last,
  output logic         rp1_tx_ep,
  output logic         rp1_tx_stall,
  input  logic         rp1_connect,
  input  logic         rp1_bus_reset,

  // south, root port 2
  input  logic         rp2_rx_valid,
  output logic [1:0]   rp2_rx_ready,
  input  logic [31:0]  rp2_rx_data,
  input  logic [3:0]   rp2_rx_keep,
  input  logic         rp2_rx_last,
  input  logic         rp2_rx_ep,
  input  logic         rp2_rx_setup,
  output logic         rp2_tx_valid,
  input  logic [1:0]   rp2_tx_ready,
  output logic [31:0]  rp2_tx_data,
  output logic [3:0]   rp2_tx_keep,
  output logic         rp2_tx_last,
  output logic         rp2_tx_ep,
  output logic         rp2_tx_stall,
  input  logic         rp2_connect,
  input  logic         rp2_bus_reset,

  // south, root port 3
  input  logic         rp3_rx_valid,
  output logic [1:0]   rp3_rx_ready,
  input  logic [31:0]  rp3_rx_data,
  input  logic [3:0]   rp3_rx_keep,
  input  logic         rp3_rx_last,
  input  logic         rp3_rx_ep,
  input  logic         rp3_rx_setup,
  output logic         rp3_tx_valid,
  input  logic [1:0]   rp3_tx_ready,
  output logic [31:0]  rp3_tx_data,
  output logic [3:0]   rp3_tx_keep,
  output logic         rp3_tx_last,
  output logic         rp3_tx_ep,
  output logic         rp3_tx_stall,
  input  logic         rp3_connect,
  input  logic         rp3_bus_reset,

  // north, APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic           apb_in_reset;
  logic           presetn_retimed;
  logic           rst_n_retimed;
  logic [57:0]    cfg_dccp;
  logic           cfg_dce;
  logic [31:0]    cfg_ddi1;
  logic [31:0]    cfg_ddi2;
  logic [59:0]    cfg_erdp;
  logic [59:0]    cfg_erstba;
  logic [15:0]    cfg_erstsz;
  logic [1:0]     cfg_portsel;
  logic           clear_csc;
  logic           clear_drc;
  logic           clear_hit;
  logic           clear_hot;
  logic           clear_plc;
  logic           clear_prc;
  logic [63:0]    cmd_addr;
  logic [127:0]   cmd_data;
  logic [5:0]     cmd_index;
  logic [10:0]    cmd_len;
  logic [12:0]    cmd_offset;
  logic [2:0]     cmd_op;
  logic           cmd_read_ready;
  logic           cmd_ready;
  logic           cmd_ring;
  logic           cmd_valid;
  logic           cmd_write_ready;
  logic           configured;
  logic [127:0]   dbg_cpl_data;
  logic [5:0]     dbg_cpl_index;
  logic           dbg_cpl_last;
  logic [1:0]     dbg_cpl_status;
  logic           dbg_cpl_valid;
  logic [63:0]    dbg_req_addr;
  logic [127:0]   dbg_req_data;
  logic [7:0]     dbg_req_len;
  logic [7:0]     dbg_req_tag;
  logic           dbg_req_take;
  logic           dbg_req_valid;
  logic           dbg_req_write;
  logic [255:0]   desc_wdata;
  logic           desc_wen;
  logic [3:0]     desc_wrow;
  logic [31:0]    desc_wstrb;
  logic           dma_idle;
  logic           doorbell_in;
  logic           doorbell_in_toggle;
  logic           doorbell_out;
  logic           doorbell_out_toggle;
  logic           engine_running;
  logic           ep_hit;
  logic           ep_hot;
  logic           evt_done;
  logic [4:0]     evt_done_seq;
  logic           fence_done;
  logic           halt_in_set;
  logic           halt_out_set;
  logic           in_done;
  logic           in_done_error;
  logic [2:0]     in_done_slot;
  logic           out_done;
  logic           port_attached;
  logic           port_idle;
  logic           psc_event_ack;
  logic           psc_event_req;
  logic [2:0]     rsp_chunk;
  logic [127:0]   rsp_data;
  logic           rsp_error;
  logic           rsp_last;
  logic           rsp_valid;
  logic [255:0]   rx_mem_rdata;
  logic           rx_mem_ren;
  logic [8:0]     rx_mem_rrow;
  logic [10:0]    rx_pkt_len;
  logic           rx_pkt_ready;
  logic [2:0]     rx_pkt_slot;
  logic           rx_pkt_valid;
  logic           rx_slot_free;
  logic [10:0]    rxbuf_waddr;
  logic [31:0]    rxbuf_wdata;
  logic           rxbuf_wen;
  logic [3:0]     rxbuf_wstrb;
  logic           st_ctxerr;
  logic           st_dcr;
  logic [6:0]     st_devaddr;
  logic           st_drc;
  logic [15:0]    st_dropcnt;
  logic           st_hit;
  logic           st_hot;
  logic           st_idle;
  logic           st_pending;
  logic [22:0]    st_portsc;
  logic           status_ack;
  logic           status_req;
  logic [40:0]    status_word;
  logic           str_done;
  logic           str_done_dma;
  logic           str_done_error;
  logic [7:0]     str_done_len;
  logic           str_error_dma;
  logic [1:0]     str_req_index;
  logic           str_req_ready;
  logic           str_req_valid;
  logic           trb_done;
  logic           trb_done_error;
  logic           trb_done_ring;
  logic [127:0]   trb_wdata;
  logic           trb_wen;
  logic [5:0]     trb_windex;
  logic           trb_wring;
  logic [127:0]   trbc_in_rdata;
  logic           trbc_in_ren;
  logic [5:0]     trbc_in_rindex;
  logic [127:0]   trbc_out_rdata;
  logic           trbc_out_ren;
  logic [5:0]     trbc_out_rindex;
  logic [255:0]   tx_mem_wdata;
  logic           tx_mem_wen;
  logic [8:0]     tx_mem_wrow;
  logic [31:0]    tx_mem_wstrb;
  logic [10:0]    tx_pkt_len;
  logic           tx_pkt_ready;
  logic           tx_pkt_sent;
  logic [2:0]     tx_pkt_slot;
  logic           tx_pkt_valid;
  logic [10:0]    txbuf_raddr;
  logic [31:0]    txbuf_rdata;
  logic           txbuf_ren;
  logic [31:0]    write_data;
  logic [3:0]     write_index;
  logic           write_req;
  logic [3:0]     write_strb;

  // Chains are stitched after placement
  assign scan_out = 8'b0;

  // ==========================================================================
  // Host path
  // ==========================================================================

  host_req_pipe u_req (
    .clk                (clk),
    .rst_n              (rst_n),
    .hc_req_valid       (hc_req_valid),
    .hc_req_write       (hc_req_write),
    .hc_req_addr        (hc_req_addr),
    .hc_req_len         (hc_req_len),
    .hc_req_tag         (hc_req_tag),
    .hc_req_data        (hc_req_data),
    .hc_req_credit      (hc_req_credit),
    .fab_req_valid      (fab_req_valid),
    .fab_req_write      (fab_req_write),
    .fab_req_addr       (fab_req_addr),
    .fab_req_len        (fab_req_len),
    .fab_req_tag        (fab_req_tag),
    .fab_req_data       (fab_req_data),
    .fab_req_credit     (fab_req_credit),
    .fab_req_dbg_credit (fab_req_dbg_credit),
    .dbg_req_valid      (dbg_req_valid),
    .dbg_req_write      (dbg_req_write),
    .dbg_req_addr       (dbg_req_addr),
    .dbg_req_len        (dbg_req_len),
    .dbg_req_tag        (dbg_req_tag),
    .dbg_req_data       (dbg_req_data),
    .dbg_req_take       (dbg_req_take)
  );

  host_cpl_pipe u_cpl (
    .clk                (clk),
    .rst_n              (rst_n),
    .fab_cpl_valid      (fab_cpl_valid),
    .fab_cpl_tag        (fab_cpl_tag),
    .fab_cpl_data       (fab_cpl_data),
    .fab_cpl_last       (fab_cpl_last),
    .fab_cpl_status     (fab_cpl_status),
    .fab_cpl_credit     (fab_cpl_credit),
    .fab_cpl_dbg_credit (fab_cpl_dbg_credit),
    .hc_cpl_valid       (hc_cpl_valid),
    .hc_cpl_tag         (hc_cpl_tag),
    .hc_cpl_data        (hc_cpl_data),
    .hc_cpl_last        (hc_cpl_last),
    .hc_cpl_status      (hc_cpl_status),
    .hc_cpl_credit      (hc_cpl_credit),
    .dbg_cpl_valid      (dbg_cpl_valid),
    .dbg_cpl_index      (dbg_cpl_index),
    .dbg_cpl_data       (dbg_cpl_data),
    .dbg_cpl_last       (dbg_cpl_last),
    .dbg_cpl_status     (dbg_cpl_status)
  );

  // ==========================================================================
  // Ring engine
  // ==========================================================================

  ring_dma #(
    .TAGS            (TAGS)
  ) u_dma (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_read_ready  (cmd_read_ready),
    .cmd_write_ready (cmd_write_ready),
    .cmd_op          (cmd_op),
    .cmd_addr        (cmd_addr),
    .cmd_len         (cmd_len),
    .cmd_offset      (cmd_offset),
    .cmd_ring        (cmd_ring),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_chunk       (rsp_chunk),
    .rsp_last        (rsp_last),
    .rsp_error       (rsp_error),
    .trb_done        (trb_done),
    .trb_done_ring   (trb_done_ring),
    .trb_done_error  (trb_done_error),
    .in_done         (in_done),
    .in_done_slot    (in_done_slot),
    .in_done_error   (in_done_error),
    .str_done_dma    (str_done_dma),
    .str_error_dma   (str_error_dma),
    .out_done        (out_done),
    .evt_done        (evt_done),
    .evt_done_seq    (evt_done_seq),
    .fence_done      (fence_done),
    .dma_idle        (dma_idle),
    .st_dropcnt      (st_dropcnt),
    .dropcnt_clear   (apb_in_reset),
    .dbg_req_valid   (dbg_req_valid),
    .dbg_req_write   (dbg_req_write),
    .dbg_req_addr    (dbg_req_addr),
    .dbg_req_len     (dbg_req_len),
    .dbg_req_tag     (dbg_req_tag),
    .dbg_req_data    (dbg_req_data),
    .dbg_req_take    (dbg_req_take),
    .dbg_cpl_valid   (dbg_cpl_valid),
    .dbg_cpl_index   (dbg_cpl_index),
    .dbg_cpl_data    (dbg_cpl_data),
    .dbg_cpl_last    (dbg_cpl_last),
    .dbg_cpl_status  (dbg_cpl_status),
    .rx_mem_ren      (rx_mem_ren),
    .rx_mem_rrow     (rx_mem_rrow),
    .rx_mem_rdata    (rx_mem_rdata),
    .tx_mem_wen      (tx_mem_wen),
    .tx_mem_wrow     (tx_mem_wrow),
    .tx_mem_wdata    (tx_mem_wdata),
    .tx_mem_wstrb    (tx_mem_wstrb),
    .trb_wen         (trb_wen),
    .trb_wring       (trb_wring),
    .trb_windex      (trb_windex),
    .trb_wdata       (trb_wdata),
    .desc_wen        (desc_wen),
    .desc_wrow       (desc_wrow),
    .desc_wdata      (desc_wdata),
    .desc_wstrb      (desc_wstrb)
  );

  ring_mgr u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_dce         (cfg_dce),
    .cfg_erstba      (cfg_erstba),
    .cfg_erdp        (cfg_erdp),
    .cfg_dccp        (cfg_dccp),
    .cfg_erstsz      (cfg_erstsz),
    .cfg_portsel     (cfg_portsel),
    .doorbell_out    (doorbell_out),
    .doorbell_in     (doorbell_in),
    .st_pending      (st_pending),
    .st_idle         (st_idle),
    .st_ctxerr       (st_ctxerr),
    .engine_running  (engine_running),
    .configured      (configured),
    .port_idle       (port_idle),
    .port_attached   (port_attached),
    .ep_hot          (ep_hot),
    .ep_hit          (ep_hit),
    .halt_out_set    (halt_out_set),
    .halt_in_set     (halt_in_set),
    .rx_pkt_valid    (rx_pkt_valid),
    .rx_pkt_ready    (rx_pkt_ready),
    .rx_pkt_slot     (rx_pkt_slot),
    .rx_pkt_len      (rx_pkt_len),
    .rx_slot_free    (rx_slot_free),
    .tx_pkt_valid    (tx_pkt_valid),
    .tx_pkt_ready    (tx_pkt_ready),
    .tx_pkt_slot     (tx_pkt_slot),
    .tx_pkt_len      (tx_pkt_len),
    .tx_pkt_sent     (tx_pkt_sent),
    .psc_event_req   (psc_event_req),
    .psc_event_ack   (psc_event_ack),
    .str_req_valid   (str_req_valid),
    .str_req_index   (str_req_index),
    .str_req_ready   (str_req_ready),
    .str_done        (str_done),
    .str_done_len    (str_done_len),
    .str_done_error  (str_done_error),
    .trbc_out_ren    (trbc_out_ren),
    .trbc_out_rindex (trbc_out_rindex),
    .trbc_out_rdata  (trbc_out_rdata),
    .trbc_in_ren     (trbc_in_ren),
    .trbc_in_rindex  (trbc_in_rindex),
    .trbc_in_rdata   (trbc_in_rdata),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_read_ready  (cmd_read_ready),
    .cmd_write_ready (cmd_write_ready),
    .cmd_op          (cmd_op),
    .cmd_addr        (cmd_addr),
    .cmd_len         (cmd_len),
    .cmd_offset      (cmd_offset),
    .cmd_ring        (cmd_ring),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_chunk       (rsp_chunk),
    .rsp_last        (rsp_last),
    .rsp_error       (rsp_error),
    .trb_beat        (trb_wen),
    .trb_done        (trb_done),
    .trb_done_ring   (trb_done_ring),
    .trb_done_error  (trb_done_error),
    .in_done         (in_done),
    .in_done_slot    (in_done_slot),
    .in_done_error   (in_done_error),
    .str_done_dma    (str_done_dma),
    .str_error_dma   (str_error_dma),
    .out_done        (out_done),
    .evt_done        (evt_done),
    .evt_done_seq    (evt_done_seq),
    .fence_done      (fence_done),
    .dma_idle        (dma_idle)
  );

  trb_cache u_trbc (
    .clk        (clk),
    .test_en    (scan_en),
    .wen        (trb_wen),
    .wring      (trb_wring),
    .windex     (trb_windex),
    .wdata      (trb_wdata),
    .out_ren    (trbc_out_ren),
    .out_rindex (trbc_out_rindex),
    .out_rdata  (trbc_out_rdata),
    .in_ren     (trbc_in_ren),
    .in_rindex  (trbc_in_rindex),
    .in_rdata   (trbc_in_rdata)
  );

  // ==========================================================================
  // Packet buffers
  // ==========================================================================

  pkt_buf #(
    .RX         (1'b1)
  ) u_rxbuf (
    .clk        (clk),
    .test_en    (scan_en),
    .port_wen   (rxbuf_wen),
    .port_waddr (rxbuf_waddr),
    .port_wdata (rxbuf_wdata),
    .port_wstrb (rxbuf_wstrb),
    .port_ren   (1'b0),
    .port_raddr (11'b0),
    // The RX buffer is read only on its memory side
    /* verilator lint_off PINCONNECTEMPTY */
    .port_rdata (),
    /* verilator lint_on PINCONNECTEMPTY */
    .mem_wen    (1'b0),
    .mem_wrow   (9'b0),
    .mem_wdata  (256'b0),
    .mem_wstrb  (32'b0),
    .mem_ren    (rx_mem_ren),
    .mem_rrow   (rx_mem_rrow),
    .mem_rdata  (rx_mem_rdata)
  );

  pkt_buf #(
    .RX         (1'b0)
  ) u_txbuf (
    .clk        (clk),
    .test_en    (scan_en),
    .port_wen   (1'b0),
    .port_waddr (11'b0),
    .port_wdata (32'b0),
    .port_wstrb (4'b0),
    .port_ren   (txbuf_ren),
    .port_raddr (txbuf_raddr),
    .port_rdata (txbuf_rdata),
    .mem_wen    (tx_mem_wen),
    .mem_wrow   (tx_mem_wrow),
    .mem_wdata  (tx_mem_wdata),
    .mem_wstrb  (tx_mem_wstrb),
    .mem_ren    (1'b0),
    .mem_rrow   (9'b0),
    // The TX buffer is read only on its port side
    /* verilator lint_off PINCONNECTEMPTY */
    .mem_rdata  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==========================================================================
  // Root ports
  // ==========================================================================

  ep_port_mux u_mux (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp0_rx_valid   (rp0_rx_valid),
    .rp0_rx_ready   (rp0_rx_ready),
    .rp0_rx_data    (rp0_rx_data),
    .rp0_rx_keep    (rp0_rx_keep),
    .rp0_rx_last    (rp0_rx_last),
    .rp0_rx_ep      (rp0_rx_ep),
    .rp0_rx_setup   (rp0_rx_setup),
    .rp0_tx_valid   (rp0_tx_valid),
    .rp0_tx_ready   (rp0_tx_ready),
    .rp0_tx_data    (rp0_tx_data),
    .rp0_tx_keep    (rp0_tx_keep),
    .rp0_tx_last    (rp0_tx_last),
    .rp0_tx_ep      (rp0_tx_ep),
    .rp0_tx_stall   (rp0_tx_stall),
    .rp0_connect    (rp0_connect),
    .rp0_bus_reset  (rp0_bus_reset),
    .rp1_rx_valid   (rp1_rx_valid),
    .rp1_rx_ready   (rp1_rx_ready),
    .rp1_rx_data    (rp1_rx_data),
    .rp1_rx_keep    (rp1_rx_keep),
    .rp1_rx_last    (rp1_rx_last),
    .rp1_rx_ep      (rp1_rx_ep),
    .rp1_rx_setup   (rp1_rx_setup),
    .rp1_tx_valid   (rp1_tx_valid),
    .rp1_tx_ready   (rp1_tx_ready),
    .rp1_tx_data    (rp1_tx_data),
    .rp1_tx_keep    (rp1_tx_keep),
    .rp1_tx_last    (rp1_tx_last),
    .rp1_tx_ep      (rp1_tx_ep),
    .rp1_tx_stall   (rp1_tx_stall),
    .rp1_connect    (rp1_connect),
    .rp1_bus_reset  (rp1_bus_reset),
    .rp2_rx_valid   (rp2_rx_valid),
    .rp2_rx_ready   (rp2_rx_ready),
    .rp2_rx_data    (rp2_rx_data),
    .rp2_rx_keep    (rp2_rx_keep),
    .rp2_rx_last    (rp2_rx_last),
    .rp2_rx_ep      (rp2_rx_ep),
    .rp2_rx_setup   (rp2_rx_setup),
    .rp2_tx_valid   (rp2_tx_valid),
    .rp2_tx_ready   (rp2_tx_ready),
    .rp2_tx_data    (rp2_tx_data),
    .rp2_tx_keep    (rp2_tx_keep),
    .rp2_tx_last    (rp2_tx_last),
    .rp2_tx_ep      (rp2_tx_ep),
    .rp2_tx_stall   (rp2_tx_stall),
    .rp2_connect    (rp2_connect),
    .rp2_bus_reset  (rp2_bus_reset),
    .rp3_rx_valid   (rp3_rx_valid),
    .rp3_rx_ready   (rp3_rx_ready),
    .rp3_rx_data    (rp3_rx_data),
    .rp3_rx_keep    (rp3_rx_keep),
    .rp3_rx_last    (rp3_rx_last),
    .rp3_rx_ep      (rp3_rx_ep),
    .rp3_rx_setup   (rp3_rx_setup),
    .rp3_tx_valid   (rp3_tx_valid),
    .rp3_tx_ready   (rp3_tx_ready),
    .rp3_tx_data    (rp3_tx_data),
    .rp3_tx_keep    (rp3_tx_keep),
    .rp3_tx_last    (rp3_tx_last),
    .rp3_tx_ep      (rp3_tx_ep),
    .rp3_tx_stall   (rp3_tx_stall),
    .rp3_connect    (rp3_connect),
    .rp3_bus_reset  (rp3_bus_reset),
    .rxbuf_wen      (rxbuf_wen),
    .rxbuf_waddr    (rxbuf_waddr),
    .rxbuf_wdata    (rxbuf_wdata),
    .rxbuf_wstrb    (rxbuf_wstrb),
    .txbuf_ren      (txbuf_ren),
    .txbuf_raddr    (txbuf_raddr),
    .txbuf_rdata    (txbuf_rdata),
    .desc_wen       (desc_wen),
    .desc_wrow      (desc_wrow),
    .desc_wdata     (desc_wdata),
    .desc_wstrb     (desc_wstrb),
    .cfg_dce        (cfg_dce),
    .cfg_portsel    (cfg_portsel),
    .cfg_ddi1       (cfg_ddi1),
    .cfg_ddi2       (cfg_ddi2),
    .clear_hot      (clear_hot),
    .clear_hit      (clear_hit),
    .clear_drc      (clear_drc),
    .clear_csc      (clear_csc),
    .clear_prc      (clear_prc),
    .clear_plc      (clear_plc),
    .engine_running (engine_running),
    .halt_out_set   (halt_out_set),
    .halt_in_set    (halt_in_set),
    .configured     (configured),
    .port_attached  (port_attached),
    .port_idle      (port_idle),
    .ep_hot         (ep_hot),
    .ep_hit         (ep_hit),
    .rx_pkt_valid   (rx_pkt_valid),
    .rx_pkt_ready   (rx_pkt_ready),
    .rx_pkt_slot    (rx_pkt_slot),
    .rx_pkt_len     (rx_pkt_len),
    .rx_slot_free   (rx_slot_free),
    .tx_pkt_valid   (tx_pkt_valid),
    .tx_pkt_ready   (tx_pkt_ready),
    .tx_pkt_slot    (tx_pkt_slot),
    .tx_pkt_len     (tx_pkt_len),
    .tx_pkt_sent    (tx_pkt_sent),
    .psc_event_req  (psc_event_req),
    .psc_event_ack  (psc_event_ack),
    .str_req_valid  (str_req_valid),
    .str_req_index  (str_req_index),
    .str_req_ready  (str_req_ready),
    .str_done       (str_done),
    .str_done_len   (str_done_len),
    .str_done_error (str_done_error),
    .st_dcr         (st_dcr),
    .st_hot         (st_hot),
    .st_hit         (st_hit),
    .st_drc         (st_drc),
    .st_devaddr     (st_devaddr),
    .st_portsc      (st_portsc)
  );

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .presetn             (presetn_retimed),
    .rst_n_retimed       (rst_n_retimed),
    .apb_in_reset        (apb_in_reset),
    .write_req           (write_req),
    .write_index         (write_index),
    .write_strb          (write_strb),
    .write_data          (write_data),
    .doorbell_out_toggle (doorbell_out_toggle),
    .doorbell_in_toggle  (doorbell_in_toggle),
    .status_req          (status_req),
    .status_word         (status_word),
    .status_ack          (status_ack),
    .cfg_dce             (cfg_dce),
    .cfg_erstsz          (cfg_erstsz),
    .cfg_erstba          (cfg_erstba),
    .cfg_erdp            (cfg_erdp),
    .cfg_dccp            (cfg_dccp),
    .cfg_ddi1            (cfg_ddi1),
    .cfg_ddi2            (cfg_ddi2),
    .cfg_portsel         (cfg_portsel),
    .doorbell_out        (doorbell_out),
    .doorbell_in         (doorbell_in),
    .clear_hot           (clear_hot),
    .clear_hit           (clear_hit),
    .clear_drc           (clear_drc),
    .clear_csc           (clear_csc),
    .clear_prc           (clear_prc),
    .clear_plc           (clear_plc),
    .st_pending          (st_pending),
    .st_idle             (st_idle),
    .st_ctxerr           (st_ctxerr),
    .st_dropcnt          (st_dropcnt),
    .st_dcr              (st_dcr),
    .st_hot              (st_hot),
    .st_hit              (st_hit),
    .st_drc              (st_drc),
    .st_devaddr          (st_devaddr),
    .st_portsc           (st_portsc)
  );

  apb_regs u_regs (
    .pclk                (pclk),
    .presetn             (presetn),
    .rst_n               (rst_n_retimed),
    .presetn_retimed     (presetn_retimed),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .write_req           (write_req),
    .write_index         (write_index),
    .write_strb          (write_strb),
    .write_data          (write_data),
    .doorbell_out_toggle (doorbell_out_toggle),
    .doorbell_in_toggle  (doorbell_in_toggle),
    .status_req          (status_req),
    .status_word         (status_word),
    .status_ack          (status_ack)
  );

endmodule
