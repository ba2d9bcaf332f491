// Single-port SRAM macro wrapper with pin flops, gated read capture and a BIST port
//
// A request is registered in the flops at the macro pins, the macro samples it one edge later
// and the read word is captured two edges after the request, so read_valid follows a request
// by three cycles. The BIST port shares the address and data pin flops with the functional
// port and has its own enables. Each port is blocked for a cycle on both sides of an A_BIST_EN
// change, and BIST reads are compared here against the replicated data bit.

module sram_sp #(
  parameter int WORDS = 1024,
  parameter int BITS = 64,
  parameter bit MASKED_WRITES = 1'b1
) (
  input  logic                     clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                     rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                     test_mode,
  input  logic                     request,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BITS-1:0]          write_mask,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BITS-1:0]          read_data,
  output logic                     read_valid,
  input  logic                     bist_enable,
  input  logic                     bist_request,
  input  logic                     bist_write,
  input  logic [9:0]               bist_address,
  input  logic                     bist_data,
  output logic                     bist_error
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  // Port arbitration
  logic bist_stage;
  logic bist_port_on;
  logic bist_in_range;
  logic bist_go;
  logic function_go;

  assign bist_in_range = {1'b0, bist_address} < 11'(WORDS);
  assign bist_go = bist_request & bist_in_range & bist_enable & bist_port_on;
  assign function_go = request & ~bist_enable & ~bist_port_on;

  // Pin flops
  logic                    men_q;
  logic                    wen_q;
  logic                    ren_q;
  logic                    bist_men_q;
  logic                    bist_wen_q;
  logic                    bist_ren_q;
  logic                    expect_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic [BITS-1:0]         din_q;
  logic [BITS-1:0]         mask_q;

  // Control flops load only around an access, a port change or a read in flight, which gives
  // them one register-level gate. Outside that window each would reload its own value, except
  // the expected bit, which is only used behind a BIST read.
  logic read_pending;
  logic check;
  logic bist_change;
  logic control_update;

  assign bist_change = (bist_enable ^ bist_stage) | (bist_stage ^ bist_port_on);
  assign control_update = function_go | bist_go | bist_change | men_q | bist_men_q | read_pending | read_valid
                          | check | bist_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_stage <= 1'b0;
      bist_port_on <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      expect_q <= 1'b0;
    end else if (control_update) begin
      bist_stage <= bist_enable;
      bist_port_on <= bist_stage;
      men_q <= function_go;
      wen_q <= function_go & write;
      ren_q <= function_go & ~write;
      bist_men_q <= bist_go;
      bist_wen_q <= bist_go & bist_write;
      bist_ren_q <= bist_go & ~bist_write;
      expect_q <= bist_data;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_go) begin
      address_q <= bist_address[ADDRESS_BITS-1:0];
    end else if (function_go) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_go & bist_write) begin
      din_q <= {BITS{bist_data}};
    end else if (function_go & write) begin
      din_q <= write_data;
    end
  end

  // Without masked writes A_BM is tied high and write_mask is not read.
  if (MASKED_WRITES) begin : g_mask
    always_ff @(posedge clk) begin
      if (function_go & write) begin
        mask_q <= write_mask;
      end
    end
  end else begin : g_no_mask
    assign mask_q = '1;
  end

  // Macro
  logic [BITS-1:0] dout;

  if (WORDS == 1024 && BITS == 64) begin : g_1024x64
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men_q),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (address_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (mask_q),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_port_on),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (address_q),
      .A_BIST_DIN  (din_q),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men_q),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (address_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (mask_q),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_port_on),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (address_q),
      .A_BIST_DIN  (din_q),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men_q),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (address_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (mask_q),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_port_on),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (address_q),
      .A_BIST_DIN  (din_q),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Read pipeline
  logic function_pending;
  logic check_pending;
  logic expect_pending;
  logic expect_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      function_pending <= 1'b0;
      check_pending <= 1'b0;
      expect_pending <= 1'b0;
      read_valid <= 1'b0;
      check <= 1'b0;
      expect_value <= 1'b0;
      bist_error <= 1'b0;
    end else if (control_update) begin
      read_pending <= ren_q | bist_ren_q;
      function_pending <= ren_q;
      check_pending <= bist_ren_q;
      expect_pending <= expect_q;
      read_valid <= function_pending;
      check <= check_pending;
      expect_value <= expect_pending;
      bist_error <= check & (|(read_data ^ {BITS{expect_value}}));
    end
  end

  // Capture flops, clocked only in the cycle after a read
  logic capture_clk;

  clk_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= dout;
  end

  // Macro pin rules
  // Written without implications, which Icarus cannot parse
  a_port_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(!men_q && (wen_q || ren_q)));

  a_bist_port_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(!bist_men_q && (bist_wen_q || bist_ren_q)));

  a_port_follows_request : assert property (@(posedge clk) disable iff (!rst_n)
    !((men_q != $past(function_go)) || (bist_men_q != $past(bist_go))));

  a_bist_switch_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    !((bist_port_on != $past(bist_port_on)) && !(!men_q && !bist_men_q && $past(!men_q && !bist_men_q))));

endmodule
