// Clock gate models

// The latch is open while CLK is low and holds GATE | SCE for the high phase,
// matching the statetable of the kit Liberty, which read_liberty leaves out.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
