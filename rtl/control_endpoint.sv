// ----------------------------------------------------------------------------
// control_endpoint.sv : endpoint 0 standard requests and device state
// ----------------------------------------------------------------------------
module control_endpoint (
  input  logic         clk,
  input  logic         rst_n,

  // configuration and port state
  input  logic         cfg_dce,
  // The reserved byte of DCDDI1 is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_ddi1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cfg_ddi2,
  input  logic         engine_running,
  input  logic         attached,
  input  logic         port_abort,
  input  logic         bus_reset,

  // received endpoint 0 beats
  input  logic         beat_valid,
  input  logic         beat_setup,
  input  logic         beat_last,
  input  logic [31:0]  beat_data,

  // halt set by the ring manager, RW1C from software
  input  logic         halt_out_set,
  input  logic         halt_in_set,
  input  logic         clear_hot,
  input  logic         clear_hit,
  input  logic         clear_drc,

  // string descriptor fetch
  output logic         str_req_valid,
  output logic [1:0]   str_req_index,
  input  logic         str_req_ready,
  input  logic         str_done,
  input  logic [7:0]   str_done_len,
  input  logic         str_done_error,
  input  logic [31:0]  store_word,

  // response to the transmitter
  output logic         response_valid,
  output logic [7:0]   response_len,
  output logic         response_stall,
  input  logic         response_start,
  input  logic [3:0]   word_index,
  output logic [31:0]  response_word,

  // device state
  output logic         dcr,
  output logic         drc,
  output logic         hot,
  output logic         hit,
  output logic [6:0]   devaddr
);

  typedef enum logic [2:0] {
    CTL_IDLE,
    CTL_DECODE,
    CTL_STRING,
    CTL_STRING_WAIT,
    CTL_RESPOND
  } control_state_t;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_DEVICE,
    KIND_CONFIG,
    KIND_STRING,
    KIND_CONFIG_VALUE,
    KIND_STATUS
  } response_kind_t;

  // ==========================================================================
  // SETUP packet
  // ==========================================================================

  logic [63:0] setup_q;
  logic        second_q;
  logic        setup_new_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q    <= 1'b0;
      setup_new_q <= 1'b0;
    end else begin
      setup_new_q <= beat_valid && beat_setup && beat_last;
      if (port_abort) begin
        second_q <= 1'b0;
      end else if (beat_valid) begin
        second_q <= !beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_setup) begin
      if (second_q) begin
        setup_q[63:32] <= beat_data;
      end else begin
        setup_q[31:0] <= beat_data;
      end
    end
  end

  logic [7:0]  request_type;
  logic [7:0]  request;
  logic [15:0] value;
  logic [15:0] index;
  logic [15:0] length;

  assign request_type = setup_q[7:0];
  assign request      = setup_q[15:8];
  assign value        = setup_q[31:16];
  assign index        = setup_q[47:32];
  assign length       = setup_q[63:48];

  // ==========================================================================
  // Request decode
  // ==========================================================================

  logic device_in;
  logic device_out;
  logic endpoint_in;
  logic endpoint_out;
  logic halt_target;
  logic status_target;
  logic get_descriptor;
  logic desc_device;
  logic desc_config;
  logic desc_string;
  logic set_address;
  logic set_config;
  logic get_config;
  logic get_status;
  logic halt_feature;

  assign device_in     = request_type == 8'h80;
  assign device_out    = request_type == 8'h00;
  assign endpoint_in   = request_type == 8'h82;
  assign endpoint_out  = request_type == 8'h02;
  assign halt_target   = (index == 16'h0001) || (index == 16'h0081);
  assign status_target = (index[15:8] == 8'd0) && (index[6:1] == 6'd0);

  assign get_descriptor = device_in && (request == 8'd6);
  assign desc_device    = get_descriptor && (value[15:8] == 8'd1);
  assign desc_config    = get_descriptor && (value == 16'h0200);
  assign desc_string    = get_descriptor && (value[15:8] == 8'd3) && (value[7:2] == 6'd0);
  assign set_address    = device_out && (request == 8'd5);
  assign set_config     = device_out && (request == 8'd9) && (value[7:1] == 7'd0);
  assign get_config     = device_in && (request == 8'd8);
  assign get_status     = (device_in || (endpoint_in && status_target)) && (request == 8'd0);
  assign halt_feature   = endpoint_out && ((request == 8'd1) || (request == 8'd3)) && (value == 16'd0) &&
                          halt_target;

  // ==========================================================================
  // Control transfer
  // ==========================================================================

  control_state_t state_q;
  response_kind_t kind_q;
  logic [7:0]     response_len_q;
  logic           stall_q;
  logic           str_valid_q;
  logic           str_busy_q;
  logic [1:0]     str_index_q;
  logic           decoding;
  logic [7:0]     source_len;
  logic [7:0]     truncated_len;

  assign decoding = state_q == CTL_DECODE;

  // A data stage never exceeds wLength
  always_comb begin
    if (state_q == CTL_STRING_WAIT) begin
      source_len = str_done_len;
    end else if (desc_device) begin
      source_len = 8'd18;
    end else if (desc_config) begin
      source_len = 8'd44;
    end else if (get_config) begin
      source_len = 8'd1;
    end else if (get_status) begin
      source_len = 8'd2;
    end else begin
      source_len = 8'd0;
    end
    if ((length[15:8] != 8'd0) || (length[7:0] >= source_len)) begin
      truncated_len = source_len;
    end else begin
      truncated_len = length[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || port_abort || !attached) begin
      state_q <= CTL_IDLE;
    end else if (setup_new_q) begin
      state_q <= CTL_DECODE;
    end else begin
      case (state_q)
        CTL_DECODE: begin
          if (desc_string) begin
            state_q <= CTL_STRING;
          end else begin
            state_q <= CTL_RESPOND;
          end
        end
        CTL_STRING: begin
          if (!str_valid_q && !str_busy_q) begin
            state_q <= CTL_STRING_WAIT;
          end
        end
        CTL_STRING_WAIT: begin
          if (str_done) begin
            state_q <= CTL_RESPOND;
          end
        end
        CTL_RESPOND: begin
          if (response_start) begin
            state_q <= CTL_IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decoding) begin
      response_len_q <= truncated_len;
      stall_q        <= !(desc_device || desc_config || get_config || get_status || set_address ||
                          set_config || halt_feature);
      if (desc_device) begin
        kind_q <= KIND_DEVICE;
      end else if (desc_config) begin
        kind_q <= KIND_CONFIG;
      end else if (get_config) begin
        kind_q <= KIND_CONFIG_VALUE;
      end else if (get_status) begin
        kind_q <= KIND_STATUS;
      end else begin
        kind_q <= KIND_NONE;
      end
    end else if ((state_q == CTL_STRING_WAIT) && str_done) begin
      response_len_q <= str_done_error ? 8'd0 : truncated_len;
      stall_q        <= str_done_error;
      kind_q         <= KIND_STRING;
    end
  end

  // The string channel keeps its request until taken, and one fetch at a
  // time is outstanding, so a str_done always belongs to the last request
  always_ff @(posedge clk) begin
    if (!rst_n || !engine_running) begin
      str_valid_q <= 1'b0;
      str_busy_q  <= 1'b0;
    end else begin
      if ((state_q == CTL_STRING) && !str_valid_q && !str_busy_q && !setup_new_q && !port_abort && attached) begin
        str_valid_q <= 1'b1;
      end else if (str_req_ready) begin
        str_valid_q <= 1'b0;
      end
      if (str_valid_q && str_req_ready) begin
        str_busy_q <= 1'b1;
      end else if (str_done) begin
        str_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoding) begin
      str_index_q <= value[1:0];
    end
  end

  assign str_req_valid  = str_valid_q;
  assign str_req_index  = str_index_q;
  assign response_valid = state_q == CTL_RESPOND;
  assign response_len   = response_len_q;
  assign response_stall = stall_q;

  // ==========================================================================
  // Device state
  // ==========================================================================

  logic       dcr_q;
  logic       drc_q;
  logic       hot_q;
  logic       hit_q;
  logic [6:0] devaddr_q;
  logic       host_set;
  logic       host_clear;
  logic       keep_state;

  assign host_set   = decoding && halt_feature && (request == 8'd3);
  assign host_clear = decoding && halt_feature && (request == 8'd1);
  assign keep_state = cfg_dce && !bus_reset;

  // A halt set by the ring manager wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dcr_q     <= 1'b0;
      drc_q     <= 1'b0;
      hot_q     <= 1'b0;
      hit_q     <= 1'b0;
      devaddr_q <= 7'd0;
    end else begin
      dcr_q <= keep_state && ((decoding && set_config) ? value[0] : dcr_q);
      drc_q <= cfg_dce && ((drc_q && !clear_drc) || (decoding && set_config));
      hot_q <= keep_state && ((hot_q && !clear_hot && !(host_clear && !index[7])) || halt_out_set ||
                              (host_set && !index[7]));
      hit_q <= keep_state && ((hit_q && !clear_hit && !(host_clear && index[7])) || halt_in_set ||
                              (host_set && index[7]));
      if (!keep_state) begin
        devaddr_q <= 7'd0;
      end else if (decoding && set_address) begin
        devaddr_q <= value[6:0];
      end
    end
  end

  assign dcr     = dcr_q;
  assign drc     = drc_q;
  assign hot     = hot_q;
  assign hit     = hit_q;
  assign devaddr = devaddr_q;

  // ==========================================================================
  // Response data, one word per beat
  // ==========================================================================

  logic [15:0] status_value;

  always_comb begin
    if (request_type == 8'h80) begin
      status_value = 16'h0001;
    end else if (index[0]) begin
      status_value = {15'd0, index[7] ? hit_q : hot_q};
    end else begin
      status_value = 16'd0;
    end
  end

  always_comb begin
    response_word = 32'd0;
    case (kind_q)
      KIND_DEVICE: begin
        case (word_index[2:0])
          3'd0:    response_word = 32'h0320_0112;
          3'd1:    response_word = {8'h09, cfg_ddi1[7:0], 8'h02, 8'hDC};
          3'd2:    response_word = {cfg_ddi2[15:0], cfg_ddi1[31:16]};
          3'd3:    response_word = {8'h02, 8'h01, cfg_ddi2[31:16]};
          3'd4:    response_word = 32'h0000_0103;
          default: response_word = 32'd0;
        endcase
      end
      KIND_CONFIG: begin
        case (word_index[3:0])
          4'd0:    response_word = 32'h002C_0209;
          4'd1:    response_word = 32'hC000_0101;
          4'd2:    response_word = 32'h0004_0900;
          4'd3:    response_word = 32'h02DC_0200;
          4'd4:    response_word = {16'h0507, 8'h00, cfg_ddi1[7:0]};
          4'd5:    response_word = 32'h0400_0201;
          4'd6:    response_word = 32'h0F30_0600;
          4'd7:    response_word = 32'h0700_0000;
          4'd8:    response_word = 32'h0002_8105;
          4'd9:    response_word = 32'h3006_0004;
          4'd10:   response_word = 32'h0000_000F;
          default: response_word = 32'd0;
        endcase
      end
      KIND_STRING:       response_word = store_word;
      KIND_CONFIG_VALUE: response_word = {31'd0, dcr_q};
      KIND_STATUS:       response_word = {16'd0, status_value};
      default:           response_word = 32'd0;
    endcase
  end

endmodule
