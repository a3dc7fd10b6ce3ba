// Repair output port

module ra_repair_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] beat0,
  input  logic [31:0] beat1,
  input  logic [31:0] beat2,
  input  logic [31:0] beat3,
  output logic        busy,
  output logic        rep_valid,
  input  logic        rep_ready,
  output logic [31:0] rep_data
);

  logic [31:0] held [3];
  logic [1:0]  beat;
  logic        transfer;

  assign transfer = rep_valid && rep_ready;
  assign busy = rep_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_data <= '0;
      beat <= '0;
      for (int index = 0; index < 3; index++) begin
        held[index] <= '0;
      end
    end else if (load) begin
      rep_valid <= 1'b1;
      rep_data <= beat0;
      beat <= '0;
      held[0] <= beat1;
      held[1] <= beat2;
      held[2] <= beat3;
    end else if (transfer) begin
      // Drop valid and data together after the last beat
      if (beat == 2'd3) begin
        rep_valid <= 1'b0;
        rep_data <= '0;
      end else begin
        rep_data <= held[beat];
        beat <= beat + 2'd1;
      end
    end
  end

endmodule
