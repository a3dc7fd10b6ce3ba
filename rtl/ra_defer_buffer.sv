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
  logic [2:0]         queue_head;

  logic               pop;
  logic               row_push;
  logic               col_push;
  logic [1:0]         push_count;
  logic [2:0]         row_push_slot;
  logic [2:0]         col_push_slot;

  logic [ENTRIES-1:0] row_hit;
  logic [ENTRIES-1:0] col_hit;
  logic [ENTRIES-1:0] row_candidates;
  logic [ENTRIES-1:0] col_candidates;

  logic [5:0]         free_index;

  // Select the lookup source, arrivals first
  assign pop = !ir_valid && (queue_count != 4'd0);
  assign lookup_valid = ir_valid || pop;
  assign lookup_promoted = pop;
  assign lookup_index = queue_index[queue_head];
  assign lookup_row = ir_valid ? ir_row : queue_row[queue_head];
  assign lookup_col = ir_valid ? ir_col : queue_col[queue_head];
  assign lookup_io = ir_valid ? ir_io : queue_io[queue_head];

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
  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = 6'(e);
      end
    end
  end

  // Promote candidates that are still idle, row first
  assign row_push = commit_promote && commit_row_candidate_valid
                    && entry_valid[commit_row_candidate_index]
                    && !entry_pending[commit_row_candidate_index];
  assign col_push = commit_promote && commit_col_candidate_valid
                    && entry_valid[commit_col_candidate_index]
                    && !entry_pending[commit_col_candidate_index];
  assign push_count = 2'(row_push) + 2'(col_push);
  assign row_push_slot = queue_head + queue_count[2:0];
  assign col_push_slot = queue_head + queue_count[2:0] + 3'(row_push);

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
        entry_valid[free_index] <= 1'b1;
        entry_pending[free_index] <= 1'b0;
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

  // Write a deferred fault
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_row[e] <= '0;
        entry_col[e] <= '0;
        entry_io[e] <= '0;
      end
    end else if (commit_lonely) begin
      entry_row[free_index] <= commit_row;
      entry_col[free_index] <= commit_col;
      entry_io[free_index] <= commit_io;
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

  // Advance the insertion queue
  always_comb begin
    if (clear || flush) begin
      queue_count_next = '0;
    end else begin
      queue_count_next = queue_count + 4'(push_count) - 4'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (clear || flush) begin
        queue_head <= '0;
      end else if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  // Copy promoted entries into the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue_index[q] <= '0;
        queue_row[q] <= '0;
        queue_col[q] <= '0;
        queue_io[q] <= '0;
      end
    end else begin
      if (row_push) begin
        queue_index[row_push_slot] <= commit_row_candidate_index;
        queue_row[row_push_slot] <= entry_row[commit_row_candidate_index];
        queue_col[row_push_slot] <= entry_col[commit_row_candidate_index];
        queue_io[row_push_slot] <= entry_io[commit_row_candidate_index];
      end
      if (col_push) begin
        queue_index[col_push_slot] <= commit_col_candidate_index;
        queue_row[col_push_slot] <= entry_row[commit_col_candidate_index];
        queue_col[col_push_slot] <= entry_col[commit_col_candidate_index];
        queue_io[col_push_slot] <= entry_io[commit_col_candidate_index];
      end
    end
  end

  // Read one entry for sparse allocation
  assign scan_valid = entry_valid[scan_index];
  assign scan_row = entry_row[scan_index];
  assign scan_col = entry_col[scan_index];

endmodule
