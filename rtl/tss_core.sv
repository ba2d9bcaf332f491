// Elbert-TSS core: every unit, the twelve SRAM wrappers, resets and clock crossings

module tss_core (
  input  logic [7:0] ts_net_data,
  input  logic       ts_net_valid,
  input  logic       ts_net_start,
  input  logic [7:0] ts_ins_data,
  input  logic       ts_ins_valid,
  input  logic       ts_ins_start,
  output logic [7:0] ts_out_data,
  output logic       ts_out_valid,
  output logic       ts_out_start,
  input  logic       core_clk,
  input  logic       ts_clk,
  input  logic       test_mode,
  // Scan ports are joined by the scan stage after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic       mbist_en,
  output logic [3:0] scan_out,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       cue_irq,
  input  logic       rst_n
);

  // Eight entries per bank bring the core nearest its planned 30,000 cells (46,417 with 16).
  localparam int PID_MAP_DEPTH = 8;
  localparam int NET = 0;
  localparam int INS = 1;

  // Resets

  logic core_reset_request;
  logic ts_reset_request;
  logic bist_hold;

  // The acknowledgement synchronizers below also sample these nets as data.
  // verilator lint_off SYNCASYNCNET
  logic rst_regs_n;
  logic rst_ts_regs_n;
  logic rst_datapath_n;
  logic rst_output_n;
  logic rst_input_core_n;
  logic rst_input_ts_n;
  logic rst_output_ts_n;
  // verilator lint_on SYNCASYNCNET

  rst_sync u_rst_regs (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_regs_n)
  );

  rst_sync u_rst_datapath (
    .clk         (core_clk),
    .async_rst_n (rst_n & ~core_reset_request & ~bist_hold),
    .test_mode   (test_mode),
    .rst_n       (rst_datapath_n)
  );

  rst_sync u_rst_output (
    .clk         (core_clk),
    .async_rst_n (rst_n & ~core_reset_request & ~ts_reset_request & ~bist_hold),
    .test_mode   (test_mode),
    .rst_n       (rst_output_n)
  );

  rst_sync u_rst_input_core (
    .clk         (core_clk),
    .async_rst_n (rst_n & ~ts_reset_request),
    .test_mode   (test_mode),
    .rst_n       (rst_input_core_n)
  );

  rst_sync u_rst_ts_regs (
    .clk         (ts_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ts_regs_n)
  );

  rst_sync u_rst_input_ts (
    .clk         (ts_clk),
    .async_rst_n (rst_n & ~ts_reset_request),
    .test_mode   (test_mode),
    .rst_n       (rst_input_ts_n)
  );

  // The output path is one unit, so the BIST hold reaches its ts_clk side as well.
  rst_sync u_rst_output_ts (
    .clk         (ts_clk),
    .async_rst_n (rst_n & ~ts_reset_request & ~core_reset_request & ~bist_hold),
    .test_mode   (test_mode),
    .rst_n       (rst_output_ts_n)
  );

  // SPI frame reset
  // The frame logic is cleared once spi_cs_n has been high for two core_clk edges and is
  // released as soon as spi_cs_n falls, so a frame keeps its last falling edge.
  logic spi_cs_idle;
  logic spi_frame_rst_n;
  logic spi_hold_rst_n;

  rst_sync u_rst_spi_cs (
    .clk         (core_clk),
    .async_rst_n (spi_cs_n),
    .test_mode   (test_mode),
    .rst_n       (spi_cs_idle)
  );

  assign spi_frame_rst_n = (rst_n & ~spi_cs_idle) | test_mode;
  assign spi_hold_rst_n = rst_n | test_mode;

  // Reset acknowledgement
  // Each domain reports its resets asserted through its own clock first, so that a reset
  // bit is held for at least two cycles of the slower clock.
  logic [1:0] ts_resets_seen;
  logic [4:0] resets_seen;
  logic       core_reset_ack;
  logic       ts_reset_ack;

  sync_2ff #(
    .WIDTH (2)
  ) u_ts_reset_seen (
    .clk   (ts_clk),
    .rst_n (rst_ts_regs_n),
    .d     ({~rst_output_ts_n, ~rst_input_ts_n}),
    .q     (ts_resets_seen)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_reset_seen (
    .clk   (core_clk),
    .rst_n (rst_regs_n),
    .d     ({ts_resets_seen, ~rst_input_core_n, ~rst_output_n, ~rst_datapath_n}),
    .q     (resets_seen)
  );

  assign core_reset_ack = resets_seen[0] & resets_seen[1] & resets_seen[4];
  assign ts_reset_ack = resets_seen[1] & resets_seen[2] & resets_seen[3] & resets_seen[4];

  // Grants wait for the ts_clk side of the output path
  logic output_ts_ready;

  sync_2ff u_output_ts_ready (
    .clk   (core_clk),
    .rst_n (rst_output_n),
    .d     (rst_output_ts_n),
    .q     (output_ts_ready)
  );

  // Side clocks, gated at the end of this file
  logic core_clk_net;
  logic core_clk_ins;
  logic core_clk_splice;
  logic core_clk_out;
  logic core_clk_input [2];

  assign core_clk_input[NET] = core_clk_net;
  assign core_clk_input[INS] = core_clk_ins;

  // Mode pins and BIST

  logic        mbist_enable;
  logic        bist_enable;
  logic        bist_request;
  logic        bist_write;
  logic [9:0]  bist_address;
  logic        bist_data;
  logic [11:0] bist_error;
  logic        bist_done;
  logic        bist_fail;
  logic [11:0] bist_failed_macros;

  sync_2ff u_mbist_en_sync (
    .clk   (core_clk),
    .rst_n (rst_regs_n),
    .d     (mbist_en),
    .q     (mbist_enable)
  );

  logic bist_gate_enable;

  mbist_ctrl u_mbist_ctrl (
    .clk                (core_clk_out),
    .rst_n              (rst_regs_n),
    .test_mode          (test_mode),
    .mbist_enable       (mbist_enable),
    .bist_hold          (bist_hold),
    .bist_enable        (bist_enable),
    .bist_request       (bist_request),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_error         (bist_error),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_failed_macros (bist_failed_macros),
    .gate_enable        (bist_gate_enable)
  );

  // BIST done and fail are low outside a BIST run, and the scan stage muxes the chain ends in.
  assign scan_out = {2'b00, bist_fail, bist_done};

  // System time

  // verilator lint_off UNUSEDSIGNAL
  logic        time_tick;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] time_ticks;
  logic [32:0] time_base;
  logic [8:0]  time_ext;

  sys_time u_sys_time (
    .clk        (core_clk),
    .rst_n      (rst_regs_n),
    .time_tick  (time_tick),
    .time_ticks (time_ticks),
    .time_base  (time_base),
    .time_ext   (time_ext)
  );

  // Host interface

  logic        host_read_request;
  logic        host_write_request;
  logic [7:0]  host_address;
  logic [31:0] host_write_data;
  logic [31:0] host_read_data;
  logic        host_request_next;

  spi_slave u_spi_slave (
    .spi_sclk      (spi_sclk),
    .frame_rst_n   (spi_frame_rst_n),
    .hold_rst_n    (spi_hold_rst_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .clk           (core_clk),
    .rst_n         (rst_regs_n),
    .read_request  (host_read_request),
    .write_request (host_write_request),
    .address       (host_address),
    .write_data    (host_write_data),
    .read_data     (host_read_data),
    .request_next  (host_request_next)
  );

  // Configuration
  logic        cfg_out_enable;
  logic        cfg_net_enable;
  logic        cfg_ins_enable;
  logic [12:0] cfg_cue_pid;
  logic        cfg_cue_pid_enable;
  logic [1:0]  cfg_net_program;
  logic [1:0]  cfg_ins_program;
  logic [15:0] cfg_delay;
  logic [11:0] cfg_vbv_size;
  logic [23:0] cfg_deadline;
  logic [7:0]  cfg_out_gap;

  // PID maps and banks
  logic        map_write [2];
  logic [3:0]  map_address;
  logic [31:0] map_write_data;
  logic        map_read_active;
  logic [3:0]  map_read_address;
  logic [31:0] map_read_data [2];
  logic        ready_net;
  logic        ready_ins;
  logic        swap_request [2];
  logic        swap_done [2];
  logic        active_bank [2];

  // Register cue
  logic        cue_command;
  logic        cue_out_of_network;
  logic        cue_duration_valid;
  logic [32:0] cue_pts;
  logic [32:0] cue_duration;
  logic        cue_force;

  // Splice status
  logic [1:0]  splice_state;
  logic        event_armed;
  logic        in_splice;
  logic [31:0] cue_event_id;
  logic        cue_received;
  logic        break_started;
  logic        break_ended;
  logic        cue_dropped;
  logic        forced;

  // Index records for the host
  logic        index_read_request;
  logic        index_read_input;
  logic [8:0]  index_read_address;
  logic        host_index_ack [2];
  logic [63:0] host_index_data [2];
  logic [8:0]  index_write_pointer [2];

  // Counters and status
  logic        forwarded [2];
  logic        dropped [2];
  logic        sync_error [2];
  logic        cc_error [2];
  logic        overflow [2];
  logic        out_packet;
  logic        null_packet;
  logic        out_underrun_toggle;
  logic [12:0] pacer_fullness;
  logic        pacer_underflow;

  regfile #(
    .PID_MAP_DEPTH (PID_MAP_DEPTH)
  ) u_regfile (
    .clk                     (core_clk),
    .rst_n                   (rst_regs_n),
    .test_mode               (test_mode),
    .host_read_request       (host_read_request),
    .host_write_request      (host_write_request),
    .host_address            (host_address),
    .host_write_data         (host_write_data),
    .host_read_data          (host_read_data),
    .cfg_out_enable          (cfg_out_enable),
    .cfg_net_enable          (cfg_net_enable),
    .cfg_ins_enable          (cfg_ins_enable),
    .cfg_cue_pid             (cfg_cue_pid),
    .cfg_cue_pid_enable      (cfg_cue_pid_enable),
    .cfg_net_program         (cfg_net_program),
    .cfg_ins_program         (cfg_ins_program),
    .cfg_delay               (cfg_delay),
    .cfg_vbv_size            (cfg_vbv_size),
    .cfg_deadline            (cfg_deadline),
    .cfg_out_gap             (cfg_out_gap),
    .core_reset_request      (core_reset_request),
    .ts_reset_request        (ts_reset_request),
    .core_reset_ack          (core_reset_ack),
    .ts_reset_ack            (ts_reset_ack),
    .net_map_write           (map_write[NET]),
    .ins_map_write           (map_write[INS]),
    .map_address             (map_address),
    .map_write_data          (map_write_data),
    .map_read_active         (map_read_active),
    .map_read_address        (map_read_address),
    .net_map_read_data       (map_read_data[NET]),
    .ins_map_read_data       (map_read_data[INS]),
    .ready_net               (ready_net),
    .ready_ins               (ready_ins),
    .swap_request_net        (swap_request[NET]),
    .swap_request_ins        (swap_request[INS]),
    .swap_done_net           (swap_done[NET]),
    .swap_done_ins           (swap_done[INS]),
    .active_bank_net         (active_bank[NET]),
    .active_bank_ins         (active_bank[INS]),
    .cue_command             (cue_command),
    .cue_out_of_network      (cue_out_of_network),
    .cue_duration_valid      (cue_duration_valid),
    .cue_pts                 (cue_pts),
    .cue_duration            (cue_duration),
    .cue_force               (cue_force),
    .splice_state            (splice_state),
    .event_armed             (event_armed),
    .cue_event_id            (cue_event_id),
    .cue_received            (cue_received),
    .break_started           (break_started),
    .break_ended             (break_ended),
    .cue_dropped             (cue_dropped),
    .forced                  (forced),
    .index_read_request      (index_read_request),
    .index_read_input        (index_read_input),
    .index_read_address      (index_read_address),
    .index_read_ack          (host_index_ack[NET] | host_index_ack[INS]),
    .index_read_data         (index_read_input ? host_index_data[INS] : host_index_data[NET]),
    .net_index_write_pointer (index_write_pointer[NET]),
    .ins_index_write_pointer (index_write_pointer[INS]),
    .net_forwarded           (forwarded[NET]),
    .ins_forwarded           (forwarded[INS]),
    .net_dropped             (dropped[NET]),
    .ins_dropped             (dropped[INS]),
    .net_sync_error          (sync_error[NET]),
    .ins_sync_error          (sync_error[INS]),
    .net_cc_error            (cc_error[NET]),
    .ins_cc_error            (cc_error[INS]),
    .net_overflow            (overflow[NET]),
    .ins_overflow            (overflow[INS]),
    .out_packet              (out_packet),
    .null_packet             (null_packet),
    .out_underrun_toggle     (out_underrun_toggle),
    .pacer_fullness          (pacer_fullness),
    .pacer_underflow         (pacer_underflow),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .bist_failed_macros      (bist_failed_macros),
    .cue_irq                 (cue_irq)
  );

  // Inputs

  logic [7:0]  ts_in_data [2];
  logic        ts_in_valid [2];
  logic        ts_in_start [2];
  logic        input_enable [2];

  assign ts_in_data[NET] = ts_net_data;
  assign ts_in_valid[NET] = ts_net_valid;
  assign ts_in_start[NET] = ts_net_start;
  assign ts_in_data[INS] = ts_ins_data;
  assign ts_in_valid[INS] = ts_ins_valid;
  assign ts_in_start[INS] = ts_ins_start;
  assign input_enable[NET] = cfg_net_enable;
  assign input_enable[INS] = cfg_ins_enable;

  // Input FIFOs
  logic        input_push [2];
  logic [9:0]  input_push_data [2];
  logic        input_full [2];
  logic        input_pop [2];
  logic [9:0]  input_head [2];
  logic        input_empty [2];

  // Lookahead banks
  logic [3:0]  bank_request [2];
  logic [3:0]  bank_write [2];
  logic [9:0]  bank_address [2][4];
  logic [63:0] bank_write_data [2];
  logic [63:0] bank_read_data [2][4];
  logic [3:0]  bank_read_valid [2];
  logic [1:0]  slot_commit;
  logic [1:0]  slot_free;
  logic        slots_held [2];
  logic [1:0]  la_read_request;
  logic [1:0]  la_read_bank [2];
  logic [9:0]  la_read_address [2];

  // Index SRAMs
  logic        index_request [2];
  logic        index_write [2];
  logic [8:0]  index_address [2];
  logic [63:0] index_write_data [2];
  logic [63:0] index_read_data [2];
  logic        index_read_valid [2];
  logic        pacer_read_request [2];
  logic [8:0]  pacer_read_address [2];
  logic        pacer_read_ack [2];
  logic [63:0] pacer_read_data [2];
  logic [19:0] record_offset_base [2];

  // Splice events
  logic [1:0]  event_arm;
  logic [1:0]  event_swap;
  logic        event_return;
  logic [32:0] event_pts;
  logic [32:0] event_deadline;
  logic [1:0]  event_force;
  logic [1:0]  armed_any;
  logic [1:0]  armed_tail;
  logic [1:0]  entry_switched;
  logic [1:0]  entry_forced;
  logic [1:0]  entry_cut;
  logic [1:0]  deadline_reached;
  logic [1:0]  deadline_phase;
  logic [1:0]  event_cut;
  logic [1:0]  event_cut_phase;

  // A deadline reached on either input ends the event on both, so a going input whose source
  // has stopped holds its output PIDs only until the other input passes the deadline.
  assign event_cut[NET] = deadline_reached[INS];
  assign event_cut[INS] = deadline_reached[NET];
  assign event_cut_phase[NET] = deadline_phase[INS];
  assign event_cut_phase[INS] = deadline_phase[NET];

  // Output PID holds
  logic [1:0]                 commit_due;
  logic [12:0]                hold_query_pid [2];
  logic [PID_MAP_DEPTH-1:0]   hold_match [2];
  logic [PID_MAP_DEPTH-1:0]   going_armed [2];
  logic [1:0]                 going_arm_pending;
  logic [PID_MAP_DEPTH-1:0]   switched_off [2];
  logic [PID_MAP_DEPTH-1:0][12:0] entry_pid [2];

  // Program offsets
  logic [32:0] offset_base [2][4];
  logic [8:0]  offset_ext [2][4];
  logic [3:0]  offset_known [2];

  // PCR offsets
  logic        pcr_valid [2];
  logic [1:0]  pcr_program [2];
  logic [32:0] pcr_base [2];
  logic [8:0]  pcr_ext [2];
  logic [32:0] arrival_base [2];
  logic [8:0]  arrival_ext [2];
  logic [19:0] program_offset_base [2][4];

  // Stream cues, used from the network input only
  // verilator lint_off UNUSEDSIGNAL
  logic        stream_cue_valid [2];
  logic        stream_cue_wake [2];
  logic        record_wake [2];
  logic        swap_wake [2];
  logic        stream_cue_out_of_network [2];
  logic [32:0] stream_cue_pts [2];
  logic        stream_cue_duration_valid [2];
  logic [32:0] stream_cue_duration [2];
  logic [31:0] stream_cue_event_id [2];
  // verilator lint_on UNUSEDSIGNAL

  logic        front_end_gate_enable [2];
  logic        ts_port_clk [2];

  for (genvar i = 0; i < 2; i++) begin : g_input
    ts_rx u_ts_rx (
      .clk       (ts_clk),
      .rst_n     (rst_input_ts_n),
      .test_mode (test_mode),
      .enable    (input_enable[i]),
      .pad_data  (ts_in_data[i]),
      .pad_valid (ts_in_valid[i]),
      .pad_start (ts_in_start[i]),
      .port_clk  (ts_port_clk[i]),
      .push      (input_push[i]),
      .push_data (input_push_data[i]),
      .full      (input_full[i])
    );

    // verilator lint_off PINCONNECTEMPTY
    cdc_fifo #(
      .WIDTH (10),
      .DEPTH (16)
    ) u_input_fifo (
      .write_clk        (ts_port_clk[i]),
      .write_rst_n      (rst_input_ts_n),
      .push             (input_push[i]),
      .write_data       (input_push_data[i]),
      .full             (input_full[i]),
      .read_clk         (core_clk_input[i]),
      .read_rst_n       (rst_input_core_n),
      .pop              (input_pop[i]),
      .read_data        (input_head[i]),
      .empty            (input_empty[i]),
      .read_side_level  (),
      .write_side_level ()
    );
    // verilator lint_on PINCONNECTEMPTY

    front_end #(
      .IS_INSERTION  (i == INS),
      .PID_MAP_DEPTH (PID_MAP_DEPTH)
    ) u_front_end (
      .clk                 (core_clk_input[i]),
      .rst_n               (rst_datapath_n),
      .rst_config_n        (rst_regs_n),
      .test_mode           (test_mode),
      .time_ticks          (time_ticks),
      .time_base           (time_base),
      .time_ext            (time_ext),
      .fifo_empty          (input_empty[i]),
      .fifo_data           (input_head[i]),
      .fifo_pop            (input_pop[i]),
      .enable              (input_enable[i]),
      .cue_pid             (cfg_cue_pid),
      .cue_pid_enable      (cfg_cue_pid_enable & (i == NET)),
      .map_write           (map_write[i]),
      .map_address         (map_address[$clog2(PID_MAP_DEPTH)-1:0]),
      .map_write_data      (map_write_data),
      .map_read_active     (map_read_active),
      .map_read_address    (map_read_address[$clog2(PID_MAP_DEPTH)-1:0]),
      .map_read_data       (map_read_data[i]),
      .swap_request        (swap_request[i]),
      .swap_done           (swap_done[i]),
      .swap_wake           (swap_wake[i]),
      .active_bank         (active_bank[i]),
      .event_arm           (event_arm[i]),
      .event_swap          (event_swap[i]),
      .event_return        (event_return),
      .event_pts           (event_pts),
      .event_deadline      (event_deadline),
      .event_force         (event_force[i]),
      .event_cut           (event_cut[i]),
      .event_cut_phase     (event_cut_phase[i]),
      .ins_program         (cfg_ins_program),
      .net_offset_base     (offset_base[NET][cfg_net_program]),
      .net_offset_ext      (offset_ext[NET][cfg_net_program]),
      .net_offset_known    (offset_known[NET][cfg_net_program]),
      .ins_offset_base     (offset_base[INS][cfg_ins_program]),
      .ins_offset_ext      (offset_ext[INS][cfg_ins_program]),
      .ins_offset_known    (offset_known[INS][cfg_ins_program]),
      .armed_any           (armed_any[i]),
      .armed_tail          (armed_tail[i]),
      .entry_switched      (entry_switched[i]),
      .entry_forced        (entry_forced[i]),
      .entry_cut           (entry_cut[i]),
      .deadline_reached    (deadline_reached[i]),
      .deadline_phase      (deadline_phase[i]),
      .hold_query_pid      (hold_query_pid[i]),
      .hold_match          (hold_match[i]),
      .going_armed         (going_armed[i]),
      .going_arm_pending   (going_arm_pending[i]),
      .switched_off        (switched_off[i]),
      .entry_pid           (entry_pid[i]),
      .commit_due          (commit_due[i]),
      .pcr_valid           (pcr_valid[i]),
      .pcr_program         (pcr_program[i]),
      .pcr_base            (pcr_base[i]),
      .pcr_ext             (pcr_ext[i]),
      .arrival_base        (arrival_base[i]),
      .arrival_ext         (arrival_ext[i]),
      .cue_valid           (stream_cue_valid[i]),
      .cue_wake            (stream_cue_wake[i]),
      .cue_out_of_network  (stream_cue_out_of_network[i]),
      .cue_pts             (stream_cue_pts[i]),
      .cue_duration_valid  (stream_cue_duration_valid[i]),
      .cue_duration        (stream_cue_duration[i]),
      .cue_event_id        (stream_cue_event_id[i]),
      .bank_request        (bank_request[i]),
      .bank_write          (bank_write[i]),
      .bank_address        (bank_address[i]),
      .bank_write_data     (bank_write_data[i]),
      .read_request        (la_read_request[i]),
      .read_bank           (la_read_bank[i]),
      .read_address        (la_read_address[i]),
      .slot_commit         (slot_commit[i]),
      .slot_free           (slot_free[i]),
      .slots_held          (slots_held[i]),
      .index_request       (index_request[i]),
      .index_write         (index_write[i]),
      .index_address       (index_address[i]),
      .index_write_data    (index_write_data[i]),
      .index_read_data     (index_read_data[i]),
      .index_read_valid    (index_read_valid[i]),
      .index_write_pointer (index_write_pointer[i]),
      .record_wake         (record_wake[i]),
      .pacer_read_request  (pacer_read_request[i]),
      .pacer_read_address  (pacer_read_address[i]),
      .pacer_read_ack      (pacer_read_ack[i]),
      .pacer_read_data     (pacer_read_data[i]),
      .offset_base         (program_offset_base[i]),
      .record_offset_base  (record_offset_base[i]),
      .host_read_request   (index_read_request & (index_read_input == 1'(i))),
      .host_read_address   (index_read_address),
      .host_read_ack       (host_index_ack[i]),
      .host_read_data      (host_index_data[i]),
      .forwarded           (forwarded[i]),
      .dropped             (dropped[i]),
      .sync_error          (sync_error[i]),
      .cc_error            (cc_error[i]),
      .overflow            (overflow[i]),
      .gate_enable         (front_end_gate_enable[i])
    );
  end

  // SRAM wrappers, in the order of the BIST error vector
  // Every client writes whole words, so the wrappers leave out their mask flops.

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_net_0 (
    .clk (core_clk_net), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[NET][0]), .write (bank_write[NET][0]), .address (bank_address[NET][0]),
    .write_data (bank_write_data[NET]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[NET][0]), .read_valid (bank_read_valid[NET][0]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[0])
  );

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_net_1 (
    .clk (core_clk_net), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[NET][1]), .write (bank_write[NET][1]), .address (bank_address[NET][1]),
    .write_data (bank_write_data[NET]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[NET][1]), .read_valid (bank_read_valid[NET][1]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[1])
  );

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_net_2 (
    .clk (core_clk_net), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[NET][2]), .write (bank_write[NET][2]), .address (bank_address[NET][2]),
    .write_data (bank_write_data[NET]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[NET][2]), .read_valid (bank_read_valid[NET][2]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[2])
  );

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_net_3 (
    .clk (core_clk_net), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[NET][3]), .write (bank_write[NET][3]), .address (bank_address[NET][3]),
    .write_data (bank_write_data[NET]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[NET][3]), .read_valid (bank_read_valid[NET][3]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[3])
  );

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_ins_0 (
    .clk (core_clk_ins), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[INS][0]), .write (bank_write[INS][0]), .address (bank_address[INS][0]),
    .write_data (bank_write_data[INS]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[INS][0]), .read_valid (bank_read_valid[INS][0]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[4])
  );

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_ins_1 (
    .clk (core_clk_ins), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[INS][1]), .write (bank_write[INS][1]), .address (bank_address[INS][1]),
    .write_data (bank_write_data[INS]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[INS][1]), .read_valid (bank_read_valid[INS][1]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[5])
  );

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_ins_2 (
    .clk (core_clk_ins), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[INS][2]), .write (bank_write[INS][2]), .address (bank_address[INS][2]),
    .write_data (bank_write_data[INS]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[INS][2]), .read_valid (bank_read_valid[INS][2]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[6])
  );

  sram_sp #(.WORDS(1024), .BITS(64), .MASKED_WRITES(1'b0)) u_la_ins_3 (
    .clk (core_clk_ins), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (bank_request[INS][3]), .write (bank_write[INS][3]), .address (bank_address[INS][3]),
    .write_data (bank_write_data[INS]), .write_mask ({64{1'b1}}),
    .read_data (bank_read_data[INS][3]), .read_valid (bank_read_valid[INS][3]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[7])
  );

  sram_sp #(.WORDS(512), .BITS(64), .MASKED_WRITES(1'b0)) u_idx_net (
    .clk (core_clk_net), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (index_request[NET]), .write (index_write[NET]), .address (index_address[NET]),
    .write_data (index_write_data[NET]), .write_mask ({64{1'b1}}),
    .read_data (index_read_data[NET]), .read_valid (index_read_valid[NET]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[8])
  );

  sram_sp #(.WORDS(512), .BITS(64), .MASKED_WRITES(1'b0)) u_idx_ins (
    .clk (core_clk_ins), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (index_request[INS]), .write (index_write[INS]), .address (index_address[INS]),
    .write_data (index_write_data[INS]), .write_mask ({64{1'b1}}),
    .read_data (index_read_data[INS]), .read_valid (index_read_valid[INS]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[9])
  );

  logic        trajectory_request [2];
  logic        trajectory_write [2];
  logic [8:0]  trajectory_address [2];
  logic [31:0] trajectory_write_data [2];
  logic [31:0] trajectory_read_data [2];
  logic        trajectory_read_valid [2];

  sram_sp #(.WORDS(512), .BITS(32), .MASKED_WRITES(1'b0)) u_trj_net (
    .clk (core_clk_splice), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (trajectory_request[NET]), .write (trajectory_write[NET]), .address (trajectory_address[NET]),
    .write_data (trajectory_write_data[NET]), .write_mask ({32{1'b1}}),
    .read_data (trajectory_read_data[NET]), .read_valid (trajectory_read_valid[NET]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[10])
  );

  sram_sp #(.WORDS(512), .BITS(32), .MASKED_WRITES(1'b0)) u_trj_ins (
    .clk (core_clk_splice), .rst_n (rst_regs_n), .test_mode (test_mode),
    .request (trajectory_request[INS]), .write (trajectory_write[INS]), .address (trajectory_address[INS]),
    .write_data (trajectory_write_data[INS]), .write_mask ({32{1'b1}}),
    .read_data (trajectory_read_data[INS]), .read_valid (trajectory_read_valid[INS]),
    .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_error (bist_error[11])
  );

  // Splice control, pacing and restamping

  logic        delta_valid;
  logic        hold_insertion_paced;
  logic        paced_grant;
  logic        paced_grant_input;
  logic        paced_grant_wake;
  logic        grant;
  logic        grant_input;
  logic [1:0]  grant_program;
  logic [32:0] grant_base;
  logic [8:0]  grant_ext;
  logic [7:0]  gap_applied;
  logic [32:0] pcr_out_base;
  logic [8:0]  pcr_out_ext;
  logic [32:0] pts_delta;
  logic        splice_gate_enable;
  logic        pacer_gate_enable;
  logic        removal_pending;
  logic        removal_changing;
  logic        restamper_gate_enable;
  logic        record_pending [2];

  // Removal times wrap at 2^20, so the index loggers take only the low bits of the offsets.
  for (genvar i = 0; i < 2; i++) begin : g_program_offset
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign program_offset_base[i][slot] = offset_base[i][slot][19:0];
    end
  end

  splice_ctrl u_splice_ctrl (
    .clk                    (core_clk_splice),
    .rst_n                  (rst_datapath_n),
    .test_mode              (test_mode),
    .net_cue_valid          (stream_cue_valid[NET]),
    .net_cue_out_of_network (stream_cue_out_of_network[NET]),
    .net_cue_pts            (stream_cue_pts[NET]),
    .net_cue_duration_valid (stream_cue_duration_valid[NET]),
    .net_cue_duration       (stream_cue_duration[NET]),
    .net_cue_event_id       (stream_cue_event_id[NET]),
    .cue_command            (cue_command),
    .cue_out_of_network     (cue_out_of_network),
    .cue_duration_valid     (cue_duration_valid),
    .cue_pts                (cue_pts),
    .cue_duration           (cue_duration),
    .cue_force              (cue_force),
    .deadline               (cfg_deadline),
    .ready_net              (ready_net),
    .ready_ins              (ready_ins),
    .event_arm              (event_arm),
    .event_swap             (event_swap),
    .event_return           (event_return),
    .event_pts              (event_pts),
    .event_deadline         (event_deadline),
    .event_force            (event_force),
    .armed_tail             (armed_tail),
    .entry_switched         (entry_switched),
    .entry_forced           (entry_forced),
    .swap_done              ({swap_done[INS], swap_done[NET]}),
    .splice_state           (splice_state),
    .event_armed            (event_armed),
    .in_splice              (in_splice),
    .cue_event_id           (cue_event_id),
    .cue_received           (cue_received),
    .break_started          (break_started),
    .break_ended            (break_ended),
    .cue_dropped            (cue_dropped),
    .forced                 (forced),
    .gate_enable            (splice_gate_enable)
  );

  pacer u_pacer (
    .clk                   (core_clk_splice),
    .rst_n                 (rst_datapath_n),
    .test_mode             (test_mode),
    .time_base             (time_base),
    .time_base_steps       (time_ext == 9'd299),
    .delay                 (cfg_delay),
    .vbv_size              (cfg_vbv_size),
    .in_splice             (in_splice),
    .record_offset_base    (record_offset_base),
    .index_write_pointer   (index_write_pointer),
    .pacer_read_request    (pacer_read_request),
    .pacer_read_address    (pacer_read_address),
    .pacer_read_ack        (pacer_read_ack),
    .pacer_read_data       (pacer_read_data),
    .trajectory_request    (trajectory_request),
    .trajectory_write      (trajectory_write),
    .trajectory_address    (trajectory_address),
    .trajectory_write_data (trajectory_write_data),
    .trajectory_read_data  (trajectory_read_data),
    .trajectory_read_valid (trajectory_read_valid),
    .paced_grant           (paced_grant),
    .paced_grant_input     (paced_grant_input),
    .hold_insertion_paced  (hold_insertion_paced),
    .fullness              (pacer_fullness),
    .underflow             (pacer_underflow),
    .gate_enable           (pacer_gate_enable),
    .removal_pending       (removal_pending),
    .removal_changing      (removal_changing),
    .record_pending        (record_pending)
  );

  // verilator lint_off PINCONNECTEMPTY
  restamper u_restamper (
    .clk              (core_clk_out),
    .rst_n            (rst_datapath_n),
    .test_mode        (test_mode),
    .time_ticks       (time_ticks),
    .time_base        (time_base),
    .time_ext         (time_ext),
    .net_program      (cfg_net_program),
    .ins_program      (cfg_ins_program),
    .delay            (cfg_delay),
    .net_pcr_valid    (pcr_valid[NET]),
    .net_pcr_program  (pcr_program[NET]),
    .net_pcr_base     (pcr_base[NET]),
    .net_pcr_ext      (pcr_ext[NET]),
    .net_arrival_base (arrival_base[NET]),
    .net_arrival_ext  (arrival_ext[NET]),
    .ins_pcr_valid    (pcr_valid[INS]),
    .ins_pcr_program  (pcr_program[INS]),
    .ins_pcr_base     (pcr_base[INS]),
    .ins_pcr_ext      (pcr_ext[INS]),
    .ins_arrival_base (arrival_base[INS]),
    .ins_arrival_ext  (arrival_ext[INS]),
    .grant            (grant),
    .grant_input      (grant_input),
    .grant_program    (grant_program),
    .grant_base       (grant_base),
    .grant_ext        (grant_ext),
    .grant_gap        (gap_applied),
    .pcr_out_base     (pcr_out_base),
    .pcr_out_ext      (pcr_out_ext),
    .pts_delta        (pts_delta),
    .insertion_delta  (),
    .delta_valid      (delta_valid),
    .offset_base      (offset_base),
    .offset_ext       (offset_ext),
    .offset_known     (offset_known),
    .gate_enable      (restamper_gate_enable)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Output

  logic       out_push;
  logic [8:0] out_push_data;
  logic       out_full;
  logic [4:0] out_cdc_level;
  logic       out_pop;
  logic [8:0] out_head;
  logic       out_empty;
  logic       back_end_gate_enable;

  back_end #(
    .MAP_DEPTH (PID_MAP_DEPTH)
  ) u_back_end (
    .clk                  (core_clk_out),
    .rst_n                (rst_output_n),
    .rst_datapath_n       (rst_datapath_n),
    .test_mode            (test_mode),
    .time_ticks           (time_ticks),
    .time_base            (time_base),
    .time_ext             (time_ext),
    .out_enable           (cfg_out_enable),
    .delay                (cfg_delay),
    .out_gap              (cfg_out_gap),
    .output_ts_ready      (output_ts_ready),
    .slot_commit          (slot_commit),
    .slot_free            (slot_free),
    .commit_due           (commit_due),
    .hold_query_pid       (hold_query_pid),
    .hold_match           (hold_match),
    .going_armed          (going_armed),
    .going_arm_pending    (going_arm_pending),
    .switched_off         (switched_off),
    .entry_pid            (entry_pid),
    .read_request         (la_read_request),
    .read_bank            (la_read_bank),
    .read_address         (la_read_address),
    .bank_read_data       (bank_read_data),
    .bank_read_valid      (bank_read_valid),
    .hold_insertion_paced (hold_insertion_paced),
    .paced_grant          (paced_grant),
    .paced_grant_input    (paced_grant_input),
    .paced_grant_wake     (paced_grant_wake),
    .grant                (grant),
    .grant_input          (grant_input),
    .grant_program        (grant_program),
    .grant_base           (grant_base),
    .grant_ext            (grant_ext),
    .gap_applied          (gap_applied),
    .pcr_out_base         (pcr_out_base),
    .pcr_out_ext          (pcr_out_ext),
    .pts_delta            (pts_delta),
    .out_push             (out_push),
    .out_push_data        (out_push_data),
    .out_full             (out_full),
    .out_cdc_level        (out_cdc_level),
    .out_packet           (out_packet),
    .null_packet          (null_packet),
    .gate_enable          (back_end_gate_enable)
  );

  // verilator lint_off PINCONNECTEMPTY
  cdc_fifo #(
    .WIDTH (9),
    .DEPTH (16)
  ) u_output_fifo (
    .write_clk        (core_clk_out),
    .write_rst_n      (rst_output_n),
    .push             (out_push),
    .write_data       (out_push_data),
    .full             (out_full),
    .read_clk         (ts_clk),
    .read_rst_n       (rst_output_ts_n),
    .pop              (out_pop),
    .read_data        (out_head),
    .empty            (out_empty),
    .read_side_level  (),
    .write_side_level (out_cdc_level)
  );
  // verilator lint_on PINCONNECTEMPTY

  ts_tx u_ts_tx (
    .clk             (ts_clk),
    .rst_n           (rst_output_ts_n),
    .test_mode       (test_mode),
    .gap_cycles      (gap_applied),
    .pop             (out_pop),
    .pop_data        (out_head),
    .empty           (out_empty),
    .pad_data        (ts_out_data),
    .pad_valid       (ts_out_valid),
    .pad_start       (ts_out_start),
    .underrun_toggle (out_underrun_toggle)
  );

  // Side clock gates
  // Each side's enable is registered one cycle ahead on the free clock. A unit that wakes on an
  // input from outside its side takes its first edge before its own enable reaches the side's
  // flop, so a side stays open CORE_HOLD cycles after its last reason.
  localparam int SPLICE = 2;
  localparam int OUT = 3;
  localparam logic [2:0] CORE_HOLD = 3'd7;

  logic       host_active;
  logic       reset_or_bist;
  logic [3:0] side_wake;
  logic [2:0] side_hold [4];
  logic [3:0] side_enable;
  logic [3:0] side_gate_open;

  assign host_active = host_request_next | host_read_request | host_write_request | index_read_request;
  assign reset_or_bist = core_reset_request | ts_reset_request | bist_hold | bist_gate_enable;

  // Inputs
  // Lookahead slots are read by the back end, and the pacer reads the input's index records.
  // The pacer runs for network records in the partial state, so only a record of this input
  // opens the side, not the pacer's gate.
  for (genvar i = 0; i < 2; i++) begin : g_input_side
    assign side_wake[i] = input_enable[i] | front_end_gate_enable[i]
                          | (slots_held[i] & back_end_gate_enable)
                          | splice_gate_enable | in_splice | record_pending[i]
                          | host_active | reset_or_bist;
  end

  // Splice machinery
  // The side runs only for the events that reach it, so that a pass-through input does not
  // hold it open. Outside a splice those are a stream cue, an index record of either input, a
  // paced grant, a host's map swap and a held head's removal. Each but the last wakes the side
  // in the cycle before the edge that sends it, and the side flop opens the gate for the next
  // edge, at which the splice side first samples it. Forced entries and the arming flags arise
  // only with an event armed, while in_splice holds the side open; a pacer read acknowledge
  // arises only while the pacer's own gate is open.
  assign side_wake[SPLICE] = splice_gate_enable | pacer_gate_enable | in_splice | removal_pending
                             | stream_cue_wake[NET] | record_wake[NET] | record_wake[INS]
                             | swap_wake[NET] | swap_wake[INS] | paced_grant_wake
                             | host_active | reset_or_bist;

  // Output
  assign side_wake[OUT] = cfg_out_enable | back_end_gate_enable | restamper_gate_enable | bist_gate_enable
                          | (out_cdc_level != 5'd0)
                          | front_end_gate_enable[NET] | front_end_gate_enable[INS]
                          | splice_gate_enable | pacer_gate_enable
                          | host_active | reset_or_bist;

  for (genvar side = 0; side < 4; side++) begin : g_side
    always_ff @(posedge core_clk or negedge rst_regs_n) begin
      if (!rst_regs_n) begin
        side_hold[side] <= CORE_HOLD;
      end else if (side_wake[side]) begin
        side_hold[side] <= CORE_HOLD;
      end else if (side_hold[side] != 3'd0) begin
        side_hold[side] <= side_hold[side] - 3'd1;
      end
    end

    always_ff @(posedge core_clk or negedge rst_regs_n) begin
      if (!rst_regs_n) begin
        side_enable[side] <= 1'b1;
      end else begin
        side_enable[side] <= side_wake[side] | (side_hold[side] != 3'd0);
      end
    end
  end

  // The BIST controller starts on the edge right after mbist_enable rises, so the
  // synchronized pin opens every side directly, as it does the controller's own gate.
  assign side_gate_open = side_enable | {4{mbist_enable}};

  clk_gate u_net_side_gate (
    .clk       (core_clk),
    .enable    (side_gate_open[NET]),
    .test_mode (test_mode),
    .gated_clk (core_clk_net)
  );

  clk_gate u_ins_side_gate (
    .clk       (core_clk),
    .enable    (side_gate_open[INS]),
    .test_mode (test_mode),
    .gated_clk (core_clk_ins)
  );

  clk_gate u_splice_side_gate (
    .clk       (core_clk),
    .enable    (side_gate_open[SPLICE]),
    .test_mode (test_mode),
    .gated_clk (core_clk_splice)
  );

  clk_gate u_out_side_gate (
    .clk       (core_clk),
    .enable    (side_gate_open[OUT]),
    .test_mode (test_mode),
    .gated_clk (core_clk_out)
  );

  // Unit gates under their side
  a_unit_gates_under_net_side_gate : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !front_end_gate_enable[NET] || side_gate_open[NET]);

  a_unit_gates_under_ins_side_gate : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !front_end_gate_enable[INS] || side_gate_open[INS]);

  a_unit_gates_under_splice_side_gate : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !(splice_gate_enable || pacer_gate_enable) || side_gate_open[SPLICE]);

  a_unit_gates_under_out_side_gate : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !(back_end_gate_enable || restamper_gate_enable || bist_gate_enable) || side_gate_open[OUT]);

  // Crossings between sides
  // Each check is made at the edge that samples the signal, with the gate enable seen there.
  for (genvar i = 0; i < 2; i++) begin : g_input_checks
    a_splice_requests_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
      test_mode || !(event_arm[i] || event_force[i] || event_cut[i] || pacer_read_request[i]) || side_gate_open[i]);

    a_output_requests_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
      test_mode || !(slot_free[i] || la_read_request[i]) || side_gate_open[i]);

    a_host_requests_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
      test_mode || !(map_write[i] || swap_request[i] || (index_read_request && index_read_input == 1'(i)))
      || side_gate_open[i]);

    a_reports_to_splice_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
      test_mode || !(swap_done[i] || entry_forced[i] || pacer_read_ack[i]
                     || armed_any[i] != $past(armed_any[i])
                     || (in_splice && armed_tail[i] != $past(armed_tail[i]))
                     || index_write_pointer[i] != $past(index_write_pointer[i]))
      || side_gate_open[SPLICE]);

    a_reports_to_output_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
      test_mode || !(slot_commit[i] || (|switched_off[i]) || pcr_valid[i]
                     || (|bank_read_valid[i])) || side_gate_open[OUT]);
  end

  // An insertion boundary switches only on known offsets. A PCR in the boundary packet itself
  // counts, and reaches delta_valid three cycles after the switch report.
  a_insertion_switch_on_known_offsets : assert property (@(posedge core_clk) disable iff (!rst_datapath_n)
    !$past(entry_switched[INS] && !entry_forced[INS] && !entry_cut[INS], 3) || delta_valid
    || !($past(rst_datapath_n, 1) && $past(rst_datapath_n, 2) && $past(rst_datapath_n, 3)));

  a_cues_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !(stream_cue_valid[NET] || cue_command || cue_force) || side_gate_open[SPLICE]);

  a_removal_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !removal_changing || side_gate_open[SPLICE]);

  a_paced_grant_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !paced_grant || side_gate_open[SPLICE]);

  // Register writes reach every side one edge after the request.
  a_host_writes_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !$past(host_write_request) || (&side_gate_open));

  a_bist_clocked : assert property (@(posedge core_clk) disable iff (!rst_regs_n)
    test_mode || !(bist_enable || bist_request || bist_enable != $past(bist_enable)) || (&side_gate_open));

endmodule
