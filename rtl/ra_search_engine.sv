// Repair search engine

module ra_search_engine #(
  parameter int MATRIX_SIZE = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            load_valid,
  input  logic [9:0]      load_row,
  input  logic [9:0]      load_col,
  output logic            overflow,
  input  logic            start,
  input  logic [2:0]      spare_rows,
  input  logic [2:0]      spare_cols,
  input  logic [2:0]      limit_rows,
  input  logic [2:0]      limit_cols,
  input  logic [6:0]      sparse_count,
  output logic            done,
  output logic            found,
  output logic [15:0]     nodes,
  output logic [2:0]      rows_used,
  output logic [2:0]      cols_used,
  output logic [3:0][9:0] row_line,
  output logic [3:0][9:0] col_line
);

  localparam int M = MATRIX_SIZE;
  localparam int SLOT_W = $clog2(M);
  localparam int COUNT_W = $clog2(M + 1);
  localparam int TOTAL_W = $clog2(M * M + 1);
  localparam int DEPTH = 8;

  // Isolate the lowest set bit with a log-depth prefix OR
  function automatic logic [M-1:0] lowest_one(input logic [M-1:0] bits);
    logic [M-1:0] below;
    below = {bits[M-2:0], 1'b0};
    for (int span = 1; span < M; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // Matrix and line state
  logic [M-1:0]              matrix [M];
  logic [M-1:0]              row_covered;
  logic [M-1:0]              col_covered;
  logic [COUNT_W-1:0]        row_live [M];
  logic [COUNT_W-1:0]        col_live [M];
  logic signed [TOTAL_W+1:0] excess;
  logic [9:0]                row_number [M];
  logic [9:0]                col_number [M];
  logic [M-1:0]              row_valid;
  logic [M-1:0]              col_valid;
  logic                      overflow_flag;

  // Load held for its cell check
  logic                      staged_write;
  logic                      staged_known;
  logic [M-1:0]              staged_row_select;
  logic [M-1:0]              staged_col_select;

  // Lines changed by the previous node
  logic [COUNT_W-1:0]        pending_row_amount;
  logic [M-1:0]              pending_col_select;
  logic                      pending_row_add;
  logic                      pending_row_sub;
  logic                      pending_col_add;
  logic                      pending_col_sub;

  // Search state
  logic                      busy;
  logic                      backtrack;
  logic                      first_node;
  logic [3:0]                depth;
  logic [DEPTH-1:0]          level_is_col;
  logic [SLOT_W-1:0]         level_row [DEPTH];
  logic [SLOT_W-1:0]         level_col [DEPTH];
  logic [15:0]               node_count;
  logic                      found_flag;
  logic [2:0]                held_spare_rows;
  logic [2:0]                held_spare_cols;
  logic [2:0]                held_limit_rows;
  logic [2:0]                held_limit_cols;
  logic [6:0]                held_sparse_count;

  // Load: match the cell against the allocated lines
  logic [M-1:0] row_hit;
  logic [M-1:0] col_hit;
  logic [M-1:0] row_free;
  logic [M-1:0] col_free;
  logic         row_known;
  logic         col_known;
  logic         load_overflow;
  logic         load_write;
  logic [M-1:0] load_row_select;
  logic [M-1:0] load_col_select;

  always_comb begin
    for (int slot = 0; slot < M; slot++) begin
      row_hit[slot] = row_valid[slot] && (row_number[slot] == load_row);
      col_hit[slot] = col_valid[slot] && (col_number[slot] == load_col);
    end
  end

  // Find the next free slot of each line table
  assign row_free = row_valid ^ {row_valid[M-2:0], 1'b1};
  assign col_free = col_valid ^ {col_valid[M-2:0], 1'b1};

  assign row_known = |row_hit;
  assign col_known = |col_hit;
  assign load_overflow = load_valid && !overflow_flag && ((!row_known && row_valid[M-1]) || (!col_known && col_valid[M-1]));
  assign load_write = load_valid && !overflow_flag && !load_overflow;
  assign load_row_select = row_known ? row_hit : row_free;
  assign load_col_select = col_known ? col_hit : col_free;

  // Node: mode
  logic forward;
  logic backward;

  assign forward = busy && !backtrack;
  assign backward = busy && backtrack;

  // Node: first live cell of every row
  logic [M-1:0] row_cells [M];
  logic [M-1:0] row_first_cell [M];

  always_comb begin
    for (int slot = 0; slot < M; slot++) begin
      row_cells[slot] = matrix[slot] & ~col_covered;
      row_first_cell[slot] = lowest_one(row_cells[slot]);
    end
  end

  // Node: top of the stack, kept in level 0
  logic         stack_empty;
  logic [M-1:0] top_row_select;
  logic [M-1:0] top_col_select;

  assign stack_empty = (depth == 4'd0);

  always_comb begin
    for (int slot = 0; slot < M; slot++) begin
      top_row_select[slot] = backward && !stack_empty && !level_is_col[0] && (level_row[0] == SLOT_W'(slot));
      top_col_select[slot] = backward && !stack_empty && (level_col[0] == SLOT_W'(slot));
    end
  end

  // Read one matrix column, for the staged load or for the previous node's column. Row counts are only read for the live
  // total, so their step for that column waits a cycle and stays off the node path.
  logic [M-1:0]       col_read;
  logic [M-1:0]       col_bits;
  logic [COUNT_W-1:0] row_live_now [M];

  assign col_read = pending_col_select | staged_col_select;

  always_comb begin
    for (int slot = 0; slot < M; slot++) begin
      col_bits[slot] = |(matrix[slot] & col_read);
      row_live_now[slot] = row_live[slot];
      if (col_bits[slot] && pending_col_sub) begin
        row_live_now[slot] = row_live[slot] - 1'b1;
      end else if (col_bits[slot] && pending_col_add) begin
        row_live_now[slot] = row_live[slot] + 1'b1;
      end
    end
  end

  // Count a loaded cell unless it is already set
  logic cell_present;
  logic load_new;

  assign cell_present = staged_known && |(col_bits & staged_row_select);
  assign load_new = staged_write && !cell_present;

  // Node: first live row
  logic [M-1:0] row_open;
  logic [M-1:0] first_row;
  logic         any_live;

  always_comb begin
    for (int slot = 0; slot < M; slot++) begin
      row_open[slot] = forward && !row_covered[slot] && (|row_cells[slot]);
    end
  end

  assign first_row = lowest_one(row_open);
  assign any_live = |row_open;

  // Read one matrix row
  logic [M-1:0] row_select;
  logic [M-1:0] row_bits;
  logic [M-1:0] matrix_column [M];

  assign row_select = first_row | top_row_select;

  always_comb begin
    for (int row = 0; row < M; row++) begin
      for (int col = 0; col < M; col++) begin
        matrix_column[col][row] = matrix[row][col];
      end
    end
    for (int col = 0; col < M; col++) begin
      row_bits[col] = |(matrix_column[col] & row_select);
    end
  end

  // Node: first live column of the first live row
  logic [M-1:0] first_col;
  logic [M-1:0] first_cell_column [M];

  always_comb begin
    for (int row = 0; row < M; row++) begin
      for (int col = 0; col < M; col++) begin
        first_cell_column[col][row] = row_first_cell[row][col];
      end
    end
    for (int col = 0; col < M; col++) begin
      first_col[col] = |(first_cell_column[col] & first_row);
    end
  end

  // Encode both one-hot positions
  logic [SLOT_W-1:0] first_row_slot;
  logic [SLOT_W-1:0] first_col_slot;

  always_comb begin
    for (int bit_index = 0; bit_index < SLOT_W; bit_index++) begin
      logic [M-1:0] slots_with_bit;
      for (int slot = 0; slot < M; slot++) begin
        slots_with_bit[slot] = ((slot >> bit_index) & 1) == 1;
      end
      first_row_slot[bit_index] = |(first_row & slots_with_bit);
      first_col_slot[bit_index] = |(first_col & slots_with_bit);
    end
  end

  // Node: column to cover or uncover
  logic [M-1:0] col_select;

  assign col_select = first_col | top_col_select;

  // Look up the counts and line numbers of the lines that change
  logic [COUNT_W-1:0] row_amount;
  logic [COUNT_W-1:0] col_amount;
  logic [9:0]         row_line_number;
  logic [9:0]         col_line_number;

  always_comb begin
    for (int bit_index = 0; bit_index < COUNT_W; bit_index++) begin
      logic [M-1:0] row_slice;
      logic [M-1:0] col_slice;
      for (int slot = 0; slot < M; slot++) begin
        row_slice[slot] = row_live_now[slot][bit_index];
        col_slice[slot] = col_live[slot][bit_index];
      end
      row_amount[bit_index] = |(row_slice & row_select);
      col_amount[bit_index] = |(col_slice & pending_col_select);
    end
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      logic [M-1:0] row_slice;
      logic [M-1:0] col_slice;
      for (int slot = 0; slot < M; slot++) begin
        row_slice[slot] = row_number[slot][bit_index];
        col_slice[slot] = col_number[slot][bit_index];
      end
      row_line_number[bit_index] = |(row_slice & first_row);
      col_line_number[bit_index] = |(col_slice & pending_col_select);
    end
  end

  // Node: budget tests
  logic [3:0] lines_used;
  logic [3:0] lines_spare;
  logic [7:0] lines_needed;
  logic       cover_fits;
  logic       room;
  logic       can_row;
  logic       can_col;

  assign lines_used = rows_used + cols_used;
  assign lines_spare = held_spare_rows + held_spare_cols;
  assign lines_needed = 8'(lines_used) + 8'(held_sparse_count);
  assign cover_fits = lines_needed <= 8'(lines_spare);
  assign room = lines_needed < 8'(lines_spare);
  assign can_row = rows_used < held_spare_rows;
  assign can_col = cols_used < held_spare_cols;

  // Node: prune test. The excess register holds live cells minus the capacity of the spares left, without the previous
  // node's changes, which are added here to keep the adders off the node path. Covering a row takes its live cells off
  // and the limit of columns off the capacity. Row counts are taken before that node and the column count after it,
  // because the column is selected late. A switch from row to column then needs no correction, because the pushed cell
  // leaves the row total and enters the column count in that node. The register counts loaded cells until the first
  // node, which takes off the full capacity.
  logic signed [TOTAL_W+1:0] row_change;
  logic signed [TOTAL_W+1:0] limit_change;
  logic signed [TOTAL_W+1:0] col_change;
  logic signed [TOTAL_W+1:0] excess_base;
  logic signed [TOTAL_W+1:0] excess_now;
  logic signed [TOTAL_W+1:0] capacity_start;
  logic signed [COUNT_W+1:0] excess_low;
  logic signed [COUNT_W+1:0] col_amount_signed;
  logic                      excess_small;
  logic                      prune;

  always_comb begin
    row_change = '0;
    limit_change = '0;
    col_change = '0;
    if (pending_row_sub) begin
      row_change = (TOTAL_W+2)'(held_limit_cols) - (TOTAL_W+2)'(pending_row_amount);
    end else if (pending_row_add) begin
      row_change = (TOTAL_W+2)'(pending_row_amount) - (TOTAL_W+2)'(held_limit_cols);
    end
    if (pending_col_sub) begin
      limit_change = (TOTAL_W+2)'(held_limit_rows);
      col_change = -(TOTAL_W+2)'(col_amount);
    end else if (pending_col_add) begin
      limit_change = -(TOTAL_W+2)'(held_limit_rows);
      col_change = (TOTAL_W+2)'(col_amount);
    end
  end

  // Widen before multiplying, so that four by four cannot wrap in a 3-bit product
  assign capacity_start = (TOTAL_W+2)'(held_spare_rows) * (TOTAL_W+2)'(held_limit_cols)
                        + (TOTAL_W+2)'(held_spare_cols) * (TOTAL_W+2)'(held_limit_rows);
  assign excess_base = first_node ? excess - capacity_start : excess + row_change + limit_change;
  assign excess_now = excess_base + col_change;

  // Compare the late column count with the early excess in a narrow compare
  assign excess_small = (excess_base > -(TOTAL_W+2)'(2 ** COUNT_W)) && (excess_base < (TOTAL_W+2)'(2 ** COUNT_W));
  assign excess_low = excess_base[COUNT_W+1:0];
  assign col_amount_signed = {2'b00, col_amount};

  always_comb begin
    if (pending_col_add && excess_small) begin
      prune = col_amount_signed > -excess_low;
    end else if (pending_col_sub && excess_small) begin
      prune = col_amount_signed < excess_low;
    end else begin
      prune = excess_base > 0;
    end
  end

  // Node: outcome
  logic forward_found;
  logic push_row;
  logic push_col;
  logic forward_back;
  logic back_empty;
  logic back_switch;
  logic back_row_pop;
  logic back_col_pop;

  assign forward_found = forward && !any_live && cover_fits;
  assign push_row = forward && any_live && !prune && can_row && room;
  assign push_col = forward && any_live && !prune && !can_row && can_col && room;
  assign forward_back = forward && !forward_found && !push_row && !push_col;
  assign back_empty = backward && stack_empty;
  assign back_switch = backward && !stack_empty && !level_is_col[0] && can_col;
  assign back_row_pop = backward && !stack_empty && !level_is_col[0] && !can_col;
  assign back_col_pop = backward && !stack_empty && level_is_col[0];

  assign done = forward_found || back_empty;
  assign found = found_flag || forward_found;
  assign overflow = overflow_flag;

  // Node: line cover changes
  logic         row_cover;
  logic         row_uncover;
  logic         col_cover;
  logic         col_uncover;
  logic [M-1:0] col_step;

  assign row_cover = push_row;
  assign row_uncover = back_switch || back_row_pop;
  assign col_cover = push_col || back_switch;
  assign col_uncover = back_col_pop;
  assign col_step = (staged_col_select & {M{load_new}}) | (row_bits & {M{row_cover || row_uncover}});

  // Matrix, line tables and line counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < M; slot++) begin
        matrix[slot] <= '0;
        row_live[slot] <= '0;
        col_live[slot] <= '0;
        row_number[slot] <= '0;
        col_number[slot] <= '0;
      end
      row_valid <= '0;
      col_valid <= '0;
      staged_write <= 1'b0;
      staged_known <= 1'b0;
      staged_row_select <= '0;
      staged_col_select <= '0;
      row_covered <= '0;
      col_covered <= '0;
      excess <= '0;
      overflow_flag <= 1'b0;
    end else if (clear) begin
      for (int slot = 0; slot < M; slot++) begin
        matrix[slot] <= '0;
        row_live[slot] <= '0;
        col_live[slot] <= '0;
        row_number[slot] <= '0;
        col_number[slot] <= '0;
      end
      row_valid <= '0;
      col_valid <= '0;
      staged_write <= 1'b0;
      staged_known <= 1'b0;
      staged_row_select <= '0;
      staged_col_select <= '0;
      row_covered <= '0;
      col_covered <= '0;
      excess <= '0;
      overflow_flag <= 1'b0;
    end else begin
      if (load_overflow) begin
        overflow_flag <= 1'b1;
      end

      // Allocate slots at once, so that the next load matches them
      if (load_write) begin
        row_valid <= row_valid | load_row_select;
        col_valid <= col_valid | load_col_select;
        for (int slot = 0; slot < M; slot++) begin
          if (load_row_select[slot]) begin
            row_number[slot] <= load_row;
          end
          if (load_col_select[slot]) begin
            col_number[slot] <= load_col;
          end
        end
      end

      // Set the cell a cycle later
      staged_write <= load_write;
      staged_known <= row_known && col_known;
      staged_row_select <= load_write ? load_row_select : '0;
      staged_col_select <= load_write ? load_col_select : '0;
      for (int slot = 0; slot < M; slot++) begin
        if (staged_row_select[slot]) begin
          matrix[slot] <= matrix[slot] | staged_col_select;
        end
      end

      // Count a new cell, or step the counts of the lines that cross a covered or uncovered line
      for (int slot = 0; slot < M; slot++) begin
        if (load_new && staged_row_select[slot]) begin
          row_live[slot] <= row_live[slot] + 1'b1;
        end else begin
          row_live[slot] <= row_live_now[slot];
        end
        if (col_step[slot]) begin
          col_live[slot] <= row_cover ? col_live[slot] - 1'b1 : col_live[slot] + 1'b1;
        end
      end

      if (load_new) begin
        excess <= excess + 1'b1;
      end else if (busy) begin
        excess <= excess_now;
      end

      // Cover and uncover lines
      if (row_cover) begin
        row_covered <= row_covered | first_row;
      end else if (row_uncover) begin
        row_covered <= row_covered & ~top_row_select;
      end
      if (col_cover) begin
        col_covered <= col_covered | col_select;
      end else if (col_uncover) begin
        col_covered <= col_covered & ~col_select;
      end
    end
  end

  // Stack and result lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      backtrack <= 1'b0;
      first_node <= 1'b0;
      depth <= '0;
      level_is_col <= '0;
      for (int level = 0; level < DEPTH; level++) begin
        level_row[level] <= '0;
        level_col[level] <= '0;
      end
      pending_row_amount <= '0;
      pending_col_select <= '0;
      pending_row_add <= 1'b0;
      pending_row_sub <= 1'b0;
      pending_col_add <= 1'b0;
      pending_col_sub <= 1'b0;
      rows_used <= '0;
      cols_used <= '0;
      row_line <= '0;
      col_line <= '0;
      node_count <= '0;
      found_flag <= 1'b0;
      held_spare_rows <= '0;
      held_spare_cols <= '0;
      held_limit_rows <= '0;
      held_limit_cols <= '0;
      held_sparse_count <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      backtrack <= 1'b0;
      first_node <= 1'b0;
      depth <= '0;
      level_is_col <= '0;
      for (int level = 0; level < DEPTH; level++) begin
        level_row[level] <= '0;
        level_col[level] <= '0;
      end
      pending_row_amount <= '0;
      pending_col_select <= '0;
      pending_row_add <= 1'b0;
      pending_row_sub <= 1'b0;
      pending_col_add <= 1'b0;
      pending_col_sub <= 1'b0;
      rows_used <= '0;
      cols_used <= '0;
      row_line <= '0;
      col_line <= '0;
      node_count <= '0;
      found_flag <= 1'b0;
    end else begin
      // Start unless the load overflowed. The last load must come a cycle before the start, because its cell is set a
      // cycle later.
      if (start && !overflow_flag) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      first_node <= start;

      // Hold the budget for the whole search
      if (start) begin
        held_spare_rows <= spare_rows;
        held_spare_cols <= spare_cols;
        held_limit_rows <= limit_rows;
        held_limit_cols <= limit_cols;
        held_sparse_count <= sparse_count;
      end

      if (busy && node_count != 16'hffff) begin
        node_count <= node_count + 1'b1;
      end

      if (forward_found) begin
        found_flag <= 1'b1;
      end

      if (forward_back) begin
        backtrack <= 1'b1;
      end else if (back_switch) begin
        backtrack <= 1'b0;
      end

      // Hold this node's lines for the next node
      if (busy) begin
        pending_row_amount <= row_amount;
        pending_col_select <= col_select;
        pending_row_add <= row_uncover;
        pending_row_sub <= row_cover;
        pending_col_add <= col_uncover;
        pending_col_sub <= col_cover;
      end

      // Push the first live cell
      if (push_row || push_col) begin
        level_is_col <= {level_is_col[DEPTH-2:0], push_col};
        level_row[0] <= first_row_slot;
        level_col[0] <= first_col_slot;
        for (int level = 1; level < DEPTH; level++) begin
          level_row[level] <= level_row[level-1];
          level_col[level] <= level_col[level-1];
        end
        depth <= depth + 4'd1;
      end

      // Turn the top row level into a column level
      if (back_switch) begin
        level_is_col[0] <= 1'b1;
      end

      // Pop the top level
      if (back_row_pop || back_col_pop) begin
        level_is_col <= {1'b0, level_is_col[DEPTH-1:1]};
        for (int level = 0; level < DEPTH - 1; level++) begin
          level_row[level] <= level_row[level+1];
          level_col[level] <= level_col[level+1];
        end
        level_row[DEPTH-1] <= '0;
        level_col[DEPTH-1] <= '0;
        depth <= depth - 4'd1;
      end

      // Count the cover lines
      if (row_cover) begin
        rows_used <= rows_used + 3'd1;
      end else if (row_uncover) begin
        rows_used <= rows_used - 3'd1;
      end
      if (col_cover) begin
        cols_used <= cols_used + 3'd1;
      end else if (col_uncover) begin
        cols_used <= cols_used - 3'd1;
      end

      // Record a cover row at its push, and a cover column in the next cycle. No pop can follow a push or a switch
      // directly, because both leave the search going forward.
      if (row_cover) begin
        row_line[rows_used[1:0]] <= row_line_number;
      end else if (row_uncover) begin
        row_line[2'(rows_used - 3'd1)] <= '0;
      end
      if (pending_col_sub) begin
        col_line[2'(cols_used - 3'd1)] <= col_line_number;
      end else if (col_uncover) begin
        col_line[2'(cols_used - 3'd1)] <= '0;
      end
    end
  end

  // Count the node in progress too, so that nodes is final in the cycle of done
  assign nodes = (busy && node_count != 16'hffff) ? node_count + 16'd1 : node_count;

endmodule
