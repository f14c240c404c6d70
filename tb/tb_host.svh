// ----------------------------------------------------------------------------
// tb_host.svh : host controller and host path scoreboard
// ----------------------------------------------------------------------------

// ============================================================================
// Host controller (west)
// ============================================================================

localparam int            HOST_REQ_CREDITS = 16;
localparam longint unsigned HOST_REGION    = 64'h0000_7F00_0000_0000;

bit     host_enable          = 0;
int     host_rate            = 30;
int     host_read_percent    = 50;
int     host_read_max_len    = 128;
int     host_cpl_buffer      = 8;
int     host_drain_percent   = 100;
int     host_req_credits     = 0;
int     host_cpl_fill        = 0;
int     host_cpl_capacity    = 0;
int     host_reads_open      = 0;
bit     host_tag_busy[192];
bit     host_stray_allowed   = 0;
int     host_grants_wanted   = 0;
bit     host_first_request   = 0;
bit     host_alternate       = 0;
int     host_tag_low         = 8'h00;
longint host_requests_sent   = 0;

function automatic logic [127:0] random_128();
  return {$urandom, $urandom, $urandom, $urandom};
endfunction

always @(posedge clk) begin
  if (!rst_n) begin
    hc_req_valid      <= 1'b0;
    hc_req_write      <= 1'b0;
    hc_req_addr       <= '0;
    hc_req_len        <= '0;
    hc_req_tag        <= '0;
    hc_req_data       <= '0;
    hc_cpl_credit     <= 1'b0;
    host_req_credits   = HOST_REQ_CREDITS;
    host_cpl_fill      = 0;
    host_cpl_capacity  = host_cpl_buffer;
    host_reads_open    = 0;
    foreach (host_tag_busy[t]) host_tag_busy[t] = 0;
  end else begin
    bit credit;

    // Credits and completions that arrive
    if (hc_req_credit === 1'b1) host_req_credits++;
    if (hc_cpl_valid === 1'b1) begin
      if (host_cpl_fill >= host_cpl_capacity)
        fail($sformatf("host completion buffer overrun: %0d beats held, room for %0d", host_cpl_fill, host_cpl_capacity));
      host_cpl_fill++;
      if (hc_cpl_tag >= 8'hC0) begin
        fail($sformatf("debug tag %h reached the host controller", hc_cpl_tag));
      end else if (hc_cpl_last === 1'b1) begin
        if (host_tag_busy[hc_cpl_tag]) begin
          host_tag_busy[hc_cpl_tag] = 0;
          host_reads_open--;
        end else if (!host_stray_allowed) begin
          fail($sformatf("host completion for tag %h, which is not outstanding", hc_cpl_tag));
        end
      end
    end

    // Drain the completion buffer, or grant more room
    credit = 0;
    if (host_cpl_fill > 0 && chance(host_drain_percent)) begin
      host_cpl_fill--;
      credit = 1;
    end else if (host_grants_wanted > 0) begin
      host_grants_wanted--;
      host_cpl_capacity++;
      credit = 1;
    end
    hc_cpl_credit <= credit;

    // Next request; in alternate mode one in every other cycle
    if ((host_enable && host_req_credits > 0 && (host_alternate ? !hc_req_valid : chance(host_rate)))
        || host_first_request) begin
      logic [63:0] addr;
      int          length;
      int          tag;
      bit          read;
      host_first_request = 0;
      addr = HOST_REGION | {$urandom, $urandom} & 64'h0000_00FF_FFFF_FFFF;
      read = chance(host_read_percent) && host_reads_open < (192 - host_tag_low) * 2 / 3;
      if (read) begin
        int room;
        room   = 128 - addr[6:0];
        length = $urandom_range((room < host_read_max_len) ? room : host_read_max_len, 1);
        do tag = $urandom_range(8'hBF, host_tag_low); while (host_tag_busy[tag]);
        host_tag_busy[tag] = 1;
        host_reads_open++;
      end else begin
        length = $urandom_range(16 - addr[3:0], 1);
        tag    = $urandom_range(8'hBF, host_tag_low);
      end
      hc_req_valid <= 1'b1;
      hc_req_write <= !read;
      hc_req_addr  <= addr;
      hc_req_len   <= 8'(length);
      hc_req_tag   <= 8'(tag);
      hc_req_data  <= random_128();
      host_req_credits--;
      host_requests_sent++;
    end else begin
      hc_req_valid <= 1'b0;
      hc_req_data  <= random_128();
    end
  end
end

// ============================================================================
// Host path scoreboard
// ============================================================================

host_path_model host_path = new;
bit             core_reset_seen   = 0;
bit             core_reset_prev   = 0;
longint         debug_requests    = 0;
longint         debug_read_count  = 0;
longint         debug_write_count = 0;

function automatic void host_path_quiet();
  check(fab_req_valid === 1'b0 && hc_cpl_valid === 1'b0 && hc_req_credit === 1'b0
        && fab_cpl_credit === 1'b0 && fab_cpl_dbg_credit === 1'b0,
        $sformatf("host path outputs not 0 during rst_n: fab_req_valid %b hc_cpl_valid %b hc_req_credit %b fab_cpl_credit %b fab_cpl_dbg_credit %b",
                  fab_req_valid, hc_cpl_valid, hc_req_credit, fab_cpl_credit, fab_cpl_dbg_credit));
endfunction

function automatic void host_path_outputs(longint now);
  string message;
  if (fab_req_valid === 1'b1) begin
    if (is_debug_tag(fab_req_tag)) begin
      message = host_path.take_debug(now);
      if (message != "") fail(message);
      debug_requests++;
      if (fab_req_write) debug_write_count++;
      else               debug_read_count++;
    end else begin
      message = host_path.take_request(now, req_beat_t'{fab_req_write, fab_req_addr, fab_req_len, fab_req_tag, fab_req_data});
      if (message != "") fail(message);
    end
  end else if (fab_req_valid !== 1'b0) begin
    fail("fab_req_valid is unknown");
  end
  if (hc_cpl_valid === 1'b1) begin
    message = host_path.take_completion(now, cpl_beat_t'{hc_cpl_tag, hc_cpl_data, hc_cpl_last, hc_cpl_status});
    if (message != "") fail(message);
  end else if (hc_cpl_valid !== 1'b0) begin
    fail("hc_cpl_valid is unknown");
  end
  if (hc_req_credit === 1'b1) begin
    message = host_path.take_credit(0, now);
    if (message != "") fail(message);
  end else if (hc_req_credit !== 1'b0) begin
    fail("hc_req_credit is unknown");
  end
  if (fab_cpl_credit === 1'b1) begin
    message = host_path.take_credit(1, now);
    if (message != "") fail(message);
  end else if (fab_cpl_credit !== 1'b0) begin
    fail("fab_cpl_credit is unknown");
  end
endfunction

function automatic void host_path_inputs(longint now);
  if (hc_req_valid) host_path.push_request(now, req_beat_t'{hc_req_write, hc_req_addr, hc_req_len, hc_req_tag, hc_req_data});
  if (fab_cpl_valid && !is_debug_tag(fab_cpl_tag))
    host_path.push_completion(now, cpl_beat_t'{fab_cpl_tag, fab_cpl_data, fab_cpl_last, fab_cpl_status});
  if (fab_req_credit) host_path.push_credit(0, now);
  if (hc_cpl_credit)  host_path.push_credit(1, now);
endfunction

// Outputs seen at the edge that first samples rst_n low still come from
// before the reset; from the next edge on they must be 0.
always @(posedge clk) begin
  longint now;
  string  message;
  now = edge_count + 1;
  if (rst_n !== 1'b1) begin
    if (core_reset_prev && core_reset_seen) host_path_outputs(now);
    else if (core_reset_seen)               host_path_quiet();
    host_path.flush();
    core_reset_seen = 1;
  end else if (core_reset_seen) begin
    if (!core_reset_prev) host_path_quiet();
    else                  host_path_outputs(now);
    host_path_inputs(now);
    message = host_path.overdue(now);
    if (message != "") fail(message);
  end
  core_reset_prev = (rst_n === 1'b1);
end
