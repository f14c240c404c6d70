// ----------------------------------------------------------------------------
// core_regs.sv : engine copy of the registers, clk side
// ----------------------------------------------------------------------------
module core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         presetn,
  output logic         rst_n_retimed,
  output logic         apb_in_reset,

  // register crossing from apb_regs
  input  logic         write_req,
  input  logic [3:0]   write_index,
  input  logic [3:0]   write_strb,
  input  logic [31:0]  write_data,
  input  logic         doorbell_out_toggle,
  input  logic         doorbell_in_toggle,
  output logic         status_req,
  output logic [40:0]  status_word,
  input  logic         status_ack,

  // configuration to the engine
  output logic         cfg_dce,
  output logic [15:0]  cfg_erstsz,
  output logic [59:0]  cfg_erstba,
  output logic [59:0]  cfg_erdp,
  output logic [57:0]  cfg_dccp,
  output logic [31:0]  cfg_ddi1,
  output logic [31:0]  cfg_ddi2,
  output logic [1:0]   cfg_portsel,
  output logic         doorbell_out,
  output logic         doorbell_in,
  output logic         clear_hot,
  output logic         clear_hit,
  output logic         clear_drc,
  output logic         clear_csc,
  output logic         clear_prc,
  output logic         clear_plc,

  // engine status
  input  logic         st_pending,
  input  logic         st_idle,
  input  logic         st_ctxerr,
  input  logic [15:0]  st_dropcnt,
  input  logic         st_dcr,
  input  logic         st_hot,
  input  logic         st_hit,
  input  logic         st_drc,
  input  logic [6:0]   st_devaddr,
  // Reserved bits and the constant bits of PLS and speed do not cross
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0]  st_portsc
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Register indexes of the write channel
  localparam logic [3:0] IDX_ERSTSZ      = 4'd0;
  localparam logic [3:0] IDX_ERSTBA_LOW  = 4'd1;
  localparam logic [3:0] IDX_ERSTBA_HIGH = 4'd2;
  localparam logic [3:0] IDX_ERDP_LOW    = 4'd3;
  localparam logic [3:0] IDX_ERDP_HIGH   = 4'd4;
  localparam logic [3:0] IDX_DCCP_LOW    = 4'd5;
  localparam logic [3:0] IDX_DCCP_HIGH   = 4'd6;
  localparam logic [3:0] IDX_DDI1        = 4'd7;
  localparam logic [3:0] IDX_DDI2        = 4'd8;
  localparam logic [3:0] IDX_PORTSEL     = 4'd9;
  localparam logic [3:0] IDX_DCCTRL      = 4'd10;
  localparam logic [3:0] IDX_PORTSC      = 4'd11;

  // ==========================================================================
  // rst_n launched into pclk
  // ==========================================================================

  // The crossing starts at a register, so rst_n keeps its core budget
  always_ff @(posedge clk) begin
    rst_n_retimed <= rst_n;
  end

  // ==========================================================================
  // presetn seen in clk
  // ==========================================================================

  logic registers_up;
  logic hold;

  sync_2ff u_presetn_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (presetn),
    .sync_out (registers_up)
  );

  assign hold = !registers_up;
  assign apb_in_reset = hold;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic [39:0] write_word;
  logic        write_seen;
  logic [3:0]  echo_q;
  logic        apply;
  logic [3:0]  index;
  logic [31:0] data;
  logic [31:0] mask;

  cdc_receive #(
    .WIDTH (40)
  ) u_write (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .req_toggle (write_req),
    .req_data   ({write_index, write_strb, write_data}),
    .ack_toggle (write_seen),
    .data       (write_word)
  );

  // The echo returns four cycles after the write is taken, so a status word
  // that carries it also carries whatever the write changed downstream
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      echo_q <= 4'd0;
    end else begin
      echo_q <= {echo_q[2:0], write_seen};
    end
  end

  assign apply = write_seen ^ echo_q[0];
  assign index = write_word[39:36];
  assign data  = write_word[31:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mask[8*i +: 8] = {8{write_word[32 + i]}};
    end
  end

  // ==========================================================================
  // Configuration copies, written bytes only
  // ==========================================================================

  logic        dce_q;
  logic [15:0] erstsz_q;
  logic [59:0] erstba_q;
  logic [59:0] erdp_q;
  logic [57:0] dccp_q;
  logic [7:0]  protocol_q;
  logic [15:0] vendor_q;
  logic [31:0] ddi2_q;
  logic [1:0]  portsel_q;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      dce_q      <= 1'b0;
      erstsz_q   <= 16'd0;
      erstba_q   <= 60'd0;
      erdp_q     <= 60'd0;
      dccp_q     <= 58'd0;
      protocol_q <= 8'd0;
      vendor_q   <= 16'd0;
      ddi2_q     <= 32'd0;
      portsel_q  <= 2'd0;
    end else if (apply) begin
      case (index)
        IDX_ERSTSZ:      erstsz_q         <= (erstsz_q & ~mask[15:0]) | (data[15:0] & mask[15:0]);
        IDX_ERSTBA_LOW:  erstba_q[27:0]   <= (erstba_q[27:0] & ~mask[31:4]) | (data[31:4] & mask[31:4]);
        IDX_ERSTBA_HIGH: erstba_q[59:28]  <= (erstba_q[59:28] & ~mask) | (data & mask);
        IDX_ERDP_LOW:    erdp_q[27:0]     <= (erdp_q[27:0] & ~mask[31:4]) | (data[31:4] & mask[31:4]);
        IDX_ERDP_HIGH:   erdp_q[59:28]    <= (erdp_q[59:28] & ~mask) | (data & mask);
        IDX_DCCP_LOW:    dccp_q[25:0]     <= (dccp_q[25:0] & ~mask[31:6]) | (data[31:6] & mask[31:6]);
        IDX_DCCP_HIGH:   dccp_q[57:26]    <= (dccp_q[57:26] & ~mask) | (data & mask);
        IDX_DDI1: begin
          protocol_q <= (protocol_q & ~mask[7:0]) | (data[7:0] & mask[7:0]);
          vendor_q   <= (vendor_q & ~mask[31:16]) | (data[31:16] & mask[31:16]);
        end
        IDX_DDI2:        ddi2_q           <= (ddi2_q & ~mask) | (data & mask);
        IDX_PORTSEL:     portsel_q        <= (portsel_q & ~mask[1:0]) | (data[1:0] & mask[1:0]);
        IDX_DCCTRL:      dce_q            <= (dce_q & ~mask[31]) | (data[31] & mask[31]);
        default: ;
      endcase
    end
  end

  assign cfg_dce     = dce_q;
  assign cfg_erstsz  = erstsz_q;
  assign cfg_erstba  = erstba_q;
  assign cfg_erdp    = erdp_q;
  assign cfg_dccp    = dccp_q;
  assign cfg_ddi1    = {vendor_q, 8'd0, protocol_q};
  assign cfg_ddi2    = ddi2_q;
  assign cfg_portsel = portsel_q;

  // ==========================================================================
  // RW1C pulses
  // ==========================================================================

  logic apply_dcctrl;
  logic apply_portsc;
  logic clear_hot_q;
  logic clear_hit_q;
  logic clear_drc_q;
  logic clear_csc_q;
  logic clear_prc_q;
  logic clear_plc_q;

  assign apply_dcctrl = apply && (index == IDX_DCCTRL);
  assign apply_portsc = apply && (index == IDX_PORTSC);

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      clear_hot_q <= 1'b0;
      clear_hit_q <= 1'b0;
      clear_drc_q <= 1'b0;
      clear_csc_q <= 1'b0;
      clear_prc_q <= 1'b0;
      clear_plc_q <= 1'b0;
    end else begin
      clear_hot_q <= apply_dcctrl & mask[2] & data[2];
      clear_hit_q <= apply_dcctrl & mask[3] & data[3];
      clear_drc_q <= apply_dcctrl & mask[4] & data[4];
      clear_csc_q <= apply_portsc & mask[17] & data[17];
      clear_prc_q <= apply_portsc & mask[21] & data[21];
      clear_plc_q <= apply_portsc & mask[22] & data[22];
    end
  end

  assign clear_hot = clear_hot_q;
  assign clear_hit = clear_hit_q;
  assign clear_drc = clear_drc_q;
  assign clear_csc = clear_csc_q;
  assign clear_prc = clear_prc_q;
  assign clear_plc = clear_plc_q;

  // ==========================================================================
  // Doorbells
  // ==========================================================================

  logic out_sync;
  logic in_sync;
  logic out_seen_q;
  logic in_seen_q;
  logic doorbell_out_q;
  logic doorbell_in_q;

  sync_2ff u_doorbell_out_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (doorbell_out_toggle),
    .sync_out (out_sync)
  );

  sync_2ff u_doorbell_in_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (doorbell_in_toggle),
    .sync_out (in_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      out_seen_q     <= 1'b0;
      in_seen_q      <= 1'b0;
      doorbell_out_q <= 1'b0;
      doorbell_in_q  <= 1'b0;
    end else begin
      out_seen_q     <= out_sync;
      in_seen_q      <= in_sync;
      doorbell_out_q <= out_sync ^ out_seen_q;
      doorbell_in_q  <= in_sync ^ in_seen_q;
    end
  end

  assign doorbell_out = doorbell_out_q;
  assign doorbell_in  = doorbell_in_q;

  // ==========================================================================
  // Status word
  // ==========================================================================

  logic [40:0] status_now;

  // DCPORTSC crosses as CCS, PED, PR, PLS[2:0], speed[2], CSC, PRC, PLC
  assign status_now = {st_portsc[22], st_portsc[21], st_portsc[17], st_portsc[12], st_portsc[7:5],
                       st_portsc[4], st_portsc[1], st_portsc[0],
                       st_devaddr, st_drc, st_hit, st_hot, st_dcr,
                       st_dropcnt, st_ctxerr, st_idle, st_pending, echo_q[3]};

  cdc_send #(
    .WIDTH (41)
  ) u_status (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .send       (status_now != status_word),
    .send_data  (status_now),
    .req_toggle (status_req),
    .req_data   (status_word),
    .ack_toggle (status_ack)
  );

endmodule
