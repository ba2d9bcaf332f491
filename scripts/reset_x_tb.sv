// Four-state reset test of elbert_tss: no control output may be unknown once rst_n has been applied

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 9.259 / 2.0;
  localparam real TS_HALF_NS = 37.037 / 2.0;
  localparam real SPI_HALF_NS = 40.0 / 2.0;
  localparam real SETTLE_NS = 400.0;
  localparam real RESET_NS = 20.0 * 37.037;
  localparam real RUN_NS = 400.0 * 37.037;
  localparam real GRACE_NS = 2.0 * 37.037;
  localparam int OUTPUTS = 6;

  logic [7:0] ts_out_data;
  logic       ts_out_valid;
  logic       ts_out_start;
  logic [3:0] scan_out;
  logic       spi_miso;
  logic       cue_irq;
  logic       core_clk = 1'b0;
  logic       ts_clk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       rst_n = 1'b1;
  logic       checking = 1'b0;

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
    .ts_clk       (ts_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .mbist_en     (1'b0),
    .scan_in      (4'h0),
    .scan_out     (scan_out),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .cue_irq      (cue_irq),
    .rst_n        (rst_n)
  );

  // Clocks, free-running and unrelated
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(3.1);
    forever #(TS_HALF_NS) ts_clk = ~ts_clk;
  end

  initial begin
    #(7.3);
    forever #(SPI_HALF_NS) spi_sclk = ~spi_sclk;
  end

  // Output samples
  string names [OUTPUTS] = '{"ts_out_valid", "ts_out_start", "ts_out_data", "spi_miso", "cue_irq", "scan_out"};
  int unknown [OUTPUTS];
  real first_seen [OUTPUTS];
  int samples;

  function automatic bit is_unknown(input int index);
    case (index)
      0: return $isunknown(ts_out_valid);
      1: return $isunknown(ts_out_start);
      2: return $isunknown(ts_out_data);
      3: return $isunknown(spi_miso);
      4: return $isunknown(cue_irq);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample();
    if (!checking) begin
      return;
    end
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (is_unknown(index)) begin
        if (unknown[index] == 0) begin
          first_seen[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge ts_clk) sample();
  always @(negedge spi_sclk) sample();

  // Sequence
  // The design runs out of reset first, so that every register holds X, and only then is rst_n applied.
  initial begin
    int failures;
    int unknown_before;
    samples = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
    #(SETTLE_NS);
    unknown_before = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_before += is_unknown(index);
    end
    rst_n = 1'b0;
    #(GRACE_NS);
    checking = 1'b1;
    #(RESET_NS - GRACE_NS);
    rst_n = 1'b1;
    #(RUN_NS);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("RESET_X %s unknown in %0d of %0d samples, first at %0.1f ns", names[index], unknown[index], samples,
                 first_seen[index]);
      end else begin
        $display("RESET_X %s known in all %0d samples", names[index], samples);
      end
      failures += unknown[index] > 0;
    end
    $display("RESET_X before reset %0d of %0d outputs unknown", unknown_before, OUTPUTS);
    $display("RESET_X outputs %0d unknown %0d samples %0d from %0.1f ns to %0.1f ns", OUTPUTS, failures, samples,
             SETTLE_NS + GRACE_NS, SETTLE_NS + RESET_NS + RUN_NS);
    $finish;
  end

endmodule
