// Clock gate cells for the Liberty cell models

// Liberty describes these cells by a state table, which gives no Verilog function, so the
// latch and the gate are written here. The latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_cell (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_cell (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule
