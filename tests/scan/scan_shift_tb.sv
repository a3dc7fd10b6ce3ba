// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 4096;
  localparam real PERIOD_NS = 40.0;
  localparam real APB_OFFSET_NS = 10.0;

  logic        clk_core;
  logic        clk_apb;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         flt_ready;
  wire         rep_valid;
  wire  [31:0] rep_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  int          traced_length [CHAINS];
  bit          traced_inverted [CHAINS];
  int          shifts;
  bit          pattern [CHAINS][MAX_SHIFTS];
  bit          observed [CHAINS][MAX_SHIFTS];

  // Shift mode: resets released and bypassed, functional inputs quiet
  inlet_ra dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .clk_apb     (clk_apb),
    .rst_apb_n   (1'b1),
    .flt_valid   (1'b0),
    .flt_ready   (flt_ready),
    .flt_data    (32'd0),
    .rep_valid   (rep_valid),
    .rep_ready   (1'b0),
    .rep_data    (rep_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at the shift period, the APB clock 10 ns behind
  initial begin
    clk_core = 1'b0;
    clk_apb = 1'b0;
    #(PERIOD_NS / 2.0);
    fork
      forever begin
        clk_core = 1'b1;
        #(PERIOD_NS / 2.0);
        clk_core = 1'b0;
        #(PERIOD_NS / 2.0);
      end
      begin
        #(APB_OFFSET_NS);
        forever begin
          clk_apb = 1'b1;
          #(PERIOD_NS / 2.0);
          clk_apb = 1'b0;
          #(PERIOD_NS / 2.0);
        end
      end
    join
  end

  // Read the traced chain lengths
  initial begin
    int longest;
    int seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length[chain])) begin
        $display("SCAN SIM FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), traced_inverted[chain]))
        traced_inverted[chain] = 1'b0;
      if (traced_length[chain] > longest)
        longest = traced_length[chain];
    end
    shifts = longest + 256;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN SIM FAIL: a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    // Make a different pseudo-random pattern for every chain
    seed = 20;
    if ($value$plusargs("seed=%d", seed))
      $display("scan: seed %0d", seed);
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < shifts; index++)
        pattern[chain][index] = 1'($urandom);
    $display("scan: %0d shifts through %0d chains, longest %0d flops", shifts, CHAINS, longest);
  end

  // Drive each bit 5 ns into the period and sample the outputs at 15 ns,
  // away from every edge of both clocks
  initial begin
    scan_in = 8'd0;
    #5.0;
    for (int index = 0; index < shifts; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][index];
      #10.0;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][index] = scan_out[chain];
      if (index % 256 == 0)
        $display("scan: shift %0d of %0d", index, shifts);
      #30.0;
    end
    judge();
    $finish;
  end

  // Compare every output stream with the input delayed by the chain length
  task automatic judge();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      int measured;
      string verdict;
      length = traced_length[chain];
      errors = 0;
      for (int index = length; index < shifts && length > 0; index++)
        if (observed[chain][index] != (pattern[chain][index - length] ^ traced_inverted[chain]))
          errors++;
      measured = 0;
      for (int delay = 1; delay + 64 <= shifts && measured == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int index = delay; index < shifts && match; index++)
          if (observed[chain][index] != (pattern[chain][index - delay] ^ traced_inverted[chain]))
            match = 1'b0;
        if (match)
          measured = delay;
      end
      verdict = (length > 0 && errors == 0 && measured == length) ? "ok" : "FAIL";
      if (verdict != "ok")
        failed++;
      if (length == 0)
        $display("scan: chain %0d broken in the trace, measured %0d, FAIL", chain, measured);
      else
        $display("scan: chain %0d traced %0d, measured %0d, %0d bits compared, %0d wrong, %s", chain, length,
                 measured, shifts - length, errors, verdict);
    end
    if (failed > 0)
      $display("SCAN SIM FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SIM PASS");
  endtask

endmodule
