// ----------------------------------------------------------------------------
// tb_fabric.svh : fabric router and target memory (east)
// ----------------------------------------------------------------------------

// ============================================================================
// Memory
// ============================================================================

byte unsigned memory [longint unsigned];

function automatic byte unsigned memory_read(longint unsigned addr);
  if (memory.exists(addr)) return memory[addr];
  return fill_pattern(addr);
endfunction

function automatic void memory_write(longint unsigned addr, byte unsigned value);
  memory[addr] = value;
endfunction

function automatic void memory_write_bytes(longint unsigned addr, bytes_t values);
  foreach (values[i]) memory[addr + i] = values[i];
endfunction

function automatic void memory_write_128(longint unsigned addr, logic [127:0] value);
  for (int i = 0; i < 16; i++) memory[addr + i] = value[8 * i +: 8];
endfunction

function automatic logic [31:0] memory_read_32(longint unsigned addr);
  logic [31:0] value;
  for (int i = 0; i < 4; i++) value[8 * i +: 8] = memory_read(addr + i);
  return value;
endfunction

// ============================================================================
// Fabric settings and state
// ============================================================================

int     fabric_rtt           = 40;
int     fabric_rtt_jitter    = 24;
int     fabric_host_rtt      = 24;
int     fabric_credit_delay  = 20;
bit     fabric_credit_random = 0;
bit     fabric_hold_credits  = 0;
bit     fabric_hold_events   = 0;
int     fabric_hold_fences   = 0;
int     fabric_hold_tag      = -1;
bit     fabric_hold_in_data  = 0;
bit     fabric_hold_ring [2] = '{0, 0};
int     fabric_link_delay    = 0;
int     fabric_debug_share   = 50;
int     fabric_first_credit  = 0;
int     fabric_first_beat    = 0;
bit     fabric_trace         = 0;

initial fabric_trace = $test$plusargs("trace");

int     debug_req_available  = 0;
int     debug_cpl_credits    = 0;
int     host_cpl_credits     = 0;
longint debug_credit_due[$];
longint host_credit_due[$];

// Debug reads by tag index
bit           read_busy    [64];
longint       read_free_at [64];
logic [63:0]  read_addr    [64];
int           read_len     [64];
int           read_next    [64];
int           read_last    [64];
longint       read_ready   [64];
longint       read_arrival [64];
int           read_status  [64];
bit           read_held    [64];
longint       read_covers  [64];
logic [127:0] read_data    [64][8];
int           reads_open   = 0;
int           reads_open_max = 0;

// Host reads waiting for their completions
class host_read_job;
  logic [7:0] tag;
  int         beats;
  int         next;
  longint     ready;
  int         status;
endclass

host_read_job host_jobs[$];

// Stray debug beats, on given tags or on tags idle when the beat is sent,
// and failing addresses
logic [7:0]      stray_tags[$];
int              stray_idle = 0;
longint unsigned error_low[$];
longint unsigned error_high[$];
int              error_status[$];

function automatic void credit_schedule(ref longint due[$], input longint at);
  int position;
  position = due.size();
  while (position > 0 && due[position - 1] > at) position--;
  due.insert(position, at);
endfunction

function automatic int error_for(logic [63:0] addr, int len);
  foreach (error_low[i]) begin
    if (addr < error_high[i] && addr + len > error_low[i]) return error_status[i];
  end
  return 0;
endfunction

function automatic void fabric_reset();
  debug_req_available = DEBUG_CREDITS;
  debug_cpl_credits   = DEBUG_CREDITS;
  host_cpl_credits    = host_cpl_buffer;
  debug_credit_due.delete();
  host_credit_due.delete();
  host_jobs.delete();
  stray_tags.delete();
  stray_idle = 0;
  foreach (read_busy[t]) begin
    read_busy[t]    = 0;
    read_held[t]    = 0;
    read_free_at[t] = 0;
  end
  reads_open      = 0;
  last_write_edge = 0;
  fence_done_edge = 0;
endfunction

// Reads held back until a run releases them: event-ring reads (all, or the
// next fabric_hold_fences of them), one tag, IN data, or the prefetch of a ring
function automatic bit fabric_holds(logic [63:0] addr, int index);
  if (events_on && event_ring.holds(addr)) begin
    if (fabric_hold_events) return 1;
    if (fabric_hold_fences > 0) begin
      fabric_hold_fences--;
      return 1;
    end
  end
  if (index == fabric_hold_tag) return 1;
  if (fabric_hold_in_data && addr >= IN_BUFFERS && addr < IN_BUFFERS + BUFFER_WINDOW) return 1;
  for (int e = 0; e < 2; e++) begin
    if (fabric_hold_ring[e] && addr >= ring_base[e] && addr < ring_base[e] + 16 * ring_slots[e]) return 1;
  end
  return 0;
endfunction

// A read that covers a Link TRB returns as late as a run asks
function automatic bit fabric_covers_link(logic [63:0] addr, int len);
  for (int e = 0; e < 2; e++) begin
    longint unsigned link;
    link = ring_base[e] + 16 * (ring_slots[e] - 1);
    if (addr <= link && addr + len > link) return 1;
  end
  return 0;
endfunction

function automatic void fabric_release_tag(int tag);
  if (read_busy[tag] && read_held[tag]) begin
    read_held[tag]  = 0;
    read_ready[tag] = 0;
  end
endfunction

// Held reads but one fail, returning one beat each
function automatic void fabric_fail_held(int keep_tag);
  foreach (read_held[t]) begin
    if (t != keep_tag && read_busy[t] && read_held[t]) begin
      read_held[t]   = 0;
      read_ready[t]  = 0;
      read_status[t] = 2;
      read_last[t]   = read_next[t];
    end
  end
endfunction

function automatic void fabric_release_all();
  foreach (read_held[t]) fabric_release_tag(t);
endfunction

// Releases the oldest read held back
function automatic bit fabric_release_held();
  int     oldest;
  longint arrival;
  oldest  = -1;
  arrival = 0;
  foreach (read_held[t]) begin
    if (read_busy[t] && read_held[t] && (oldest < 0 || read_arrival[t] < arrival)) begin
      oldest  = t;
      arrival = read_arrival[t];
    end
  end
  if (oldest < 0) return 0;
  read_held[oldest]  = 0;
  read_ready[oldest] = 0;
  return 1;
endfunction

// Releases the newest read held back
function automatic bit fabric_release_newest();
  int     newest;
  longint arrival;
  newest  = -1;
  arrival = 0;
  foreach (read_held[t]) begin
    if (read_busy[t] && read_held[t] && (newest < 0 || read_arrival[t] > arrival)) begin
      newest  = t;
      arrival = read_arrival[t];
    end
  end
  if (newest < 0) return 0;
  read_held[newest]  = 0;
  read_ready[newest] = 0;
  return 1;
endfunction

// Tag of a held read that covers a byte, or -1
function automatic int fabric_held_covering(longint unsigned addr);
  foreach (read_held[t]) begin
    if (read_busy[t] && read_held[t] && addr >= read_addr[t] && addr < read_addr[t] + read_len[t]) return t;
  end
  return -1;
endfunction

function automatic int fabric_held_count();
  int count;
  count = 0;
  foreach (read_held[t]) if (read_busy[t] && read_held[t]) count++;
  return count;
endfunction

// ============================================================================
// Requests from the engine
// ============================================================================

function automatic void fabric_debug_request(longint now);
  int index;

  if (debug_req_available <= 0)
    fail($sformatf("debug request to %h with no debug request credit left", fab_req_addr));
  debug_req_available--;
  if (!fabric_credit_random) credit_schedule(debug_credit_due, now + fabric_credit_delay);
  else                       credit_schedule(debug_credit_due, now + $urandom_range(fabric_credit_delay, 1));

  // Writes take effect in arrival order
  if (fab_req_write) begin
    bytes_t values;
    check(fab_req_tag == 8'hC0, $sformatf("debug write at %h with tag %h, the engine writes with tag C0", fab_req_addr, fab_req_tag));
    check(fab_req_len >= 1 && fab_req_len <= 16 && int'(fab_req_addr[3:0]) + int'(fab_req_len) <= 16,
          $sformatf("debug write at %h of %0d bytes leaves its 16-byte line", fab_req_addr, fab_req_len));
    for (int i = 0; i < fab_req_len && i < 16; i++) begin
      values.push_back(fab_req_data[8 * ((fab_req_addr[3:0] + i) % 16) +: 8]);
      memory_write(fab_req_addr + i, values[i]);
    end
    bench.software_debug_write(fab_req_addr, values, now);
    return;
  end

  // Reads take their data at arrival
  index = fab_req_tag[5:0];
  check(index < TAGS, $sformatf("debug read tag %h is beyond TAGS", fab_req_tag));
  check(fab_req_len >= 1 && fab_req_len <= 128 && int'(fab_req_addr[6:0]) + int'(fab_req_len) <= 128,
        $sformatf("debug read at %h of %0d bytes leaves its 128-byte line", fab_req_addr, fab_req_len));
  if (read_busy[index] || now <= read_free_at[index]) begin
    fail($sformatf("debug read tag %h issued again while its read of %h is outstanding", fab_req_tag, read_addr[index]));
    return;
  end
  read_busy[index]    = 1;
  read_addr[index]    = fab_req_addr;
  read_len[index]     = (fab_req_len == 0) ? 1 : fab_req_len;
  read_arrival[index] = now;
  read_ready[index]   = now + fabric_rtt + $urandom_range(fabric_rtt_jitter, 0);
  if (fabric_link_delay > 0 && fabric_covers_link(fab_req_addr, read_len[index]))
    read_ready[index] = now + fabric_link_delay;
  read_status[index]  = error_for(fab_req_addr, read_len[index]);
  read_next[index]    = fab_req_addr[6:4];
  read_last[index]    = read_status[index] != 0 ? read_next[index]
                      : int'(fab_req_addr[6:4]) + read_beats(fab_req_addr, read_len[index]) - 1;
  read_held[index]    = fabric_holds(fab_req_addr, index);
  for (int c = 0; c < 8; c++) begin
    for (int i = 0; i < 16; i++) begin
      read_data[index][c][8 * i +: 8] = memory_read({fab_req_addr[63:7], 7'b0} + 16 * c + i);
    end
  end
  reads_open++;
  if (reads_open > reads_open_max) reads_open_max = reads_open;
  read_covers[index] = bench.software_debug_read(fab_req_addr, read_len[index], now);
endfunction

function automatic void fabric_host_request(longint now);
  credit_schedule(host_credit_due, now + $urandom_range(6, 1));
  if (!fab_req_write) begin
    host_read_job job;
    job = new;
    job.tag    = fab_req_tag;
    job.beats  = read_beats(fab_req_addr, fab_req_len);
    job.next   = 0;
    job.ready  = now + fabric_host_rtt + $urandom_range(8, 0);
    job.status = chance(3) ? $urandom_range(2, 1) : 0;
    if (job.status != 0) job.beats = 1;
    host_jobs.push_back(job);
  end
endfunction

// ============================================================================
// Fabric process
// ============================================================================

always @(posedge clk) begin
  longint now;
  now = edge_count + 1;
  if (rst_n !== 1'b1) begin
    fab_req_credit     <= 1'b0;
    fab_req_dbg_credit <= 1'b0;
    fab_cpl_valid      <= 1'b0;
    fab_cpl_tag        <= '0;
    fab_cpl_data       <= '0;
    fab_cpl_last       <= 1'b0;
    fab_cpl_status     <= '0;
    fabric_reset();
  end else begin
    int  ready_tags[$];
    bit  host_ready;
    bit  stray_ready;

    // Credits the engine returns
    if (fab_cpl_credit === 1'b1) host_cpl_credits++;
    if (fab_cpl_dbg_credit === 1'b1) begin
      debug_cpl_credits++;
      check(debug_cpl_credits <= DEBUG_CREDITS,
            $sformatf("engine returned debug completion credits beyond its %0d", DEBUG_CREDITS));
    end

    // Requests
    if (fabric_trace && fab_req_valid === 1'b1 && is_debug_tag(fab_req_tag))
      $display("TRACE %0d debug %s tag %h addr %h len %0d", now, fab_req_write ? "write" : "read",
               fab_req_tag, fab_req_addr, fab_req_len);
    if (fabric_trace && fab_cpl_valid === 1'b1 && is_debug_tag(fab_cpl_tag))
      $display("TRACE %0d debug beat tag %h last %0d status %0d", now, fab_cpl_tag, fab_cpl_last, fab_cpl_status);
    if (fab_req_valid === 1'b1) begin
      if (is_debug_tag(fab_req_tag)) fabric_debug_request(now);
      else                           fabric_host_request(now);
    end

    // The credit pulse now being sampled counts after this edge's request
    if (fab_req_dbg_credit) debug_req_available++;

    // Credit pulses for the next edge
    if (debug_credit_due.size() != 0 && debug_credit_due[0] <= now + 1 && !fabric_hold_credits) begin
      void'(debug_credit_due.pop_front());
      fab_req_dbg_credit <= 1'b1;
    end else begin
      fab_req_dbg_credit <= 1'b0;
    end
    if (fabric_first_credit > 0) begin
      fabric_first_credit--;
      fab_req_credit <= 1'b1;
    end else if (host_credit_due.size() != 0 && host_credit_due[0] <= now + 1) begin
      void'(host_credit_due.pop_front());
      fab_req_credit <= 1'b1;
    end else begin
      fab_req_credit <= 1'b0;
    end

    // Debug beat of a tag never issued, in the first cycle after reset
    if (fabric_first_beat == 2) begin
      fabric_first_beat = 0;
      stray_tags.push_back(8'hFF);
    end

    // Candidates for the next completion slot
    ready_tags.delete();
    foreach (read_busy[t]) begin
      if (read_busy[t] && !read_held[t] && read_ready[t] <= now + 1) ready_tags.push_back(t);
    end
    host_ready  = host_cpl_credits > 0 && host_jobs.size() != 0 && host_jobs[0].ready <= now + 1;
    stray_ready = debug_cpl_credits > 0 && (stray_tags.size() != 0 || stray_idle != 0);
    if (debug_cpl_credits == 0) ready_tags.delete();

    if (fabric_first_beat == 1) begin
      // Host-class beat in the first cycle after reset
      fabric_first_beat = 0;
      fab_cpl_valid  <= 1'b1;
      fab_cpl_tag    <= 8'h3C;
      fab_cpl_data   <= random_128();
      fab_cpl_last   <= 1'b1;
      fab_cpl_status <= 2'd0;
      host_cpl_credits--;
    end else if (stray_ready) begin
      int t;
      if (stray_tags.size() != 0) begin
        t = stray_tags.pop_front();
      end else begin
        do t = $urandom_range(TAGS - 1, 0); while (read_busy[t]);
        stray_idle--;
      end
      fab_cpl_valid  <= 1'b1;
      fab_cpl_tag    <= {2'b11, 6'(t)};
      fab_cpl_data   <= random_128();
      fab_cpl_last   <= 1'b1;
      fab_cpl_status <= 2'd0;
      debug_cpl_credits--;
    end else if (ready_tags.size() != 0 && (!host_ready || chance(fabric_debug_share))) begin
      int t;
      t = ready_tags[$urandom_range(ready_tags.size() - 1, 0)];
      fab_cpl_valid  <= 1'b1;
      fab_cpl_tag    <= {2'b11, 6'(t)};
      fab_cpl_data   <= (read_status[t] != 0) ? random_128() : read_data[t][read_next[t]];
      fab_cpl_last   <= read_next[t] == read_last[t];
      fab_cpl_status <= 2'(read_status[t]);
      debug_cpl_credits--;
      if (read_next[t] == read_last[t]) begin
        read_busy[t]    = 0;
        read_free_at[t] = now + 1;
        reads_open--;
        bench.software_read_done(read_addr[t], read_len[t], read_status[t], now + 1, read_arrival[t], read_covers[t]);
      end else begin
        read_next[t]++;
      end
    end else if (host_ready) begin
      host_read_job job;
      job = host_jobs[0];
      fab_cpl_valid  <= 1'b1;
      fab_cpl_tag    <= job.tag;
      fab_cpl_data   <= random_128();
      fab_cpl_last   <= job.next == job.beats - 1;
      fab_cpl_status <= 2'(job.status);
      host_cpl_credits--;
      job.next++;
      if (job.next == job.beats) void'(host_jobs.pop_front());
    end else begin
      fab_cpl_valid  <= 1'b0;
      fab_cpl_tag    <= $urandom_range(255, 0);
      fab_cpl_data   <= random_128();
      fab_cpl_last   <= 1'b0;
      fab_cpl_status <= 2'd0;
    end
  end
end
