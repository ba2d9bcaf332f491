// Dual-clock FIFO with Gray-coded pointers
//
// Entries are flops written in the write domain and read through a mux in the read domain,
// so read_data always shows the head entry. Each side sees the other's pointer through a
// two-flop synchronizer on its Gray code, which keeps the entries stable while they are read.

module cdc_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 16
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   pop,
  output logic [WIDTH-1:0]       read_data,
  output logic                   empty,
  output logic [$clog2(DEPTH):0] read_side_level,
  output logic [$clog2(DEPTH):0] write_side_level
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] entries [DEPTH];

  // Write side pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic                    write_go;

  // Read side pointers
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_pointer_synced;
  logic                    read_go;

  // Write side
  assign write_go = push & ~full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_go) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_go) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_pointer_synced = gray_to_binary(read_gray_synced);
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_side_level = write_pointer - read_pointer_synced;

  // Read side
  assign read_go = pop & ~empty;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_go) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign write_pointer_synced = gray_to_binary(write_gray_synced);
  assign empty = read_gray == write_gray_synced;
  assign read_side_level = write_pointer_synced - read_pointer;
  assign read_data = entries[read_pointer[INDEX_BITS-1:0]];

endmodule
