// Inlet-RA redundancy analyzer

module inlet_ra #(
  parameter int MATRIX_SIZE = 27
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  input  logic        flt_valid,
  output logic        flt_ready,
  input  logic [31:0] flt_data,

  output logic        rep_valid,
  input  logic        rep_ready,
  output logic [31:0] rep_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets and clocks
  logic core_rst_n;
  logic apb_rst_n;
  logic table_clk;
  logic buffer_clk;
  logic list_clk;
  logic search_clk;
  logic output_clk;
  logic table_clock_enable;
  logic buffer_clock_enable;
  logic list_clock_enable;
  logic search_clock_enable;
  logic output_clock_enable;

  // Region state
  logic [2:0]  cfg_spare_rows;
  logic [2:0]  cfg_spare_cols;
  logic [1:0]  phase;
  logic [7:0]  epoch;
  logic        region_open;
  logic        region_clear;
  logic        aborted;
  logic        intake_next;
  logic [2:0]  spare_rows;
  logic [2:0]  spare_cols;
  logic        sweep_write;
  logic [8:0]  sweep_address;
  logic [15:0] regions_done;
  logic [15:0] regions_unrepairable;
  logic [31:0] last_header;
  logic [31:0] beats_accepted;
  logic        core_alive;

  // Intake
  logic        accept;
  logic        beat_last;
  logic [5:0]  beat_tag;
  logic        ir_valid;
  logic [9:0]  ir_row;
  logic [9:0]  ir_col;
  logic [4:0]  ir_io;

  // Lookup
  logic        lookup_valid;
  logic        lookup_promoted;
  logic [5:0]  lookup_index;
  logic [9:0]  lookup_row;
  logic [9:0]  lookup_col;
  logic [4:0]  lookup_io;
  logic        lookup_repeat;
  logic        lookup_defer_hit;
  logic        row_candidate_valid;
  logic [5:0]  row_candidate_index;
  logic        col_candidate_valid;
  logic [5:0]  col_candidate_index;
  logic        issue_waiting;
  logic [9:0]  issue_row;
  logic [9:0]  issue_col;
  logic [6:0]  deferred_count;
  logic        buffer_full;

  // Commit
  logic        pipeline_busy;
  logic        commit_insert;
  logic        commit_lonely;
  logic [9:0]  commit_row;
  logic [9:0]  commit_col;
  logic [4:0]  commit_io;
  logic [9:0]  commit_row_head;
  logic [9:0]  commit_col_head;
  logic        commit_promote;
  logic        commit_row_candidate_valid;
  logic [5:0]  commit_row_candidate_index;
  logic        commit_col_candidate_valid;
  logic [5:0]  commit_col_candidate_index;
  logic        commit_free;
  logic [5:0]  commit_free_index;
  logic        must_repair_row_append;
  logic        must_repair_col_append;
  logic        abort;
  logic [2:0]  abort_cause;
  logic [2:0]  must_repair_rows;
  logic [2:0]  must_repair_cols;
  logic [39:0] must_repair_row_list;
  logic [39:0] must_repair_col_list;
  logic [10:0] entry_count;

  // Walk and load
  logic        walk_start;
  logic        walk_last;
  logic        walk_read_enable;
  logic        walk_read_column;
  logic [9:0]  walk_read_address;
  logic        walk_write_enable;
  logic        walk_write_column;
  logic [9:0]  walk_write_address;
  logic [31:0] walk_write_data;
  logic        load_read_enable;
  logic [9:0]  load_read_index;
  logic [9:0]  entry_read_row;
  logic [9:0]  entry_read_col;
  logic        entry_read_covered;

  // Search and sparse allocation
  logic        search_clear;
  logic        load_valid;
  logic [9:0]  load_row;
  logic [9:0]  load_col;
  logic        overflow;
  logic        search_start;
  logic [2:0]  search_spare_rows;
  logic [2:0]  search_spare_cols;
  logic        search_done;
  logic        search_found;
  logic [15:0] search_nodes;
  logic [2:0]  search_rows_used;
  logic [2:0]  search_cols_used;
  logic [3:0][9:0] search_row_lines;
  logic [3:0][9:0] search_col_lines;
  logic [5:0]  scan_index;
  logic        scan_valid;
  logic [9:0]  scan_row;
  logic [9:0]  scan_col;

  // Repair output
  logic        output_load;
  logic        output_busy;
  logic [31:0] beat0;
  logic [31:0] beat1;
  logic [31:0] beat2;
  logic [31:0] beat3;

  // Memory ports
  logic        row_read_enable;
  logic [9:0]  row_read_address;
  logic [31:0] row_read_data;
  logic        row_write_enable;
  logic        row_write_both;
  logic [9:0]  row_write_address;
  logic [31:0] row_write_data;
  logic        col_read_enable;
  logic [9:0]  col_read_address;
  logic [31:0] col_read_data;
  logic        col_write_enable;
  logic        col_write_both;
  logic [9:0]  col_write_address;
  logic [31:0] col_write_data;
  logic        entry_write_enable;
  logic [3:0]  entry_write_mask;
  logic [9:0]  entry_write_address;
  logic [31:0] entry_write_data;
  logic        entry_read_enable;
  logic [9:0]  entry_read_address;
  logic [31:0] entry_read_data;
  logic        link_write_enable;
  logic [9:0]  link_write_address;
  logic [31:0] link_write_data;
  logic        link_read_enable;
  logic [9:0]  link_read_address;
  logic [31:0] link_read_data;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Synchronize resets
  ra_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ra_reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Gate unit clocks
  ra_clock_gate u_gate_table_update (
    .clk     (clk_core),
    .enable  (table_clock_enable),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  ra_clock_gate u_gate_defer_buffer (
    .clk     (clk_core),
    .enable  (buffer_clock_enable),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  ra_clock_gate u_gate_list_manager (
    .clk     (clk_core),
    .enable  (list_clock_enable),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  ra_clock_gate u_gate_search_engine (
    .clk     (clk_core),
    .enable  (search_clock_enable),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  ra_clock_gate u_gate_repair_output (
    .clk     (clk_core),
    .enable  (output_clock_enable),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // Intake
  ra_intake u_intake (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .flt_valid        (flt_valid),
    .flt_ready        (flt_ready),
    .flt_data         (flt_data),
    .intake_next      (intake_next),
    .region_open      (region_open),
    .aborted          (aborted),
    .flush            (abort),
    .accept           (accept),
    .beat_last        (beat_last),
    .beat_tag         (beat_tag),
    .ir_valid         (ir_valid),
    .ir_row           (ir_row),
    .ir_col           (ir_col),
    .ir_io            (ir_io),
    .beats_accepted   (beats_accepted)
  );

  // Deferral buffer
  ra_defer_buffer u_defer_buffer (
    .clk                        (buffer_clk),
    .rst_n                      (core_rst_n),
    .clear                      (region_clear),
    .flush                      (abort),
    .ir_valid                   (ir_valid),
    .ir_row                     (ir_row),
    .ir_col                     (ir_col),
    .ir_io                      (ir_io),
    .lookup_valid               (lookup_valid),
    .lookup_promoted            (lookup_promoted),
    .lookup_index               (lookup_index),
    .lookup_row                 (lookup_row),
    .lookup_col                 (lookup_col),
    .lookup_io                  (lookup_io),
    .lookup_repeat              (lookup_repeat),
    .lookup_defer_hit           (lookup_defer_hit),
    .row_candidate_valid        (row_candidate_valid),
    .row_candidate_index        (row_candidate_index),
    .col_candidate_valid        (col_candidate_valid),
    .col_candidate_index        (col_candidate_index),
    .commit_lonely              (commit_lonely),
    .commit_row                 (commit_row),
    .commit_col                 (commit_col),
    .commit_io                  (commit_io),
    .commit_promote             (commit_promote),
    .commit_row_candidate_valid (commit_row_candidate_valid),
    .commit_row_candidate_index (commit_row_candidate_index),
    .commit_col_candidate_valid (commit_col_candidate_valid),
    .commit_col_candidate_index (commit_col_candidate_index),
    .commit_free                (commit_free),
    .commit_free_index          (commit_free_index),
    .issue_waiting              (issue_waiting),
    .issue_row                  (issue_row),
    .issue_col                  (issue_col),
    .entry_count                (deferred_count),
    .full                       (buffer_full),
    .scan_index                 (scan_index),
    .scan_valid                 (scan_valid),
    .scan_row                   (scan_row),
    .scan_col                   (scan_col)
  );

  // Table lookup, decision and commit
  ra_table_update u_table_update (
    .clk                        (table_clk),
    .rst_n                      (core_rst_n),
    .clear                      (region_clear),
    .epoch                      (epoch),
    .spare_rows                 (spare_rows),
    .spare_cols                 (spare_cols),
    .must_repair_rows           (must_repair_rows),
    .must_repair_cols           (must_repair_cols),
    .sweep_write                (sweep_write),
    .sweep_address              (sweep_address),
    .ir_valid                   (ir_valid),
    .ir_row                     (ir_row),
    .ir_col                     (ir_col),
    .issue_row                  (issue_row),
    .issue_col                  (issue_col),
    .lookup_valid               (lookup_valid),
    .lookup_promoted            (lookup_promoted),
    .lookup_index               (lookup_index),
    .lookup_row                 (lookup_row),
    .lookup_col                 (lookup_col),
    .lookup_io                  (lookup_io),
    .lookup_repeat              (lookup_repeat),
    .lookup_defer_hit           (lookup_defer_hit),
    .row_candidate_valid        (row_candidate_valid),
    .row_candidate_index        (row_candidate_index),
    .col_candidate_valid        (col_candidate_valid),
    .col_candidate_index        (col_candidate_index),
    .entry_count                (entry_count),
    .buffer_full                (buffer_full),
    .walk_read_enable           (walk_read_enable),
    .walk_read_column           (walk_read_column),
    .walk_read_address          (walk_read_address),
    .walk_write_enable          (walk_write_enable),
    .walk_write_column          (walk_write_column),
    .walk_write_address         (walk_write_address),
    .walk_write_data            (walk_write_data),
    .row_read_enable            (row_read_enable),
    .row_read_address           (row_read_address),
    .row_read_data              (row_read_data),
    .row_write_enable           (row_write_enable),
    .row_write_both             (row_write_both),
    .row_write_address          (row_write_address),
    .row_write_data             (row_write_data),
    .col_read_enable            (col_read_enable),
    .col_read_address           (col_read_address),
    .col_read_data              (col_read_data),
    .col_write_enable           (col_write_enable),
    .col_write_both             (col_write_both),
    .col_write_address          (col_write_address),
    .col_write_data             (col_write_data),
    .busy                       (pipeline_busy),
    .commit_insert              (commit_insert),
    .commit_lonely              (commit_lonely),
    .commit_row                 (commit_row),
    .commit_col                 (commit_col),
    .commit_io                  (commit_io),
    .commit_row_head            (commit_row_head),
    .commit_col_head            (commit_col_head),
    .commit_promote             (commit_promote),
    .commit_row_candidate_valid (commit_row_candidate_valid),
    .commit_row_candidate_index (commit_row_candidate_index),
    .commit_col_candidate_valid (commit_col_candidate_valid),
    .commit_col_candidate_index (commit_col_candidate_index),
    .commit_free                (commit_free),
    .commit_free_index          (commit_free_index),
    .must_repair_row_append     (must_repair_row_append),
    .must_repair_col_append     (must_repair_col_append),
    .abort                      (abort),
    .abort_cause                (abort_cause)
  );

  // Fault lists
  ra_list_manager u_list_manager (
    .clk                  (list_clk),
    .rst_n                (core_rst_n),
    .clear                (region_clear),
    .commit_insert        (commit_insert),
    .commit_row           (commit_row),
    .commit_col           (commit_col),
    .commit_io            (commit_io),
    .commit_row_head      (commit_row_head),
    .commit_col_head      (commit_col_head),
    .entry_count          (entry_count),
    .walk_start           (walk_start),
    .must_repair_row_list (must_repair_row_list),
    .must_repair_rows     (must_repair_rows),
    .must_repair_col_list (must_repair_col_list),
    .must_repair_cols     (must_repair_cols),
    .walk_last            (walk_last),
    .walk_read_enable     (walk_read_enable),
    .walk_read_column     (walk_read_column),
    .walk_read_address    (walk_read_address),
    .walk_write_enable    (walk_write_enable),
    .walk_write_column    (walk_write_column),
    .walk_write_address   (walk_write_address),
    .walk_write_data      (walk_write_data),
    .row_read_data        (row_read_data),
    .col_read_data        (col_read_data),
    .load_read_enable     (load_read_enable),
    .load_read_index      (load_read_index),
    .entry_read_row       (entry_read_row),
    .entry_read_col       (entry_read_col),
    .entry_read_covered   (entry_read_covered),
    .entry_write_enable   (entry_write_enable),
    .entry_write_mask     (entry_write_mask),
    .entry_write_address  (entry_write_address),
    .entry_write_data     (entry_write_data),
    .entry_read_enable    (entry_read_enable),
    .entry_read_address   (entry_read_address),
    .entry_read_data      (entry_read_data),
    .link_write_enable    (link_write_enable),
    .link_write_address   (link_write_address),
    .link_write_data      (link_write_data),
    .link_read_enable     (link_read_enable),
    .link_read_address    (link_read_address),
    .link_read_data       (link_read_data)
  );

  // Region sequence
  ra_region_control u_region_control (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .cfg_spare_rows         (cfg_spare_rows),
    .cfg_spare_cols         (cfg_spare_cols),
    .accept                 (accept),
    .beat_last              (beat_last),
    .beat_tag               (beat_tag),
    .ir_valid               (ir_valid),
    .intake_next            (intake_next),
    .region_open            (region_open),
    .aborted                (aborted),
    .region_clear           (region_clear),
    .phase                  (phase),
    .epoch                  (epoch),
    .spare_rows             (spare_rows),
    .spare_cols             (spare_cols),
    .sweep_write            (sweep_write),
    .sweep_address          (sweep_address),
    .pipeline_busy          (pipeline_busy),
    .issue_waiting          (issue_waiting),
    .sparse_count           (deferred_count),
    .abort                  (abort),
    .abort_cause            (abort_cause),
    .must_repair_row_append (must_repair_row_append),
    .must_repair_col_append (must_repair_col_append),
    .commit_row             (commit_row),
    .commit_col             (commit_col),
    .must_repair_rows       (must_repair_rows),
    .must_repair_cols       (must_repair_cols),
    .must_repair_row_list   (must_repair_row_list),
    .must_repair_col_list   (must_repair_col_list),
    .walk_start             (walk_start),
    .walk_last              (walk_last),
    .entry_count            (entry_count),
    .load_read_enable       (load_read_enable),
    .load_read_index        (load_read_index),
    .entry_read_row         (entry_read_row),
    .entry_read_col         (entry_read_col),
    .entry_read_covered     (entry_read_covered),
    .search_clear           (search_clear),
    .load_valid             (load_valid),
    .load_row               (load_row),
    .load_col               (load_col),
    .overflow               (overflow),
    .search_start           (search_start),
    .search_spare_rows      (search_spare_rows),
    .search_spare_cols      (search_spare_cols),
    .search_done            (search_done),
    .search_found           (search_found),
    .search_nodes           (search_nodes),
    .search_rows_used       (search_rows_used),
    .search_cols_used       (search_cols_used),
    .search_row_lines       (search_row_lines),
    .search_col_lines       (search_col_lines),
    .scan_index             (scan_index),
    .scan_valid             (scan_valid),
    .scan_row               (scan_row),
    .scan_col               (scan_col),
    .output_load            (output_load),
    .beat0                  (beat0),
    .beat1                  (beat1),
    .beat2                  (beat2),
    .beat3                  (beat3),
    .output_busy            (output_busy),
    .regions_done           (regions_done),
    .regions_unrepairable   (regions_unrepairable),
    .last_header            (last_header),
    .core_alive             (core_alive),
    .table_clock_enable     (table_clock_enable),
    .buffer_clock_enable    (buffer_clock_enable),
    .list_clock_enable      (list_clock_enable),
    .search_clock_enable    (search_clock_enable),
    .output_clock_enable    (output_clock_enable)
  );

  // Search
  ra_search_engine #(
    .MATRIX_SIZE (MATRIX_SIZE)
  ) u_search_engine (
    .clk          (search_clk),
    .rst_n        (core_rst_n),
    .clear        (search_clear),
    .load_valid   (load_valid),
    .load_row     (load_row),
    .load_col     (load_col),
    .overflow     (overflow),
    .start        (search_start),
    .spare_rows   (search_spare_rows),
    .spare_cols   (search_spare_cols),
    .limit_rows   (spare_rows),
    .limit_cols   (spare_cols),
    .sparse_count (deferred_count),
    .done         (search_done),
    .found        (search_found),
    .nodes        (search_nodes),
    .rows_used    (search_rows_used),
    .cols_used    (search_cols_used),
    .row_line     (search_row_lines),
    .col_line     (search_col_lines)
  );

  // Repair output
  ra_repair_output u_repair_output (
    .clk       (output_clk),
    .rst_n     (core_rst_n),
    .load      (output_load),
    .beat0     (beat0),
    .beat1     (beat1),
    .beat2     (beat2),
    .beat3     (beat3),
    .busy      (output_busy),
    .rep_valid (rep_valid),
    .rep_ready (rep_ready),
    .rep_data  (rep_data)
  );

  // APB registers and both crossings
  ra_apb_regs u_apb_regs (
    .clk_apb              (clk_apb),
    .rst_apb_n            (apb_rst_n),
    .clk_core             (clk_core),
    .rst_core_n           (core_rst_n),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .cfg_spare_rows       (cfg_spare_rows),
    .cfg_spare_cols       (cfg_spare_cols),
    .status_phase         (phase),
    .status_region_open   (region_open),
    .status_epoch         (epoch),
    .regions_done         (regions_done),
    .regions_unrepairable (regions_unrepairable),
    .beats_accepted       (beats_accepted),
    .last_header          (last_header),
    .core_alive           (core_alive)
  );

  // Row and column tables
  ra_memory_pair u_row_table (
    .clk           (table_clk),
    .rst_n         (core_rst_n),
    .write_enable  (row_write_enable),
    .write_both    (row_write_both),
    .write_mask    (4'b1111),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (row_read_data)
  );

  ra_memory_pair u_col_table (
    .clk           (table_clk),
    .rst_n         (core_rst_n),
    .write_enable  (col_write_enable),
    .write_both    (col_write_both),
    .write_mask    (4'b1111),
    .write_address (col_write_address),
    .write_data    (col_write_data),
    .read_enable   (col_read_enable),
    .read_address  (col_read_address),
    .read_data     (col_read_data)
  );

  // Entry and link stores
  ra_memory_pair u_entry_store (
    .clk           (list_clk),
    .rst_n         (core_rst_n),
    .write_enable  (entry_write_enable),
    .write_both    (1'b0),
    .write_mask    (entry_write_mask),
    .write_address (entry_write_address),
    .write_data    (entry_write_data),
    .read_enable   (entry_read_enable),
    .read_address  (entry_read_address),
    .read_data     (entry_read_data)
  );

  ra_memory_pair u_link_store (
    .clk           (list_clk),
    .rst_n         (core_rst_n),
    .write_enable  (link_write_enable),
    .write_both    (1'b0),
    .write_mask    (4'b1111),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address),
    .read_data     (link_read_data)
  );

endmodule
