// System time: the 27 MHz station clock count in tick and PCR form

module sys_time (
  input  logic        clk,
  input  logic        rst_n,
  output logic        time_tick,
  output logic [31:0] time_ticks,
  output logic [32:0] time_base,
  output logic [8:0]  time_ext
);

  localparam logic [8:0] EXT_LAST = 9'd299;

  logic [1:0] phase;
  logic       step;

  assign step = phase == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      time_tick <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      time_tick <= step;
    end
  end

  // time_tick is high in the first cycle of each new time value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_ticks <= 32'd0;
      time_base <= 33'd0;
      time_ext <= 9'd0;
    end else if (step) begin
      time_ticks <= time_ticks + 32'd1;
      if (time_ext == EXT_LAST) begin
        time_ext <= 9'd0;
        time_base <= time_base + 33'd1;
      end else begin
        time_ext <= time_ext + 9'd1;
      end
    end
  end

endmodule
