// Functional model of the kit's lockup latch, for netlists whose other cells come from Liberty

`timescale 1ns / 1ps

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D;
  input GATE_N;
  input RESET_B;

  reg state;

  always_latch begin
    if (!RESET_B) begin
      state <= 1'b0;
    end else if (!GATE_N) begin
      state <= D;
    end
  end

  // A flop clocked on the edge that opens the latch must take the old Q, as in silicon and in sign-off's gate
  // simulation. Without a delay here Verilator hands it the new one within the same time step.
  assign #0.1 Q = state;

endmodule
