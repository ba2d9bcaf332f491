// Functional models of the kit's latch-based clock gates, for netlists whose other cells come from Liberty

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
