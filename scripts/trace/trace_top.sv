// Pin trace and side gate duty around the unchanged testbench

`timescale 1ns / 1ps

module trace_top;

  elbert_tss_tb bench ();

  integer trace_file;
  string trace_name;
  longint cycle;
  longint side_open [4];

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "pins.trace";
    end
    trace_file = $fopen(trace_name, "w");
    cycle = 0;
    for (int side = 0; side < 4; side++) begin
      side_open[side] = 0;
    end
  end

  // Output pins in every core cycle
  always @(posedge bench.core_clk) begin
    cycle <= cycle + 1;
    $fwrite(trace_file, "%0d %h %b %b %b %b %h\n", cycle, bench.ts_out_data, bench.ts_out_valid,
            bench.ts_out_start, bench.spi_miso, bench.cue_irq, bench.dut.scan_out);
    for (int side = 0; side < 4; side++) begin
      if (bench.dut.u_core.side_gate_open[side]) begin
        side_open[side] <= side_open[side] + 1;
      end
    end
  end

  final begin
    $fclose(trace_file);
    $display("TRACE cycles %0d side open network %0d insertion %0d splice %0d output %0d", cycle,
             side_open[0], side_open[1], side_open[2], side_open[3]);
  end

endmodule
