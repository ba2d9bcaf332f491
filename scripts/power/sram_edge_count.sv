// Clock edges of one SRAM macro by access state inside the power window

`timescale 1ns / 1ps

module sram_edge_count (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  // index {MEN, WEN, REN}
  longint functional [8];
  longint bist [8];
  longint deselected;

  initial begin
    for (int state = 0; state < 8; state++) begin
      functional[state] = 0;
      bist[state] = 0;
    end
    deselected = 0;
  end

  // The macro muxes its clock and controls on A_BIST_EN, so an edge of the other clock reaches no array.
  always @(posedge A_CLK) begin
    if (power_top.counting && !A_BIST_EN) begin
      functional[{A_MEN, A_WEN, A_REN}] += 1;
    end else if (power_top.counting) begin
      deselected += 1;
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (power_top.counting && A_BIST_EN) begin
      bist[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}] += 1;
    end else if (power_top.counting) begin
      deselected += 1;
    end
  end

  final begin
    $display("SRAM_EDGES %m functional %0d %0d %0d %0d %0d %0d %0d %0d", functional[0], functional[1], functional[2],
             functional[3], functional[4], functional[5], functional[6], functional[7],
             " bist %0d %0d %0d %0d %0d %0d %0d %0d", bist[0], bist[1], bist[2], bist[3], bist[4], bist[5], bist[6],
             bist[7], " deselected %0d", deselected);
  end

endmodule
