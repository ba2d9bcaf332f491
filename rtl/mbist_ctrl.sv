// Memory BIST controller: one March C- pass over all macros in parallel
//
// A rising mbist_enable holds the datapath in reset, switches the wrappers to their BIST
// ports and runs the six March C- elements over 1024 addresses, one access a cycle, with a
// solid 0 or 1 background. Wrappers compare the read words themselves and report a
// mismatch on bist_error. Done and fail stay set, and the datapath stays held, until
// mbist_enable falls.

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_enable,
  output logic        bist_hold,
  output logic        bist_enable,
  output logic        bist_request,
  output logic        bist_write,
  output logic [9:0]  bist_address,
  output logic        bist_data,
  input  logic [11:0] bist_error,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [11:0] bist_failed_macros,
  output logic        gate_enable
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    EXIT,
    HOLD
  } state_t;

  // The wrappers switch ports two cycles after bist_enable, and the last compare reports
  // five cycles after its request leaves here. The waits below leave margin on both.
  localparam logic [3:0] PORT_SWITCH_AT = 4'd4;
  localparam logic [3:0] ENTER_LAST = 4'd11;
  localparam logic [3:0] DRAIN_LAST = 4'd9;
  localparam logic [3:0] EXIT_LAST = 4'd7;
  localparam logic [9:0] TOP_ADDRESS = 10'd1023;

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [9:0] address;
  logic       completed;

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic single_op;
  logic descending;
  logic read_value;
  logic write_value;
  logic op_write;
  logic op_data;
  logic element_end;
  logic address_end;
  logic march_end;

  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign op_write = (element == 3'd0) | second_op;
  assign op_data = second_op ? write_value : read_value;
  assign address_end = descending ? (address == 10'd0) : (address == TOP_ADDRESS);
  assign element_end = (single_op | second_op) & address_end;
  assign march_end = element_end & (element == 3'd5);

  // Unit clock
  // The gate opens on mbist_enable itself, so the start is not delayed, and stays open while
  // the state is away from IDLE and for the edge that clears the results after it.
  logic clock_on;
  logic bist_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on <= 1'b0;
    end else begin
      clock_on <= (state != IDLE) | mbist_enable;
    end
  end

  assign gate_enable = clock_on | mbist_enable;

  clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (bist_clk)
  );

  // Sequencer
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 10'd0;
      completed <= 1'b0;
      bist_hold <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_enable) begin
            state <= ENTER;
            wait_count <= 4'd0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 10'd0;
            completed <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == PORT_SWITCH_AT) begin
            bist_enable <= 1'b1;
          end
          if (!mbist_enable) begin
            state <= DRAIN;
            wait_count <= 4'd0;
          end else if (wait_count == ENTER_LAST) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (single_op | second_op) begin
            second_op <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : 10'd0;
            end else if (descending) begin
              address <= address - 10'd1;
            end else begin
              address <= address + 10'd1;
            end
          end else begin
            second_op <= 1'b1;
          end
          if (march_end | !mbist_enable) begin
            state <= DRAIN;
            wait_count <= 4'd0;
            completed <= march_end;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_LAST) begin
            state <= EXIT;
            wait_count <= 4'd0;
            bist_enable <= 1'b0;
          end
        end

        EXIT: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == EXIT_LAST) begin
            state <= HOLD;
          end
        end

        HOLD: begin
          if (!mbist_enable) begin
            state <= IDLE;
            bist_hold <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Access flops toward the wrappers
  logic issue;

  assign issue = state == RUN;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 10'd0;
      bist_data <= 1'b0;
    end else begin
      bist_request <= issue;
      if (issue) begin
        bist_write <= op_write;
        bist_address <= address;
        bist_data <= op_data;
      end
    end
  end

  // Results
  logic collecting;

  assign collecting = (state == RUN) | (state == DRAIN);

  // bist_fail is a register of its own, equal to the OR of bist_failed_macros in every cycle, so that scan_out[1]
  // comes straight from a flop: its pad path is timed at 108 MHz with 1 ns outside.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_failed_macros <= 12'd0;
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else if (state == IDLE) begin
      bist_failed_macros <= 12'd0;
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      if (collecting) begin
        bist_failed_macros <= bist_failed_macros | bist_error;
        bist_fail <= bist_fail | (|bist_error);
      end
      if (state == EXIT && wait_count == EXIT_LAST) begin
        bist_done <= completed;
      end
    end
  end

endmodule
