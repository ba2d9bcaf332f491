// Scan shift of the elbert_tss netlist: drives scan_in from a stimulus file and prints what scan_out returns

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic [3:0] stimulus [MAX_CYCLES];
  logic [3:0] scan_in = 4'h0;
  logic [3:0] scan_out;
  logic [7:0] ts_out_data;
  logic       ts_out_valid;
  logic       ts_out_start;
  logic       spi_miso;
  logic       cue_irq;
  logic       shift_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       other_clk = 1'b0;
  real        domain_lag_ns = 0.0;
  string      stimulus_file;
  string      response = "";
  int         cycles;

  // Shift mode, every clock at 25 MHz and in phase
  elbert_tss dut (
    .ts_net_data  (8'h00),
    .ts_net_valid (1'b0),
    .ts_net_start (1'b0),
    .ts_ins_data  (8'h00),
    .ts_ins_valid (1'b0),
    .ts_ins_start (1'b0),
    .ts_out_data  (ts_out_data),
    .ts_out_valid (ts_out_valid),
    .ts_out_start (ts_out_start),
    .core_clk     (core_clk),
    .ts_clk       (other_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .mbist_en     (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .spi_sclk     (other_clk),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .cue_irq      (cue_irq),
    .rst_n        (1'b1)
  );

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Skew between domains
  // +domain_lag_ps=N delays ts_clk and spi_sclk behind core_clk (ahead of it when negative), to see whether the
  // lockup latches hold the shift against skew. The default keeps every clock in phase, as the shift SDC has them.
  initial begin
    int lag_ps;
    if ($value$plusargs("domain_lag_ps=%d", lag_ps)) begin
      domain_lag_ns = lag_ps / 1000.0;
    end
  end

  always @(shift_clk) begin
    if (domain_lag_ns > 0.0) begin
      core_clk = shift_clk;
      #(domain_lag_ns) other_clk = shift_clk;
    end else if (domain_lag_ns < 0.0) begin
      other_clk = shift_clk;
      #(-domain_lag_ns) core_clk = shift_clk;
    end else begin
      core_clk = shift_clk;
      other_clk = shift_clk;
    end
  end

  // Shift
  // scan_in changes and scan_out is strobed on the falling edge, half a period away from the shifting edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_FLUSH error: +stimulus=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN_FLUSH error: %0d cycles, 1 to %0d allowed", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      response = {response, $sformatf("%h", scan_out)};
      if (cycle + 1 < cycles) begin
        scan_in = stimulus[cycle + 1];
      end
    end
    $display("SCAN_FLUSH cycles %0d", cycles);
    $display("SCAN_FLUSH response %s", response);
    $finish;
  end

endmodule
