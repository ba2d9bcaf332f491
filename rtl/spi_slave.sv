// SPI slave: 56-bit mode 0 frames on spi_sclk, handed to the core through toggles
//
// We capture on the falling edge of spi_sclk and launch spi_miso on the rising edge. After
// the address byte the address is held and a read toggle asks the core for the register's
// value, which goes out from bit 31 on. A complete write frame is held with a write toggle,
// in flops that only the chip reset clears, so raising spi_cs_n right after the last bit
// cannot lose it.

module spi_slave (
  input  logic        spi_sclk,
  input  logic        frame_rst_n,
  input  logic        hold_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        rst_n,
  output logic        read_request,
  output logic        write_request,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data,
  output logic        request_next
);

  localparam logic [5:0] WRITE_FLAG_BIT = 6'd0;
  localparam logic [5:0] ADDRESS_LAST_BIT = 6'd15;
  localparam logic [5:0] READ_FIRST_LAUNCH = 6'd23;
  localparam logic [5:0] FRAME_LAST_BIT = 6'd55;
  localparam logic [5:0] FRAME_BITS = 6'd56;
  localparam logic [5:0] MISO_INDEX_BASE = 6'd54;

  // Frame shift, cleared between frames
  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic        write_frame;
  logic        in_frame;

  assign in_frame = bit_count != FRAME_BITS;

  always_ff @(negedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift <= 31'd0;
      write_frame <= 1'b0;
    end else if (in_frame) begin
      bit_count <= bit_count + 6'd1;
      shift <= {shift[29:0], spi_mosi};
      if (bit_count == WRITE_FLAG_BIT) begin
        write_frame <= spi_mosi;
      end
    end
  end

  // Held address, data and toggles
  logic [7:0]  address_held;
  logic [31:0] data_held;
  logic        read_toggle;
  logic        write_toggle;

  always_ff @(negedge spi_sclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      address_held <= 8'd0;
      read_toggle <= 1'b0;
    end else if (bit_count == ADDRESS_LAST_BIT) begin
      address_held <= {shift[6:0], spi_mosi};
      read_toggle <= ~read_toggle;
    end
  end

  always_ff @(negedge spi_sclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      data_held <= 32'd0;
      write_toggle <= 1'b0;
    end else if (bit_count == FRAME_LAST_BIT && write_frame) begin
      data_held <= {shift, spi_mosi};
      write_toggle <= ~write_toggle;
    end
  end

  // Read data out, bit 31 launched on the 24th rising edge
  logic       read_phase;
  logic [4:0] miso_index;

  assign read_phase = (bit_count >= READ_FIRST_LAUNCH) & (bit_count < FRAME_BITS - 6'd1);
  assign miso_index = MISO_INDEX_BASE[4:0] - bit_count[4:0];

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_phase & read_data[miso_index];
    end
  end

  // Core side
  logic [1:0] toggles_synced;
  logic [1:0] toggles_seen;
  logic       read_event;
  logic       write_event;

  sync_2ff #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({write_toggle, read_toggle}),
    .q     (toggles_synced)
  );

  assign read_event = toggles_synced[0] ^ toggles_seen[0];
  assign write_event = toggles_synced[1] ^ toggles_seen[1];
  assign request_next = read_event | write_event;

  // Loaded only on an event and in the cycle after, when the requests fall
  logic request_update;

  assign request_update = read_event | write_event | read_request | write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggles_seen <= 2'b00;
      read_request <= 1'b0;
      write_request <= 1'b0;
    end else if (request_update) begin
      toggles_seen <= toggles_synced;
      read_request <= read_event;
      write_request <= write_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 8'd0;
    end else if (read_event | write_event) begin
      address <= address_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 32'd0;
    end else if (write_event) begin
      write_data <= data_held;
    end
  end

endmodule
