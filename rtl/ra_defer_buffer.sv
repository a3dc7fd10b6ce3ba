// Deferral buffer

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

  output logic       issue_waiting,
  output logic [9:0] issue_row,
  output logic [9:0] issue_col,
  output logic [6:0] entry_count,
  output logic       full,

  input  logic [5:0] scan_index,
  output logic       scan_valid,
  output logic [9:0] scan_row,
  output logic [9:0] scan_col
);

  localparam int ENTRIES = 64;
  localparam int GROUP_SIZE = 8;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_pending;
  logic [ENTRIES-1:0] entry_issued;
  logic [9:0]         entry_row [ENTRIES];
  logic [9:0]         entry_col [ENTRIES];
  logic [4:0]         entry_io [ENTRIES];

  logic               head_valid;
  logic [ENTRIES-1:0] head_select;
  logic [5:0]         head_index;
  logic [9:0]         head_row;
  logic [9:0]         head_col;
  logic [4:0]         head_io;

  logic               issue;
  logic               row_ready;
  logic               col_ready;
  logic               row_push;
  logic               col_push;
  logic [9:0]         row_candidate_row;
  logic [9:0]         row_candidate_col;
  logic [4:0]         row_candidate_io;
  logic [9:0]         col_candidate_row;
  logic [9:0]         col_candidate_col;
  logic [4:0]         col_candidate_io;

  logic [ENTRIES-1:0] entry_deferred;
  logic [ENTRIES-1:0] row_hit;
  logic [ENTRIES-1:0] col_hit;
  logic [ENTRIES-1:0] row_candidates;
  logic [ENTRIES-1:0] col_candidates;

  logic [ENTRIES/GROUP_SIZE-1:0] group_full;
  logic [ENTRIES-1:0]            free_select;

  logic [ENTRIES-1:0]            waiting;
  logic [ENTRIES-1:0]            group_pick;
  logic [ENTRIES/GROUP_SIZE-1:0] group_waiting;
  logic [ENTRIES/GROUP_SIZE-1:0] group_first;
  logic [2:0]                    group_offset [ENTRIES/GROUP_SIZE];
  logic [9:0]                    group_row [ENTRIES/GROUP_SIZE];
  logic [9:0]                    group_col [ENTRIES/GROUP_SIZE];
  logic [4:0]                    group_io [ENTRIES/GROUP_SIZE];
  logic [ENTRIES-1:0]            waiting_select;
  logic                          waiting_any;
  logic [5:0]                    waiting_index;
  logic [9:0]                    waiting_row;
  logic [9:0]                    waiting_col;
  logic [4:0]                    waiting_io;
  logic                          row_before_waiting;
  logic                          col_before_waiting;
  logic                          row_before_head;
  logic                          col_before_head;
  logic                          row_before_col;
  logic                          candidate_ready;
  logic                          candidate_from_row;
  logic [5:0]                    candidate_index;
  logic [9:0]                    candidate_row;
  logic [9:0]                    candidate_col;
  logic [4:0]                    candidate_io;
  logic                          candidate_before_waiting;
  logic                          candidate_before_head;
  logic                          candidate_first;
  logic                          head_from_candidate;
  logic                          head_load;

  // Select the lookup source, arrivals first
  // The issue head is a register, so the comparators see registers through one 2:1 mux and no priority select.
  assign issue = !ir_valid && head_valid;
  assign lookup_valid = ir_valid || head_valid;
  assign lookup_promoted = issue;
  assign lookup_index = head_index;
  assign lookup_row = ir_valid ? ir_row : head_row;
  assign lookup_col = ir_valid ? ir_col : head_col;
  assign lookup_io = ir_valid ? ir_io : head_io;

  // Search every entry in use by row and column
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_hit[e] = entry_valid[e] && (entry_row[e] == lookup_row);
      col_hit[e] = entry_valid[e] && (entry_col[e] == lookup_col);
    end
  end

  assign entry_deferred = entry_valid & ~entry_pending & ~entry_issued;
  assign lookup_repeat = |(row_hit & col_hit);
  assign lookup_defer_hit = |(row_hit | col_hit);
  assign row_candidates = row_hit & entry_deferred;
  assign col_candidates = col_hit & entry_deferred;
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

  // Promote candidates that are still deferred
  assign row_ready = commit_row_candidate_valid && entry_deferred[commit_row_candidate_index];
  assign col_ready = commit_col_candidate_valid && entry_deferred[commit_col_candidate_index];
  assign row_push = commit_promote && row_ready;
  assign col_push = commit_promote && col_ready;

  // Update entry states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
      entry_issued <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_pending <= '0;
      entry_issued <= '0;
    end else if (flush) begin
      entry_pending <= '0;
      entry_issued <= '0;
    end else begin
      // Issue before the pushes, because a later assignment of a bit overrides the whole-vector one
      if (issue) begin
        entry_pending <= entry_pending & ~head_select;
        entry_issued <= entry_issued | head_select;
      end
      if (commit_lonely) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (free_select[e]) begin
            entry_valid[e] <= 1'b1;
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
        entry_issued[commit_free_index] <= 1'b0;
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

  // Count entries in use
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

  assign full = entry_count[6];

  // Find the pending entry that follows the head
  // The head is always the lowest pending entry, so the next one is the lowest of the others. It is found from registers
  // alone, beside the lookup, and kept one-hot so that no index decode stands in front of the select. Issue, which
  // waits for the arrival, and the faults that this cycle's commit promotes, which come late, join only in the final
  // select of the head.
  assign waiting = entry_pending & ~head_select;

  // Pick the lowest waiting entry of each group of eight
  always_comb begin
    for (int g = 0; g < ENTRIES / GROUP_SIZE; g++) begin
      group_waiting[g] = |waiting[g * GROUP_SIZE +: GROUP_SIZE];
      group_offset[g] = '0;
      group_row[g] = '0;
      group_col[g] = '0;
      group_io[g] = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        group_pick[g * GROUP_SIZE + k] = waiting[g * GROUP_SIZE + k];
        for (int j = 0; j < k; j++) begin
          group_pick[g * GROUP_SIZE + k] = group_pick[g * GROUP_SIZE + k] && !waiting[g * GROUP_SIZE + j];
        end
        if (group_pick[g * GROUP_SIZE + k]) begin
          group_offset[g] = group_offset[g] | 3'(k);
          group_row[g] = group_row[g] | entry_row[g * GROUP_SIZE + k];
          group_col[g] = group_col[g] | entry_col[g * GROUP_SIZE + k];
          group_io[g] = group_io[g] | entry_io[g * GROUP_SIZE + k];
        end
      end
    end
  end

  // Pick the lowest group that has one
  always_comb begin
    waiting_index = '0;
    waiting_row = '0;
    waiting_col = '0;
    waiting_io = '0;
    for (int g = 0; g < ENTRIES / GROUP_SIZE; g++) begin
      group_first[g] = group_waiting[g];
      for (int h = 0; h < g; h++) begin
        group_first[g] = group_first[g] && !group_waiting[h];
      end
      waiting_select[g * GROUP_SIZE +: GROUP_SIZE] = group_first[g] ? group_pick[g * GROUP_SIZE +: GROUP_SIZE] : '0;
      if (group_first[g]) begin
        waiting_index = waiting_index | {3'(g), group_offset[g]};
        waiting_row = waiting_row | group_row[g];
        waiting_col = waiting_col | group_col[g];
        waiting_io = waiting_io | group_io[g];
      end
    end
  end

  assign waiting_any = |group_waiting;

  // Order the promoted candidates against the entries left pending
  // A pushed candidate is deferred, so no entry left pending shares its index, and it comes first exactly when it lies
  // below the lowest of them.
  assign row_before_waiting = !waiting_any || (commit_row_candidate_index < waiting_index);
  assign col_before_waiting = !waiting_any || (commit_col_candidate_index < waiting_index);
  assign row_before_head = !head_valid || (commit_row_candidate_index < head_index);
  assign col_before_head = !head_valid || (commit_col_candidate_index < head_index);
  assign row_before_col = commit_row_candidate_index < commit_col_candidate_index;

  // Read both candidates
  assign row_candidate_row = entry_row[commit_row_candidate_index];
  assign row_candidate_col = entry_col[commit_row_candidate_index];
  assign row_candidate_io = entry_io[commit_row_candidate_index];
  assign col_candidate_row = entry_row[commit_col_candidate_index];
  assign col_candidate_col = entry_col[commit_col_candidate_index];
  assign col_candidate_io = entry_io[commit_col_candidate_index];

  // Take the lower candidate that a promotion would push
  assign candidate_ready = row_ready || col_ready;
  assign candidate_from_row = row_ready && (!col_ready || row_before_col);
  assign candidate_index = candidate_from_row ? commit_row_candidate_index : commit_col_candidate_index;
  assign candidate_row = candidate_from_row ? row_candidate_row : col_candidate_row;
  assign candidate_col = candidate_from_row ? row_candidate_col : col_candidate_col;
  assign candidate_io = candidate_from_row ? row_candidate_io : col_candidate_io;
  assign candidate_before_waiting = candidate_from_row ? row_before_waiting : col_before_waiting;
  assign candidate_before_head = candidate_from_row ? row_before_head : col_before_head;

  // Load the issue head for the next cycle
  // The head that a promotion would load and the one that issue alone would load are both prepared from registers.
  // commit_promote comes last, from this cycle's in-flight compare, so it only picks between them in the final select.
  assign candidate_first = issue ? candidate_before_waiting : candidate_before_head;
  assign head_from_candidate = commit_promote && candidate_ready && candidate_first;
  assign head_load = issue || head_from_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (clear || flush) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (issue ? waiting_any : head_valid) || (commit_promote && candidate_ready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_select <= '0;
      head_index <= '0;
      head_row <= '0;
      head_col <= '0;
      head_io <= '0;
    end else if (head_load) begin
      head_select <= head_from_candidate ? ENTRIES'(1) << candidate_index : waiting_select;
      head_index <= head_from_candidate ? candidate_index : waiting_index;
      head_row <= head_from_candidate ? candidate_row : waiting_row;
      head_col <= head_from_candidate ? candidate_col : waiting_col;
      head_io <= head_from_candidate ? candidate_io : waiting_io;
    end
  end

  assign issue_waiting = head_valid;
  assign issue_row = head_row;
  assign issue_col = head_col;

  // Read one entry for sparse allocation
  assign scan_valid = entry_valid[scan_index];
  assign scan_row = entry_row[scan_index];
  assign scan_col = entry_col[scan_index];

endmodule
