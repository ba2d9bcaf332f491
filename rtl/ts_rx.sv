// TS input port: pad capture and input FIFO write

module ts_rx (
  input  logic       clk,
  input  logic       rst_n,
  // The pad flops take every edge and only two flops follow them, so the unit has no gate.
  // verilator lint_off UNUSEDSIGNAL
  input  logic       test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic       enable,
  input  logic [7:0] pad_data,
  input  logic       pad_valid,
  input  logic       pad_start,
  output logic       push,
  output logic [9:0] push_data,
  input  logic       full
);

  // Pad flops
  logic [7:0] data_q;
  logic       valid_q;
  logic       start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 8'h00;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      data_q <= pad_data;
      valid_q <= pad_valid;
      start_q <= pad_start;
    end
  end

  // Input enable from the core
  logic enabled;

  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enabled)
  );

  // FIFO write
  // A disabled input pushes nothing, so its FIFO holds no stale bytes and never overflows.
  // After reset or enable, bytes are dropped up to the first start, so a parser that was not
  // reset sees the new packet's start and drops the packet it was in.
  logic aligned;
  logic gap_pending;
  logic accept;

  assign accept = valid_q & enabled & (aligned | start_q);
  assign push = accept & ~full;
  assign push_data = {gap_pending, start_q, data_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      gap_pending <= 1'b0;
    end else if (!enabled) begin
      aligned <= 1'b0;
      gap_pending <= 1'b0;
    end else if (valid_q) begin
      aligned <= aligned | start_q;
      if (push) begin
        gap_pending <= 1'b0;
      end else if (accept) begin
        gap_pending <= 1'b1;
      end
    end
  end

endmodule
