// TS input port: pad capture and input FIFO write

module ts_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       enable,
  input  logic [7:0] pad_data,
  input  logic       pad_valid,
  input  logic       pad_start,
  output logic       port_clk,
  output logic       push,
  output logic [9:0] push_data,
  input  logic       full
);

  // Input enable from the core
  logic enable_synced;

  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_synced)
  );

  // Port clock gate
  // Only the synchronizer and the hold count see the free ts_clk. The gate opens on the
  // synchronized enable, one edge before the write logic takes it, so the pad flops already
  // hold a fresh byte by then. After a disable it stays open PORT_HOLD edges, which lets the
  // write logic clear its alignment, and it is open while the port is held in reset.
  localparam logic [1:0] PORT_HOLD = 2'd3;

  logic [1:0] port_hold;
  logic       port_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_hold <= PORT_HOLD;
    end else if (enable_synced) begin
      port_hold <= PORT_HOLD;
    end else if (port_hold != 2'd0) begin
      port_hold <= port_hold - 2'd1;
    end
  end

  assign port_on = enable_synced | (port_hold != 2'd0);

  clk_gate u_gate (
    .clk       (clk),
    .enable    (port_on),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  // Pad flops
  logic [7:0] data_q;
  logic       valid_q;
  logic       start_q;
  logic       enabled;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 8'h00;
      valid_q <= 1'b0;
      start_q <= 1'b0;
      enabled <= 1'b0;
    end else begin
      data_q <= pad_data;
      valid_q <= pad_valid;
      start_q <= pad_start;
      enabled <= enable_synced;
    end
  end

  // FIFO write
  // A disabled input pushes nothing, so its FIFO never overflows. The bytes written before the
  // disable reached this side are dropped by the parser. After reset or enable, bytes are
  // dropped up to the first start, so a parser that was not reset sees the new packet's start
  // and drops the packet it was in.
  logic aligned;
  logic gap_pending;
  logic accept;

  assign accept = valid_q & enabled & (aligned | start_q);
  assign push = accept & ~full;
  assign push_data = {gap_pending, start_q, data_q};

  always_ff @(posedge port_clk or negedge rst_n) begin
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

  // Nothing is written while the port clock is stopped.
  a_push_clocked : assert property (@(posedge clk) disable iff (!rst_n)
    test_mode || !push || port_on);

endmodule
