// Output FIFO of 32 slot words. Words are written one a cycle and sent on as {start, data}
// bytes to the output cdc_fifo, without the stamp bytes of each slot's word 0. A correction
// rewrites lanes 4 to 7 of the word written one cycle earlier, so the two writes of a cycle
// always fall on words of opposite parity.

module out_fifo (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,

  input  logic        producer_busy,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_first,
  input  logic        correct,
  input  logic [31:0] correct_data,

  output logic        out_push,
  output logic [8:0]  out_push_data,
  input  logic        out_full,
  output logic        gate_enable
);

  localparam int WORDS = 32;

  // Unit clock gate
  logic gated_clk;
  logic clock_enable;
  logic staged;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       words_held;
  logic       holding;

  assign words_held = write_pointer != read_pointer;

  clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  assign gate_enable = clock_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Open while reset is held, so that every gated flop sees edges during reset.
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= producer_busy || write || words_held || holding || staged;
    end
  end

  // Storage, gated per half word
  logic [63:0] words [WORDS];
  logic [WORDS-1:0] first;
  logic [4:0]  write_index;
  logic [4:0]  correct_index;
  logic [31:0] low_even;
  logic [31:0] low_odd;

  assign write_index = write_pointer[4:0];
  assign correct_index = write_index - 5'd1;
  assign low_even = write_index[0] ? correct_data : write_data[31:0];
  assign low_odd = write_index[0] ? write_data[31:0] : correct_data;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic write_here;
    logic correct_here;

    assign write_here = write && write_index == 5'(w);
    assign correct_here = correct && correct_index == 5'(w);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        words[w][63:32] <= 32'd0;
        first[w] <= 1'b0;
      end else if (write_here) begin
        words[w][63:32] <= write_data[63:32];
        first[w] <= write_first;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        words[w][31:0] <= 32'd0;
      end else if (write_here || correct_here) begin
        words[w][31:0] <= w % 2 == 1 ? low_odd : low_even;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Word read side
  // A word moves to the read register in one piece and is sent from there. A corrected word
  // is at least word 2 of its slot and the word before it takes four cycles or more to send,
  // so a word never moves in the cycle its correction arrives.
  logic [63:0] read_word;
  logic        read_first;
  logic [2:0]  lane;
  logic        take;
  logic        reload;
  logic [4:0]  read_index;
  logic [63:0] stored_word;

  logic [WORDS-1:0] read_select;
  logic             stored_first;

  assign read_index = read_pointer[4:0];

  // The word mux is driven from a one-hot copy of the read pointer, so each select bit
  // fans out to one word instead of to every word.
  always_comb begin
    stored_word = '0;
    stored_first = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      stored_word = stored_word | (words[w] & {64{read_select[w]}});
      stored_first = stored_first | (first[w] & read_select[w]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= WORDS'(1);
    end else if (reload) begin
      read_select <= {read_select[WORDS-2:0], read_select[WORDS-1]};
    end
  end
  assign take = holding && (!staged || !out_full);
  assign reload = words_held && (!holding || (take && lane == 3'd7));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
    end else if (reload) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (reload) begin
      holding <= 1'b1;
    end else if (take && lane == 3'd7) begin
      holding <= 1'b0;
    end
  end

  // Word 0 of a slot starts at lane 4, past the stamp bytes.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 3'd0;
      read_first <= 1'b0;
    end else if (reload) begin
      lane <= stored_first ? 3'd4 : 3'd0;
      read_first <= stored_first;
    end else if (take) begin
      lane <= lane + 3'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 64'd0;
    end else if (reload) begin
      read_word <= stored_word;
    end
  end

  // Byte to the output cdc_fifo
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (take) begin
      staged <= 1'b1;
    end else if (!out_full) begin
      staged <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_push_data <= 9'd0;
    end else if (take) begin
      out_push_data <= {read_first && lane == 3'd4, read_word[63 - 8 * lane -: 8]};
    end
  end

  assign out_push = staged && !out_full;

  a_no_overflow : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !write || (write_pointer - read_pointer) != 6'(WORDS));

  a_select_matches : assert property (@(posedge gated_clk) disable iff (!rst_n)
    read_select == WORDS'(1) << read_index);

  a_correct_unread : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !correct || (words_held && !(reload && correct_index == read_index)));

endmodule
