// Decoder buffer model of the spliced video program
//
// We read every new access unit record of both inputs, turn each on-air unit into a trajectory
// record (removal time and size) in that input's trajectory SRAM, and keep the oldest record
// of each input in flops until system time reaches its removal time. Fullness F counts whole
// packets: each paced grant adds one and each removed unit takes off its size. The grant and
// the removals are summed one stage ahead, so the fullness loop itself is a single add.
// Insertion paced packets are held while F is at or above VBV_SIZE in any state but IDLE.

module pacer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [32:0] time_base,
  input  logic        time_base_steps,
  input  logic [15:0] delay,
  input  logic [11:0] vbv_size,
  input  logic        in_splice,
  input  logic [19:0] record_offset_base [2],
  input  logic [8:0]  index_write_pointer [2],
  output logic        pacer_read_request [2],
  output logic [8:0]  pacer_read_address [2],
  input  logic        pacer_read_ack [2],
  input  logic [63:0] pacer_read_data [2],
  output logic        trajectory_request [2],
  output logic        trajectory_write [2],
  output logic [8:0]  trajectory_address [2],
  output logic [31:0] trajectory_write_data [2],
  input  logic [31:0] trajectory_read_data [2],
  input  logic        trajectory_read_valid [2],
  input  logic        paced_grant,
  input  logic        paced_grant_input,
  output logic        hold_insertion_paced,
  output logic [12:0] fullness,
  output logic        underflow,
  output logic        gate_enable,
  output logic        removal_pending,
  output logic        removal_changing,
  output logic        record_pending [2]
);

  typedef enum logic [1:0] {
    FETCH_IDLE       = 2'd0,
    INDEX_WAIT       = 2'd1,
    TRAJECTORY_WAIT  = 2'd2
  } fetch_state_t;

  // Paced packets of both inputs fill the one model alike, and removal times wrap at 2^20.
  logic unused_inputs;
  assign unused_inputs = ^{paced_grant_input, time_base[32:20]};

  logic gated_clk;
  logic clock_enable;

  // Paced grant capture
  logic grant_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_seen <= 1'b0;
    end else begin
      grant_seen <= paced_grant;
    end
  end

  // Per-input record fetch and removal
  fetch_state_t fetch_state [2];
  fetch_state_t fetch_state_next [2];
  logic [8:0]  index_read_pointer [2];
  logic [8:0]  index_read_pointer_next [2];
  logic [8:0]  trajectory_write_pointer [2];
  logic [8:0]  trajectory_write_pointer_next [2];
  logic [8:0]  trajectory_read_pointer [2];
  logic [8:0]  trajectory_read_pointer_next [2];
  logic        head_valid [2];
  logic        head_valid_next [2];
  logic [19:0] head_removal [2];
  logic [11:0] head_size [2];
  logic        request_next [2];
  logic        trajectory_request_next [2];
  logic        trajectory_write_next [2];
  logic [8:0]  trajectory_address_next [2];
  logic        index_pending [2];
  logic        head_fetch_pending [2];
  logic        trajectory_full [2];
  logic        record_on_air [2];
  logic        head_due [2];
  logic        head_reached [2];
  logic        head_reached_q [2];
  logic [19:0] head_lateness [2];
  logic [19:0] record_offset [2];
  logic [19:0] record_decode_time [2];
  logic [11:0] record_size [2];
  logic [19:0] record_removal [2];

  for (genvar input_index = 0; input_index < 2; input_index++) begin : g_input

    assign index_pending[input_index] = index_read_pointer[input_index] != index_write_pointer[input_index];
    assign record_pending[input_index] = index_pending[input_index];
    assign head_fetch_pending[input_index] = !head_valid[input_index]
        && trajectory_read_pointer[input_index] != trajectory_write_pointer[input_index];
    assign trajectory_full[input_index] = 9'(trajectory_write_pointer[input_index] + 9'd1)
        == trajectory_read_pointer[input_index];
    assign record_on_air[input_index] = pacer_read_data[input_index][3];

    // Removal is due once system time is at or after it, modulo 2^20. The compare is
    // registered on the free-running clock so that it can open the unit gate, and the head
    // valid bit qualifies it because the flag lags a removal or a new head by one cycle.
    assign head_lateness[input_index] = time_base[19:0] - head_removal[input_index];
    assign head_reached[input_index] = head_valid[input_index] && !head_lateness[input_index][19];
    assign head_due[input_index] = head_reached_q[input_index] && head_valid[input_index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_reached_q[input_index] <= 1'b0;
      end else begin
        head_reached_q[input_index] <= head_reached[input_index];
      end
    end

    always_comb begin
      fetch_state_next[input_index] = fetch_state[input_index];
      index_read_pointer_next[input_index] = index_read_pointer[input_index];
      trajectory_write_pointer_next[input_index] = trajectory_write_pointer[input_index];
      trajectory_read_pointer_next[input_index] = trajectory_read_pointer[input_index];
      head_valid_next[input_index] = head_valid[input_index];
      request_next[input_index] = pacer_read_request[input_index];
      trajectory_request_next[input_index] = 1'b0;
      trajectory_write_next[input_index] = 1'b0;
      trajectory_address_next[input_index] = trajectory_address[input_index];

      case (fetch_state[input_index])
        FETCH_IDLE: begin
          if (head_fetch_pending[input_index]) begin
            trajectory_request_next[input_index] = 1'b1;
            trajectory_address_next[input_index] = trajectory_read_pointer[input_index];
            fetch_state_next[input_index] = TRAJECTORY_WAIT;
          end else if (index_pending[input_index]) begin
            request_next[input_index] = 1'b1;
            fetch_state_next[input_index] = INDEX_WAIT;
          end
        end
        INDEX_WAIT: begin
          if (pacer_read_ack[input_index]) begin
            request_next[input_index] = 1'b0;
            index_read_pointer_next[input_index] = 9'(index_read_pointer[input_index] + 9'd1);
            fetch_state_next[input_index] = FETCH_IDLE;
            if (record_on_air[input_index] && !trajectory_full[input_index]) begin
              trajectory_request_next[input_index] = 1'b1;
              trajectory_write_next[input_index] = 1'b1;
              trajectory_address_next[input_index] = trajectory_write_pointer[input_index];
              trajectory_write_pointer_next[input_index] = 9'(trajectory_write_pointer[input_index] + 9'd1);
            end
          end
        end
        TRAJECTORY_WAIT: begin
          if (trajectory_read_valid[input_index]) begin
            head_valid_next[input_index] = 1'b1;
            fetch_state_next[input_index] = FETCH_IDLE;
          end
        end
        default: begin
          fetch_state_next[input_index] = FETCH_IDLE;
        end
      endcase

      if (head_due[input_index]) begin
        head_valid_next[input_index] = 1'b0;
        trajectory_read_pointer_next[input_index] = 9'(trajectory_read_pointer[input_index] + 9'd1);
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_state[input_index] <= FETCH_IDLE;
        index_read_pointer[input_index] <= '0;
        trajectory_write_pointer[input_index] <= '0;
        trajectory_read_pointer[input_index] <= '0;
        head_valid[input_index] <= 1'b0;
        pacer_read_request[input_index] <= 1'b0;
        trajectory_request[input_index] <= 1'b0;
        trajectory_write[input_index] <= 1'b0;
        trajectory_address[input_index] <= '0;
      end else begin
        fetch_state[input_index] <= fetch_state_next[input_index];
        index_read_pointer[input_index] <= index_read_pointer_next[input_index];
        trajectory_write_pointer[input_index] <= trajectory_write_pointer_next[input_index];
        trajectory_read_pointer[input_index] <= trajectory_read_pointer_next[input_index];
        head_valid[input_index] <= head_valid_next[input_index];
        pacer_read_request[input_index] <= request_next[input_index];
        trajectory_request[input_index] <= trajectory_request_next[input_index];
        trajectory_write[input_index] <= trajectory_write_next[input_index];
        trajectory_address[input_index] <= trajectory_address_next[input_index];
      end
    end

    assign pacer_read_address[input_index] = index_read_pointer[input_index];

    // Record fields, held while the trajectory write is in flight
    // The offset comes from the index logger beside the record, as it stood after the unit's
    // own boundary packet, so a time base jump at the next boundary does not move this unit.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_offset[input_index] <= '0;
        record_decode_time[input_index] <= '0;
        record_size[input_index] <= '0;
      end else if (fetch_state[input_index] == INDEX_WAIT && pacer_read_ack[input_index]) begin
        record_offset[input_index] <= record_offset_base[input_index];
        record_decode_time[input_index] <= pacer_read_data[input_index][50:31];
        record_size[input_index] <= pacer_read_data[input_index][30:19];
      end
    end

    // Removal time in system time: decode time less the program's offset base, plus DELAY
    assign record_removal[input_index] = record_decode_time[input_index]
        - record_offset[input_index] + {4'd0, delay};
    assign trajectory_write_data[input_index] = {record_removal[input_index], record_size[input_index]};

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_removal[input_index] <= '0;
        head_size[input_index] <= '0;
      end else if (fetch_state[input_index] == TRAJECTORY_WAIT && trajectory_read_valid[input_index]) begin
        head_removal[input_index] <= trajectory_read_data[input_index][31:12];
        head_size[input_index] <= trajectory_read_data[input_index][11:0];
      end
    end

  end

  // Fullness change, summed one stage ahead of the loop
  logic        change_valid;
  logic        change_valid_next;
  logic [12:0] change;
  logic [12:0] net_removed;
  logic [12:0] ins_removed;

  assign net_removed = head_due[0] ? {1'b0, head_size[0]} : 13'd0;
  assign ins_removed = head_due[1] ? {1'b0, head_size[1]} : 13'd0;
  assign change_valid_next = grant_seen || head_due[0] || head_due[1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= change_valid_next;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      change <= '0;
    end else if (change_valid_next) begin
      change <= {12'd0, grant_seen} - net_removed - ins_removed;
    end
  end

  // Fullness loop
  logic [12:0] fullness_sum;
  logic        underflow_next;

  assign fullness_sum = fullness + change;
  assign underflow_next = change_valid && change[12] && fullness_sum[12];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fullness <= '0;
    end else if (change_valid) begin
      fullness <= fullness_sum;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= 1'b0;
    end else begin
      underflow <= underflow_next;
    end
  end

  // Insertion hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_insertion_paced <= 1'b0;
    end else begin
      hold_insertion_paced <= in_splice && !fullness[12] && fullness[11:0] >= vbv_size;
    end
  end

  // Unit clock gate
  logic control_changes;
  logic fetch_active;

  always_comb begin
    control_changes = (change_valid_next != change_valid) || (underflow_next != underflow);
    fetch_active = 1'b0;
    for (int input_index = 0; input_index < 2; input_index++) begin
      control_changes = control_changes || (head_valid_next[input_index] != head_valid[input_index])
                        || (trajectory_request_next[input_index] != trajectory_request[input_index])
                        || (fetch_state_next[input_index] != fetch_state[input_index]);
      fetch_active = fetch_active || fetch_state[input_index] != FETCH_IDLE || index_pending[input_index]
                     || head_fetch_pending[input_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Open while reset is held, so that every gated flop sees edges during reset.
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= paced_grant || grant_seen || fetch_active || control_changes;
    end
  end

  clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  assign gate_enable = clock_enable;

  // A held head is removed on system time alone, with the unit gate closed. The side gate
  // opens in the last tick before system time reaches the removal time, so that
  // head_reached_q, on the side's clock, sees every edge from the one at which it is reached.
  // The wake compares for equality with the next time value rather than taking the lateness,
  // because it runs from the gated tree's late flops to the side flop at the clock pad.
  logic [1:0]  head_near;
  logic [19:0] time_base_ahead;

  assign time_base_ahead = time_base[19:0] + 20'd1;

  for (genvar input_index = 0; input_index < 2; input_index++) begin : g_near
    assign head_near[input_index] = head_valid[input_index]
        && (head_reached_q[input_index] || (time_base_steps && head_removal[input_index] == time_base_ahead));
  end

  assign removal_pending = |head_near;
  assign removal_changing = (head_reached[0] != head_reached_q[0]) || (head_reached[1] != head_reached_q[1]);

  /* verilator lint_off SYNCASYNCNET */
  for (genvar input_index = 0; input_index < 2; input_index++) begin : g_check
    a_ack_expected : assert property (@(posedge clk) disable iff (!rst_n)
      !pacer_read_ack[input_index] || fetch_state[input_index] == INDEX_WAIT);
    a_read_expected : assert property (@(posedge clk) disable iff (!rst_n)
      !trajectory_read_valid[input_index] || fetch_state[input_index] == TRAJECTORY_WAIT);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
