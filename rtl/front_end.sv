// Front end of one TS input: parser, PID map, lookahead writer and access unit index
// behind one unit clock gate. Requests that arrive while the gate is closed are caught in a
// few flops on the free-running clock and open the gate for the next cycle, so the unit
// runs only while bytes, requests or its own work are pending. The insertion copy also puts
// its boundaries on the network's timeline for the switch rules.

module front_end #(
  parameter bit IS_INSERTION = 1'b0,
  parameter int PID_MAP_DEPTH = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_config_n,
  input  logic                             test_mode,
  // The stamp keeps the low 24 bits of the tick count.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                      time_ticks,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [32:0]                      time_base,
  input  logic [8:0]                       time_ext,

  input  logic                             fifo_empty,
  input  logic [9:0]                       fifo_data,
  output logic                             fifo_pop,

  input  logic                             enable,
  input  logic [12:0]                      cue_pid,
  input  logic                             cue_pid_enable,
  input  logic                             map_write,
  input  logic [$clog2(PID_MAP_DEPTH)-1:0] map_address,
  input  logic [31:0]                      map_write_data,
  input  logic                             map_read_active,
  input  logic [$clog2(PID_MAP_DEPTH)-1:0] map_read_address,
  output logic [31:0]                      map_read_data,
  input  logic                             swap_request,
  output logic                             swap_done,
  output logic                             swap_wake,
  output logic                             active_bank,

  input  logic                             event_arm,
  input  logic                             event_swap,
  input  logic                             event_return,
  input  logic [32:0]                      event_pts,
  input  logic [32:0]                      event_deadline,
  input  logic                             event_force,
  input  logic                             event_cut,
  input  logic                             event_cut_phase,
  // Only the insertion copy moves its boundaries onto the network's timeline.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                       ins_program,
  input  logic [32:0]                      net_offset_base,
  input  logic [8:0]                       net_offset_ext,
  input  logic                             net_offset_known,
  input  logic [32:0]                      ins_offset_base,
  input  logic [8:0]                       ins_offset_ext,
  input  logic                             ins_offset_known,
  // verilator lint_on UNUSEDSIGNAL
  output logic                             armed_any,
  output logic                             armed_tail,
  output logic                             entry_switched,
  output logic                             entry_forced,
  output logic                             entry_cut,
  output logic                             deadline_reached,
  output logic                             deadline_phase,
  input  logic [12:0]                      hold_query_pid,
  output logic [PID_MAP_DEPTH-1:0]         hold_match,
  output logic [PID_MAP_DEPTH-1:0]         going_armed,
  output logic                             going_arm_pending,
  output logic [PID_MAP_DEPTH-1:0]         switched_off,
  output logic [PID_MAP_DEPTH-1:0][12:0]   entry_pid,
  output logic                             commit_due,

  output logic                             pcr_valid,
  output logic [1:0]                       pcr_program,
  output logic [32:0]                      pcr_base,
  output logic [8:0]                       pcr_ext,
  output logic [32:0]                      arrival_base,
  output logic [8:0]                       arrival_ext,

  output logic                             cue_valid,
  output logic                             cue_wake,
  output logic                             cue_out_of_network,
  output logic [32:0]                      cue_pts,
  output logic                             cue_duration_valid,
  output logic [32:0]                      cue_duration,
  output logic [31:0]                      cue_event_id,

  output logic [3:0]                       bank_request,
  output logic [3:0]                       bank_write,
  output logic [9:0]                       bank_address [4],
  output logic [63:0]                      bank_write_data,
  input  logic                             read_request,
  input  logic [1:0]                       read_bank,
  input  logic [9:0]                       read_address,
  output logic                             slot_commit,
  input  logic                             slot_free,
  output logic                             slots_held,

  output logic                             index_request,
  output logic                             index_write,
  output logic [8:0]                       index_address,
  output logic [63:0]                      index_write_data,
  input  logic [63:0]                      index_read_data,
  input  logic                             index_read_valid,
  output logic [8:0]                       index_write_pointer,
  output logic                             record_wake,
  input  logic                             pacer_read_request,
  input  logic [8:0]                       pacer_read_address,
  output logic                             pacer_read_ack,
  output logic [63:0]                      pacer_read_data,
  input  logic [19:0]                      offset_base [4],
  output logic [19:0]                      record_offset_base,
  input  logic                             host_read_request,
  input  logic [8:0]                       host_read_address,
  output logic                             host_read_ack,
  output logic [63:0]                      host_read_data,

  output logic                             forwarded,
  output logic                             dropped,
  output logic                             sync_error,
  output logic                             cc_error,
  output logic                             overflow,
  output logic                             gate_enable
);

  localparam int INDEX_BITS = $clog2(PID_MAP_DEPTH);

  // Requests caught on the free-running clock
  logic        swap_request_seen;
  logic        event_arm_seen;
  logic        event_force_seen;
  logic        event_cut_seen;
  logic        event_cut_phase_seen;
  logic        slot_free_seen;
  logic        event_swap_held;
  logic        event_return_held;
  logic [32:0] event_pts_held;
  logic [32:0] event_deadline_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request_seen <= 1'b0;
      event_arm_seen <= 1'b0;
      event_force_seen <= 1'b0;
      event_cut_seen <= 1'b0;
      event_cut_phase_seen <= 1'b0;
      slot_free_seen <= 1'b0;
    end else begin
      swap_request_seen <= swap_request;
      event_arm_seen <= event_arm;
      event_force_seen <= event_force;
      event_cut_seen <= event_cut;
      event_cut_phase_seen <= event_cut_phase;
      slot_free_seen <= slot_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_swap_held <= 1'b0;
      event_return_held <= 1'b0;
      event_pts_held <= 33'd0;
      event_deadline_held <= 33'd0;
    end else if (event_arm) begin
      event_swap_held <= event_swap;
      event_return_held <= event_return;
      event_pts_held <= event_pts;
      event_deadline_held <= event_deadline;
    end
  end

  // Unit clock gate
  logic unit_clk;
  logic clock_on;
  logic wake;
  logic parser_busy;
  logic parser_discarding;
  logic map_busy;
  logic writer_busy;
  logic index_busy;

  assign wake = (enable && !fifo_empty) || swap_request || event_arm || event_force || event_cut || slot_free
             || pacer_read_request || host_read_request
             || swap_request_seen || event_arm_seen || event_force_seen || event_cut_seen || slot_free_seen
             || parser_busy || map_busy || writer_busy || index_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Open while reset is held, so that every gated flop sees edges during reset.
      clock_on <= 1'b1;
    end else begin
      clock_on <= wake;
    end
  end

  // A caught request is acted on in the cycle after it arrives, so the gate must be open then.
  a_requests_clocked : assert property (@(posedge clk) disable iff (!rst_n)
    !(swap_request_seen || event_arm_seen || event_force_seen || event_cut_seen || slot_free_seen) || clock_on);

  // Nothing leaves the unit while its clock is stopped.
  a_outputs_clocked : assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_pop || |bank_write || index_request) || clock_on);

  clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_on),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  assign gate_enable = clock_on;

  // Parser
  logic        start_allowed;
  logic        word_space;
  logic        packet_close;
  logic        packet_open;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [7:0]  byte_position;
  logic        packet_discard;
  logic        header_valid;
  logic [12:0] pid;
  logic        has_payload;
  logic [3:0]  continuity;
  logic        packet_end;
  logic        packet_good;
  logic        au_boundary;
  logic [32:0] pts;
  logic [32:0] decode_time;
  logic        key_seen;
  logic        pcr_present;
  logic [23:0] arrival_ticks;
  logic        actions_pending;

  assign start_allowed = !actions_pending;

  ts_parser #(
    .IS_INSERTION (IS_INSERTION)
  ) u_parser (
    .clk                (unit_clk),
    .rst_n              (rst_n),
    .clock_on           (clock_on),
    .enable             (enable),
    .time_ticks         (time_ticks[23:0]),
    .time_base          (time_base),
    .time_ext           (time_ext),
    .fifo_empty         (fifo_empty),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .cue_pid            (cue_pid),
    .cue_pid_enable     (cue_pid_enable),
    .start_allowed      (start_allowed),
    .word_space         (word_space),
    .packet_close       (packet_close),
    .packet_open        (packet_open),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_position      (byte_position),
    .packet_discard     (packet_discard),
    .header_valid       (header_valid),
    .pid                (pid),
    .has_payload        (has_payload),
    .continuity         (continuity),
    .packet_end         (packet_end),
    .packet_good        (packet_good),
    .au_boundary        (au_boundary),
    .pts                (pts),
    .decode_time        (decode_time),
    .key_seen           (key_seen),
    .pcr_present        (pcr_present),
    .pcr_base           (pcr_base),
    .pcr_ext            (pcr_ext),
    .arrival_ticks      (arrival_ticks),
    .arrival_base       (arrival_base),
    .arrival_ext        (arrival_ext),
    .cue_valid          (cue_valid),
    .cue_wake           (cue_wake),
    .cue_out_of_network (cue_out_of_network),
    .cue_pts            (cue_pts),
    .cue_duration_valid (cue_duration_valid),
    .cue_duration       (cue_duration),
    .cue_event_id       (cue_event_id),
    .sync_error         (sync_error),
    .overflow           (overflow),
    .discarding         (parser_discarding),
    .busy               (parser_busy)
  );

  // PID map
  logic                  write_needed;
  logic [12:0]           out_pid;
  logic [1:0]            entry_program;
  logic                  paced;
  logic [INDEX_BITS-1:0] entry_index;
  logic                  decide_valid;
  logic                  decide_hit;
  logic                  decide_forward;
  logic                  decide_logged;
  logic                  map_armed_any;
  logic                  writer_commit_due;
  logic [32:0]           timeline_event_pts;
  logic [32:0]           timeline_deadline;
  logic                  timeline_known;

  pid_map #(
    .IS_INSERTION (IS_INSERTION),
    .DEPTH        (PID_MAP_DEPTH)
  ) u_map (
    .clk              (clk),
    .unit_clk         (unit_clk),
    .rst_n            (rst_n),
    .rst_config_n     (rst_config_n),
    .map_write        (map_write),
    .map_address      (map_address),
    .map_write_data   (map_write_data),
    .map_read_active  (map_read_active),
    .map_read_address (map_read_address),
    .map_read_data    (map_read_data),
    .swap_request     (swap_request_seen),
    .event_arm        (event_arm_seen),
    .event_swap       (event_swap_held),
    .event_return     (event_return_held),
    .event_pts        (timeline_event_pts),
    .event_deadline   (timeline_deadline),
    .timeline_known   (timeline_known),
    .event_force      (event_force_seen),
    .event_cut        (event_cut_seen),
    .event_cut_phase  (event_cut_phase_seen),
    .swap_done        (swap_done),
    .swap_wake        (swap_wake),
    .active_bank      (active_bank),
    .armed_any        (map_armed_any),
    .entry_switched   (entry_switched),
    .entry_forced     (entry_forced),
    .entry_cut        (entry_cut),
    .deadline_reached (deadline_reached),
    .deadline_phase   (deadline_phase),
    .actions_pending  (actions_pending),
    .hold_query_pid   (hold_query_pid),
    .hold_match       (hold_match),
    .going_armed      (going_armed),
    .going_arm_pending (going_arm_pending),
    .switched_off     (switched_off),
    .entry_pid        (entry_pid),
    .input_off        (parser_discarding),
    .packet_open      (packet_open),
    .header_valid     (header_valid),
    .pid              (pid),
    .has_payload      (has_payload),
    .continuity       (continuity),
    .packet_end       (packet_end),
    .packet_good      (packet_good),
    .au_boundary      (au_boundary),
    .pts              (pts),
    .write_needed     (write_needed),
    .out_pid          (out_pid),
    .entry_program    (entry_program),
    .paced            (paced),
    .entry_index      (entry_index),
    .decide_valid     (decide_valid),
    .decide_hit       (decide_hit),
    .decide_forward   (decide_forward),
    .decide_logged    (decide_logged),
    .cc_error         (cc_error),
    .busy             (map_busy)
  );

  // The arm request counts as armed from the cycle after event_arm.
  assign armed_any = map_armed_any || event_arm_seen;

  // An event completes only once this report has fallen on both inputs, so it also waits for
  // every packet decided before the last switch to be committed.
  assign armed_tail = armed_any || writer_commit_due;
  assign commit_due = writer_commit_due;

  assign pcr_valid = decide_hit && pcr_present;
  assign pcr_program = entry_program;

  // Boundaries on the network's timeline
  // We compare the PTS with the event PTS less delta, which keeps the add off the packet-end
  // path. The restamper has a PCR in its offsets only four cycles after the end of its packet,
  // too late for that packet's own decision, so a PCR in the boundary packet is turned into an
  // offset here from the same fields. Delta loads at the pop of the last byte, so the offsets
  // are taken as they stand then.
  if (IS_INSERTION) begin : g_timeline
    logic [9:0]  packet_ext_difference;
    logic        packet_borrow;
    logic [32:0] packet_offset_base;
    logic [8:0]  packet_offset_ext;
    logic        packet_offset_used;
    logic [32:0] own_offset_base;
    logic [8:0]  own_offset_ext;
    logic [32:0] delta;
    logic        delta_known;

    assign packet_ext_difference = {1'b0, pcr_ext} - {1'b0, arrival_ext};
    assign packet_borrow = packet_ext_difference[9];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_offset_base <= '0;
        packet_offset_ext <= '0;
      end else begin
        packet_offset_base <= pcr_base - arrival_base - {32'd0, packet_borrow};
        packet_offset_ext <= packet_borrow ? 9'(packet_ext_difference + 10'd300) : packet_ext_difference[8:0];
      end
    end

    assign packet_offset_used = pcr_present && entry_program == ins_program;
    assign own_offset_base = packet_offset_used ? packet_offset_base : ins_offset_base;
    assign own_offset_ext = packet_offset_used ? packet_offset_ext : ins_offset_ext;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        delta <= '0;
        delta_known <= 1'b0;
        timeline_event_pts <= '0;
        timeline_deadline <= '0;
        timeline_known <= 1'b0;
      end else begin
        // One adder with the borrow as its carry in. Written as two subtractions, it was built as
        // two carry chains in series, 1 ns longer at the slow corner.
        delta <= net_offset_base + ~own_offset_base + {32'd0, net_offset_ext >= own_offset_ext};
        delta_known <= net_offset_known && (packet_offset_used || ins_offset_known);
        timeline_event_pts <= event_pts_held - delta;
        timeline_deadline <= event_deadline_held - delta;
        timeline_known <= delta_known;
      end
    end

    // The packet's own PCR has been through all three stages by its decision.
    a_own_offset_settled : assert property (@(posedge unit_clk) disable iff (!rst_n)
      !(packet_end && packet_good)
      || (pcr_present == $past(pcr_present, 3) && pcr_base == $past(pcr_base, 3)
          && pcr_ext == $past(pcr_ext, 3) && arrival_base == $past(arrival_base, 3)
          && arrival_ext == $past(arrival_ext, 3) && entry_program == $past(entry_program, 3)));
  end else begin : g_network_timeline
    assign timeline_event_pts = event_pts_held;
    assign timeline_deadline = event_deadline_held;
    assign timeline_known = 1'b1;
  end

  // Lookahead writer
  logic [7:0] write_slot;

  la_writer #(
    .IS_INSERTION (IS_INSERTION)
  ) u_writer (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_position   (byte_position),
    .packet_discard  (packet_discard),
    .write_needed    (write_needed),
    .arrival_ticks   (arrival_ticks),
    .decide_valid    (decide_valid),
    .decide_forward  (decide_forward),
    .entry_program   (entry_program),
    .paced           (paced),
    .out_pid         (out_pid),
    .packet_close    (packet_close),
    .word_space      (word_space),
    .write_slot      (write_slot),
    .slot_free       (slot_free_seen),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .slot_commit     (slot_commit),
    .slots_held      (slots_held),
    .forwarded       (forwarded),
    .dropped         (dropped),
    .commit_due      (writer_commit_due),
    .busy            (writer_busy)
  );

  // Access unit index
  au_index #(
    .DEPTH (PID_MAP_DEPTH)
  ) u_index (
    .clk                 (unit_clk),
    .rst_n               (rst_n),
    .clock_on            (clock_on),
    .decide_valid        (decide_valid),
    .decide_logged       (decide_logged),
    .decide_forward      (decide_forward),
    .au_boundary         (au_boundary),
    .decode_time         (decode_time),
    .key_seen            (key_seen),
    .write_slot          (write_slot),
    .entry_index         (entry_index),
    .entry_program       (entry_program),
    .swap_done           (swap_done),
    .offset_base         (offset_base),
    .record_offset_base  (record_offset_base),
    .index_request       (index_request),
    .index_write         (index_write),
    .index_address       (index_address),
    .index_write_data    (index_write_data),
    .index_read_valid    (index_read_valid),
    .index_write_pointer (index_write_pointer),
    .pacer_read_request  (pacer_read_request),
    .pacer_read_address  (pacer_read_address),
    .pacer_read_ack      (pacer_read_ack),
    .host_read_request   (host_read_request),
    .host_read_address   (host_read_address),
    .host_read_ack       (host_read_ack),
    .busy                (index_busy),
    .record_wake         (record_wake)
  );

  // Index read data is held in the SRAM wrapper's capture flops until the next read.
  assign pacer_read_data = index_read_data;
  assign host_read_data = index_read_data;

endmodule
