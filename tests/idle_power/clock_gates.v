// the kit's model of this cell is built from primitives that Verilator does not take
module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
