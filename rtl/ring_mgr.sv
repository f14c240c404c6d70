// ----------------------------------------------------------------------------
// ring_mgr.sv : ring manager, enable sequence and command issue
// ----------------------------------------------------------------------------
module ring_mgr (
  input  logic         clk,
  input  logic         rst_n,

  // configuration from core_regs
  input  logic         cfg_dce,
  input  logic [59:0]  cfg_erstba,
  // DCERDP lies in the segment, so its low bits give the position
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [59:0]  cfg_erdp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [57:0]  cfg_dccp,
  input  logic [15:0]  cfg_erstsz,
  input  logic [1:0]   cfg_portsel,
  input  logic         doorbell_out,
  input  logic         doorbell_in,

  // status to core_regs
  output logic         st_pending,
  output logic         st_idle,
  output logic         st_ctxerr,

  // endpoint state
  output logic         engine_running,
  input  logic         configured,
  input  logic         port_idle,
  input  logic         port_attached,
  input  logic         ep_hot,
  input  logic         ep_hit,
  output logic         halt_out_set,
  output logic         halt_in_set,

  // OUT packets
  input  logic         rx_pkt_valid,
  output logic         rx_pkt_ready,
  input  logic [2:0]   rx_pkt_slot,
  input  logic [10:0]  rx_pkt_len,
  output logic         rx_slot_free,

  // IN packets
  output logic         tx_pkt_valid,
  input  logic         tx_pkt_ready,
  output logic [2:0]   tx_pkt_slot,
  output logic [10:0]  tx_pkt_len,
  input  logic         tx_pkt_sent,

  // port status change events
  input  logic         psc_event_req,
  output logic         psc_event_ack,

  // string descriptors
  input  logic         str_req_valid,
  input  logic [1:0]   str_req_index,
  output logic         str_req_ready,
  output logic         str_done,
  output logic [7:0]   str_done_len,
  output logic         str_done_error,

  // TRB cache read ports
  output logic         trbc_out_ren,
  output logic [5:0]   trbc_out_rindex,
  input  logic [127:0] trbc_out_rdata,
  output logic         trbc_in_ren,
  output logic [5:0]   trbc_in_rindex,
  input  logic [127:0] trbc_in_rdata,

  // commands to ring_dma
  output logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic         cmd_read_ready,
  input  logic         cmd_write_ready,
  output logic [2:0]   cmd_op,
  output logic [63:0]  cmd_addr,
  output logic [10:0]  cmd_len,
  output logic [12:0]  cmd_offset,
  output logic         cmd_ring,
  output logic [5:0]   cmd_index,
  output logic [127:0] cmd_data,

  // answers from ring_dma
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  // Bit 2 only tells which half of the line the 64-byte info context sits in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   rsp_chunk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rsp_last,
  input  logic         rsp_error,
  input  logic         trb_beat,
  input  logic         trb_done,
  input  logic         trb_done_ring,
  input  logic         trb_done_error,
  input  logic         in_done,
  input  logic [2:0]   in_done_slot,
  input  logic         in_done_error,
  input  logic         str_done_dma,
  input  logic         str_error_dma,
  input  logic         out_done,
  input  logic         evt_done,
  input  logic [4:0]   evt_done_seq,
  input  logic         fence_done,
  input  logic         dma_idle
);

  localparam logic [2:0] OP_READ_REG  = 3'd0;
  localparam logic [2:0] OP_READ_TRB  = 3'd1;
  localparam logic [2:0] OP_READ_IN   = 3'd2;
  localparam logic [2:0] OP_READ_STR  = 3'd3;
  localparam logic [2:0] OP_WRITE_OUT = 3'd4;
  localparam logic [2:0] OP_WRITE_EVT = 3'd5;
  localparam logic [2:0] OP_FENCE     = 3'd6;

  typedef enum logic [3:0] {
    ENGINE_OFF,
    ENGINE_READ_INFO,
    ENGINE_READ_OUT,
    ENGINE_READ_IN,
    ENGINE_READ_ERST,
    ENGINE_RUN,
    ENGINE_STOP,
    ENGINE_FENCE,
    ENGINE_ERROR
  } engine_state_t;

  typedef enum logic [1:0] {
    STRING_IDLE,
    STRING_ISSUE,
    STRING_WAIT
  } string_state_t;

  // ----------------------------------------------------------------------------
  // Unit wiring
  // ----------------------------------------------------------------------------
  logic         running;
  logic         start;

  logic         out_walker_load;
  logic         in_walker_load;
  logic         event_load;

  logic         out_fetch_req;
  logic [59:0]  out_fetch_pointer;
  logic [3:0]   out_fetch_count;
  logic [5:0]   out_fetch_slot;
  logic         in_fetch_req;
  logic [59:0]  in_fetch_pointer;
  logic [3:0]   in_fetch_count;
  logic [5:0]   in_fetch_slot;

  logic         out_trb_valid;
  logic [63:0]  out_trb_buffer;
  logic [16:0]  out_trb_length;
  logic         out_trb_isp;
  logic         out_trb_chain;
  logic         out_trb_ioc;
  logic         out_trb_normal;
  logic [59:0]  out_trb_pointer;
  logic         out_trb_take;

  logic         in_trb_valid;
  logic [63:0]  in_trb_buffer;
  logic [16:0]  in_trb_length;
  logic         in_trb_chain;
  logic         in_trb_ioc;
  logic         in_trb_normal;
  logic [59:0]  in_trb_pointer;
  logic         in_trb_take;

  logic         out_write_req;
  logic [63:0]  out_write_addr;
  logic [10:0]  out_write_len;
  logic [12:0]  out_write_offset;
  logic         out_work_open;
  logic         out_event_valid;
  logic [59:0]  out_event_pointer;
  logic [16:0]  out_event_residual;
  logic [3:0]   out_event_code;
  logic         out_event_take;

  logic         in_read_req;
  logic [63:0]  in_read_addr;
  logic [10:0]  in_read_len;
  logic [12:0]  in_read_offset;
  logic         in_event_valid;
  logic [59:0]  in_event_pointer;
  logic [3:0]   in_event_code;
  logic         in_event_take;

  logic         event_req;
  logic [59:0]  event_write_pointer;
  logic [59:0]  event_pointer;
  logic [16:0]  event_residual;
  logic [3:0]   event_code;
  logic         event_port_change;
  logic         event_endpoint;
  logic         event_cycle;
  logic [4:0]   event_seq;

  logic         grant_control;
  logic         grant_event;
  logic         grant_string;
  logic         grant_out_fetch;
  logic         grant_in_fetch;
  logic         grant_out_write;
  logic         grant_in_read;

  // ----------------------------------------------------------------------------
  // Engine sequence
  // ----------------------------------------------------------------------------
  engine_state_t engine_state;
  logic          control_issued;
  logic          unfenced;
  logic [59:0]   fence_line;
  logic [1:0]    holdoff;
  logic          idle_now;
  logic          reading;
  logic          beat;
  logic          beat_ok;

  logic [57:0]   context_pointer;
  logic [63:0]   string_address [4];
  logic [7:0]    string_length  [4];

  assign running  = engine_state == ENGINE_RUN;
  assign reading  = (engine_state == ENGINE_READ_INFO) || (engine_state == ENGINE_READ_OUT) ||
                    (engine_state == ENGINE_READ_IN) || (engine_state == ENGINE_READ_ERST);
  assign beat     = reading && control_issued && rsp_valid;
  assign beat_ok  = beat && !rsp_error;

  // ring_dma may show a taken command as idle for a cycle or two
  assign idle_now = dma_idle && port_idle && !unfenced && !cmd_valid && (holdoff == 2'd0);

  assign out_walker_load = beat_ok && (engine_state == ENGINE_READ_OUT);
  assign in_walker_load  = beat_ok && (engine_state == ENGINE_READ_IN);
  assign event_load      = beat_ok && (engine_state == ENGINE_READ_ERST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state   <= ENGINE_OFF;
      control_issued <= 1'b0;
      start          <= 1'b0;
      st_ctxerr      <= 1'b0;
      st_idle        <= 1'b0;
    end else begin
      start   <= 1'b0;
      st_idle <= idle_now && ((engine_state == ENGINE_OFF) || (engine_state == ENGINE_RUN) ||
                              (engine_state == ENGINE_ERROR));

      if (grant_control) begin
        control_issued <= 1'b1;
      end

      case (engine_state)
        // An empty segment table leaves no event ring to write
        ENGINE_OFF: begin
          if (cfg_dce && idle_now && (cfg_erstsz == 16'd0)) begin
            engine_state   <= ENGINE_ERROR;
            st_ctxerr      <= 1'b1;
          end else if (cfg_dce && idle_now) begin
            engine_state   <= ENGINE_READ_INFO;
            control_issued <= 1'b0;
            start          <= 1'b1;
            st_ctxerr      <= 1'b0;
          end
        end

        ENGINE_READ_INFO,
        ENGINE_READ_OUT,
        ENGINE_READ_IN,
        ENGINE_READ_ERST: begin
          if (!cfg_dce) begin
            engine_state <= ENGINE_STOP;
          end else if (beat && rsp_error) begin
            engine_state <= ENGINE_ERROR;
            st_ctxerr    <= 1'b1;
          end else if (beat && rsp_last) begin
            engine_state   <= engine_state_t'(engine_state + 4'd1);
            control_issued <= 1'b0;
          end
        end

        ENGINE_RUN: begin
          if (!cfg_dce) begin
            engine_state <= ENGINE_STOP;
          end
        end

        // Started commands drain, then the last written line is fenced
        ENGINE_STOP: begin
          if (!cmd_valid && !out_work_open) begin
            engine_state   <= unfenced ? ENGINE_FENCE : ENGINE_OFF;
            control_issued <= 1'b0;
          end
        end

        ENGINE_FENCE: begin
          if (control_issued && fence_done) begin
            engine_state <= ENGINE_OFF;
          end
        end

        ENGINE_ERROR: begin
          if (!cfg_dce) begin
            engine_state <= ENGINE_OFF;
          end
        end

        default: begin
          engine_state <= ENGINE_OFF;
        end
      endcase
    end
  end

  assign engine_running = running;

  // The endpoint contexts sit 64 and 128 bytes above the info context
  always_ff @(posedge clk) begin
    if ((engine_state == ENGINE_OFF) && cfg_dce && idle_now) begin
      context_pointer <= cfg_dccp;
    end else if (beat_ok && rsp_last && ((engine_state == ENGINE_READ_INFO) || (engine_state == ENGINE_READ_OUT))) begin
      context_pointer <= context_pointer + 58'd1;
    end
  end

  // info context
  always_ff @(posedge clk) begin
    if (beat_ok && (engine_state == ENGINE_READ_INFO)) begin
      case (rsp_chunk[1:0])
        2'd0: begin
          string_address[0] <= rsp_data[63:0];
          string_address[1] <= rsp_data[127:64];
        end
        2'd1: begin
          string_address[2] <= rsp_data[63:0];
          string_address[3] <= rsp_data[127:64];
        end
        2'd2: begin
          string_length[0] <= rsp_data[7:0];
          string_length[1] <= rsp_data[15:8];
          string_length[2] <= rsp_data[23:16];
          string_length[3] <= rsp_data[31:24];
        end
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Writes and fences
  // ----------------------------------------------------------------------------
  logic        out_write_taken;
  logic        out_write_moved;
  logic [59:0] out_last_line;

  // The OUT buffer address has moved past the write two cycles after its grant
  assign out_last_line = 60'((out_write_addr - 64'd1) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfenced <= 1'b0;
      holdoff  <= 2'd0;
    end else begin
      // An event issued once every OUT write was taken fences them all
      if (grant_out_write) begin
        unfenced <= 1'b1;
      end else if ((grant_event && !out_work_open) || ((engine_state == ENGINE_FENCE) && fence_done)) begin
        unfenced <= 1'b0;
      end

      if (cmd_valid && cmd_ready) begin
        holdoff <= 2'd3;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_taken <= 1'b0;
      out_write_moved <= 1'b0;
    end else begin
      out_write_taken <= grant_out_write;
      out_write_moved <= out_write_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (out_write_moved) begin
      fence_line <= out_last_line;
    end
  end

  // ----------------------------------------------------------------------------
  // String descriptors
  // ----------------------------------------------------------------------------
  string_state_t string_state;
  logic [1:0]    string_index;
  logic          string_accept;
  logic          string_empty;
  logic          string_req;

  assign string_accept = str_req_valid && str_req_ready;
  assign string_empty  = string_length[str_req_index] == 8'd0;
  assign string_req    = running && (string_state == STRING_ISSUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      string_state   <= STRING_IDLE;
      str_req_ready  <= 1'b0;
      str_done       <= 1'b0;
      str_done_error <= 1'b0;
    end else begin
      str_done       <= 1'b0;
      str_done_error <= 1'b0;
      str_req_ready  <= (string_state == STRING_IDLE) && !string_accept;

      case (string_state)
        // Without contexts the request fails, and an empty string needs no read
        STRING_IDLE: begin
          if (string_accept) begin
            if (!running || string_empty) begin
              str_done       <= 1'b1;
              str_done_error <= !running;
            end else begin
              string_state <= STRING_ISSUE;
            end
          end
        end

        STRING_ISSUE: begin
          if (grant_string) begin
            string_state <= STRING_WAIT;
          end else if (!running) begin
            string_state   <= STRING_IDLE;
            str_done       <= 1'b1;
            str_done_error <= 1'b1;
          end
        end

        STRING_WAIT: begin
          if (str_done_dma) begin
            string_state   <= STRING_IDLE;
            str_done       <= 1'b1;
            str_done_error <= str_error_dma;
          end
        end

        default: begin
          string_state <= STRING_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (string_accept) begin
      string_index <= str_req_index;
      str_done_len <= running ? string_length[str_req_index] : 8'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Command arbiter
  // ----------------------------------------------------------------------------
  logic        control_req;
  logic        control_write;
  logic        read_ready_q;
  logic        write_ready_q;
  logic        taken_q;
  logic        read_free;
  logic        write_free;
  logic        read_any;
  logic        write_any;
  logic        read_go;
  logic        write_go;
  logic [2:0]  control_op;
  logic [63:0] control_addr;
  logic [10:0] control_len;

  assign control_req   = !control_issued && (reading || (engine_state == ENGINE_FENCE));
  assign control_write = engine_state == ENGINE_FENCE;

  always_comb begin
    control_op   = OP_READ_REG;
    control_addr = {context_pointer, 6'h00};
    control_len  = 11'd64;
    case (engine_state)
      ENGINE_READ_OUT,
      ENGINE_READ_IN: begin
        control_addr = {context_pointer, 6'h08};
        control_len  = 11'd8;
      end
      ENGINE_READ_ERST: begin
        control_addr = {cfg_erstba, 4'h0};
        control_len  = 11'd16;
      end
      ENGINE_FENCE: begin
        control_op   = OP_FENCE;
        control_addr = {fence_line, 4'h0};
        control_len  = 11'd16;
      end
      default: begin
      end
    endcase
  end

  // A command is offered only to a lane that can take it, so a read never
  // waits behind a write or the reverse. The lane bits are registered here
  // and show an accept two cycles later, so nothing is granted while a
  // command is offered nor in the cycle after it was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready_q  <= 1'b0;
      write_ready_q <= 1'b0;
      taken_q       <= 1'b0;
    end else begin
      read_ready_q  <= cmd_read_ready;
      write_ready_q <= cmd_write_ready;
      taken_q       <= cmd_ready;
    end
  end

  assign read_free       = !cmd_valid && !taken_q && read_ready_q && !control_req;
  assign write_free      = !cmd_valid && !taken_q && write_ready_q && !control_req;
  assign grant_control   = !cmd_valid && !taken_q && control_req && (control_write ? write_ready_q : read_ready_q);

  // Reads go first where both lanes could take a command; a read command
  // holds its lane for longer than the next grant takes
  assign read_any  = string_req || out_fetch_req || in_fetch_req || in_read_req;
  assign write_any = event_req || out_write_req;
  assign read_go   = read_free && read_any;
  assign write_go  = write_free && write_any && !read_go;

  // read lane
  assign grant_string    = read_go && string_req;
  assign grant_out_fetch = read_go && !string_req && out_fetch_req;
  assign grant_in_fetch  = read_go && !string_req && !out_fetch_req && in_fetch_req;
  assign grant_in_read   = read_go && !string_req && !out_fetch_req && !in_fetch_req;

  // write lane
  assign grant_event     = write_go && event_req;
  assign grant_out_write = write_go && !event_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end else if (!cmd_valid) begin
      cmd_valid <= grant_control || read_go || write_go;
    end
  end

  // The grants are exclusive, so the fields are an AND-OR of the sources.
  // They follow while no command is offered and hold while one is.
  logic [2:0]  next_op;
  logic [63:0] next_addr;
  logic [10:0] next_len;

  assign next_op   = ({3{grant_control}}   & control_op) |
                     ({3{grant_event}}     & OP_WRITE_EVT) |
                     ({3{grant_string}}    & OP_READ_STR) |
                     ({3{grant_out_fetch || grant_in_fetch}} & OP_READ_TRB) |
                     ({3{grant_out_write}} & OP_WRITE_OUT) |
                     ({3{grant_in_read}}   & OP_READ_IN);

  assign next_addr = ({64{grant_control}}   & control_addr) |
                     ({64{grant_event}}     & {event_write_pointer, 4'h0}) |
                     ({64{grant_string}}    & string_address[string_index]) |
                     ({64{grant_out_fetch}} & {out_fetch_pointer, 4'h0}) |
                     ({64{grant_in_fetch}}  & {in_fetch_pointer, 4'h0}) |
                     ({64{grant_out_write}} & out_write_addr) |
                     ({64{grant_in_read}}   & in_read_addr);

  assign next_len  = ({11{grant_control}}   & control_len) |
                     ({11{grant_event}}     & 11'd16) |
                     ({11{grant_string}}    & {3'd0, string_length[string_index]}) |
                     ({11{grant_out_fetch}} & {3'd0, out_fetch_count, 4'h0}) |
                     ({11{grant_in_fetch}}  & {3'd0, in_fetch_count, 4'h0}) |
                     ({11{grant_out_write}} & out_write_len) |
                     ({11{grant_in_read}}   & in_read_len);

  always_ff @(posedge clk) begin
    if (!cmd_valid) begin
      cmd_op     <= next_op;
      cmd_addr   <= next_addr;
      cmd_len    <= next_len;
      cmd_ring   <= grant_in_fetch;
      cmd_index  <= grant_event ? {1'b0, event_seq} : grant_in_fetch ? in_fetch_slot : out_fetch_slot;
      cmd_offset <= grant_in_read ? in_read_offset : out_write_offset;
    end
  end

  // event TRB fields, the constant ones are wired
  logic [59:0] command_event_pointer;
  logic [16:0] command_event_residual;
  logic [3:0]  command_event_code;
  logic        command_event_cycle;
  logic        command_event_port_change;
  logic        command_event_endpoint;

  always_ff @(posedge clk) begin
    if (!cmd_valid) begin
      command_event_pointer     <= event_pointer;
      command_event_residual    <= event_residual;
      command_event_code        <= event_code;
      command_event_cycle       <= event_cycle;
      command_event_port_change <= event_port_change;
      command_event_endpoint    <= event_endpoint;
    end
  end

  assign cmd_data = {11'd0,
                     4'd0, command_event_endpoint,
                     4'b1000, command_event_port_change, 1'b0,
                     9'd0, command_event_cycle,
                     4'd0, command_event_code,
                     7'd0, command_event_residual,
                     command_event_pointer, 4'd0};

  // ----------------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------------
  ring_walker u_out_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (out_walker_load),
    .load_pointer  (rsp_data[127:68]),
    .load_cycle    (rsp_data[64]),
    .running       (running),
    .doorbell      (doorbell_out && cfg_dce),
    .fetch_req     (out_fetch_req),
    .fetch_pointer (out_fetch_pointer),
    .fetch_count   (out_fetch_count),
    .fetch_slot    (out_fetch_slot),
    .fetch_grant   (grant_out_fetch),
    .fetch_done    (trb_done && !trb_done_ring),
    .fetch_error   (trb_done_error),
    .beat_valid    (trb_beat && !trb_done_ring),
    .beat_cycle    (rsp_data[96]),
    .beat_type     (rsp_data[111:106]),
    .beat_pointer  (rsp_data[63:4]),
    .beat_toggle   (rsp_data[97]),
    .cache_ren     (trbc_out_ren),
    .cache_rindex  (trbc_out_rindex),
    .cache_rdata   (trbc_out_rdata),
    .trb_valid     (out_trb_valid),
    .trb_buffer    (out_trb_buffer),
    .trb_length    (out_trb_length),
    .trb_isp       (out_trb_isp),
    .trb_chain     (out_trb_chain),
    .trb_ioc       (out_trb_ioc),
    .trb_normal    (out_trb_normal),
    .trb_pointer   (out_trb_pointer),
    .trb_take      (out_trb_take)
  );

  ring_walker u_in_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (in_walker_load),
    .load_pointer  (rsp_data[127:68]),
    .load_cycle    (rsp_data[64]),
    .running       (running),
    .doorbell      (doorbell_in && cfg_dce),
    .fetch_req     (in_fetch_req),
    .fetch_pointer (in_fetch_pointer),
    .fetch_count   (in_fetch_count),
    .fetch_slot    (in_fetch_slot),
    .fetch_grant   (grant_in_fetch),
    .fetch_done    (trb_done && trb_done_ring),
    .fetch_error   (trb_done_error),
    .beat_valid    (trb_beat && trb_done_ring),
    .beat_cycle    (rsp_data[96]),
    .beat_type     (rsp_data[111:106]),
    .beat_pointer  (rsp_data[63:4]),
    .beat_toggle   (rsp_data[97]),
    .cache_ren     (trbc_in_ren),
    .cache_rindex  (trbc_in_rindex),
    .cache_rdata   (trbc_in_rdata),
    .trb_valid     (in_trb_valid),
    .trb_buffer    (in_trb_buffer),
    .trb_length    (in_trb_length),
    // ISP has no use on IN TDs, since the engine forms the packets
    /* verilator lint_off PINCONNECTEMPTY */
    .trb_isp       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .trb_chain     (in_trb_chain),
    .trb_ioc       (in_trb_ioc),
    .trb_normal    (in_trb_normal),
    .trb_pointer   (in_trb_pointer),
    .trb_take      (in_trb_take)
  );

  out_transfer u_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .running        (running),
    .configured     (configured),
    .port_attached  (port_attached),
    .ep_hot         (ep_hot),
    .halt_out_set   (halt_out_set),
    .work_open      (out_work_open),
    .trb_valid      (out_trb_valid),
    .trb_buffer     (out_trb_buffer),
    .trb_length     (out_trb_length),
    .trb_isp        (out_trb_isp),
    .trb_chain      (out_trb_chain),
    .trb_ioc        (out_trb_ioc),
    .trb_normal     (out_trb_normal),
    .trb_pointer    (out_trb_pointer),
    .trb_take       (out_trb_take),
    .rx_pkt_valid   (rx_pkt_valid),
    .rx_pkt_ready   (rx_pkt_ready),
    .rx_pkt_slot    (rx_pkt_slot),
    .rx_pkt_len     (rx_pkt_len),
    .rx_slot_free   (rx_slot_free),
    .write_req      (out_write_req),
    .write_addr     (out_write_addr),
    .write_len      (out_write_len),
    .write_offset   (out_write_offset),
    .write_grant    (grant_out_write),
    .out_done       (out_done),
    .event_valid    (out_event_valid),
    .event_pointer  (out_event_pointer),
    .event_residual (out_event_residual),
    .event_code     (out_event_code),
    .event_take     (out_event_take)
  );

  in_transfer u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .running       (running),
    .configured    (configured),
    .port_attached (port_attached),
    .ep_hit        (ep_hit),
    .halt_in_set   (halt_in_set),
    .trb_valid     (in_trb_valid),
    .trb_buffer    (in_trb_buffer),
    .trb_length    (in_trb_length),
    .trb_chain     (in_trb_chain),
    .trb_ioc       (in_trb_ioc),
    .trb_normal    (in_trb_normal),
    .trb_pointer   (in_trb_pointer),
    .trb_take      (in_trb_take),
    .read_req      (in_read_req),
    .read_addr     (in_read_addr),
    .read_len      (in_read_len),
    .read_offset   (in_read_offset),
    .read_grant    (grant_in_read),
    .in_done       (in_done),
    .in_done_slot  (in_done_slot),
    .in_done_error (in_done_error),
    .tx_pkt_valid  (tx_pkt_valid),
    .tx_pkt_ready  (tx_pkt_ready),
    .tx_pkt_slot   (tx_pkt_slot),
    .tx_pkt_len    (tx_pkt_len),
    .tx_pkt_sent   (tx_pkt_sent),
    .event_valid   (in_event_valid),
    .event_pointer (in_event_pointer),
    .event_code    (in_event_code),
    .event_take    (in_event_take)
  );

  event_writer u_events (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (event_load),
    .load_base         (rsp_data[63:6]),
    .load_size         (rsp_data[76:64]),
    .running           (running),
    .enabled           (cfg_dce),
    .dequeue_low       (cfg_erdp[12:0]),
    .psc_event_req     (psc_event_req),
    .psc_event_ack     (psc_event_ack),
    .port_number       ({1'b0, cfg_portsel} + 3'd1),
    .out_valid         (out_event_valid),
    .out_pointer       (out_event_pointer),
    .out_residual      (out_event_residual),
    .out_code          (out_event_code),
    .out_take          (out_event_take),
    .in_valid          (in_event_valid),
    .in_pointer        (in_event_pointer),
    .in_code           (in_event_code),
    .in_take           (in_event_take),
    .write_req         (event_req),
    .write_pointer     (event_write_pointer),
    .event_pointer     (event_pointer),
    .event_residual    (event_residual),
    .event_code        (event_code),
    .event_port_change (event_port_change),
    .event_endpoint    (event_endpoint),
    .event_cycle       (event_cycle),
    .event_seq         (event_seq),
    .write_grant       (grant_event),
    .evt_done          (evt_done),
    .evt_done_seq      (evt_done_seq),
    .st_pending        (st_pending)
  );

endmodule
