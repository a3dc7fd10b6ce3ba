// Deferral buffer and insertion queue

module ra_defer_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       flush,

  input  logic       ir_valid,
  input  logic [9:0] ir_row,
  input  logic [9:0] ir_col,
  input  logic [4:0] ir_io,

  output logic       lookup_valid,
  output logic       lookup_promoted,
  output logic [5:0] lookup_index,
  output logic [9:0] lookup_row,
  output logic [9:0] lookup_col,
  output logic [4:0] lookup_io,
  output logic       lookup_repeat,
  output logic       lookup_defer_hit,
  output logic       row_candidate_valid,
  output logic [5:0] row_candidate_index,
  output logic       col_candidate_valid,
  output logic [5:0] col_candidate_index,

  input  logic       commit_lonely,
  input  logic [9:0] commit_row,
  input  logic [9:0] commit_col,
  input  logic [4:0] commit_io,
  input  logic       commit_promote,
  input  logic       commit_row_candidate_valid,
  input  logic [5:0] commit_row_candidate_index,
  input  logic       commit_col_candidate_valid,
  input  logic [5:0] commit_col_candidate_index,
  input  logic       commit_free,
  input  logic [5:0] commit_free_index,

  output logic [3:0] queue_count,
  output logic [3:0] queue_count_next,
  output logic [6:0] entry_count,

  input  logic [5:0] scan_index,
  output logic       scan_valid,
  output logic [9:0] scan_row,
  output logic [9:0] scan_col
);

  localparam int ENTRIES = 64;
  localparam int GROUP_SIZE = 8;
  localparam int QUEUE_DEPTH = 8;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_pending;
  logic [9:0]         entry_row [ENTRIES];
  logic [9:0]         entry_col [ENTRIES];
  logic [4:0]         entry_io [ENTRIES];

  logic [5:0]         queue_index [QUEUE_DEPTH];
  logic [9:0]         queue_row [QUEUE_DEPTH];
  logic [9:0]         queue_col [QUEUE_DEPTH];
  logic [4:0]         queue_io [QUEUE_DEPTH];

  logic               pop;
  logic               row_ready;
  logic               col_ready;
  logic               row_push;
  logic               col_push;
  logic [3:0]         queue_count_pushed;
  logic [3:0]         push_slot;
  logic               push_load;
  logic [5:0]         first_push_index;
  logic [9:0]         first_push_row;
  logic [9:0]         first_push_col;
  logic [4:0]         first_push_io;
  logic [9:0]         row_candidate_row;
  logic [9:0]         row_candidate_col;
  logic [4:0]         row_candidate_io;
  logic [9:0]         col_candidate_row;
  logic [9:0]         col_candidate_col;
  logic [4:0]         col_candidate_io;

  logic [ENTRIES-1:0] row_hit;
  logic [ENTRIES-1:0] col_hit;
  logic [ENTRIES-1:0] row_candidates;
  logic [ENTRIES-1:0] col_candidates;

  logic [ENTRIES/GROUP_SIZE-1:0] group_full;
  logic [ENTRIES-1:0]            free_select;

  // Select the lookup source, arrivals first
  // Place 0 of the queue is always its head. The comparators then see registers through one 2:1 mux and no pointer.
  assign pop = !ir_valid && (queue_count != 4'd0);
  assign lookup_valid = ir_valid || pop;
  assign lookup_promoted = pop;
  assign lookup_index = queue_index[0];
  assign lookup_row = ir_valid ? ir_row : queue_row[0];
  assign lookup_col = ir_valid ? ir_col : queue_col[0];
  assign lookup_io = ir_valid ? ir_io : queue_io[0];

  // Search every valid entry by row and column
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_hit[e] = entry_valid[e] && (entry_row[e] == lookup_row);
      col_hit[e] = entry_valid[e] && (entry_col[e] == lookup_col);
    end
  end

  assign lookup_repeat = |(row_hit & col_hit);
  assign lookup_defer_hit = |(row_hit | col_hit);
  assign row_candidates = row_hit & ~entry_pending;
  assign col_candidates = col_hit & ~entry_pending;
  assign row_candidate_valid = |row_candidates;
  assign col_candidate_valid = |col_candidates;

  // Encode candidates, at most one of each kind
  always_comb begin
    row_candidate_index = '0;
    col_candidate_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (row_candidates[e]) begin
        row_candidate_index = row_candidate_index | 6'(e);
      end
      if (col_candidates[e]) begin
        col_candidate_index = col_candidate_index | 6'(e);
      end
    end
  end

  // Find the lowest free entry
  // The search runs over groups of eight, because a plain priority loop maps to a chain 64 gates long.
  always_comb begin
    for (int g = 0; g < ENTRIES / GROUP_SIZE; g++) begin
      group_full[g] = &entry_valid[g * GROUP_SIZE +: GROUP_SIZE];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      free_select[e] = !entry_valid[e];
      for (int g = 0; g < e / GROUP_SIZE; g++) begin
        free_select[e] = free_select[e] && group_full[g];
      end
      for (int k = e - e % GROUP_SIZE; k < e; k++) begin
        free_select[e] = free_select[e] && entry_valid[k];
      end
    end
  end

  // Promote candidates that are still idle, row first
  assign row_ready = commit_row_candidate_valid
                     && entry_valid[commit_row_candidate_index]
                     && !entry_pending[commit_row_candidate_index];
  assign col_ready = commit_col_candidate_valid
                     && entry_valid[commit_col_candidate_index]
                     && !entry_pending[commit_col_candidate_index];
  assign row_push = commit_promote && row_ready;
  assign col_push = commit_promote && col_ready;

  // Update entry flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else begin
      if (commit_lonely) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (free_select[e]) begin
            entry_valid[e] <= 1'b1;
            entry_pending[e] <= 1'b0;
          end
        end
      end
      if (row_push) begin
        entry_pending[commit_row_candidate_index] <= 1'b1;
      end
      if (col_push) begin
        entry_pending[commit_col_candidate_index] <= 1'b1;
      end
      if (commit_free) begin
        entry_valid[commit_free_index] <= 1'b0;
        entry_pending[commit_free_index] <= 1'b0;
      end
    end
  end

  // Write the commit fault into the lowest free entry
  // The fields are loaded on every cycle and only the valid flag waits for commit_lonely, which comes late from the
  // in-flight compare. A free entry's fields are never read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_row[e] <= '0;
        entry_col[e] <= '0;
        entry_io[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (free_select[e]) begin
          entry_row[e] <= commit_row;
          entry_col[e] <= commit_col;
          entry_io[e] <= commit_io;
        end
      end
    end
  end

  // Count valid entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else if (clear) begin
      entry_count <= '0;
    end else if (commit_lonely) begin
      entry_count <= entry_count + 7'd1;
    end else if (commit_free) begin
      entry_count <= entry_count - 7'd1;
    end
  end

  // Count the insertion queue
  // The count with pushes is formed ahead, and commit_promote, which arrives late, only selects it.
  always_comb begin
    queue_count_pushed = queue_count + 4'(row_ready) + 4'(col_ready) - 4'(pop);
    if (clear || flush) begin
      queue_count_next = '0;
    end else if (commit_promote) begin
      queue_count_next = queue_count_pushed;
    end else begin
      queue_count_next = queue_count - 4'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // Read both candidates and take the row candidate first
  assign row_candidate_row = entry_row[commit_row_candidate_index];
  assign row_candidate_col = entry_col[commit_row_candidate_index];
  assign row_candidate_io = entry_io[commit_row_candidate_index];
  assign col_candidate_row = entry_row[commit_col_candidate_index];
  assign col_candidate_col = entry_col[commit_col_candidate_index];
  assign col_candidate_io = entry_io[commit_col_candidate_index];
  assign first_push_index = row_ready ? commit_row_candidate_index : commit_col_candidate_index;
  assign first_push_row = row_ready ? row_candidate_row : col_candidate_row;
  assign first_push_col = row_ready ? row_candidate_col : col_candidate_col;
  assign first_push_io = row_ready ? row_candidate_io : col_candidate_io;
  assign push_slot = queue_count - 4'(pop);
  assign push_load = row_ready || col_ready;

  // Shift the queue on a pop and write pushes behind its last fault
  // The pushed places are written before the commit decides, because places at or past the count are never read.
  // A pop rotates place 0 to the last place, which is then past the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue_index[q] <= '0;
        queue_row[q] <= '0;
        queue_col[q] <= '0;
        queue_io[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (push_load && (4'(q) == push_slot)) begin
          queue_index[q] <= first_push_index;
          queue_row[q] <= first_push_row;
          queue_col[q] <= first_push_col;
          queue_io[q] <= first_push_io;
        end else if (push_load && (4'(q) == push_slot + 4'd1)) begin
          queue_index[q] <= commit_col_candidate_index;
          queue_row[q] <= col_candidate_row;
          queue_col[q] <= col_candidate_col;
          queue_io[q] <= col_candidate_io;
        end else if (pop) begin
          queue_index[q] <= queue_index[(q + 1) % QUEUE_DEPTH];
          queue_row[q] <= queue_row[(q + 1) % QUEUE_DEPTH];
          queue_col[q] <= queue_col[(q + 1) % QUEUE_DEPTH];
          queue_io[q] <= queue_io[(q + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  // Read one entry for sparse allocation
  assign scan_valid = entry_valid[scan_index];
  assign scan_row = entry_row[scan_index];
  assign scan_col = entry_col[scan_index];

endmodule
