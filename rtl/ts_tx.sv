// TS output port: output FIFO read, packet framing and pad drive
//
// Packets are sent one byte a ts_clk cycle from the output FIFO. The idle cycles after a
// packet are the gap that the scheduler applied to the next grant. A packet that has started
// is always sent to its end, with valid dropped in any cycle in which the FIFO runs empty, and
// each such cycle flips underrun_toggle for the core side. Every packet in the FIFO was
// granted, and the scheduler stops granting while the output is disabled, so the port needs
// no enable of its own.

module ts_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [7:0] gap_cycles,
  output logic       pop,
  input  logic [8:0] pop_data,
  input  logic       empty,
  output logic [7:0] pad_data,
  output logic       pad_valid,
  output logic       pad_start,
  output logic       underrun_toggle
);

  localparam logic [7:0] LAST_BYTE = 8'd187;

  // Gap from the core
  // Every bit is synchronized on its own, and a value is taken only once it has been the same
  // for two cycles, so a change at a grant never gives a mix of old and new bits. The value
  // changes only at grants and is loaded at the end of the packet ahead, some 50 bytes later.
  logic [7:0] gap_synced;
  logic [7:0] gap_previous;
  logic [7:0] gap_length;

  sync_2ff #(
    .WIDTH (8)
  ) u_gap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gap_cycles),
    .q     (gap_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_previous <= 8'd0;
      gap_length <= 8'd0;
    end else begin
      gap_previous <= gap_synced;
      if (gap_synced == gap_previous) begin
        gap_length <= gap_synced;
      end
    end
  end

  // Unit gate
  logic       running;
  logic       tx_clk;
  logic       in_packet;
  logic [7:0] byte_count;
  logic [7:0] gap_count;
  logic       gap_active;

  assign gap_active = gap_count != 8'd0;

  // The gate stays open in reset, so the gated flops are cleared on a clock edge as well
  // and a simulation that holds the reset from time zero still starts them cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b1;
    end else begin
      running <= ~empty | in_packet | pad_valid | gap_active;
    end
  end

  clk_gate u_gate (
    .clk       (clk),
    .enable    (running),
    .test_mode (test_mode),
    .gated_clk (tx_clk)
  );

  // Byte selection
  logic packet_start;
  logic send;

  assign pop = running & ~empty & (in_packet | ~gap_active);
  assign packet_start = ~in_packet & pop_data[8];
  assign send = pop & (in_packet | packet_start);

  // Framing
  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      byte_count <= 8'd0;
      gap_count <= 8'd0;
      underrun_toggle <= 1'b0;
    end else begin
      if (send && packet_start) begin
        in_packet <= 1'b1;
        byte_count <= 8'd1;
      end else if (send && byte_count == LAST_BYTE) begin
        in_packet <= 1'b0;
        gap_count <= gap_length;
      end else if (send) begin
        byte_count <= byte_count + 8'd1;
      end else if (gap_active) begin
        gap_count <= gap_count - 8'd1;
      end

      if (in_packet && empty) begin
        underrun_toggle <= ~underrun_toggle;
      end
    end
  end

  // Pad flops
  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
      pad_start <= 1'b0;
    end else begin
      pad_valid <= send;
      pad_start <= send & packet_start;
    end
  end

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_data <= 8'h00;
    end else if (send) begin
      pad_data <= pop_data[7:0];
    end
  end

endmodule
