// Register file: configuration, commands, counters and status behind the SPI slave
//
// Host accesses arrive as one-cycle requests with a held address, and a read loads the
// addressed value into host_read_data for the SPI slave to shift out. Writes act in the
// cycle after the request. Where a host write and a hardware update meet, the hardware wins
// for sticky status and ready bits and the host wins for counters. The reset bits stay set
// until every domain they reach acknowledges.

module regfile #(
  parameter int PID_MAP_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Host access
  input  logic        host_read_request,
  input  logic        host_write_request,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic [31:0] host_read_data,

  // Configuration
  output logic        cfg_out_enable,
  output logic        cfg_net_enable,
  output logic        cfg_ins_enable,
  output logic [12:0] cfg_cue_pid,
  output logic        cfg_cue_pid_enable,
  output logic [1:0]  cfg_net_program,
  output logic [1:0]  cfg_ins_program,
  output logic [15:0] cfg_delay,
  output logic [11:0] cfg_vbv_size,
  output logic [23:0] cfg_deadline,
  output logic [7:0]  cfg_out_gap,

  // Resets
  output logic        core_reset_request,
  output logic        ts_reset_request,
  input  logic        core_reset_ack,
  input  logic        ts_reset_ack,

  // PID maps
  output logic        net_map_write,
  output logic        ins_map_write,
  output logic [3:0]  map_address,
  output logic [31:0] map_write_data,
  output logic        map_read_active,
  output logic [3:0]  map_read_address,
  input  logic [31:0] net_map_read_data,
  input  logic [31:0] ins_map_read_data,

  // Banks
  output logic        ready_net,
  output logic        ready_ins,
  output logic        swap_request_net,
  output logic        swap_request_ins,
  input  logic        swap_done_net,
  input  logic        swap_done_ins,
  input  logic        active_bank_net,
  input  logic        active_bank_ins,

  // Register cue
  output logic        cue_command,
  output logic        cue_out_of_network,
  output logic        cue_duration_valid,
  output logic [32:0] cue_pts,
  output logic [32:0] cue_duration,
  output logic        cue_force,

  // Splice controller
  input  logic [1:0]  splice_state,
  input  logic        event_armed,
  input  logic [31:0] cue_event_id,
  input  logic        cue_received,
  input  logic        break_started,
  input  logic        break_ended,
  input  logic        cue_dropped,
  input  logic        forced,

  // Index records
  output logic        index_read_request,
  output logic        index_read_input,
  output logic [8:0]  index_read_address,
  input  logic        index_read_ack,
  input  logic [63:0] index_read_data,
  input  logic [8:0]  net_index_write_pointer,
  input  logic [8:0]  ins_index_write_pointer,

  // Counters and status from the units
  input  logic        net_forwarded,
  input  logic        ins_forwarded,
  input  logic        net_dropped,
  input  logic        ins_dropped,
  input  logic        net_sync_error,
  input  logic        ins_sync_error,
  input  logic        net_cc_error,
  input  logic        ins_cc_error,
  input  logic        net_overflow,
  input  logic        ins_overflow,
  input  logic        out_packet,
  input  logic        null_packet,
  input  logic        out_underrun_toggle,
  input  logic [12:0] pacer_fullness,
  input  logic        pacer_underflow,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_failed_macros,

  output logic        cue_irq
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_BANK = 8'h04;
  localparam logic [7:0] ADDR_CUE_PID = 8'h05;
  localparam logic [7:0] ADDR_SPLICE = 8'h06;
  localparam logic [7:0] ADDR_DELAY = 8'h07;
  localparam logic [7:0] ADDR_VBV_SIZE = 8'h08;
  localparam logic [7:0] ADDR_DEADLINE = 8'h09;
  localparam logic [7:0] ADDR_CUE_PTS_LO = 8'h0A;
  localparam logic [7:0] ADDR_CUE_PTS_HI = 8'h0B;
  localparam logic [7:0] ADDR_CUE_DURATION_LO = 8'h0C;
  localparam logic [7:0] ADDR_CUE_DURATION_HI = 8'h0D;
  localparam logic [7:0] ADDR_CUE_CMD = 8'h0E;
  localparam logic [7:0] ADDR_OUT_GAP = 8'h0F;
  localparam logic [7:0] ADDR_NET_PACKETS = 8'h10;
  localparam logic [7:0] ADDR_INS_PACKETS = 8'h11;
  localparam logic [7:0] ADDR_OUT_PACKETS = 8'h12;
  localparam logic [7:0] ADDR_NULL_PACKETS = 8'h13;
  localparam logic [7:0] ADDR_DROPS = 8'h14;
  localparam logic [7:0] ADDR_CUE_EVENT_ID = 8'h15;
  localparam logic [7:0] ADDR_INDEX_SELECT = 8'h16;
  localparam logic [7:0] ADDR_INDEX_DATA_LO = 8'h17;
  localparam logic [7:0] ADDR_INDEX_DATA_HI = 8'h18;
  localparam logic [7:0] ADDR_INDEX_WRITE = 8'h19;
  localparam logic [7:0] ADDR_PACER_FULLNESS = 8'h1A;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h1B;

  localparam logic [31:0] CHIP_ID = 32'h45545353;
  localparam logic [15:0] DELAY_RESET = 16'd9;
  localparam logic [11:0] VBV_SIZE_RESET = 12'd1224;
  localparam logic [23:0] DEADLINE_RESET = 24'd90000;

  // Write decode
  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic write_bank;
  logic write_cue_pid;
  logic write_splice;
  logic write_delay;
  logic write_vbv_size;
  logic write_deadline;
  logic write_cue_pts_lo;
  logic write_cue_pts_hi;
  logic write_cue_duration_lo;
  logic write_cue_duration_hi;
  logic write_cue_cmd;
  logic write_out_gap;
  logic write_net_packets;
  logic write_ins_packets;
  logic write_out_packets;
  logic write_null_packets;
  logic write_drops;
  logic write_index_select;
  logic write_map;
  logic entry_present;

  assign write_ctrl = host_write_request & (host_address == ADDR_CTRL);
  assign write_status = host_write_request & (host_address == ADDR_STATUS);
  assign write_irq_enable = host_write_request & (host_address == ADDR_IRQ_ENABLE);
  assign write_bank = host_write_request & (host_address == ADDR_BANK);
  assign write_cue_pid = host_write_request & (host_address == ADDR_CUE_PID);
  assign write_splice = host_write_request & (host_address == ADDR_SPLICE);
  assign write_delay = host_write_request & (host_address == ADDR_DELAY);
  assign write_vbv_size = host_write_request & (host_address == ADDR_VBV_SIZE);
  assign write_deadline = host_write_request & (host_address == ADDR_DEADLINE);
  assign write_cue_pts_lo = host_write_request & (host_address == ADDR_CUE_PTS_LO);
  assign write_cue_pts_hi = host_write_request & (host_address == ADDR_CUE_PTS_HI);
  assign write_cue_duration_lo = host_write_request & (host_address == ADDR_CUE_DURATION_LO);
  assign write_cue_duration_hi = host_write_request & (host_address == ADDR_CUE_DURATION_HI);
  assign write_cue_cmd = host_write_request & (host_address == ADDR_CUE_CMD);
  assign write_out_gap = host_write_request & (host_address == ADDR_OUT_GAP);
  assign write_net_packets = host_write_request & (host_address == ADDR_NET_PACKETS);
  assign write_ins_packets = host_write_request & (host_address == ADDR_INS_PACKETS);
  assign write_out_packets = host_write_request & (host_address == ADDR_OUT_PACKETS);
  assign write_null_packets = host_write_request & (host_address == ADDR_NULL_PACKETS);
  assign write_drops = host_write_request & (host_address == ADDR_DROPS);
  assign write_index_select = host_write_request & (host_address == ADDR_INDEX_SELECT);
  assign entry_present = {1'b0, host_address[3:0]} < 5'(PID_MAP_DEPTH);
  assign write_map = host_write_request & (host_address[7:5] == 3'b010) & entry_present;

  // Single-bit registers run on control_clk, which is gated further down.
  logic control_clk;

  // Plain configuration
  logic [31:8] irq_enable;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_enable <= 1'b0;
      cfg_net_enable <= 1'b0;
      cfg_ins_enable <= 1'b0;
    end else if (write_ctrl) begin
      cfg_out_enable <= host_write_data[0];
      cfg_net_enable <= host_write_data[1];
      cfg_ins_enable <= host_write_data[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= host_write_data[31:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cue_pid <= 13'd0;
      cfg_cue_pid_enable <= 1'b0;
    end else if (write_cue_pid) begin
      cfg_cue_pid <= host_write_data[12:0];
      cfg_cue_pid_enable <= host_write_data[16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_net_program <= 2'd0;
      cfg_ins_program <= 2'd0;
    end else if (write_splice) begin
      cfg_net_program <= host_write_data[1:0];
      cfg_ins_program <= host_write_data[5:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_delay <= DELAY_RESET;
    end else if (write_delay) begin
      cfg_delay <= host_write_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_vbv_size <= VBV_SIZE_RESET;
    end else if (write_vbv_size) begin
      cfg_vbv_size <= host_write_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_deadline <= DEADLINE_RESET;
    end else if (write_deadline) begin
      cfg_deadline <= host_write_data[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_gap <= 8'd0;
    end else if (write_out_gap) begin
      cfg_out_gap <= host_write_data[7:0];
    end
  end

  // Register cue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_pts[31:0] <= 32'd0;
    end else if (write_cue_pts_lo) begin
      cue_pts[31:0] <= host_write_data;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_pts[32] <= 1'b0;
    end else if (write_cue_pts_hi) begin
      cue_pts[32] <= host_write_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_duration[31:0] <= 32'd0;
    end else if (write_cue_duration_lo) begin
      cue_duration[31:0] <= host_write_data;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_duration[32] <= 1'b0;
    end else if (write_cue_duration_hi) begin
      cue_duration[32] <= host_write_data[0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_out_of_network <= 1'b0;
      cue_duration_valid <= 1'b0;
    end else if (write_cue_cmd) begin
      cue_out_of_network <= host_write_data[0];
      cue_duration_valid <= host_write_data[1];
    end
  end

  // Command pulses
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_command <= 1'b0;
      cue_force <= 1'b0;
      swap_request_net <= 1'b0;
      swap_request_ins <= 1'b0;
    end else begin
      cue_command <= write_cue_cmd;
      cue_force <= write_ctrl & host_write_data[12];
      swap_request_net <= write_ctrl & host_write_data[8] & ready_net & ~event_armed;
      swap_request_ins <= write_ctrl & host_write_data[9] & ready_ins & ~event_armed;
    end
  end

  // Self-clearing resets
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_request <= 1'b0;
    end else if (core_reset_request & core_reset_ack) begin
      core_reset_request <= 1'b0;
    end else if (write_ctrl & host_write_data[4]) begin
      core_reset_request <= 1'b1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_reset_request <= 1'b0;
    end else if (ts_reset_request & ts_reset_ack) begin
      ts_reset_request <= 1'b0;
    end else if (write_ctrl & host_write_data[5]) begin
      ts_reset_request <= 1'b1;
    end
  end

  // Bank ready bits, the swap's clear wins
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_net <= 1'b0;
    end else if (swap_done_net) begin
      ready_net <= 1'b0;
    end else if (write_bank) begin
      ready_net <= host_write_data[0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_ins <= 1'b0;
    end else if (swap_done_ins) begin
      ready_ins <= 1'b0;
    end else if (write_bank) begin
      ready_ins <= host_write_data[1];
    end
  end

  // PID map writes, refused while an event is armed
  logic map_refused;

  assign map_refused = write_map & event_armed;
  assign net_map_write = write_map & ~event_armed & ~host_address[4];
  assign ins_map_write = write_map & ~event_armed & host_address[4];
  assign map_address = host_address[3:0];
  assign map_write_data = host_write_data;
  assign map_read_active = host_address[5];
  assign map_read_address = host_address[3:0];

  // Output underrun from the ts_clk side
  logic underrun_synced;
  logic underrun_seen;
  logic out_underrun;

  sync_2ff u_underrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (out_underrun_toggle),
    .q     (underrun_synced)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_seen <= 1'b0;
    end else begin
      underrun_seen <= underrun_synced;
    end
  end

  assign out_underrun = underrun_synced ^ underrun_seen;

  // Sticky status
  logic [21:8] status_set;
  logic [21:8] status_sticky;

  assign status_set = {
    out_underrun,
    pacer_underflow,
    ins_overflow,
    net_overflow,
    ins_cc_error,
    net_cc_error,
    ins_sync_error,
    net_sync_error,
    forced,
    map_refused,
    cue_dropped,
    break_ended,
    break_started,
    cue_received
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else if (write_status) begin
      status_sticky <= (status_sticky & ~host_write_data[21:8]) | status_set;
    end else if (|status_set) begin
      status_sticky <= status_sticky | status_set;
    end
  end

  // cue_irq keeps each level for at least two core cycles, so that its pad path may take two core periods:
  // after a change it waits one control clock edge before it may change again. The control clock stays open
  // while the level differs from cue_irq (irq_change), so a held change is taken one edge later.
  logic irq_settled;
  logic irq_change;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_irq <= 1'b0;
      irq_settled <= 1'b1;
    end else if (irq_settled) begin
      cue_irq <= |(status_sticky & irq_enable[21:8]);
      irq_settled <= ~irq_change;
    end else begin
      irq_settled <= 1'b1;
    end
  end

  // Counters, the host's value wins
  logic [31:0] net_packets;
  logic [31:0] ins_packets;
  logic [31:0] out_packets;
  logic [31:0] null_packets;
  logic [15:0] net_drops;
  logic [15:0] ins_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      net_packets <= 32'd0;
    end else if (write_net_packets) begin
      net_packets <= host_write_data;
    end else if (net_forwarded) begin
      net_packets <= net_packets + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_packets <= 32'd0;
    end else if (write_ins_packets) begin
      ins_packets <= host_write_data;
    end else if (ins_forwarded) begin
      ins_packets <= ins_packets + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_packets <= 32'd0;
    end else if (write_out_packets) begin
      out_packets <= host_write_data;
    end else if (out_packet) begin
      out_packets <= out_packets + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      null_packets <= 32'd0;
    end else if (write_null_packets) begin
      null_packets <= host_write_data;
    end else if (null_packet) begin
      null_packets <= null_packets + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      net_drops <= 16'd0;
    end else if (write_drops) begin
      net_drops <= host_write_data[15:0];
    end else if (net_dropped) begin
      net_drops <= net_drops + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_drops <= 16'd0;
    end else if (write_drops) begin
      ins_drops <= host_write_data[31:16];
    end else if (ins_dropped) begin
      ins_drops <= ins_drops + 16'd1;
    end
  end

  // Index record fetch
  // A read of INDEX_DATA fetches the selected record and loads its half into host_read_data
  // on the acknowledgement, well before the SPI slave shifts it out. A read that finds an
  // older fetch still open waits for a second fetch, with the request dropped for a cycle in
  // between, and any other read drops the load.
  logic read_index;
  logic index_refetch;
  logic index_for_host;
  logic index_high_half;
  logic index_load;

  assign read_index = host_read_request
                      & ((host_address == ADDR_INDEX_DATA_LO) | (host_address == ADDR_INDEX_DATA_HI));
  assign index_load = index_read_ack & index_for_host & ~index_refetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_read_input <= 1'b0;
      index_read_address <= 9'd0;
    end else if (write_index_select) begin
      index_read_input <= host_write_data[16];
      index_read_address <= host_write_data[8:0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_read_request <= 1'b0;
    end else if (index_read_request & index_read_ack) begin
      index_read_request <= 1'b0;
    end else if (read_index | index_refetch) begin
      index_read_request <= 1'b1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_refetch <= 1'b0;
    end else if (read_index & index_read_request) begin
      index_refetch <= 1'b1;
    end else if (!index_read_request) begin
      index_refetch <= 1'b0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_for_host <= 1'b0;
      index_high_half <= 1'b0;
    end else if (host_read_request) begin
      index_for_host <= read_index;
      index_high_half <= host_address == ADDR_INDEX_DATA_HI;
    end else if (index_load) begin
      index_for_host <= 1'b0;
    end
  end

  // Control clock
  // Open for a host access and while any single-bit register is about to change: a pulse to
  // clear, a reset or fetch in progress, a swap, an underrun toggle or a new interrupt level.
  logic control_update;

  assign irq_change = (|(status_sticky & irq_enable[21:8])) ^ cue_irq;
  assign control_update = host_write_request | host_read_request | core_reset_request | ts_reset_request
                          | cue_command | cue_force | swap_request_net | swap_request_ins | swap_done_net
                          | swap_done_ins | index_read_request | index_refetch | index_for_host | out_underrun
                          | irq_change;

  clk_gate u_control_gate (
    .clk       (clk),
    .enable    (control_update),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (host_address[7:6] == 2'b01) begin
      if (entry_present) begin
        read_value = host_address[4] ? ins_map_read_data : net_map_read_data;
      end
    end else begin
      case (host_address)
        ADDR_ID: read_value = CHIP_ID;
        ADDR_CTRL: read_value = {26'd0, ts_reset_request, core_reset_request, 1'b0, cfg_ins_enable, cfg_net_enable, cfg_out_enable};
        ADDR_STATUS: read_value = {10'd0, status_sticky, 6'd0, splice_state};
        ADDR_IRQ_ENABLE: read_value = {irq_enable, 8'd0};
        ADDR_BANK: read_value = {26'd0, active_bank_ins, active_bank_net, 2'd0, ready_ins, ready_net};
        ADDR_CUE_PID: read_value = {15'd0, cfg_cue_pid_enable, 3'd0, cfg_cue_pid};
        ADDR_SPLICE: read_value = {26'd0, cfg_ins_program, 2'd0, cfg_net_program};
        ADDR_DELAY: read_value = {16'd0, cfg_delay};
        ADDR_VBV_SIZE: read_value = {20'd0, cfg_vbv_size};
        ADDR_DEADLINE: read_value = {8'd0, cfg_deadline};
        ADDR_CUE_PTS_LO: read_value = cue_pts[31:0];
        ADDR_CUE_PTS_HI: read_value = {31'd0, cue_pts[32]};
        ADDR_CUE_DURATION_LO: read_value = cue_duration[31:0];
        ADDR_CUE_DURATION_HI: read_value = {31'd0, cue_duration[32]};
        ADDR_OUT_GAP: read_value = {24'd0, cfg_out_gap};
        ADDR_NET_PACKETS: read_value = net_packets;
        ADDR_INS_PACKETS: read_value = ins_packets;
        ADDR_OUT_PACKETS: read_value = out_packets;
        ADDR_NULL_PACKETS: read_value = null_packets;
        ADDR_DROPS: read_value = {ins_drops, net_drops};
        ADDR_CUE_EVENT_ID: read_value = cue_event_id;
        ADDR_INDEX_SELECT: read_value = {15'd0, index_read_input, 7'd0, index_read_address};
        ADDR_INDEX_WRITE: read_value = {7'd0, ins_index_write_pointer, 7'd0, net_index_write_pointer};
        ADDR_PACER_FULLNESS: read_value = {19'd0, pacer_fullness};
        ADDR_BIST_STATUS: read_value = {16'd0, bist_failed_macros, 2'd0, bist_fail, bist_done};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_data <= 32'd0;
    end else if (host_read_request) begin
      host_read_data <= read_value;
    end else if (index_load) begin
      host_read_data <= index_high_half ? index_read_data[63:32] : index_read_data[31:0];
    end
  end

endmodule
