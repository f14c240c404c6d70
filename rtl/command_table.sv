// ----------------------------------------------------------------------------
// command_table.sv : open READ_IN and READ_STR commands
// ----------------------------------------------------------------------------
module command_table (
  input  logic       clk,
  input  logic       rst_n,

  // open a command in the lowest free entry
  output logic       free_valid,
  output logic [3:0] free_index,
  input  logic       open_valid,
  input  logic       open_string,
  input  logic [2:0] open_slot,

  // one more read issued, every read issued, one read finished
  input  logic       issue_valid,
  input  logic [3:0] issue_index,
  input  logic       close_valid,
  input  logic [3:0] close_index,
  input  logic       retire_valid,
  input  logic [3:0] retire_index,
  input  logic       retire_error,

  // completed commands, one a cycle
  output logic       in_done,
  output logic [2:0] in_done_slot,
  output logic       str_done,
  output logic       done_error,

  output logic       empty
);

  localparam int COMMANDS = 16;

  logic [COMMANDS-1:0] busy;
  logic [COMMANDS-1:0] closed;
  logic [COMMANDS-1:0] failed;
  logic [COMMANDS-1:0] string_read;
  logic [2:0]          slot        [COMMANDS];
  logic [3:0]          outstanding [COMMANDS];

  // ==========================================================================
  // Free entry
  // ==========================================================================

  logic [COMMANDS-1:0] free;
  logic [COMMANDS-1:0] free_lowest;

  assign free        = ~busy;
  assign free_lowest = free & (-free);
  assign free_valid  = |free;
  assign empty       = &free;

  always_comb begin
    free_index = '0;
    for (int i = 0; i < COMMANDS; i++) begin
      free_index = free_index | (4'(i) & {4{free_lowest[i]}});
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic [COMMANDS-1:0] ready;
  logic [COMMANDS-1:0] ready_lowest;
  logic [2:0]          ready_slot;

  always_comb begin
    ready_slot = '0;
    for (int i = 0; i < COMMANDS; i++) begin
      ready[i]   = busy[i] & closed[i] & (outstanding[i] == 4'd0);
    end
    ready_lowest = ready & (-ready);
    for (int i = 0; i < COMMANDS; i++) begin
      ready_slot = ready_slot | (slot[i] & {3{ready_lowest[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_done  <= 1'b0;
      str_done <= 1'b0;
    end else begin
      in_done  <= |(ready_lowest & ~string_read);
      str_done <= |(ready_lowest & string_read);
    end
  end

  always_ff @(posedge clk) begin
    in_done_slot <= ready_slot;
    done_error   <= |(ready_lowest & failed);
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [COMMANDS-1:0] issue_hit;
  logic [COMMANDS-1:0] retire_hit;

  always_comb begin
    for (int i = 0; i < COMMANDS; i++) begin
      issue_hit[i]  = issue_valid & (issue_index == 4'(i));
      retire_hit[i] = retire_valid & (retire_index == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < COMMANDS; i++) begin
        if (open_valid && free_lowest[i]) begin
          busy[i] <= 1'b1;
        end else if (ready_lowest[i]) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (open_valid && free_lowest[i]) begin
        closed[i]      <= 1'b0;
        failed[i]      <= 1'b0;
        string_read[i] <= open_string;
        slot[i]        <= open_slot;
        outstanding[i] <= 4'd0;
      end else begin
        if (close_valid && close_index == 4'(i)) begin
          closed[i] <= 1'b1;
        end
        if (retire_hit[i] && retire_error) begin
          failed[i] <= 1'b1;
        end
        outstanding[i] <= outstanding[i] + {3'b000, issue_hit[i]} - {3'b000, retire_hit[i]};
      end
    end
  end

endmodule
