// PID map of one input with an active and a standby bank, the on-air and armed bits of the
// active entries and the continuity check. The lookup runs on the TS header, and the
// forwarding decision with the switch rules runs at the end of the packet. A payload packet
// that repeats its entry's continuity counter is a duplicate, and the lookup treats it as a
// miss. Bank swaps and arming wait for a packet boundary, and a force acts in the next cycle
// without a decision. A deadline reached on the other input cuts the armed entries in the same
// way, if it belongs to the event that this input has armed last. The scheduler asks which
// entries carry the other input's head PID, to order the two inputs on an output PID at a splice.

module pid_map #(
  parameter bit IS_INSERTION = 1'b0,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     unit_clk,
  input  logic                     rst_n,
  input  logic                     rst_config_n,

  input  logic                     map_write,
  input  logic [$clog2(DEPTH)-1:0] map_address,
  input  logic [31:0]              map_write_data,
  input  logic                     map_read_active,
  input  logic [$clog2(DEPTH)-1:0] map_read_address,
  output logic [31:0]              map_read_data,

  input  logic                     swap_request,
  input  logic                     event_arm,
  input  logic                     event_swap,
  input  logic                     event_return,
  input  logic [32:0]              event_pts,
  input  logic [32:0]              event_deadline,
  input  logic                     timeline_known,
  input  logic                     event_force,
  input  logic                     event_cut,
  input  logic                     event_cut_phase,
  output logic                     swap_done,
  output logic                     swap_wake,
  output logic                     active_bank,
  output logic                     armed_any,
  output logic                     entry_switched,
  output logic                     entry_forced,
  output logic                     entry_cut,
  output logic                     deadline_reached,
  output logic                     deadline_phase,
  output logic                     actions_pending,

  input  logic [12:0]              hold_query_pid,
  output logic [DEPTH-1:0]         hold_match,
  output logic [DEPTH-1:0]         going_armed,
  output logic                     going_arm_pending,
  output logic [DEPTH-1:0]         switched_off,
  output logic [DEPTH-1:0][12:0]   entry_pid,

  input  logic                     input_off,
  input  logic                     packet_open,
  input  logic                     header_valid,
  input  logic [12:0]              pid,
  input  logic                     has_payload,
  input  logic [3:0]               continuity,
  input  logic                     packet_end,
  input  logic                     packet_good,
  input  logic                     au_boundary,
  input  logic [32:0]              pts,

  output logic                     write_needed,
  output logic [12:0]              out_pid,
  output logic [1:0]               entry_program,
  output logic                     paced,
  output logic [$clog2(DEPTH)-1:0] entry_index,

  output logic                     decide_valid,
  output logic                     decide_hit,
  output logic                     decide_forward,
  output logic                     decide_logged,
  output logic                     cc_error,
  output logic                     busy
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [1:0] CLASS_VIDEO = 2'd1;
  localparam logic [1:0] CLASS_AUDIO = 2'd2;
  localparam logic ENTRY_ON_AIR_AFTER_SWAP = !IS_INSERTION;

  function automatic logic [INDEX_BITS-1:0] lowest_index(input logic [DEPTH-1:0] bits);
    lowest_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (bits[e]) begin
        lowest_index = INDEX_BITS'(e);
      end
    end
  endfunction

  // Entry storage
  // Both banks sit on the free-running clock with per-entry write enables, so host writes
  // need no wake-up of the unit clock.
  logic [31:0] entries [2][DEPTH];

  always_ff @(posedge clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int e = 0; e < DEPTH; e++) begin
          entries[b][e] <= 32'd0;
        end
      end
    end else if (map_write) begin
      entries[!active_bank][map_address] <= map_write_data;
    end
  end

  assign map_read_data = entries[map_read_active ? active_bank : !active_bank][map_read_address];

  // Active bank fields
  logic [31:0]      active_entries [DEPTH];
  logic [DEPTH-1:0] entry_keep;
  logic [DEPTH-1:0] entry_armable;
  logic [DEPTH-1:0] entry_data;
  logic [DEPTH-1:0] entry_logged;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign active_entries[e] = entries[active_bank][e];
    assign entry_keep[e] = active_entries[e][3];
    assign entry_armable[e] = active_entries[e][2];
    assign entry_data[e] = active_entries[e][5:4] == 2'd0 || active_entries[e][5:4] == 2'd3;
    assign entry_logged[e] = active_entries[e][2] && active_entries[e][5:4] == CLASS_VIDEO;
  end

  // Control requests
  logic host_swap_pending;
  logic arm_pending;
  logic arm_swap_pending;
  logic force_pending;
  logic cut_pending;
  logic cut_now;
  logic decide_step;
  logic swap_now;
  logic arm_now;
  logic force_now;
  logic event_phase;

  assign swap_now = (host_swap_pending || arm_swap_pending) && !packet_open;
  assign swap_wake = swap_now;
  assign arm_now = arm_pending && !arm_swap_pending && !host_swap_pending && !packet_open;
  assign force_now = force_pending && !arm_pending && !decide_step;
  // The cut does not wait for an arm held back by a stalled packet: it takes the entries that
  // the arm would have armed, and the arm is dropped. A cut still pending at a new arm belongs
  // to the event before, so the arm clears it.
  assign cut_now = cut_pending && !decide_step && !arm_now && !swap_now;
  assign actions_pending = host_swap_pending || arm_pending;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_swap_pending <= 1'b0;
      arm_pending <= 1'b0;
      arm_swap_pending <= 1'b0;
      force_pending <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      host_swap_pending <= (host_swap_pending && !swap_now) || swap_request;
      arm_pending <= (arm_pending && !arm_now && !cut_now) || event_arm;
      arm_swap_pending <= (arm_swap_pending && !swap_now) || (event_arm && event_swap);
      force_pending <= (force_pending && !force_now) || event_force;
      cut_pending <= ((cut_pending && !cut_now) || (event_cut && event_cut_phase == event_phase))
                     && !event_arm;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      active_bank <= 1'b0;
    end else if (swap_now) begin
      active_bank <= !active_bank;
    end
  end

  // Continuity state, kept per entry by the decisions below
  logic [3:0]       continuity_last [DEPTH];
  logic [DEPTH-1:0] continuity_seen;

  // Lookup
  logic [DEPTH-1:0]      match;
  logic                  match_valid;
  logic                  lookup_done;
  logic                  lookup_hit;
  logic [1:0]            entry_class;
  logic [INDEX_BITS-1:0] match_index;
  logic                  duplicate;

  assign match_index = lowest_index(match);

  // The previous packet's decision has updated the counters before this header is looked up.
  assign duplicate = has_payload && continuity_seen[match_index] && continuity == continuity_last[match_index];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match <= '0;
    end else begin
      match_valid <= header_valid;
      if (header_valid) begin
        for (int e = 0; e < DEPTH; e++) begin
          match[e] <= entry_keep[e] && active_entries[e][31:19] == pid;
        end
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
      lookup_hit <= 1'b0;
      entry_index <= '0;
      out_pid <= 13'd0;
      entry_class <= 2'd0;
      entry_program <= 2'd0;
      paced <= 1'b0;
    end else if (match_valid) begin
      lookup_done <= 1'b1;
      lookup_hit <= |match && !duplicate;
      entry_index <= match_index;
      out_pid <= active_entries[match_index][18:6];
      entry_class <= active_entries[match_index][5:4];
      entry_program <= active_entries[match_index][1:0];
      paced <= active_entries[match_index][2] && active_entries[match_index][5:4] == CLASS_VIDEO;
    end else if (decide_step) begin
      lookup_done <= 1'b0;
      lookup_hit <= 1'b0;
    end
  end

  // Timestamp compares, modulo 2^33
  function automatic logic at_or_after(input logic [32:0] later, input logic [32:0] earlier);
    return later - earlier < 33'h1_0000_0000;
  endfunction

  logic after_event;
  logic after_deadline;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_step <= 1'b0;
      after_event <= 1'b0;
      after_deadline <= 1'b0;
    end else begin
      decide_step <= packet_end;
      if (packet_end) begin
        after_event <= timeline_known && at_or_after(pts, event_pts);
        after_deadline <= timeline_known && at_or_after(pts, event_deadline);
      end
    end
  end

  // Switch rules
  logic [DEPTH-1:0] on_air;
  logic [DEPTH-1:0] armed;
  logic             video_switched;
  logic [DEPTH-1:0] entry_select;
  logic             entry_armed;
  logic             entry_timed;
  logic             boundary_armed;
  logic             entry_spliced;
  logic             boundary_spliced;
  logic             deadline_switch;
  logic             event_switch;
  logic             first_video_switch;
  logic [DEPTH-1:0] switch_mask;
  logic             switch_on_air;
  logic [DEPTH-1:0] on_air_after;
  logic             packet_hit;

  assign entry_select = lookup_hit ? DEPTH'(1) << entry_index : '0;
  assign entry_armed = |(armed & entry_select);
  assign entry_timed = entry_class == CLASS_VIDEO || entry_class == CLASS_AUDIO;
  assign packet_hit = decide_step && packet_good && lookup_hit;
  assign boundary_armed = packet_hit && entry_armed && entry_timed && au_boundary;

  // The deadline is taken from a boundary of any spliced entry, armed or not, because the
  // component still armed may be one that has stopped.
  assign entry_spliced = |(entry_armable & entry_select);
  assign boundary_spliced = packet_hit && entry_spliced && entry_timed && au_boundary;
  assign deadline_switch = boundary_spliced && |armed && after_deadline;
  assign event_switch = boundary_armed && after_event && !after_deadline;
  assign first_video_switch = event_switch && entry_class == CLASS_VIDEO && !video_switched;
  assign switch_on_air = IS_INSERTION ? !event_return : event_return;

  always_comb begin
    switch_mask = '0;
    if (deadline_switch || force_now) begin
      switch_mask = armed;
    end else if (cut_now) begin
      switch_mask = armed | (entry_armable & {DEPTH{arm_pending}});
    end else if (event_switch) begin
      switch_mask = entry_select;
      if (first_video_switch) begin
        switch_mask = entry_select | (armed & entry_data);
      end
    end
  end

  assign on_air_after = (on_air & ~switch_mask) | (switch_mask & {DEPTH{switch_on_air}});

  // State after a swap
  // Spliced entries of the new bank take the state of the old bank's spliced entries, so a
  // network swap at a return cue keeps the program off air until its return point.
  logic [DEPTH-1:0] standby_spliced;
  logic             program_on_air;
  logic [DEPTH-1:0] swap_on_air;

  for (genvar e = 0; e < DEPTH; e++) begin : g_standby
    assign standby_spliced[e] = entries[!active_bank][e][2];
  end

  assign program_on_air = |entry_armable ? |(entry_armable & on_air) : ENTRY_ON_AIR_AFTER_SWAP;
  assign swap_on_air = (standby_spliced & {DEPTH{program_on_air}})
                     | (~standby_spliced & {DEPTH{ENTRY_ON_AIR_AFTER_SWAP}});

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      on_air <= {DEPTH{ENTRY_ON_AIR_AFTER_SWAP}};
      armed <= '0;
      video_switched <= 1'b0;
    end else if (swap_now) begin
      on_air <= swap_on_air;
      armed <= '0;
      video_switched <= 1'b0;
    end else if (arm_now) begin
      armed <= entry_armable;
      video_switched <= 1'b0;
    end else if (|switch_mask) begin
      on_air <= on_air_after;
      armed <= armed & ~switch_mask;
      if (first_video_switch) begin
        video_switched <= 1'b1;
      end
    end
  end

  assign armed_any = |armed || arm_pending;

  // Going side for the scheduler
  // The going input holds an output PID from its arm until that entry has switched off. A
  // pending arm holds every PID, since the entries it will arm are not known before a swap.
  // The scheduler also asks which entries carry this input's own head PID, to find its tail.
  assign going_armed = armed & {DEPTH{!switch_on_air}};
  assign going_arm_pending = arm_pending && !switch_on_air;
  assign switched_off = switch_mask & entry_keep & {DEPTH{!switch_on_air}};

  for (genvar e = 0; e < DEPTH; e++) begin : g_hold_match
    assign hold_match[e] = entry_keep[e] && active_entries[e][18:6] == hold_query_pid;
    assign entry_pid[e] = active_entries[e][18:6];
  end

  // Deadline for the other input
  // A boundary past the deadline counts only once this input's arm has taken the event's
  // deadline. The report carries the phase of the event that it was decided in, and both maps
  // flip their phase at each arm, so a report decided against the previous event's deadline
  // cuts nothing of the new event, however late it arrives.
  logic event_live;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_live <= 1'b0;
      event_phase <= 1'b0;
    end else if (event_arm) begin
      event_live <= 1'b0;
      event_phase <= !event_phase;
    end else if (arm_now) begin
      event_live <= 1'b1;
    end
  end

  assign write_needed = !lookup_done || (lookup_hit && |((on_air | armed) & entry_select));

  // Continuity check
  logic             continuity_check;
  logic [3:0]       continuity_expected;
  logic [3:0]       continuity_previous;

  assign continuity_check = packet_hit && has_payload;
  assign continuity_previous = continuity_last[entry_index];
  assign continuity_expected = continuity_previous + 4'd1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      continuity_seen <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        continuity_last[e] <= 4'd0;
      end
    end else if (swap_now || input_off) begin
      continuity_seen <= '0;
    end else if (continuity_check) begin
      continuity_seen[entry_index] <= 1'b1;
      continuity_last[entry_index] <= continuity;
    end
  end

  // Decision out
  logic                  logged_present;
  logic [INDEX_BITS-1:0] logged_index;

  assign logged_present = |entry_logged;
  assign logged_index = lowest_index(entry_logged);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_hit <= 1'b0;
      decide_forward <= 1'b0;
      decide_logged <= 1'b0;
      cc_error <= 1'b0;
      swap_done <= 1'b0;
      entry_switched <= 1'b0;
      entry_forced <= 1'b0;
      entry_cut <= 1'b0;
      deadline_reached <= 1'b0;
      deadline_phase <= 1'b0;
    end else begin
      decide_valid <= decide_step;
      decide_hit <= packet_hit;
      decide_forward <= packet_hit && |(on_air_after & entry_select);
      decide_logged <= packet_hit && logged_present && entry_index == logged_index;
      cc_error <= continuity_check && continuity_seen[entry_index]
               && continuity != continuity_expected && continuity != continuity_previous;
      swap_done <= swap_now;
      entry_switched <= |switch_mask;
      entry_forced <= (deadline_switch || force_now || cut_now) && |switch_mask;
      entry_cut <= cut_now && !deadline_switch && !force_now && |switch_mask;
      deadline_reached <= boundary_spliced && after_deadline && event_live;
      deadline_phase <= event_phase;
    end
  end

  // Map state changes never overlap a packet decision
  a_control_between_packets : assert property (@(posedge unit_clk) disable iff (!rst_n)
    !(swap_now || arm_now) || (!decide_step && !match_valid));

  // No repeated counter reaches a decision, because the lookup has already missed it
  a_duplicate_missed : assert property (@(posedge unit_clk) disable iff (!rst_n)
    !continuity_check || !continuity_seen[entry_index] || continuity != continuity_previous);

  assign busy = match_valid || decide_step || decide_valid || cc_error || swap_done || entry_switched
             || entry_forced || entry_cut || deadline_reached || force_pending || cut_pending
             || (actions_pending && !packet_open);

endmodule
