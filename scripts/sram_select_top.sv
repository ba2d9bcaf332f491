// Testbench wrapper that counts macro select cycles without a read or write, and enables without a select

`timescale 1ns / 1ps

package sram_select_pkg;
  longint bad_cycles = 0;
  realtime last_bad = -1.0;
endpackage

module sram_select_monitor (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  longint cycles = 0;
  longint accesses = 0;
  longint idle_selects = 0;
  longint stray_enables = 0;

  // Pins are sampled at the edge on which the macro takes them.
  always @(posedge clk) begin
    bit bad;
    bad = 1'b0;
    cycles++;
    accesses += (men && (wen || ren)) + (bist_men && (bist_wen || bist_ren));
    if ((men && !wen && !ren) || (bist_men && !bist_wen && !bist_ren)) begin
      idle_selects++;
      bad = 1'b1;
    end
    if ((!men && (wen || ren)) || (!bist_men && (bist_wen || bist_ren))) begin
      stray_enables++;
      bad = 1'b1;
    end
    if (bad && $realtime != sram_select_pkg::last_bad) begin
      sram_select_pkg::bad_cycles++;
      sram_select_pkg::last_bad = $realtime;
    end
  end

  final begin
    $display("SRAM_SELECT macro %m cycles %0d accesses %0d idle_selects %0d stray_enables %0d", cycles, accesses,
             idle_selects, stray_enables);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_select_monitor u_select_monitor (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_select_monitor u_select_monitor (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_select_monitor u_select_monitor (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

module sram_select_top;

  elbert_tss_tb bench ();

  final begin
    $display("SRAM_SELECT bad_cycles %0d", sram_select_pkg::bad_cycles);
  end

endmodule
