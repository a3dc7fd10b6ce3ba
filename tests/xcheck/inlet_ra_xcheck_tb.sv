// Four-state reset check
`timescale 1ns/1ps

module inlet_ra_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        flt_valid = 1'b0;
  logic [31:0] flt_data = 'x;
  logic        rep_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 'x;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;

  wire         flt_ready;
  wire         rep_valid;
  wire  [31:0] rep_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  int unsigned errors = 0;
  int unsigned checks = 0;
  bit          checking = 1'b0;

  inlet_ra dut (.*);

  always #6.25 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #12.5 clk_apb = ~clk_apb;
  end

  int unsigned beats = 0;

  // Check control outputs on every edge once both resets have acted
  // Icarus misreads $isunknown of a concatenation, so the bits are reduced
  // with XOR, which gives x when any bit is x or z.
  always @(posedge clk_core) begin
    if (checking && rep_valid === 1'b1 && rep_ready === 1'b1)
      beats++;
    if (checking) begin
      checks++;
      if ((^{flt_ready, rep_valid, scan_out}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK: %0t ns core control output unknown: flt_ready=%b rep_valid=%b scan_out=%b",
                   $time, flt_ready, rep_valid, scan_out);
      end
      if (rep_valid === 1'b1 && (^rep_data) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK: %0t ns rep_data unknown while rep_valid", $time);
      end
    end
  end

  always @(posedge clk_apb) begin
    if (checking) begin
      checks++;
      if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK: %0t ns APB control output unknown: pready=%b pslverr=%b",
                   $time, apb_pready, apb_pslverr);
      end
    end
  end

  task automatic send_fault(input logic [9:0] row, input logic [9:0] col, input logic last);
    @(negedge clk_core);
    flt_valid = 1'b1;
    flt_data = {6'd5, last, 5'd0, col, row};
    do @(posedge clk_core); while (flt_ready !== 1'b1);
    @(negedge clk_core);
    flt_valid = 1'b0;
    flt_data = 'x;
  endtask

  task automatic apb_read(input logic [11:0] address);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    do @(posedge clk_apb); while (apb_pready !== 1'b1);
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
  endtask

  initial begin
    $display("XCHECK: holding both resets");
    repeat (4) @(posedge clk_apb);
    #1.7 rst_core_n = 1'b1;
    #5.3 rst_apb_n = 1'b1;

    // Start checking once both synchronizers have released
    repeat (3) @(posedge clk_apb);
    checking = 1'b1;
    $display("XCHECK: resets released, checking control outputs");

    // Wait out the sweep, then send one small region
    repeat (1100) @(posedge clk_core);
    $display("XCHECK: sending a region");
    send_fault(10'd3, 10'd4, 1'b0);
    send_fault(10'd3, 10'd9, 1'b0);
    send_fault(10'd700, 10'd800, 1'b1);
    apb_read(12'h008);
    repeat (400) @(posedge clk_core);
    apb_read(12'h00c);

    if (beats != 4) begin
      errors++;
      $display("XCHECK: expected 4 repair beats, saw %0d", beats);
    end
    if (errors == 0 && checks > 0)
      $display("XCHECK PASS: %0d samples, no unknown control output", checks);
    else
      $display("XCHECK FAIL: %0d of %0d samples unknown", errors, checks);
    $finish;
  end

endmodule
