// Reset synchronizer: asynchronous assertion, release after two clock edges

module rst_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic       clear_n;
  logic [1:0] stages;

  // Scan shift must not see the reset, so test_mode blocks it at the flops and at the output.
  assign clear_n = async_rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_n = stages[1] | test_mode;

endmodule
