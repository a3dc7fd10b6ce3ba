// Region sequence

module ra_region_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  cfg_spare_rows,
  input  logic [2:0]  cfg_spare_cols,

  input  logic        accept,
  input  logic        beat_last,
  input  logic [5:0]  beat_tag,
  input  logic        ir_valid,
  output logic        intake_next,
  output logic        region_open,
  output logic        aborted,
  output logic        region_clear,

  output logic [1:0]  phase,
  output logic [7:0]  epoch,
  output logic [2:0]  spare_rows,
  output logic [2:0]  spare_cols,
  output logic        sweep_write,
  output logic [8:0]  sweep_address,

  input  logic        pipeline_busy,
  input  logic        issue_waiting,
  input  logic [6:0]  sparse_count,
  input  logic        abort,
  input  logic [2:0]  abort_cause,
  input  logic        must_repair_row_append,
  input  logic        must_repair_col_append,
  input  logic [9:0]  commit_row,
  input  logic [9:0]  commit_col,
  output logic [2:0]  must_repair_rows,
  output logic [2:0]  must_repair_cols,
  output logic [39:0] must_repair_row_list,
  output logic [39:0] must_repair_col_list,

  output logic        walk_start,
  input  logic        walk_last,

  input  logic [10:0] entry_count,
  output logic        load_read_enable,
  output logic [9:0]  load_read_index,
  input  logic [9:0]  entry_read_row,
  input  logic [9:0]  entry_read_col,
  input  logic        entry_read_covered,

  output logic        search_clear,
  output logic        load_valid,
  output logic [9:0]  load_row,
  output logic [9:0]  load_col,
  input  logic        overflow,
  output logic        search_start,
  output logic [2:0]  search_spare_rows,
  output logic [2:0]  search_spare_cols,
  input  logic        search_done,
  input  logic        search_found,
  input  logic [15:0] search_nodes,
  input  logic [2:0]  search_rows_used,
  input  logic [2:0]  search_cols_used,
  input  logic [39:0] search_row_lines,
  input  logic [39:0] search_col_lines,

  output logic [5:0]  scan_index,
  input  logic        scan_valid,
  input  logic [9:0]  scan_row,
  input  logic [9:0]  scan_col,

  output logic        output_load,
  output logic [31:0] beat0,
  output logic [31:0] beat1,
  output logic [31:0] beat2,
  output logic [31:0] beat3,
  input  logic        output_busy,

  output logic [15:0] regions_done,
  output logic [15:0] regions_unrepairable,
  output logic [31:0] last_header,
  output logic        core_alive,

  output logic        table_clock_enable,
  output logic        buffer_clock_enable,
  output logic        list_clock_enable,
  output logic        search_clock_enable,
  output logic        output_clock_enable
);

  localparam logic [1:0] PHASE_SWEEP = 2'd0;
  localparam logic [1:0] PHASE_INTAKE = 2'd1;
  localparam logic [1:0] PHASE_END = 2'd2;

  typedef enum logic [2:0] {
    END_DRAIN,
    END_CHECK,
    END_WALK,
    END_LOAD,
    END_SEARCH,
    END_SPARSE,
    END_RESULT
  } end_step_t;

  logic [1:0]  phase_next;
  end_step_t   end_step;
  logic [9:0]  sweep_count;
  logic        region_start;
  logic        handoff;
  logic [5:0]  tag;
  logic [2:0]  cause;
  logic        search_ran;
  logic [39:0] sparse_row_list;
  logic [39:0] sparse_col_list;
  logic [2:0]  sparse_rows;
  logic [2:0]  sparse_cols;
  logic [2:0]  rows_taken;
  logic [2:0]  cols_taken;
  logic [10:0] load_cycle;
  logic [10:0] load_next_index;
  logic        load_prefetch;
  logic        load_last;
  logic        pipeline_empty;
  logic        walk_needed;
  logic        bound_check;
  logic        sparse_over;
  logic        sparse_abort;
  logic        repairable;
  logic [9:0]  row_out [4];
  logic [9:0]  col_out [4];
  logic [2:0]  rows_reported;
  logic [2:0]  cols_reported;
  logic [15:0] nodes_reported;

  assign region_start = accept && !region_open;
  assign handoff = (phase == PHASE_END) && (end_step == END_RESULT) && !output_busy;
  assign pipeline_empty = !ir_valid && !pipeline_busy && !issue_waiting;

  // Select the next phase
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_SWEEP: begin
        if (sweep_count == 10'd1023) begin
          phase_next = PHASE_INTAKE;
        end
      end
      PHASE_INTAKE: begin
        if (accept && beat_last) begin
          phase_next = PHASE_END;
        end
      end
      default: begin
        if (handoff) begin
          phase_next = (epoch == 8'd255) ? PHASE_SWEEP : PHASE_INTAKE;
        end
      end
    endcase
  end

  assign intake_next = phase_next == PHASE_INTAKE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_SWEEP;
    end else begin
      phase <= phase_next;
    end
  end

  // Sweep the tables to epoch 0
  // The banks are written in the first 512 cycles, and the phase still lasts 1,024 cycles to keep the timing of the
  // single-port arrays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (phase == PHASE_SWEEP) begin
      sweep_count <= sweep_count + 10'd1;
    end
  end

  assign sweep_write = (phase == PHASE_SWEEP) && !sweep_count[9];
  assign sweep_address = sweep_count[8:0];

  // Advance the epoch at each handoff
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 8'd1;
    end else if (handoff) begin
      epoch <= (epoch == 8'd255) ? 8'd1 : epoch + 8'd1;
    end
  end

  // Open a region on its first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_open <= 1'b0;
      spare_rows <= '0;
      spare_cols <= '0;
      tag <= '0;
    end else if (handoff) begin
      region_open <= 1'b0;
    end else if (region_start) begin
      region_open <= 1'b1;
      spare_rows <= cfg_spare_rows;
      spare_cols <= cfg_spare_cols;
      tag <= beat_tag;
    end
  end

  // Keep the result code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
      cause <= '0;
    end else if (handoff) begin
      aborted <= 1'b0;
      cause <= '0;
    end else if (abort && !aborted) begin
      aborted <= 1'b1;
      cause <= abort_cause;
    end else if (sparse_abort) begin
      cause <= 3'd2;
    end else if ((end_step == END_LOAD) && load_last && overflow) begin
      cause <= 3'd4;
    end else if ((end_step == END_SEARCH) && search_done && !search_found) begin
      cause <= 3'd5;
    end
  end

  // Compare the deferred faults with the spares left once the walk is done
  assign walk_needed = (must_repair_rows != 3'd0) || (must_repair_cols != 3'd0);
  assign bound_check = ((end_step == END_CHECK) && !aborted && !walk_needed) || ((end_step == END_WALK) && walk_last);
  assign sparse_over = sparse_count > (7'(search_spare_rows) + 7'(search_spare_cols));
  assign sparse_abort = bound_check && sparse_over;

  // Step through the end of the region
  assign load_last = load_cycle == (entry_count + 11'd1);
  assign load_prefetch = bound_check && !sparse_over;
  assign walk_start = (end_step == END_CHECK) && !aborted && walk_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_step <= END_DRAIN;
    end else if (phase == PHASE_END) begin
      case (end_step)
        END_DRAIN: begin
          if (pipeline_empty) begin
            end_step <= END_CHECK;
          end
        end
        END_CHECK: begin
          if (aborted) begin
            end_step <= END_RESULT;
          end else if (walk_start) begin
            end_step <= END_WALK;
          end else if (sparse_over) begin
            end_step <= END_RESULT;
          end else begin
            end_step <= END_LOAD;
          end
        end
        END_WALK: begin
          if (walk_last && sparse_over) begin
            end_step <= END_RESULT;
          end else if (walk_last) begin
            end_step <= END_LOAD;
          end
        end
        END_LOAD: begin
          if (load_last && overflow) begin
            end_step <= END_RESULT;
          end else if (load_last) begin
            end_step <= END_SEARCH;
          end
        end
        END_SEARCH: begin
          if (search_done && search_found) begin
            end_step <= END_SPARSE;
          end else if (search_done) begin
            end_step <= END_RESULT;
          end
        end
        END_SPARSE: begin
          if (scan_index == 6'd63) begin
            end_step <= END_RESULT;
          end
        end
        default: begin
          if (handoff) begin
            end_step <= END_DRAIN;
          end
        end
      endcase
    end
  end

  // Read entries one cycle ahead of the load
  // Entry 0 is read in the cycle before LOAD, so that every cell reaches the matrix from a register and the overflow
  // flag has settled by the last LOAD cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_cycle <= '0;
    end else if (end_step == END_LOAD) begin
      load_cycle <= load_cycle + 11'd1;
    end else begin
      load_cycle <= '0;
    end
  end

  assign load_next_index = load_cycle + 11'd1;

  always_comb begin
    load_read_enable = 1'b0;
    load_read_index = '0;
    if (load_prefetch) begin
      load_read_enable = entry_count != 11'd0;
    end else if (end_step == END_LOAD) begin
      load_read_enable = load_next_index < entry_count;
      load_read_index = load_next_index[9:0];
    end
  end

  // Load uncovered cells into the matrix
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_row <= '0;
      load_col <= '0;
    end else begin
      load_valid <= (end_step == END_LOAD) && (load_cycle < entry_count) && !entry_read_covered;
      if (end_step == END_LOAD) begin
        load_row <= entry_read_row;
        load_col <= entry_read_col;
      end
    end
  end

  assign search_start = (end_step == END_LOAD) && load_last && !overflow;
  assign search_spare_rows = spare_rows - must_repair_rows;
  assign search_spare_cols = spare_cols - must_repair_cols;
  assign search_clear = handoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_ran <= 1'b0;
    end else if (handoff) begin
      search_ran <= 1'b0;
    end else if (search_start) begin
      search_ran <= 1'b1;
    end
  end

  // Scan the deferral buffer for sparse faults
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
    end else if (end_step == END_SPARSE) begin
      scan_index <= scan_index + 6'd1;
    end
  end

  // Collect must-repair lines at commit
  // Each slot is written under its own compare, because Yosys drops a register write through a variable part-select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      must_repair_row_list <= '0;
      must_repair_col_list <= '0;
      must_repair_rows <= '0;
      must_repair_cols <= '0;
    end else if (handoff) begin
      must_repair_row_list <= '0;
      must_repair_col_list <= '0;
      must_repair_rows <= '0;
      must_repair_cols <= '0;
    end else if (!abort) begin
      if (must_repair_row_append) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (must_repair_rows[1:0] == 2'(slot)) begin
            must_repair_row_list[slot * 10 +: 10] <= commit_row;
          end
        end
        must_repair_rows <= must_repair_rows + 3'd1;
      end
      if (must_repair_col_append) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (must_repair_cols[1:0] == 2'(slot)) begin
            must_repair_col_list[slot * 10 +: 10] <= commit_col;
          end
        end
        must_repair_cols <= must_repair_cols + 3'd1;
      end
    end
  end

  // Give each sparse fault a row while rows remain, else a column
  assign rows_taken = must_repair_rows + search_rows_used + sparse_rows;
  assign cols_taken = must_repair_cols + search_cols_used + sparse_cols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sparse_row_list <= '0;
      sparse_col_list <= '0;
      sparse_rows <= '0;
      sparse_cols <= '0;
    end else if (handoff) begin
      sparse_row_list <= '0;
      sparse_col_list <= '0;
      sparse_rows <= '0;
      sparse_cols <= '0;
    end else if ((end_step == END_SPARSE) && scan_valid) begin
      if (rows_taken < spare_rows) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (sparse_rows[1:0] == 2'(slot)) begin
            sparse_row_list[slot * 10 +: 10] <= scan_row;
          end
        end
        sparse_rows <= sparse_rows + 3'd1;
      end else if (cols_taken < spare_cols) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (sparse_cols[1:0] == 2'(slot)) begin
            sparse_col_list[slot * 10 +: 10] <= scan_col;
          end
        end
        sparse_cols <= sparse_cols + 3'd1;
      end
    end
  end

  // Assemble the four beats
  // Lines are listed must-repair first, then the search's in stack order, then the sparse ones in buffer order.
  assign repairable = cause == 3'd0;
  assign rows_reported = repairable ? rows_taken : 3'd0;
  assign cols_reported = repairable ? cols_taken : 3'd0;
  assign nodes_reported = search_ran ? search_nodes : 16'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_out[i] = '0;
      col_out[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < must_repair_rows && (i == k)) begin
          row_out[i] = must_repair_row_list[k * 10 +: 10];
        end
        if (3'(k) < search_rows_used && (3'(i) == must_repair_rows + 3'(k))) begin
          row_out[i] = search_row_lines[k * 10 +: 10];
        end
        if (3'(k) < sparse_rows && (3'(i) == must_repair_rows + search_rows_used + 3'(k))) begin
          row_out[i] = sparse_row_list[k * 10 +: 10];
        end
        if (3'(k) < must_repair_cols && (i == k)) begin
          col_out[i] = must_repair_col_list[k * 10 +: 10];
        end
        if (3'(k) < search_cols_used && (3'(i) == must_repair_cols + 3'(k))) begin
          col_out[i] = search_col_lines[k * 10 +: 10];
        end
        if (3'(k) < sparse_cols && (3'(i) == must_repair_cols + search_cols_used + 3'(k))) begin
          col_out[i] = sparse_col_list[k * 10 +: 10];
        end
      end
      if (!repairable) begin
        row_out[i] = '0;
        col_out[i] = '0;
      end
    end
  end

  assign beat0 = {nodes_reported, cols_reported, rows_reported, cause, repairable, tag};
  assign beat1 = {2'd0, row_out[2], row_out[1], row_out[0]};
  assign beat2 = {2'd0, col_out[1], col_out[0], row_out[3]};
  assign beat3 = {1'b0, entry_count, col_out[3], col_out[2]};
  assign output_load = handoff;
  assign region_clear = handoff;

  // Count regions for the status registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regions_done <= '0;
      regions_unrepairable <= '0;
      last_header <= '0;
    end else if (handoff) begin
      regions_done <= regions_done + 16'd1;
      last_header <= beat0;
      if (!repairable) begin
        regions_unrepairable <= regions_unrepairable + 16'd1;
      end
    end
  end

  // Flag the first running cycle for the configuration resend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Enable unit clocks only while they have work
  // Every unit clock also runs until the first running cycle, so that the units take their reset values in
  // two-state simulation, where a reset held low from time zero has no falling edge.
  assign table_clock_enable = sweep_write || region_open || !core_alive;
  assign buffer_clock_enable = region_open || !core_alive;
  assign list_clock_enable = region_open || !core_alive;
  assign search_clock_enable = (phase == PHASE_END) || !core_alive;
  assign output_clock_enable = handoff || output_busy || !core_alive;

endmodule
