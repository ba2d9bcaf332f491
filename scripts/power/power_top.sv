// Activity capture around the unchanged testbench

`timescale 1ns / 1ps

module power_top;

  elbert_tss_tb bench ();

  // SRAM clock edges by access state
  bit counting;

  bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_edge_count edge_count (.*);
  bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_edge_count edge_count (.*);
  bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_edge_count edge_count (.*);

  string saif_file;
  longint from_tick;
  longint to_tick;
  realtime from_ns;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    if (!$value$plusargs("from_tick=%d", from_tick)) begin
      from_tick = 0;
    end
    if (!$value$plusargs("to_tick=%d", to_tick)) begin
      to_tick = 0;
    end

    // window start
    wait (bench.tick >= from_tick);
    from_ns = $realtime;
    $display("POWER window start tick %0d at %0.3f ns", bench.tick, from_ns);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    counting = 1;

    // window end; with no end tick the bench's own finish closes the window
    if (to_tick > 0) begin
      wait (bench.tick >= to_tick);
      counting = 0;
      $display("POWER window end tick %0d at %0.3f ns, %0.3f ns long", bench.tick, $realtime,
               $realtime - from_ns);
      $finish;
    end
  end

  final begin
    if (to_tick == 0) begin
      $display("POWER window end tick %0d at %0.3f ns, %0.3f ns long", bench.tick, $realtime,
               $realtime - from_ns);
    end
  end

endmodule
