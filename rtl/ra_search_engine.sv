// Repair search engine

module ra_search_engine #(
  parameter int MATRIX_SIZE = 27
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
  localparam int GROUP = 4;
  localparam int GROUPS = (M + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  // Find the lowest set bit in groups of four lines. A flat prefix over all lines was mapped as a ripple that missed
  // the clock, so every search below picks a group first and then a line within it.
  function automatic logic [GROUPS-1:0] occupied_groups(input logic [M-1:0] bits);
    logic [PADDED-1:0] padded;
    logic [GROUPS-1:0] result;
    padded = PADDED'(bits);
    for (int group = 0; group < GROUPS; group++) begin
      result[group] = |padded[group*GROUP +: GROUP];
    end
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] groups);
    logic [GROUPS-1:0] result;
    logic              below;
    below = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      result[group] = groups[group] && !below;
      below = below | groups[group];
    end
    return result;
  endfunction

  function automatic logic [M-1:0] lowest_in_group(input logic [M-1:0] bits, input logic [GROUPS-1:0] group_select);
    logic [PADDED-1:0] padded;
    logic [PADDED-1:0] result;
    logic              below;
    padded = PADDED'(bits);
    for (int group = 0; group < GROUPS; group++) begin
      below = 1'b0;
      for (int index = 0; index < GROUP; index++) begin
        result[group*GROUP+index] = padded[group*GROUP+index] && !below && group_select[group];
        below = below | padded[group*GROUP+index];
      end
    end
    return result[M-1:0];
  endfunction

  function automatic logic [M-1:0] lowest_one(input logic [M-1:0] bits);
    return lowest_in_group(bits, lowest_group(occupied_groups(bits)));
  endfunction

  // Find the second lowest set bit, with the groups counted side by side as above
  function automatic logic [M-1:0] second_one(input logic [M-1:0] bits);
    logic [PADDED-1:0] padded;
    logic [PADDED-1:0] result;
    logic              below_one;
    logic              below_many;
    logic              local_one;
    logic              local_many;
    logic              one_below;
    padded = PADDED'(bits);
    below_one = 1'b0;
    below_many = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      local_one = 1'b0;
      local_many = 1'b0;
      for (int index = 0; index < GROUP; index++) begin
        one_below = (below_one && !below_many && !local_one) || (!below_one && local_one && !local_many);
        result[group*GROUP+index] = padded[group*GROUP+index] && one_below;
        local_many = local_many | (local_one & padded[group*GROUP+index]);
        local_one = local_one | padded[group*GROUP+index];
      end
      below_many = below_many | local_many | (below_one & local_one);
      below_one = below_one | local_one;
    end
    return result[M-1:0];
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [M-1:0] select);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int index = 0; index < M; index++) begin
      if (select[index]) begin
        slot = slot | SLOT_W'(index);
      end
    end
    return slot;
  endfunction

  function automatic logic [M-1:0] decode(input logic [SLOT_W-1:0] slot);
    logic [M-1:0] select;
    for (int index = 0; index < M; index++) begin
      select[index] = slot == SLOT_W'(index);
    end
    return select;
  endfunction

  // Matrix and line tables
  logic [M-1:0]       matrix [M];
  logic [M-1:0]       matrix_column [M];
  logic [9:0]         row_number [M];
  logic [9:0]         col_number [M];
  logic [M-1:0]       row_valid;
  logic [M-1:0]       col_valid;
  logic               overflow_flag;

  // Live counts. A row count holds the row's cells in uncovered columns and a column count the column's cells in
  // uncovered rows, whether or not the line itself is covered.
  logic [COUNT_W-1:0] row_live [M];
  logic [COUNT_W-1:0] col_live [M];
  logic [TOTAL_W-1:0] live_total;
  logic [6:0]         capacity;

  // Load held for its cell check
  logic               staged_write;
  logic [M-1:0]       staged_row_select;
  logic [M-1:0]       staged_col_select;
  logic [GROUPS-1:0]  staged_groups;

  // Covers and the lines of the node in progress. A forward node changes the lines of the first live cell and a
  // backward node those of the top level, and both are zero between searches. The open columns (neither covered nor
  // changed) and the first open row after the changed row are loaded from next-state values, so that the searches of
  // the next node start at a register and not behind an OR of two registers or a lowest-one search.
  logic [M-1:0]       row_covered;
  logic [M-1:0]       col_covered;
  logic [M-1:0]       row_change;
  logic [M-1:0]       col_change;
  logic [M-1:0]       scan_row_covered;
  logic [M-1:0]       col_open;
  logic [M-1:0]       row_open;
  logic [M-1:0]       skip_row;
  logic               first_valid;

  // Search state. The top level of the stack is held as one-hot slots, the levels below it as slot numbers.
  logic               busy;
  logic               backtrack;
  logic [3:0]         depth;
  logic [DEPTH-1:0]   level_is_col;
  logic [M-1:0]       top_row;
  logic [M-1:0]       top_col;
  logic [SLOT_W-1:0]  stack_row [DEPTH-1];
  logic [SLOT_W-1:0]  stack_col [DEPTH-1];
  logic [15:0]        node_count;
  logic               found_flag;
  logic [2:0]         held_spare_rows;
  logic [2:0]         held_spare_cols;
  logic [2:0]         held_limit_rows;
  logic [2:0]         held_limit_cols;
  logic signed [8:0]  line_budget;

  always_comb begin
    for (int row = 0; row < M; row++) begin
      for (int col = 0; col < M; col++) begin
        matrix_column[col][row] = matrix[row][col];
      end
    end
  end

  // Match the loaded cell against the allocated lines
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

  // Decode the mode
  logic forward;
  logic backward;
  logic stack_empty;

  assign forward = busy && !backtrack;
  assign backward = busy && backtrack;
  assign stack_empty = (depth == 4'd0);

  // Read the changed lines. The staged load shares the row read, because no load is staged during a search and no
  // line changes between searches.
  logic [M-1:0] row_read;
  logic [M-1:0] row_bits;
  logic [M-1:0] col_bits;
  logic         cell_present;
  logic         load_new;

  assign row_read = row_change | staged_row_select;

  always_comb begin
    for (int slot = 0; slot < M; slot++) begin
      row_bits[slot] = |(matrix_column[slot] & row_read);
      col_bits[slot] = |(matrix[slot] & col_change);
    end
  end

  // Count a loaded cell unless it is already set
  assign cell_present = |(row_bits & staged_col_select);
  assign load_new = staged_write && !cell_present;

  // Find the first live cell after a row push, which lies in the next open row
  logic [M-1:0] skip_open;
  logic [M-1:0] skip_bits;
  logic [M-1:0] skip_col;

  assign skip_open = row_open & ~row_change;

  always_comb begin
    for (int col = 0; col < M; col++) begin
      skip_bits[col] = |(matrix_column[col] & skip_row) && !col_covered[col];
    end
  end

  assign skip_col = lowest_one(skip_bits);

  // Find the first live cell after a column push or a switch, and for the first node. The last load may still be
  // staged when the search starts, so its cell is added here, where no line is covered yet.
  logic [PADDED-1:0] live_cells [M];
  logic [GROUPS-1:0] live_groups [M];
  logic [GROUPS-1:0] first_live_group [M];
  logic [M-1:0]      scan_live;
  logic [M-1:0]      scan_open;

  always_comb begin
    for (int slot = 0; slot < M; slot++) begin
      live_cells[slot] = PADDED'(matrix[slot] & col_open);
      for (int group = 0; group < GROUPS; group++) begin
        live_groups[slot][group] = |live_cells[slot][group*GROUP +: GROUP] || (staged_row_select[slot] && staged_groups[group]);
      end
      first_live_group[slot] = lowest_group(live_groups[slot]);
      scan_live[slot] = |live_groups[slot];
    end
  end

  assign scan_open = scan_live & ~scan_row_covered;

  // Find the groups of rows that hold a live cell. Each group's cells in uncovered rows come from registers alone, so
  // the open columns pass through a single AND-OR before the first group is chosen.
  logic [PADDED-1:0] uncovered_padded;
  logic [M-1:0]      group_cells [GROUPS];
  logic [GROUPS-1:0] group_staged;
  logic [GROUPS-1:0] open_groups;

  assign uncovered_padded = PADDED'(staged_row_select & ~scan_row_covered);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_cells[group] = '0;
      for (int slot = group * GROUP; slot < group * GROUP + GROUP && slot < M; slot++) begin
        group_cells[group] = group_cells[group] | (scan_row_covered[slot] ? '0 : matrix[slot]);
      end
      group_staged[group] = |uncovered_padded[group*GROUP +: GROUP] && |staged_groups;
      open_groups[group] = |(group_cells[group] & col_open) || group_staged[group];
    end
  end

  // Read the first open row of every group of rows while the first group is found. Each row's first group of live
  // columns is read with it, so that only a search within that group follows.
  logic [M-1:0]      group_first_row;
  logic [PADDED-1:0] group_first_padded;
  logic [GROUPS-1:0] first_open_group;
  logic [PADDED-1:0] column_padded [M];
  logic [GROUPS-1:0] group_column [M];
  logic [GROUPS-1:0] group_live_group [GROUPS];
  logic [M-1:0]      scan_row;
  logic [GROUPS-1:0] scan_group;
  logic [PADDED-1:0] staged_padded;
  logic [GROUPS-1:0] staged_first;
  logic              scan_staged;
  logic [M-1:0]      scan_bits;
  logic [M-1:0]      scan_col;

  assign group_first_row = lowest_in_group(scan_open, '1);
  assign group_first_padded = PADDED'(group_first_row);
  assign first_open_group = lowest_group(open_groups);
  assign scan_row = lowest_in_group(scan_open, first_open_group);

  always_comb begin
    for (int col = 0; col < M; col++) begin
      column_padded[col] = PADDED'(matrix_column[col]);
      for (int group = 0; group < GROUPS; group++) begin
        group_column[col][group] = |(column_padded[col][group*GROUP +: GROUP] & group_first_padded[group*GROUP +: GROUP]);
      end
    end
    for (int col_group = 0; col_group < GROUPS; col_group++) begin
      group_live_group[col_group] = '0;
      for (int slot = 0; slot < M; slot++) begin
        if (group_first_row[slot] && first_live_group[slot][col_group]) begin
          group_live_group[col_group][slot / GROUP] = 1'b1;
        end
      end
      scan_group[col_group] = |(group_live_group[col_group] & first_open_group);
    end
  end

  assign staged_padded = PADDED'(staged_row_select);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      staged_first[group] = |(staged_padded[group*GROUP +: GROUP] & group_first_padded[group*GROUP +: GROUP]);
    end
  end

  assign scan_staged = |(staged_first & first_open_group);

  always_comb begin
    for (int col = 0; col < M; col++) begin
      scan_bits[col] = (|(group_column[col] & first_open_group) && col_open[col]) || (scan_staged && staged_col_select[col]);
    end
  end

  assign scan_col = lowest_in_group(scan_bits, scan_group);

  // Look up the counts and line numbers of the changed lines
  logic [COUNT_W-1:0] row_amount;
  logic [COUNT_W-1:0] col_amount;
  logic [9:0]         row_line_number;
  logic [9:0]         col_line_number;

  always_comb begin
    for (int bit_index = 0; bit_index < COUNT_W; bit_index++) begin
      logic [M-1:0] row_slice;
      logic [M-1:0] col_slice;
      for (int slot = 0; slot < M; slot++) begin
        row_slice[slot] = row_live[slot][bit_index];
        col_slice[slot] = col_live[slot][bit_index];
      end
      row_amount[bit_index] = |(row_slice & row_change);
      col_amount[bit_index] = |(col_slice & col_change);
    end
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      logic [M-1:0] row_slice;
      logic [M-1:0] col_slice;
      for (int slot = 0; slot < M; slot++) begin
        row_slice[slot] = row_number[slot][bit_index];
        col_slice[slot] = col_number[slot][bit_index];
      end
      row_line_number[bit_index] = |(row_slice & row_change);
      col_line_number[bit_index] = |(col_slice & col_change);
    end
  end

  // Test the budget
  logic [3:0] lines_used;
  logic       cover_fits;
  logic       room;
  logic       can_row;
  logic       can_col;
  logic       prune;

  assign lines_used = rows_used + cols_used;
  assign cover_fits = $signed({5'd0, lines_used}) <= line_budget;
  assign room = $signed({5'd0, lines_used}) < line_budget;
  assign can_row = rows_used < held_spare_rows;
  assign can_col = cols_used < held_spare_cols;
  assign prune = live_total > TOTAL_W'(capacity);

  // Decide the outcome
  logic forward_found;
  logic push_row;
  logic push_col;
  logic forward_back;
  logic back_empty;
  logic back_switch;
  logic back_row_pop;
  logic back_col_pop;

  assign forward_found = forward && !first_valid && cover_fits;
  assign push_row = forward && first_valid && !prune && can_row && room;
  assign push_col = forward && first_valid && !prune && !can_row && can_col && room;
  assign forward_back = forward && !forward_found && !push_row && !push_col;
  assign back_empty = backward && stack_empty;
  assign back_switch = backward && !stack_empty && !level_is_col[0] && can_col;
  assign back_row_pop = backward && !stack_empty && !level_is_col[0] && !can_col;
  assign back_col_pop = backward && !stack_empty && level_is_col[0];

  assign done = forward_found || back_empty;
  assign found = found_flag || forward_found;
  assign overflow = overflow_flag;

  // Decode the cover changes
  logic row_cover;
  logic row_uncover;
  logic col_cover;
  logic col_uncover;

  assign row_cover = push_row;
  assign row_uncover = back_switch || back_row_pop;
  assign col_cover = push_col || back_switch;
  assign col_uncover = back_col_pop;

  // Step the live total. A switch uncovers the top row before it covers the column, so the column also loses the
  // pushed cell, which its count left out while the row was covered.
  logic [TOTAL_W-1:0] row_term;
  logic [TOTAL_W-1:0] col_term;
  logic [TOTAL_W-1:0] live_total_next;

  always_comb begin
    row_term = '0;
    col_term = '0;
    if (row_cover) begin
      row_term = -TOTAL_W'(row_amount);
    end else if (row_uncover) begin
      row_term = TOTAL_W'(row_amount);
    end
    if (back_switch) begin
      col_term = ~TOTAL_W'(col_amount);
    end else if (col_cover) begin
      col_term = -TOTAL_W'(col_amount);
    end else if (col_uncover) begin
      col_term = TOTAL_W'(col_amount);
    end
  end

  assign live_total_next = live_total + row_term + col_term;

  // Step the capacity of the spares left
  logic [6:0] capacity_next;

  always_comb begin
    capacity_next = capacity;
    if (push_row) begin
      capacity_next = capacity - 7'(held_limit_cols);
    end else if (push_col) begin
      capacity_next = capacity - 7'(held_limit_rows);
    end else if (back_switch) begin
      capacity_next = capacity + 7'(held_limit_cols) - 7'(held_limit_rows);
    end else if (back_row_pop) begin
      capacity_next = capacity + 7'(held_limit_cols);
    end else if (back_col_pop) begin
      capacity_next = capacity + 7'(held_limit_rows);
    end
  end

  // Update the covers and the top level
  logic [M-1:0] row_covered_next;
  logic [M-1:0] col_covered_next;
  logic [M-1:0] top_row_next;
  logic [M-1:0] top_col_next;

  always_comb begin
    row_covered_next = row_covered;
    col_covered_next = col_covered;
    if (row_cover) begin
      row_covered_next = row_covered | row_change;
    end else if (row_uncover) begin
      row_covered_next = row_covered & ~row_change;
    end
    if (col_cover) begin
      col_covered_next = col_covered | col_change;
    end else if (col_uncover) begin
      col_covered_next = col_covered & ~col_change;
    end
  end

  always_comb begin
    top_row_next = top_row;
    top_col_next = top_col;
    if (push_row || push_col) begin
      top_row_next = row_change;
      top_col_next = col_change;
    end else if (back_row_pop || back_col_pop) begin
      top_row_next = decode(stack_row[0]);
      top_col_next = decode(stack_col[0]);
    end
  end

  // Choose the kind of the next node
  logic next_skip;
  logic next_scan;
  logic next_back;

  assign next_skip = push_row;
  assign next_scan = push_col || back_switch || (start && !busy && !overflow_flag);
  assign next_back = forward_back || back_row_pop || back_col_pop;

  // Choose the changed lines and the skip row of the next node
  logic [M-1:0] row_change_next;
  logic [M-1:0] col_change_next;
  logic [M-1:0] scan_second;
  logic [M-1:0] popped_row;
  logic [M-1:0] pop_first;
  logic [M-1:0] hold_first;
  logic [M-1:0] skip_row_next;

  always_comb begin
    if (next_skip) begin
      row_change_next = skip_row;
      col_change_next = skip_col;
    end else if (next_scan) begin
      row_change_next = scan_row;
      col_change_next = scan_col;
    end else if (next_back) begin
      row_change_next = top_row_next;
      col_change_next = top_col_next;
    end else begin
      row_change_next = '0;
      col_change_next = '0;
    end
  end

  // Find the next open row below the changed row of every kind of node ahead of the decision. A popped row is
  // decoded from a slot number, so it is one-hot or zero and can only move the first open row to the second.
  assign scan_second = second_one(scan_open);
  assign popped_row = decode(stack_row[0]);
  assign pop_first = |(scan_row & popped_row) ? scan_second : scan_row;
  assign hold_first = lowest_one(scan_open & ~top_row);

  always_comb begin
    if (next_skip) begin
      skip_row_next = second_one(skip_open);
    end else if (next_scan) begin
      skip_row_next = scan_second;
    end else if (back_row_pop || back_col_pop) begin
      skip_row_next = pop_first;
    end else if (forward_back) begin
      skip_row_next = hold_first;
    end else begin
      skip_row_next = scan_row;
    end
  end

  // Store the matrix, line tables and live counts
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
      staged_row_select <= '0;
      staged_col_select <= '0;
      staged_groups <= '0;
      live_total <= '0;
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
      staged_row_select <= '0;
      staged_col_select <= '0;
      staged_groups <= '0;
      live_total <= '0;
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

      // Set and count the cell a cycle later
      staged_write <= load_write;
      staged_row_select <= load_write ? load_row_select : '0;
      staged_col_select <= load_write ? load_col_select : '0;
      staged_groups <= load_write ? occupied_groups(load_col_select) : '0;
      for (int slot = 0; slot < M; slot++) begin
        if (staged_row_select[slot]) begin
          matrix[slot] <= matrix[slot] | staged_col_select;
        end
      end

      // Step the counts of the lines that cross a changed line
      for (int slot = 0; slot < M; slot++) begin
        if (load_new && staged_row_select[slot]) begin
          row_live[slot] <= row_live[slot] + 1'b1;
        end else if (col_bits[slot] && col_cover) begin
          row_live[slot] <= row_live[slot] - 1'b1;
        end else if (col_bits[slot] && col_uncover) begin
          row_live[slot] <= row_live[slot] + 1'b1;
        end
        if (load_new && staged_col_select[slot]) begin
          col_live[slot] <= col_live[slot] + 1'b1;
        end else if (row_bits[slot] && row_cover) begin
          col_live[slot] <= col_live[slot] - 1'b1;
        end else if (row_bits[slot] && row_uncover) begin
          col_live[slot] <= col_live[slot] + 1'b1;
        end
      end

      if (load_new) begin
        live_total <= live_total + 1'b1;
      end else if (busy) begin
        live_total <= live_total_next;
      end
    end
  end

  // Store the covers and changed lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_covered <= '0;
      col_covered <= '0;
      row_change <= '0;
      col_change <= '0;
      scan_row_covered <= '0;
      col_open <= '1;
      row_open <= '0;
      skip_row <= '0;
      first_valid <= 1'b0;
    end else if (clear) begin
      row_covered <= '0;
      col_covered <= '0;
      row_change <= '0;
      col_change <= '0;
      scan_row_covered <= '0;
      col_open <= '1;
      row_open <= '0;
      skip_row <= '0;
      first_valid <= 1'b0;
    end else begin
      row_covered <= row_covered_next;
      col_covered <= col_covered_next;
      row_change <= row_change_next;
      col_change <= col_change_next;
      col_open <= ~(col_covered_next | col_change_next);
      skip_row <= skip_row_next;

      // Leave the top row open for a switch in the next node
      if (next_back) begin
        scan_row_covered <= row_covered_next & ~top_row_next;
      end else begin
        scan_row_covered <= row_covered_next;
      end

      // Keep the open rows for a forward node
      if (next_skip) begin
        row_open <= skip_open;
        first_valid <= |skip_open;
      end else begin
        row_open <= scan_open;
        first_valid <= |scan_open;
      end
    end
  end

  // Store the stack and result lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      backtrack <= 1'b0;
      depth <= '0;
      level_is_col <= '0;
      top_row <= '0;
      top_col <= '0;
      for (int level = 0; level < DEPTH - 1; level++) begin
        stack_row[level] <= '0;
        stack_col[level] <= '0;
      end
      capacity <= '0;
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
      line_budget <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      backtrack <= 1'b0;
      depth <= '0;
      level_is_col <= '0;
      top_row <= '0;
      top_col <= '0;
      for (int level = 0; level < DEPTH - 1; level++) begin
        stack_row[level] <= '0;
        stack_col[level] <= '0;
      end
      capacity <= '0;
      rows_used <= '0;
      cols_used <= '0;
      row_line <= '0;
      col_line <= '0;
      node_count <= '0;
      found_flag <= 1'b0;
    end else begin
      // Start unless the load overflowed. The last load must come a cycle before the start.
      if (start && !overflow_flag) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // Hold the budget for the whole search
      if (start) begin
        held_spare_rows <= spare_rows;
        held_spare_cols <= spare_cols;
        held_limit_rows <= limit_rows;
        held_limit_cols <= limit_cols;
        line_budget <= 9'(spare_rows) + 9'(spare_cols) - 9'(sparse_count);
        capacity <= 7'(spare_rows) * 7'(limit_cols) + 7'(spare_cols) * 7'(limit_rows);
      end else if (busy) begin
        capacity <= capacity_next;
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

      top_row <= top_row_next;
      top_col <= top_col_next;

      // Push the first live cell
      if (push_row || push_col) begin
        level_is_col <= {level_is_col[DEPTH-2:0], push_col};
        stack_row[0] <= encode(top_row);
        stack_col[0] <= encode(top_col);
        for (int level = 1; level < DEPTH - 1; level++) begin
          stack_row[level] <= stack_row[level-1];
          stack_col[level] <= stack_col[level-1];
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
        for (int level = 0; level < DEPTH - 2; level++) begin
          stack_row[level] <= stack_row[level+1];
          stack_col[level] <= stack_col[level+1];
        end
        stack_row[DEPTH-2] <= '0;
        stack_col[DEPTH-2] <= '0;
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

      // Record each cover line in its node
      if (row_cover) begin
        row_line[rows_used[1:0]] <= row_line_number;
      end else if (row_uncover) begin
        row_line[2'(rows_used - 3'd1)] <= '0;
      end
      if (col_cover) begin
        col_line[cols_used[1:0]] <= col_line_number;
      end else if (col_uncover) begin
        col_line[2'(cols_used - 3'd1)] <= '0;
      end
    end
  end

  // Count the node in progress too, so that nodes is final in the cycle of done
  assign nodes = (busy && node_count != 16'hffff) ? node_count + 16'd1 : node_count;

endmodule
