// ----------------------------------------------------------------------------
// tag_table.sv : debug read tags and completion lookup
// ----------------------------------------------------------------------------
module tag_table #(
  parameter int TAGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // allocation of the lowest free tag
  output logic         free_valid,
  output logic [5:0]   free_index,
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_kind,
  input  logic         alloc_ring,
  input  logic [8:0]   alloc_position,
  input  logic [3:0]   alloc_rotation,
  input  logic [3:0]   alloc_first_lane,
  input  logic [3:0]   alloc_last_lane,
  input  logic [3:0]   alloc_command,

  // a read taken by the merge register
  input  logic         issue_valid,
  input  logic [5:0]   issue_index,

  // diverted beats
  input  logic         dbg_cpl_valid,
  input  logic [5:0]   dbg_cpl_index,
  input  logic [127:0] dbg_cpl_data,
  input  logic         dbg_cpl_last,
  input  logic [1:0]   dbg_cpl_status,

  // looked-up beat, one cycle later
  output logic         beat_valid,
  output logic         beat_drop,
  output logic [2:0]   beat_kind,
  output logic         beat_ring,
  output logic [8:0]   beat_position,
  output logic [3:0]   beat_rotation,
  output logic [3:0]   beat_first_lane,
  output logic [3:0]   beat_last_lane,
  output logic [3:0]   beat_command,
  output logic [2:0]   beat_count,
  output logic         beat_final,
  output logic         beat_error,
  output logic [127:0] beat_data,

  output logic         busy_any
);

  localparam int ENTRY_BITS = 29;

  logic [TAGS-1:0]       busy;
  logic [TAGS-1:0]       live;
  logic [ENTRY_BITS-1:0] entry [TAGS];
  logic [2:0]            count [TAGS];

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [TAGS-1:0]       free;
  logic [TAGS-1:0]       free_lowest;
  logic [ENTRY_BITS-1:0] alloc_entry;

  assign free        = ~busy;
  assign free_lowest = free & (-free);

  always_comb begin
    free_index = '0;
    for (int i = 0; i < TAGS; i++) begin
      free_index = free_index | (6'(i) & {6{free_lowest[i]}});
    end
  end

  assign alloc_entry = {alloc_kind, alloc_ring, alloc_position, alloc_rotation,
                        alloc_first_lane, alloc_last_lane, alloc_command};

  // ==========================================================================
  // Arming
  // ==========================================================================

  // A tag is busy from allocation, but its read is outstanding only once the
  // request has crossed the east edge. The first beat the fabric can return
  // for a read taken at edge n is looked up in the cycle after edge n + 4, so
  // the tag goes live at that edge. A beat on a busy tag that is not live yet
  // is a stray and is dropped.
  logic [3:0] arming_valid;
  logic [5:0] arming_index [4];
  logic [TAGS-1:0] arm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arming_valid <= 4'd0;
    end else begin
      arming_valid <= {arming_valid[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    arming_index[0] <= issue_index;
    for (int k = 1; k < 4; k++) begin
      arming_index[k] <= arming_index[k-1];
    end
  end

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      arm[i] = arming_valid[3] & (arming_index[3] == 6'(i));
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [TAGS-1:0]       hit;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic [2:0]            hit_count;
  logic                  hit_live;
  logic                  beat_ends;

  always_comb begin
    hit_entry = '0;
    hit_count = '0;
    for (int i = 0; i < TAGS; i++) begin
      hit[i]    = dbg_cpl_valid & (dbg_cpl_index == 6'(i));
      hit_entry = hit_entry | (entry[i] & {ENTRY_BITS{hit[i]}});
      hit_count = hit_count | (count[i] & {3{hit[i]}});
    end
  end

  assign hit_live  = |(hit & live);
  assign beat_ends = dbg_cpl_last | (dbg_cpl_status != 2'd0);

  // ==========================================================================
  // Table
  // ==========================================================================

  logic [TAGS-1:0] busy_next;

  // An allocated tag is never busy, so a stray beat on it loses to the allocation
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      if (alloc_valid && free_lowest[i]) begin
        busy_next[i] = 1'b1;
      end else if (hit[i] && live[i] && beat_ends) begin
        busy_next[i] = 1'b0;
      end else begin
        busy_next[i] = busy[i];
      end
    end
  end

  // free_valid is the OR of ~busy, registered so the splitter sees no OR tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      live       <= '0;
      free_valid <= 1'b1;
    end else begin
      busy       <= busy_next;
      live       <= (live & busy_next) | arm;
      free_valid <= ~(&busy_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (alloc_valid && free_lowest[i]) begin
        entry[i] <= alloc_entry;
        count[i] <= 3'd0;
      end else if (hit[i] && live[i]) begin
        count[i] <= hit_count + 3'd1;
      end
    end
  end

  assign busy_any = |busy;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_drop  <= 1'b0;
    end else begin
      beat_valid <= hit_live;
      beat_drop  <= dbg_cpl_valid & ~hit_live;
    end
  end

  always_ff @(posedge clk) begin
    {beat_kind, beat_ring, beat_position, beat_rotation,
     beat_first_lane, beat_last_lane, beat_command} <= hit_entry;
    beat_count <= hit_count;
    beat_final <= beat_ends;
    beat_error <= (dbg_cpl_status != 2'd0);
    beat_data  <= dbg_cpl_data;
  end

endmodule
