// Lookahead writer of one input. Packet bytes 4 to 187 are packed into words 1 to 23 of the
// next free slot as they arrive, and word 0 (stamp word and TS header with out_pid) is
// written last, once the map has decided to forward the packet. Words wait in a two-word
// buffer while the reader holds their bank. The slot is committed when word 0 is written.

module la_writer #(
  parameter bit IS_INSERTION = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [7:0]  byte_position,
  input  logic        packet_discard,
  input  logic        write_needed,
  input  logic [23:0] arrival_ticks,

  input  logic        decide_valid,
  input  logic        decide_forward,
  input  logic [1:0]  entry_program,
  input  logic        paced,
  input  logic [12:0] out_pid,
  output logic        packet_close,
  output logic        word_space,
  output logic [7:0]  write_slot,

  input  logic        slot_free,
  input  logic        read_request,
  input  logic [1:0]  read_bank,
  input  logic [9:0]  read_address,
  output logic [3:0]  bank_request,
  output logic [3:0]  bank_write,
  output logic [9:0]  bank_address [4],
  output logic [63:0] bank_write_data,
  output logic        slot_commit,
  output logic        slots_held,

  output logic        forwarded,
  output logic        dropped,
  output logic        commit_due,
  output logic        busy
);

  localparam int SLOTS = 168;
  localparam logic [7:0] LAST_SLOT = 8'(SLOTS - 1);
  localparam logic [9:0] SLOT_WORDS = 10'd24;

  // Slot ring
  logic [7:0] reserved;
  logic [9:0] slot_base;
  logic       slot_writing;
  logic       word0_pending;
  logic       word0_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 8'd0;
      slot_base <= 10'd0;
    end else if (word0_push) begin
      if (write_slot == LAST_SLOT) begin
        write_slot <= 8'd0;
        slot_base <= 10'd0;
      end else begin
        write_slot <= write_slot + 8'd1;
        if (write_slot[1:0] == 2'd3) begin
          slot_base <= slot_base + SLOT_WORDS;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 8'd0;
    end else if (word0_push && !slot_free) begin
      reserved <= reserved + 8'd1;
    end else if (slot_free && !word0_push) begin
      reserved <= reserved - 8'd1;
    end
  end

  // A packet is written only if a slot is free at its sync byte, and writing stops as soon
  // as the map or the parser shows that it cannot be forwarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_writing <= 1'b0;
    end else if (byte_valid && byte_position == 8'd0) begin
      slot_writing <= reserved != 8'(SLOTS);
    end else if (packet_discard || !write_needed) begin
      slot_writing <= 1'b0;
    end
  end

  // Word assembly
  logic [55:0] assembly;
  logic [2:0]  header_flags;
  logic [7:0]  header_last;
  logic        word_complete;

  assign word_complete = byte_valid && byte_position[2:0] == 3'd3 && byte_position[7:3] != 5'd0;

  always_ff @(posedge clk) begin
    if (byte_valid) begin
      if (byte_position == 8'd1) begin
        header_flags <= byte_data[7:5];
      end
      if (byte_position == 8'd3) begin
        header_last <= byte_data;
      end
      if (byte_position >= 8'd4) begin
        assembly <= {assembly[47:0], byte_data};
      end
    end
  end

  // Word buffer
  logic        word_push;
  logic [63:0] push_data;
  logic [1:0]  push_bank;
  logic [9:0]  push_address;
  logic        push_commit;
  logic [1:0]  buffer_count;
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_bank [2];
  logic [9:0]  buffer_address [2];
  logic        buffer_commit [2];
  logic        head_blocked;
  logic        head_write;
  logic [7:0]  stamp_flags;

  assign stamp_flags = {entry_program, paced, IS_INSERTION, 4'd0};
  assign word0_push = word0_pending && buffer_count != 2'd2;
  assign word_push = (word_complete && slot_writing && !packet_discard && write_needed) || word0_push;

  assign push_data = word0_pending ? {stamp_flags, arrival_ticks, 8'h47, header_flags, out_pid, header_last}
                                   : {assembly, byte_data};
  assign push_address = word0_pending ? slot_base : slot_base + 10'(byte_position[7:3]);
  assign push_commit = word0_pending;

  assign push_bank = write_slot[1:0];
  assign head_blocked = read_request && read_bank == buffer_bank[0];
  assign head_write = buffer_count != 2'd0 && !head_blocked;
  assign word_space = buffer_count != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else if (word_push && !head_write) begin
      buffer_count <= buffer_count + 2'd1;
    end else if (head_write && !word_push) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  logic push_to_head;

  assign push_to_head = buffer_count == 2'd0 || (buffer_count == 2'd1 && head_write);

  always_ff @(posedge clk) begin
    if (word_push && push_to_head) begin
      buffer_data[0] <= push_data;
    end else if (head_write) begin
      buffer_data[0] <= buffer_data[1];
    end
    if (word_push && !push_to_head) begin
      buffer_data[1] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        buffer_bank[i] <= 2'd0;
        buffer_address[i] <= 10'd0;
        buffer_commit[i] <= 1'b0;
      end
    end else begin
      if (word_push && push_to_head) begin
        buffer_bank[0] <= push_bank;
        buffer_address[0] <= push_address;
        buffer_commit[0] <= push_commit;
      end else if (head_write) begin
        buffer_bank[0] <= buffer_bank[1];
        buffer_address[0] <= buffer_address[1];
        buffer_commit[0] <= buffer_commit[1];
      end
      if (word_push && !push_to_head) begin
        buffer_bank[1] <= push_bank;
        buffer_address[1] <= push_address;
        buffer_commit[1] <= push_commit;
      end
    end
  end

  // Bank ports, the reader first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_request[b] = (read_request && read_bank == 2'(b)) || (head_write && buffer_bank[0] == 2'(b));
      bank_write[b] = head_write && buffer_bank[0] == 2'(b);
      bank_address[b] = read_request && read_bank == 2'(b) ? read_address : buffer_address[0];
    end
  end

  assign bank_write_data = buffer_data[0];

  // Decision and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_pending <= 1'b0;
      packet_close <= 1'b0;
      dropped <= 1'b0;
      slot_commit <= 1'b0;
      forwarded <= 1'b0;
    end else begin
      if (decide_valid && decide_forward && slot_writing) begin
        word0_pending <= 1'b1;
      end else if (word0_push) begin
        word0_pending <= 1'b0;
      end
      packet_close <= word0_push || (decide_valid && !(decide_forward && slot_writing));
      dropped <= decide_valid && decide_forward && !slot_writing;
      slot_commit <= head_write && buffer_commit[0];
      forwarded <= head_write && buffer_commit[0];
    end
  end

  assign slots_held = reserved != 8'd0;

  // A packet decided for forwarding and not yet committed
  assign commit_due = word0_pending || (buffer_count != 2'd0 && buffer_commit[0])
                   || (buffer_count == 2'd2 && buffer_commit[1]);

  assign busy = word_push || buffer_count != 2'd0 || word0_pending || packet_close || dropped || slot_commit
             || slot_free;

  // Buffer and ring bounds
  a_buffer_room : assert property (@(posedge clk) disable iff (!rst_n)
    !word_push || buffer_count != 2'd2 || head_write);

  a_reserved_range : assert property (@(posedge clk) disable iff (!rst_n)
    reserved <= 8'(SLOTS));

  a_free_after_commit : assert property (@(posedge clk) disable iff (!rst_n)
    !slot_free || reserved != 8'd0);

endmodule
