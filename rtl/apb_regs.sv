// ----------------------------------------------------------------------------
// apb_regs.sv : DbC register file on the APB clock
// ----------------------------------------------------------------------------
module apb_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         rst_n,
  output logic         presetn_retimed,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // register crossing to core_regs
  output logic         write_req,
  output logic [3:0]   write_index,
  output logic [3:0]   write_strb,
  output logic [31:0]  write_data,
  output logic         doorbell_out_toggle,
  output logic         doorbell_in_toggle,
  input  logic         status_req,
  input  logic [40:0]  status_word,
  output logic         status_ack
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

  // Word offsets (byte offset / 4)
  localparam logic [9:0] WORD_DCID     = 10'h000;
  localparam logic [9:0] WORD_DCDB     = 10'h001;
  localparam logic [9:0] WORD_ERSTSZ   = 10'h002;
  localparam logic [9:0] WORD_ERSTBA_L = 10'h004;
  localparam logic [9:0] WORD_ERSTBA_H = 10'h005;
  localparam logic [9:0] WORD_ERDP_L   = 10'h006;
  localparam logic [9:0] WORD_ERDP_H   = 10'h007;
  localparam logic [9:0] WORD_DCCTRL   = 10'h008;
  localparam logic [9:0] WORD_DCST     = 10'h009;
  localparam logic [9:0] WORD_PORTSC   = 10'h00A;
  localparam logic [9:0] WORD_DCCP_L   = 10'h00C;
  localparam logic [9:0] WORD_DCCP_H   = 10'h00D;
  localparam logic [9:0] WORD_DDI1     = 10'h00E;
  localparam logic [9:0] WORD_DDI2     = 10'h00F;
  localparam logic [9:0] WORD_PORTSEL  = 10'h010;
  localparam logic [9:0] WORD_INTEN    = 10'h011;
  localparam logic [9:0] WORD_DROPCNT  = 10'h012;
  localparam logic [9:0] WORD_END      = 10'h014;

  // ==========================================================================
  // presetn launched into clk
  // ==========================================================================

  // The crossing starts at a register, so presetn keeps its APB budget
  always_ff @(posedge pclk) begin
    presetn_retimed <= presetn;
  end

  // ==========================================================================
  // rst_n seen in pclk
  // ==========================================================================

  logic engine_up;
  logic engine_up_q;
  logic hold;

  sync_2ff u_rst_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (rst_n),
    .sync_out (engine_up)
  );

  assign hold = !engine_up;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      engine_up_q <= 1'b0;
    end else begin
      engine_up_q <= engine_up;
    end
  end

  // ==========================================================================
  // Status shadow
  // ==========================================================================

  logic [40:0] status_q;
  logic        st_echo;
  logic        st_pending;
  logic        st_idle;
  logic        st_ctxerr;
  logic [15:0] st_dropcnt;
  logic        st_dcr;
  logic        st_hot;
  logic        st_hit;
  logic        st_drc;
  logic [6:0]  st_devaddr;
  logic        st_ccs;
  logic        st_ped;
  logic        st_pr;
  logic [2:0]  st_pls;
  logic        st_speed;
  logic        st_csc;
  logic        st_prc;
  logic        st_plc;

  // Cleared while rst_n is seen low, so engine-owned fields read 0 then
  cdc_receive #(
    .WIDTH (41)
  ) u_status (
    .clk        (pclk),
    .rst_n      (presetn),
    .hold       (hold),
    .req_toggle (status_req),
    .req_data   (status_word),
    .ack_toggle (status_ack),
    .data       (status_q)
  );

  assign st_echo    = status_q[0];
  assign st_pending = status_q[1];
  assign st_idle    = status_q[2];
  assign st_ctxerr  = status_q[3];
  assign st_dropcnt = status_q[19:4];
  assign st_dcr     = status_q[20];
  assign st_hot     = status_q[21];
  assign st_hit     = status_q[22];
  assign st_drc     = status_q[23];
  assign st_devaddr = status_q[30:24];
  assign st_ccs     = status_q[31];
  assign st_ped     = status_q[32];
  assign st_pr      = status_q[33];
  assign st_pls     = status_q[36:34];
  assign st_speed   = status_q[37];
  assign st_csc     = status_q[38];
  assign st_prc     = status_q[39];
  assign st_plc     = status_q[40];

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [9:0]  word;
  logic [31:0] mask;
  logic        setup;
  logic        in_range;
  logic        crossing;
  logic [3:0]  cross_index;
  logic        software_owned;
  logic        portsel_refused;
  logic        sets_dce_or_clears;

  assign word     = apb_paddr[11:2];
  assign setup    = apb_psel && !apb_penable;
  assign in_range = word < WORD_END;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mask[8*i +: 8] = {8{apb_pstrb[i]}};
    end
  end

  always_comb begin
    crossing    = 1'b1;
    cross_index = IDX_ERSTSZ;
    case (word)
      WORD_ERSTSZ:   cross_index = IDX_ERSTSZ;
      WORD_ERSTBA_L: cross_index = IDX_ERSTBA_LOW;
      WORD_ERSTBA_H: cross_index = IDX_ERSTBA_HIGH;
      WORD_ERDP_L:   cross_index = IDX_ERDP_LOW;
      WORD_ERDP_H:   cross_index = IDX_ERDP_HIGH;
      WORD_DCCP_L:   cross_index = IDX_DCCP_LOW;
      WORD_DCCP_H:   cross_index = IDX_DCCP_HIGH;
      WORD_DDI1:     cross_index = IDX_DDI1;
      WORD_DDI2:     cross_index = IDX_DDI2;
      WORD_PORTSEL:  cross_index = IDX_PORTSEL;
      WORD_DCCTRL:   cross_index = IDX_DCCTRL;
      WORD_PORTSC:   cross_index = IDX_PORTSC;
      default:       crossing    = 1'b0;
    endcase
  end

  assign software_owned = crossing && (cross_index <= IDX_PORTSEL);

  // ==========================================================================
  // Software-owned copies
  // ==========================================================================

  logic        dce_q;
  logic        inten_q;
  logic [15:0] erstsz_q;
  logic [59:0] erstba_q;
  logic [59:0] erdp_q;
  logic [57:0] dccp_q;
  logic [7:0]  protocol_q;
  logic [15:0] vendor_q;
  logic [31:0] ddi2_q;
  logic [1:0]  portsel_q;

  assign portsel_refused    = (word == WORD_PORTSEL) && dce_q;
  assign sets_dce_or_clears = ((word == WORD_DCCTRL) && ((apb_pstrb[3] && apb_pwdata[31]) ||
                                                         (apb_pstrb[0] && (apb_pwdata[4:2] != 3'd0)))) ||
                              ((word == WORD_PORTSC) && apb_pstrb[2] &&
                               (apb_pwdata[17] || apb_pwdata[21] || apb_pwdata[22]));

  // A write is refused with PSLVERR out of range, to PORTSEL while DCE is 1,
  // and, while the engine is in reset, when it would set DCE or clear a bit
  logic write_access;
  logic write_error;
  logic write_accepted;
  logic write_waits;

  assign write_access   = setup && apb_pwrite;
  assign write_error    = !in_range || portsel_refused || (hold && sets_dce_or_clears);
  assign write_accepted = write_access && !write_error;
  assign write_waits    = write_accepted && crossing && engine_up;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      erstsz_q   <= 16'd0;
      erstba_q   <= 60'd0;
      erdp_q     <= 60'd0;
      dccp_q     <= 58'd0;
      protocol_q <= 8'd0;
      vendor_q   <= 16'd0;
      ddi2_q     <= 32'd0;
      portsel_q  <= 2'd0;
      inten_q    <= 1'b0;
    end else if (write_accepted) begin
      case (word)
        WORD_ERSTSZ:   erstsz_q        <= (erstsz_q & ~mask[15:0]) | (apb_pwdata[15:0] & mask[15:0]);
        WORD_ERSTBA_L: erstba_q[27:0]  <= (erstba_q[27:0] & ~mask[31:4]) | (apb_pwdata[31:4] & mask[31:4]);
        WORD_ERSTBA_H: erstba_q[59:28] <= (erstba_q[59:28] & ~mask) | (apb_pwdata & mask);
        WORD_ERDP_L:   erdp_q[27:0]    <= (erdp_q[27:0] & ~mask[31:4]) | (apb_pwdata[31:4] & mask[31:4]);
        WORD_ERDP_H:   erdp_q[59:28]   <= (erdp_q[59:28] & ~mask) | (apb_pwdata & mask);
        WORD_DCCP_L:   dccp_q[25:0]    <= (dccp_q[25:0] & ~mask[31:6]) | (apb_pwdata[31:6] & mask[31:6]);
        WORD_DCCP_H:   dccp_q[57:26]   <= (dccp_q[57:26] & ~mask) | (apb_pwdata & mask);
        WORD_DDI1: begin
          protocol_q <= (protocol_q & ~mask[7:0]) | (apb_pwdata[7:0] & mask[7:0]);
          vendor_q   <= (vendor_q & ~mask[31:16]) | (apb_pwdata[31:16] & mask[31:16]);
        end
        WORD_DDI2:     ddi2_q          <= (ddi2_q & ~mask) | (apb_pwdata & mask);
        WORD_PORTSEL:  portsel_q       <= (portsel_q & ~mask[1:0]) | (apb_pwdata[1:0] & mask[1:0]);
        WORD_INTEN:    inten_q         <= (inten_q & ~mask[0]) | (apb_pwdata[0] & mask[0]);
        default: ;
      endcase
    end
  end

  // DCE is cleared while the engine is in reset
  always_ff @(posedge pclk) begin
    if (!presetn || hold) begin
      dce_q <= 1'b0;
    end else if (write_accepted && (word == WORD_DCCTRL) && apb_pstrb[3]) begin
      dce_q <= apb_pwdata[31];
    end
  end

  // ==========================================================================
  // Register values
  // ==========================================================================

  logic [31:0] value_dcctrl;
  logic [31:0] value_dcst;
  logic [31:0] value_portsc;
  logic [7:0]  port_number;

  assign port_number  = dce_q ? {6'd0, portsel_q} + 8'd1 : 8'd0;
  assign value_dcctrl = {dce_q, st_devaddr, 8'h0F, 11'd0, st_drc, st_hit, st_hot, 1'b0, st_dcr};
  assign value_dcst   = {port_number, 21'd0, st_ctxerr, st_idle, st_pending};
  assign value_portsc = {9'd0, st_plc, st_prc, 3'd0, st_csc, 3'd0, 1'b0, st_speed, 2'd0, 1'b0, 1'b0, st_pls,
                         st_pr, 2'd0, st_ped, st_ccs};

  function automatic logic [31:0] software_value(input logic [3:0] index);
    logic [31:0] value;
    case (index)
      IDX_ERSTSZ:      value = {16'd0, erstsz_q};
      IDX_ERSTBA_LOW:  value = {erstba_q[27:0], 4'd0};
      IDX_ERSTBA_HIGH: value = erstba_q[59:28];
      IDX_ERDP_LOW:    value = {erdp_q[27:0], 4'd0};
      IDX_ERDP_HIGH:   value = erdp_q[59:28];
      IDX_DCCP_LOW:    value = {dccp_q[25:0], 6'd0};
      IDX_DCCP_HIGH:   value = dccp_q[57:26];
      IDX_DDI1:        value = {vendor_q, 8'd0, protocol_q};
      IDX_DDI2:        value = ddi2_q;
      default:         value = {30'd0, portsel_q};
    endcase
    return value;
  endfunction

  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_DCID:     read_value = 32'h0000_000A;
      WORD_DCCTRL:   read_value = value_dcctrl;
      WORD_DCST:     read_value = value_dcst;
      WORD_PORTSC:   read_value = value_portsc;
      WORD_INTEN:    read_value = {31'd0, inten_q};
      WORD_DROPCNT:  read_value = {16'd0, st_dropcnt};
      default: begin
        if (software_owned) begin
          read_value = software_value(cross_index);
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        write_req_q;
  logic [3:0]  write_index_q;
  logic [3:0]  write_strb_q;
  logic [31:0] write_data_q;
  logic        busy;
  logic        can_send;
  logic        wait_q;
  logic        sent_q;
  logic        wait_done;
  logic        replay_q;
  logic [3:0]  replay_index_q;
  logic        send_replay;
  logic        send_access;

  // A write is busy until a status word carries its echo
  assign busy        = write_req_q ^ st_echo;
  assign can_send    = engine_up && !busy;
  assign send_replay = replay_q && can_send;
  assign send_access = (write_waits || (wait_q && !sent_q)) && can_send && !replay_q;
  assign wait_done   = wait_q && (hold || (sent_q && !busy));

  always_ff @(posedge pclk) begin
    if (!presetn || hold) begin
      write_req_q <= 1'b0;
    end else if (send_replay || send_access) begin
      write_req_q <= !write_req_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (send_replay) begin
      write_index_q <= replay_index_q;
      write_strb_q  <= 4'hF;
      write_data_q  <= software_value(replay_index_q);
    end else if (send_access) begin
      write_index_q <= cross_index;
      write_strb_q  <= apb_pstrb;
      write_data_q  <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      wait_q <= 1'b0;
      sent_q <= 1'b0;
    end else if (wait_done) begin
      wait_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      if (write_waits) begin
        wait_q <= 1'b1;
      end
      if (send_access) begin
        sent_q <= 1'b1;
      end
    end
  end

  // Every software-owned register is sent again after rst_n alone, and after
  // a write that completed while the engine was in reset
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      replay_q       <= 1'b0;
      replay_index_q <= IDX_ERSTSZ;
    end else if (hold) begin
      replay_index_q <= IDX_ERSTSZ;
      if (engine_up_q || (write_accepted && software_owned)) begin
        replay_q <= 1'b1;
      end
    end else if (send_replay) begin
      replay_index_q <= replay_index_q + 4'd1;
      if (replay_index_q == IDX_PORTSEL) begin
        replay_q <= 1'b0;
      end
    end
  end

  assign write_req   = write_req_q;
  assign write_index = write_index_q;
  assign write_strb  = write_strb_q;
  assign write_data  = write_data_q;

  // ==========================================================================
  // Doorbells
  // ==========================================================================

  logic doorbell_out_q;
  logic doorbell_in_q;
  logic doorbell_write;

  assign doorbell_write = write_accepted && (word == WORD_DCDB) && apb_pstrb[1];

  always_ff @(posedge pclk) begin
    if (!presetn || hold) begin
      doorbell_out_q <= 1'b0;
      doorbell_in_q  <= 1'b0;
    end else if (doorbell_write) begin
      if (apb_pwdata[15:8] == 8'd0) begin
        doorbell_out_q <= !doorbell_out_q;
      end
      if (apb_pwdata[15:8] == 8'd1) begin
        doorbell_in_q <= !doorbell_in_q;
      end
    end
  end

  assign doorbell_out_toggle = doorbell_out_q;
  assign doorbell_in_toggle  = doorbell_in_q;

  // ==========================================================================
  // APB response
  // ==========================================================================

  logic        response_q;
  logic        error_q;
  logic [31:0] prdata_q;
  logic        irq_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      response_q <= 1'b0;
      error_q    <= 1'b0;
      irq_q      <= 1'b0;
    end else begin
      response_q <= setup && !write_waits;
      error_q    <= setup && (!in_range || (apb_pwrite && write_error));
      irq_q      <= inten_q && st_pending;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      prdata_q <= 32'd0;
    end else if (setup && !apb_pwrite) begin
      prdata_q <= in_range ? read_value : 32'd0;
    end
  end

  assign apb_pready  = response_q || wait_done;
  assign apb_pslverr = error_q;
  assign apb_prdata  = prdata_q;
  assign irq         = irq_q;

endmodule
