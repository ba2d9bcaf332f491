// Access unit logger of one input and owner of its index SRAM port. The unit of the logged
// entry is counted packet by packet and its record is written when the next boundary of that
// entry closes it. The program offset as it stood after the boundary packet travels with the
// unit and is held beside the last record for the pacer. Reads for the pacer and the host
// share the port with one read in flight, take turns when both wait, and a record write
// always goes first.

module au_index #(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clock_on,

  input  logic                     decide_valid,
  input  logic                     decide_logged,
  input  logic                     decide_forward,
  input  logic                     au_boundary,
  input  logic [32:0]              decode_time,
  input  logic                     key_seen,
  input  logic [7:0]               write_slot,
  input  logic [$clog2(DEPTH)-1:0] entry_index,
  input  logic [1:0]               entry_program,
  input  logic                     swap_done,
  input  logic [19:0]              offset_base [4],
  output logic [19:0]              record_offset_base,

  output logic                     index_request,
  output logic                     index_write,
  output logic [8:0]               index_address,
  output logic [63:0]              index_write_data,
  input  logic                     index_read_valid,
  output logic [8:0]               index_write_pointer,

  input  logic                     pacer_read_request,
  input  logic [8:0]               pacer_read_address,
  output logic                     pacer_read_ack,
  input  logic                     host_read_request,
  input  logic [8:0]               host_read_address,
  output logic                     host_read_ack,

  output logic                     busy,
  output logic                     record_wake
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [11:0] SIZE_MAX = 12'hFFF;

  // Open unit
  logic                  unit_open;
  logic [32:0]           unit_decode_time;
  logic [11:0]           unit_size;
  logic [7:0]            unit_slot;
  logic [INDEX_BITS-1:0] unit_entry;
  logic [1:0]            unit_program;
  logic                  unit_on_air;
  logic                  unit_key;
  logic                  logged_packet;
  logic                  record_write;

  assign logged_packet = decide_valid && decide_logged;
  assign record_write = logged_packet && au_boundary && unit_open;
  assign record_wake = record_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_open <= 1'b0;
      unit_decode_time <= 33'd0;
      unit_size <= 12'd0;
      unit_slot <= 8'd0;
      unit_entry <= '0;
      unit_program <= 2'd0;
      unit_on_air <= 1'b0;
      unit_key <= 1'b0;
    end else if (swap_done) begin
      unit_open <= 1'b0;
    end else if (logged_packet && au_boundary) begin
      unit_open <= 1'b1;
      unit_decode_time <= decode_time;
      unit_size <= 12'd1;
      unit_slot <= write_slot;
      unit_entry <= entry_index;
      unit_program <= entry_program;
      unit_on_air <= decide_forward;
      unit_key <= key_seen;
    end else if (logged_packet && unit_open) begin
      if (unit_size != SIZE_MAX) begin
        unit_size <= unit_size + 12'd1;
      end
      if (key_seen) begin
        unit_key <= 1'b1;
      end
    end
  end

  assign index_write_data = {unit_decode_time, unit_size, unit_slot, 5'(unit_entry), unit_program,
                             unit_on_air, unit_key, 2'b00};

  // Offset of the open unit
  // A PCR in the boundary packet reaches the restamper's table two cycles after the decision,
  // so the offset is taken then. The next boundary is a whole packet later.
  logic [1:0]  offset_wait;
  logic [19:0] unit_offset_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_wait <= 2'b00;
    end else begin
      offset_wait <= {offset_wait[0], logged_packet && au_boundary};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_offset_base <= 20'd0;
    end else if (offset_wait[1]) begin
      unit_offset_base <= offset_base[unit_program];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_offset_base <= 20'd0;
    end else if (record_write) begin
      record_offset_base <= unit_offset_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_write_pointer <= 9'd0;
    end else if (record_write) begin
      index_write_pointer <= index_write_pointer + 9'd1;
    end
  end

  // Read arbitration
  // A read is answered three cycles after its request. The ack waits for that cycle, so a
  // valid flag from a write is never taken for read data, and a missing one only repeats
  // the read of the held request.
  logic       read_busy;
  logic       read_for_host;
  logic       read_issue;
  logic       read_pacer;
  logic       host_turn;
  logic [2:0] read_stage;

  assign read_pacer = pacer_read_request && !(host_read_request && host_turn);
  assign read_issue = clock_on && !read_busy && !record_write && (pacer_read_request || host_read_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_for_host <= 1'b0;
      host_turn <= 1'b0;
      read_stage <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      if (read_issue) begin
        read_busy <= 1'b1;
        read_for_host <= !read_pacer;
        host_turn <= read_pacer;
      end else if (read_stage[2]) begin
        read_busy <= 1'b0;
      end
    end
  end

  assign index_request = record_write || read_issue;
  assign index_write = record_write;
  assign index_address = record_write ? index_write_pointer
                       : read_pacer ? pacer_read_address
                       : host_read_address;

  assign pacer_read_ack = read_stage[2] && index_read_valid && !read_for_host;
  assign host_read_ack = read_stage[2] && index_read_valid && read_for_host;

  assign busy = read_busy || offset_wait != 2'b00;

  // Only the last record's offset is kept, so the pacer must have read every earlier record.
  a_record_offset_read : assert property (@(posedge clk) disable iff (!rst_n)
    !record_write || pacer_read_address == index_write_pointer);

  a_unit_offset_taken : assert property (@(posedge clk) disable iff (!rst_n)
    !record_write || offset_wait == 2'b00);

endmodule
