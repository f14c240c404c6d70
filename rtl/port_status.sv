// ----------------------------------------------------------------------------
// port_status.sv : DCPORTSC fields and Port Status Change requests
// ----------------------------------------------------------------------------
module port_status (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_dce,
  input  logic         engine_running,
  input  logic         connect,
  input  logic         bus_reset,

  // RW1C from software
  input  logic         clear_csc,
  input  logic         clear_prc,
  input  logic         clear_plc,

  // Port Status Change events, one request held per event
  output logic         psc_event_req,
  input  logic         psc_event_ack,

  output logic         ccs,
  output logic         ped,
  output logic         pr,
  output logic [22:0]  portsc
);

  logic       ccs_q;
  logic       ped_q;
  logic       pr_q;
  logic       csc_q;
  logic       prc_q;
  logic       plc_q;
  logic [2:0] events_q;
  logic       request_q;

  logic       ccs_next;
  logic       pr_next;
  logic       ped_next;
  logic       reset_end;
  logic       csc_set;
  logic       prc_set;
  logic       plc_set;
  logic       new_event;
  logic [2:0] events_next;

  // ==========================================================================
  // Link state
  // ==========================================================================

  // The port is attached once the enable has read its contexts
  assign ccs_next  = cfg_dce && engine_running && connect;
  assign pr_next   = ccs_next && bus_reset;
  assign reset_end = pr_q && !bus_reset && ccs_next;
  assign ped_next  = ccs_next && (ped_q || reset_end);

  // PLS follows CCS and PED, so it changes exactly when one of them does
  assign csc_set = engine_running && (ccs_next != ccs_q);
  assign prc_set = engine_running && reset_end;
  assign plc_set = engine_running && ((ccs_next != ccs_q) || (ped_next != ped_q));

  // ==========================================================================
  // Change bits and event count
  // ==========================================================================

  // A set in the cycle of a software clear wins and counts as a new event
  assign new_event = (csc_set && (!csc_q || clear_csc)) ||
                     (prc_set && (!prc_q || clear_prc)) ||
                     (plc_set && (!plc_q || clear_plc));

  always_comb begin
    events_next = events_q;
    if (!engine_running) begin
      events_next = 3'd0;
    end else if (new_event && !psc_event_ack && (events_q != 3'd7)) begin
      events_next = events_q + 3'd1;
    end else if (!new_event && psc_event_ack) begin
      events_next = events_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ccs_q     <= 1'b0;
      ped_q     <= 1'b0;
      pr_q      <= 1'b0;
      csc_q     <= 1'b0;
      prc_q     <= 1'b0;
      plc_q     <= 1'b0;
      events_q  <= 3'd0;
      request_q <= 1'b0;
    end else begin
      ccs_q     <= ccs_next;
      ped_q     <= ped_next;
      pr_q      <= pr_next;
      csc_q     <= cfg_dce && ((csc_q && !clear_csc) || csc_set);
      prc_q     <= cfg_dce && ((prc_q && !clear_prc) || prc_set);
      plc_q     <= cfg_dce && ((plc_q && !clear_plc) || plc_set);
      events_q  <= events_next;
      request_q <= events_next != 3'd0;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [3:0] pls;
  logic [3:0] speed;

  always_comb begin
    if (!cfg_dce) begin
      pls = 4'd0;
    end else if (!ccs_q) begin
      pls = 4'd5;
    end else if (!ped_q) begin
      pls = 4'd7;
    end else begin
      pls = 4'd0;
    end
  end

  assign speed = ccs_q ? 4'd4 : 4'd0;

  assign portsc = {plc_q, prc_q, 3'd0, csc_q, 3'd0, speed, 1'b0, pls, pr_q, 2'd0, ped_q, ccs_q};

  assign psc_event_req = request_q;
  assign ccs           = ccs_q;
  assign ped           = ped_q;
  assign pr            = pr_q;

endmodule
