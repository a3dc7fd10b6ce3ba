// Fault intake

module ra_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flt_valid,
  output logic        flt_ready,
  input  logic [31:0] flt_data,

  input  logic        intake_next,
  input  logic        region_open,
  input  logic        aborted,
  input  logic        flush,

  output logic        accept,
  output logic        beat_last,
  output logic [5:0]  beat_tag,

  output logic        ir_valid,
  output logic [9:0]  ir_row,
  output logic [9:0]  ir_col,
  output logic [4:0]  ir_io,

  output logic [31:0] beats_accepted
);

  logic [9:0] beat_row;
  logic [9:0] beat_col;
  logic [4:0] beat_io;
  logic [9:0] previous_row;
  logic [9:0] previous_col;
  logic       merge;
  logic       ir_capture;
  logic       ir_load;

  // Decode beat fields
  assign beat_row = flt_data[9:0];
  assign beat_col = flt_data[19:10];
  assign beat_io = flt_data[24:20];
  assign beat_last = flt_data[25];
  assign beat_tag = flt_data[31:26];

  assign accept = flt_valid && flt_ready;

  // Accept at most every other cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_ready <= 1'b0;
    end else begin
      flt_ready <= intake_next && !accept;
    end
  end

  // Merge beats of one cell
  assign merge = region_open && (beat_row == previous_row) && (beat_col == previous_col);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_row <= '0;
      previous_col <= '0;
    end else if (accept) begin
      previous_row <= beat_row;
      previous_col <= beat_col;
    end
  end

  // Load the intake register
  // Only the valid flag waits for flush, which comes late from the commit stage.
  assign ir_capture = accept && !merge && !aborted;
  assign ir_load = ir_capture && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= ir_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_row <= '0;
      ir_col <= '0;
      ir_io <= '0;
    end else if (ir_capture) begin
      ir_row <= beat_row;
      ir_col <= beat_col;
      ir_io <= beat_io;
    end
  end

  // Count accepted beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_accepted <= '0;
    end else if (accept) begin
      beats_accepted <= beats_accepted + 32'd1;
    end
  end

endmodule
