// Fault lists and repaired-line walk

module ra_list_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        commit_insert,
  input  logic [9:0]  commit_row,
  input  logic [9:0]  commit_col,
  input  logic [4:0]  commit_io,
  input  logic [9:0]  commit_row_head,
  input  logic [9:0]  commit_col_head,
  output logic [10:0] entry_count,

  input  logic        walk_start,
  input  logic [39:0] must_repair_row_list,
  input  logic [2:0]  must_repair_rows,
  input  logic [39:0] must_repair_col_list,
  input  logic [2:0]  must_repair_cols,
  output logic        walk_last,

  output logic        walk_read_enable,
  output logic        walk_read_column,
  output logic [9:0]  walk_read_address,
  output logic        walk_write_enable,
  output logic        walk_write_column,
  output logic [9:0]  walk_write_address,
  output logic [31:0] walk_write_data,
  input  logic [31:0] row_read_data,
  input  logic [31:0] col_read_data,

  input  logic        load_read_enable,
  input  logic [9:0]  load_read_index,
  output logic [9:0]  entry_read_row,
  output logic [9:0]  entry_read_col,
  output logic        entry_read_covered,

  output logic        entry_write_enable,
  output logic [3:0]  entry_write_mask,
  output logic [9:0]  entry_write_address,
  output logic [31:0] entry_write_data,
  output logic        entry_read_enable,
  output logic [9:0]  entry_read_address,
  input  logic [31:0] entry_read_data,

  output logic        link_write_enable,
  output logic [9:0]  link_write_address,
  output logic [31:0] link_write_data,
  output logic        link_read_enable,
  output logic [9:0]  link_read_address,
  input  logic [31:0] link_read_data
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LINE_READ,
    WALK_LINE_DATA,
    WALK_FAULT_READ,
    WALK_FAULT_DATA,
    WALK_FAULT_UPDATE
  } walk_step_t;

  walk_step_t  walk_step;
  logic        walk_column;
  logic [1:0]  walk_line;
  logic [9:0]  walk_index;
  logic [9:0]  walk_tail;
  logic [9:0]  walk_next;
  logic [9:0]  walk_entry_row;
  logic [9:0]  walk_entry_col;
  logic        walk_entry_covered;

  logic [9:0]  line_number;
  logic [31:0] line_word;
  logic        line_end;
  logic        more_rows;
  logic        more_cols;
  logic        unlink;

  logic        decrement_read;
  logic        decrement_column;
  logic [9:0]  decrement_address;
  logic [31:0] decrement_source;
  logic [3:0]  decrement_count;
  logic        decrement_write;
  logic        decrement_write_column;
  logic [9:0]  decrement_write_address;
  logic [31:0] decrement_word;

  logic        read_meets_write;

  // Allocate entries in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else if (clear) begin
      entry_count <= '0;
    end else if (commit_insert) begin
      entry_count <= entry_count + 11'd1;
    end
  end

  // Select the line being walked
  assign line_number = walk_column ? must_repair_col_list[walk_line * 10 +: 10]
                                   : must_repair_row_list[walk_line * 10 +: 10];
  assign line_word = walk_column ? col_read_data : row_read_data;
  assign line_end = walk_index == walk_tail;
  assign more_rows = !walk_column && ({1'b0, walk_line} + 3'd1 < must_repair_rows);
  assign more_cols = walk_column && ({1'b0, walk_line} + 3'd1 < must_repair_cols);
  assign unlink = (walk_step == WALK_FAULT_UPDATE) && !walk_entry_covered;
  assign walk_last = (walk_step == WALK_FAULT_UPDATE)
                     && line_end
                     && !more_rows
                     && !more_cols
                     && (walk_column || (must_repair_cols == 3'd0));

  // Step through each line, two cycles for the line and three per fault
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_step <= WALK_IDLE;
      walk_column <= 1'b0;
      walk_line <= '0;
    end else if (clear) begin
      walk_step <= WALK_IDLE;
      walk_column <= 1'b0;
      walk_line <= '0;
    end else begin
      case (walk_step)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_step <= WALK_LINE_READ;
            walk_column <= must_repair_rows == 3'd0;
            walk_line <= '0;
          end
        end
        WALK_LINE_READ: begin
          walk_step <= WALK_LINE_DATA;
        end
        WALK_LINE_DATA: begin
          walk_step <= WALK_FAULT_READ;
        end
        WALK_FAULT_READ: begin
          walk_step <= WALK_FAULT_DATA;
        end
        WALK_FAULT_DATA: begin
          walk_step <= WALK_FAULT_UPDATE;
        end
        WALK_FAULT_UPDATE: begin
          if (!line_end) begin
            walk_step <= WALK_FAULT_READ;
          end else if (more_rows || more_cols) begin
            walk_step <= WALK_LINE_READ;
            walk_line <= walk_line + 2'd1;
          end else if (!walk_column && (must_repair_cols != 3'd0)) begin
            walk_step <= WALK_LINE_READ;
            walk_column <= 1'b1;
            walk_line <= '0;
          end else begin
            walk_step <= WALK_IDLE;
          end
        end
        default: begin
          walk_step <= WALK_IDLE;
        end
      endcase
    end
  end

  // Follow the list from head to tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_index <= '0;
      walk_tail <= '0;
      walk_next <= '0;
      walk_entry_row <= '0;
      walk_entry_col <= '0;
      walk_entry_covered <= 1'b0;
    end else begin
      if (walk_step == WALK_LINE_DATA) begin
        walk_index <= line_word[9:0];
        walk_tail <= line_word[19:10];
      end
      if (walk_step == WALK_FAULT_DATA) begin
        walk_entry_row <= entry_read_data[9:0];
        walk_entry_col <= entry_read_data[19:10];
        walk_entry_covered <= entry_read_data[25];
        walk_next <= walk_column ? link_read_data[25:16] : link_read_data[9:0];
      end
      if ((walk_step == WALK_FAULT_UPDATE) && !line_end) begin
        walk_index <= walk_next;
      end
    end
  end

  // Read the line, then the other line of each fault
  always_comb begin
    walk_read_enable = 1'b0;
    walk_read_column = walk_column;
    walk_read_address = line_number;
    if (walk_step == WALK_LINE_READ) begin
      walk_read_enable = 1'b1;
    end else if (unlink) begin
      walk_read_enable = 1'b1;
      walk_read_column = !walk_column;
      walk_read_address = walk_column ? walk_entry_row : walk_entry_col;
    end
  end

  // Decrement the count of the other line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decrement_read <= 1'b0;
      decrement_column <= 1'b0;
      decrement_address <= '0;
    end else begin
      decrement_read <= unlink;
      if (unlink) begin
        decrement_column <= !walk_column;
        decrement_address <= walk_column ? walk_entry_row : walk_entry_col;
      end
    end
  end

  assign decrement_source = decrement_column ? col_read_data : row_read_data;
  assign decrement_count = (decrement_source[23:20] == 4'd0) ? 4'd0 : decrement_source[23:20] - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decrement_write <= 1'b0;
      decrement_write_column <= 1'b0;
      decrement_write_address <= '0;
      decrement_word <= '0;
    end else begin
      decrement_write <= decrement_read;
      if (decrement_read) begin
        decrement_write_column <= decrement_column;
        decrement_write_address <= decrement_address;
        decrement_word <= {decrement_source[31:24], decrement_count, decrement_source[19:0]};
      end
    end
  end

  assign walk_write_enable = decrement_write;
  assign walk_write_column = decrement_write_column;
  assign walk_write_address = decrement_write_address;
  assign walk_write_data = decrement_word;

  // Write a new fault, or set covered through the byte 3 mask
  always_comb begin
    if (unlink) begin
      entry_write_enable = 1'b1;
      entry_write_mask = 4'b1000;
      entry_write_address = walk_index;
      entry_write_data = 32'h0200_0000;
    end else begin
      entry_write_enable = commit_insert;
      entry_write_mask = 4'b1111;
      entry_write_address = entry_count[9:0];
      entry_write_data = {6'd0, 1'b0, commit_io, commit_col, commit_row};
    end
  end

  assign link_write_enable = commit_insert;
  assign link_write_address = entry_count[9:0];
  assign link_write_data = {6'd0, commit_col_head, 6'd0, commit_row_head};

  // Read for the walk or the matrix load
  assign entry_read_enable = (walk_step == WALK_FAULT_READ) || load_read_enable;
  assign entry_read_address = (walk_step == WALK_FAULT_READ) ? walk_index : load_read_index;
  assign link_read_enable = walk_step == WALK_FAULT_READ;
  assign link_read_address = walk_index;

  // A read of the entry that the walk marks in the same cycle is taken as covered, because the macro's read data is
  // undefined there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_meets_write <= 1'b0;
    end else begin
      read_meets_write <= entry_write_enable && entry_read_enable && (entry_write_address == entry_read_address);
    end
  end

  assign entry_read_row = entry_read_data[9:0];
  assign entry_read_col = entry_read_data[19:10];
  assign entry_read_covered = entry_read_data[25] || read_meets_write;

endmodule
