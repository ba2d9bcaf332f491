// Splice controller: cue acceptance, event arming and the four splice states
//
// A cue is judged in the cycle it arrives, against the state and any cue still in flight, and
// an accepted one is held in capture flops until the gated logic takes it. The gated logic
// moves the state, adds the deadline to the event PTS, and then arms both front ends (with a
// bank swap when the standby map is ready). Both front ends get the event PTS and deadline on
// the network's timeline, and the insertion front end moves its own boundaries onto it. An
// armed event ends when neither front end reports an armed entry, and an out event with a
// duration then arms its own return. The unit gate is open only while something is about to
// change.

module splice_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        net_cue_valid,
  input  logic        net_cue_out_of_network,
  input  logic [32:0] net_cue_pts,
  input  logic        net_cue_duration_valid,
  input  logic [32:0] net_cue_duration,
  input  logic [31:0] net_cue_event_id,
  input  logic        cue_command,
  input  logic        cue_out_of_network,
  input  logic        cue_duration_valid,
  input  logic [32:0] cue_pts,
  input  logic [32:0] cue_duration,
  input  logic        cue_force,
  input  logic [23:0] deadline,
  input  logic        ready_net,
  input  logic        ready_ins,
  output logic [1:0]  event_arm,
  output logic [1:0]  event_swap,
  output logic        event_return,
  output logic [32:0] event_pts,
  output logic [32:0] event_deadline,
  output logic [1:0]  event_force,
  input  logic [1:0]  armed_tail,
  input  logic [1:0]  entry_switched,
  input  logic [1:0]  entry_forced,
  input  logic [1:0]  swap_done,
  output logic [1:0]  splice_state,
  output logic        event_armed,
  output logic        in_splice,
  output logic [31:0] cue_event_id,
  output logic        cue_received,
  output logic        break_started,
  output logic        break_ended,
  output logic        cue_dropped,
  output logic        forced,
  output logic        gate_enable
);

  typedef enum logic [1:0] {
    IDLE         = 2'd0,
    OUT_ARMED    = 2'd1,
    BREAK        = 2'd2,
    RETURN_ARMED = 2'd3
  } splice_state_t;

  // Cycles we allow a front end between the arm pulse (or its swap) and raising its armed report
  localparam logic [1:0] ARM_SETTLE = 2'd3;

  // Completion is judged from the armed reports alone. They stay high until every packet decided
  // before an input's last switch is committed, so the scheduler sees each input's armed report
  // fall between two events.
  logic unused_switched;
  assign unused_switched = ^entry_switched;

  logic          gated_clk;
  logic          clock_enable;
  splice_state_t state;

  // Cue selection and acceptance
  logic        cue_arrived;
  logic        selected_out;
  logic        cue_fits;
  logic        cue_accepted;
  logic        stream_dropped_by_tie;
  logic        cue_pending;
  logic        cue_pending_out;
  logic [32:0] cue_pending_pts;
  logic [32:0] cue_pending_duration;
  logic        cue_pending_duration_valid;

  assign cue_arrived = cue_command || net_cue_valid;
  assign selected_out = cue_command ? cue_out_of_network : net_cue_out_of_network;
  assign cue_fits = selected_out ? (state == IDLE) : (state == BREAK);
  assign cue_accepted = cue_arrived && cue_fits && !cue_pending;
  assign stream_dropped_by_tie = cue_command && net_cue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_pending <= 1'b0;
      cue_received <= 1'b0;
      cue_dropped <= 1'b0;
    end else begin
      cue_pending <= cue_accepted;
      cue_received <= cue_accepted;
      cue_dropped <= (cue_arrived && !cue_accepted) || stream_dropped_by_tie;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_pending_out <= 1'b0;
      cue_pending_pts <= '0;
      cue_pending_duration <= '0;
      cue_pending_duration_valid <= 1'b0;
    end else if (cue_accepted) begin
      cue_pending_out <= selected_out;
      cue_pending_pts <= cue_command ? cue_pts : net_cue_pts;
      cue_pending_duration <= cue_command ? cue_duration : net_cue_duration;
      cue_pending_duration_valid <= cue_command ? cue_duration_valid : net_cue_duration_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cue_event_id <= '0;
    end else if (cue_accepted && !cue_command) begin
      cue_event_id <= net_cue_event_id;
    end
  end

  // Front end reports
  logic       force_requested;
  logic [1:0] swap_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_requested <= 1'b0;
      swap_seen <= '0;
      forced <= 1'b0;
    end else begin
      force_requested <= cue_force;
      swap_seen <= swap_done;
      forced <= |entry_forced;
    end
  end

  // Control state and its next values
  splice_state_t state_next;
  logic       launch;
  logic       launch_next;
  logic       pts_ready;
  logic       pts_ready_next;
  logic       deadline_ready;
  logic       deadline_ready_next;
  logic [1:0] event_arm_next;
  logic [1:0] event_swap_next;
  logic [1:0] event_force_next;
  logic       event_return_next;
  logic [1:0] settle;
  logic [1:0] settle_next;
  logic [1:0] waiting_swap;
  logic [1:0] waiting_swap_next;
  logic       force_pending;
  logic       force_pending_next;
  logic       has_duration;
  logic       has_duration_next;
  logic       break_started_next;
  logic       break_ended_next;
  logic       launch_from_return;
  logic       launch_from_return_next;

  logic armed_state;
  logic event_busy;
  logic event_complete;

  assign armed_state = (state == OUT_ARMED) || (state == RETURN_ARMED);
  assign event_busy = launch || pts_ready || deadline_ready || (|event_arm) || (|event_force);
  assign event_complete = armed_state && !event_busy && settle == 2'd0 && waiting_swap == 2'b00
                          && armed_tail == 2'b00;

  always_comb begin
    state_next = state;
    launch_next = 1'b0;
    launch_from_return_next = launch_from_return;
    pts_ready_next = launch;
    deadline_ready_next = pts_ready;
    event_arm_next = 2'b00;
    event_swap_next = 2'b00;
    event_force_next = 2'b00;
    event_return_next = event_return;
    settle_next = (settle != 2'd0) ? settle - 2'd1 : settle;
    waiting_swap_next = waiting_swap & ~swap_seen;
    force_pending_next = force_pending;
    has_duration_next = has_duration;
    break_started_next = 1'b0;
    break_ended_next = 1'b0;

    if (|swap_seen) begin
      settle_next = ARM_SETTLE;
    end

    // Accepted cue
    if (cue_pending) begin
      launch_next = 1'b1;
      launch_from_return_next = 1'b0;
      event_return_next = !cue_pending_out;
      if (cue_pending_out) begin
        state_next = OUT_ARMED;
        has_duration_next = cue_pending_duration_valid;
      end else begin
        state_next = RETURN_ARMED;
        has_duration_next = 1'b0;
      end
    end

    // Arm both front ends once the deadlines are ready
    if (deadline_ready) begin
      event_arm_next = 2'b11;
      event_swap_next = event_return ? {1'b0, ready_net} : {ready_ins, 1'b0};
      waiting_swap_next = event_swap_next;
      settle_next = ARM_SETTLE;
    end

    // Host force, issued only after the arm pulse has gone out
    if (force_requested && armed_state && !event_complete) begin
      force_pending_next = 1'b1;
    end
    if (force_pending && !event_busy) begin
      event_force_next = 2'b11;
      force_pending_next = 1'b0;
      waiting_swap_next = 2'b00;
      settle_next = ARM_SETTLE;
    end

    // Every armed entry has switched
    if (event_complete && !force_pending) begin
      if (state == OUT_ARMED) begin
        break_started_next = 1'b1;
        if (has_duration) begin
          state_next = RETURN_ARMED;
          launch_next = 1'b1;
          launch_from_return_next = 1'b1;
          event_return_next = 1'b1;
          has_duration_next = 1'b0;
        end else begin
          state_next = BREAK;
        end
      end else begin
        break_ended_next = 1'b1;
        state_next = IDLE;
      end
    end
  end

  // Unit clock gate
  logic control_changes;

  assign control_changes = (state_next != state) || (launch_next != launch) || (pts_ready_next != pts_ready)
                           || (deadline_ready_next != deadline_ready) || (event_arm_next != event_arm)
                           || (event_swap_next != event_swap) || (event_force_next != event_force)
                           || (settle_next != settle) || (waiting_swap_next != waiting_swap)
                           || (force_pending_next != force_pending)
                           || (break_started_next != break_started) || (break_ended_next != break_ended);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Open while reset is held, so that every gated flop sees edges during reset.
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= cue_accepted || cue_pending || cue_force || force_requested || (|swap_done)
                      || (|swap_seen) || control_changes;
    end
  end

  clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  assign gate_enable = clock_enable;

  // Control flops
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      launch <= 1'b0;
      launch_from_return <= 1'b0;
      pts_ready <= 1'b0;
      deadline_ready <= 1'b0;
      event_arm <= '0;
      event_swap <= '0;
      event_force <= '0;
      event_return <= 1'b0;
      settle <= '0;
      waiting_swap <= '0;
      force_pending <= 1'b0;
      has_duration <= 1'b0;
      break_started <= 1'b0;
      break_ended <= 1'b0;
    end else begin
      state <= state_next;
      launch <= launch_next;
      launch_from_return <= launch_from_return_next;
      pts_ready <= pts_ready_next;
      deadline_ready <= deadline_ready_next;
      event_arm <= event_arm_next;
      event_swap <= event_swap_next;
      event_force <= event_force_next;
      event_return <= event_return_next;
      settle <= settle_next;
      waiting_swap <= waiting_swap_next;
      force_pending <= force_pending_next;
      has_duration <= has_duration_next;
      break_started <= break_started_next;
      break_ended <= break_ended_next;
    end
  end

  // Event PTS and deadline
  logic [32:0] return_pts;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pts <= '0;
    end else if (launch_next) begin
      event_pts <= launch_from_return_next ? return_pts : cue_pending_pts;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pts <= '0;
    end else if (launch) begin
      return_pts <= event_pts + cue_pending_duration;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_deadline <= '0;
    end else if (pts_ready) begin
      event_deadline <= event_pts + {9'd0, deadline};
    end
  end

  // Status outputs
  assign splice_state = state;
  assign event_armed = state[0] || cue_pending;
  assign in_splice = state != IDLE;

  // Pulses last one cycle
  /* verilator lint_off SYNCASYNCNET */
  a_arm_pulse : assert property (@(posedge clk) disable iff (!rst_n)
    !((|$past(event_arm)) && (|event_arm)));
  a_force_pulse : assert property (@(posedge clk) disable iff (!rst_n)
    !((|$past(event_force)) && (|event_force)));
  a_started_pulse : assert property (@(posedge clk) disable iff (!rst_n)
    !($past(break_started) && break_started));
  a_ended_pulse : assert property (@(posedge clk) disable iff (!rst_n)
    !($past(break_ended) && break_ended));
  /* verilator lint_on SYNCASYNCNET */

endmodule
