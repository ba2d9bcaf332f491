// Output scheduler. We keep a queue of committed slots per input, fetch the stamp word of
// each head slot with a one-word read, and grant one packet per output slot once the output
// level is at or below the threshold: the due head with the older stamp (the network's on a
// tie), or a null packet. A granted slot is read as 24 words on consecutive cycles from edge 0.
// At a splice the input going off air holds each output PID until its entry with that PID has
// switched and the packets it committed before that switch have left, and a head of the other
// input with that PID waits. Each switch keeps its output PID and count until the count runs
// out, also when its entry switches off again, with another PID, before then.

module out_sched #(
  parameter int SLOTS = 168,
  parameter int THRESHOLD = 60,
  parameter int LOW_MARGIN = 8,
  parameter int WAKE_MARGIN = 2,
  parameter int MAP_DEPTH = 16,
  parameter int PRIOR_RECORDS = 16
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        rst_datapath_n,
  input  logic        test_mode,
  input  logic [23:0] time_ticks,
  input  logic [32:0] time_base,
  input  logic [8:0]  time_ext,
  input  logic        out_enable,
  input  logic [15:0] delay,
  input  logic [7:0]  out_gap,
  input  logic        output_ts_ready,

  input  logic [1:0]  slot_commit,
  output logic [1:0]  slot_free,
  input  logic [1:0]  commit_due,
  output logic [12:0] hold_query_pid [2],
  input  logic [MAP_DEPTH-1:0] hold_match [2],
  input  logic [MAP_DEPTH-1:0] going_armed [2],
  input  logic [1:0]  going_arm_pending,
  input  logic [MAP_DEPTH-1:0] switched_off [2],
  input  logic [MAP_DEPTH-1:0][12:0] entry_pid [2],
  output logic [1:0]  read_request,
  output logic [1:0]  read_bank [2],
  output logic [9:0]  read_address [2],
  input  logic [63:0] head_word [2],

  input  logic        hold_insertion_paced,
  output logic        paced_grant,
  output logic        paced_grant_input,
  output logic        paced_grant_wake,

  output logic        grant,
  output logic        grant_input,
  output logic [1:0]  grant_program,
  output logic [32:0] grant_base,
  output logic [8:0]  grant_ext,
  output logic [7:0]  gap_applied,

  output logic        grant_next,
  output logic        packet_start,
  output logic        packet_null,
  output logic        packet_input,
  output logic [12:0] packet_pid,
  output logic        packet_payload,
  output logic        fetch_pending,

  input  logic        byte_pushed,
  input  logic [4:0]  out_cdc_level,
  output logic        out_packet,
  output logic        null_packet,
  output logic        gate_enable
);

  localparam logic [8:0]  PACKET_BYTES = 9'd188;
  localparam logic [4:0]  LAST_WORD = 5'd23;
  localparam logic [4:0]  LAST_PHASE = 5'd29;
  localparam logic [7:0]  LAST_SLOT = 8'(SLOTS - 1);
  localparam logic [12:0] NULL_PID = 13'h1FFF;

  // Unit clock gate
  logic gated_clk;
  logic clock_enable;
  logic wake;
  logic [1:0] warm;

  clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  assign gate_enable = clock_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Open while reset is held, so that every gated flop sees edges during reset.
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= wake;
    end
  end

  // Count of gated edges in a row. The due flags and the level flag are registered, so they
  // are trusted only from the second edge after the gate opens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 2'd0;
    end else if (!clock_enable) begin
      warm <= 2'd0;
    end else if (warm != 2'd3) begin
      warm <= warm + 2'd1;
    end
  end

  // Slot queues
  // They follow the front ends' slot state, so they are kept through an output path reset.
  logic [7:0] head [2];
  logic [7:0] count [2];
  logic [5:0] head_row [2];
  logic [9:0] head_base [2];

  logic [7:0] count_next [2];

  for (genvar i = 0; i < 2; i++) begin : g_queue
    assign count_next[i] = count[i] + {7'd0, slot_commit[i]} - {7'd0, slot_free[i]};

    always_ff @(posedge clk or negedge rst_datapath_n) begin
      if (!rst_datapath_n) begin
        count[i] <= 8'd0;
      end else begin
        count[i] <= count_next[i];
      end
    end

    always_ff @(posedge clk or negedge rst_datapath_n) begin
      if (!rst_datapath_n) begin
        head[i] <= 8'd0;
      end else if (slot_free[i]) begin
        if (head[i] == LAST_SLOT) begin
          head[i] <= 8'd0;
        end else begin
          head[i] <= head[i] + 8'd1;
        end
      end
    end

    assign head_row[i] = head[i][7:2];
    assign head_base[i] = {head_row[i], 4'd0} + {1'b0, head_row[i], 3'd0};
  end

  // Output PID holds
  // Each input keeps, per map entry, the output PID that the entry had when it switched off and
  // the count of its packets committed before that switch and not yet granted. The count
  // follows the queue while the writer still has a commit due, because those packets were
  // decided before the switch. The PID is kept with the count because a map swap gives the
  // entry numbers other PIDs. A head inside its own input's count for its PID was committed
  // before that input went off air on the PID, so no hold of the other input applies to it. A
  // quick return would otherwise hold the network's old tail behind the insertion's hold, while
  // the insertion's in-point waits for that same tail. Like the queues, this state follows the
  // side clock, through a gate of its own that opens only at a switch and while a count runs.
  //
  // An entry can switch off again, after a swap of its input's map, while the count of its
  // earlier switch still runs. Its record then goes on for one more cycle, while the new switch
  // stands in a one-cycle stage, and at the end of that cycle the record moves to one of the
  // input's prior records and the entry's record takes the new switch. A prior record keeps the
  // earlier switch's PID and count until the count runs out. The stage keeps the long path from
  // the switch decision to the choice of a prior record out of one cycle. A switch with the PID
  // that the entry's record already holds only renews its count, since the later count covers
  // the earlier one.
  logic [12:0]          head_pid [2];
  logic                 hold_clk;
  logic                 hold_clock_enable;
  logic [MAP_DEPTH-1:0] off_pending [2];
  logic [MAP_DEPTH-1:0] off_open [2];
  logic [7:0]           off_count [2][MAP_DEPTH];
  logic [12:0]          off_pid [2][MAP_DEPTH];
  logic [MAP_DEPTH-1:0] off_counting [2];
  logic [MAP_DEPTH-1:0] off_own_head [2];
  logic [MAP_DEPTH-1:0] off_other_head [2];
  logic [MAP_DEPTH-1:0] next_pending [2];
  logic [MAP_DEPTH-1:0] next_open [2];
  logic [7:0]           next_count [2][MAP_DEPTH];
  logic [MAP_DEPTH-1:0] retire [2];
  logic [MAP_DEPTH-1:0] staged [2];
  logic [MAP_DEPTH-1:0] staged_own_head [2];
  logic [MAP_DEPTH-1:0] staged_other_head [2];

  logic [PRIOR_RECORDS-1:0] prior_pending [2];
  logic [PRIOR_RECORDS-1:0] prior_open [2];
  logic [7:0]               prior_count [2][PRIOR_RECORDS];
  logic [12:0]              prior_pid [2][PRIOR_RECORDS];
  logic [PRIOR_RECORDS-1:0] prior_counting [2];
  logic [PRIOR_RECORDS-1:0] prior_own_head [2];
  logic [PRIOR_RECORDS-1:0] prior_other_head [2];
  logic [4:0]               staged_rank [2][MAP_DEPTH];
  logic [4:0]               free_rank [2][PRIOR_RECORDS];
  logic [4:0]               free_total [2];
  logic [MAP_DEPTH-1:0]     prior_select [2][PRIOR_RECORDS];
  logic [PRIOR_RECORDS-1:0] prior_load [2];
  logic [12:0]              load_pid [2][PRIOR_RECORDS];
  logic                     load_pending [2][PRIOR_RECORDS];
  logic                     load_open [2][PRIOR_RECORDS];
  logic [7:0]               load_count [2][PRIOR_RECORDS];

  logic [1:0]           owns_head;
  logic [1:0]           head_in_tail;

  assign hold_clock_enable = (|switched_off[0]) || (|switched_off[1]) || (|off_pending[0]) || (|off_pending[1])
                             || (|staged[0]) || (|staged[1]) || (|prior_pending[0]) || (|prior_pending[1]);

  clk_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_clock_enable),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  for (genvar i = 0; i < 2; i++) begin : g_off
    for (genvar e = 0; e < MAP_DEPTH; e++) begin : g_entry
      assign off_counting[i][e] = off_pending[i][e] && (off_open[i][e] || off_count[i][e] != 8'd0);
      assign off_own_head[i][e] = off_counting[i][e] && off_pid[i][e] == head_pid[i];
      assign off_other_head[i][e] = off_pending[i][e] && off_pid[i][e] == head_pid[1 - i];

      // The new switch in its stage cycle counts as open, with the entry's PID in the map, which
      // no swap changes in that cycle.
      assign staged_own_head[i][e] = staged[i][e] && entry_pid[i][e] == head_pid[i];
      assign staged_other_head[i][e] = staged[i][e] && hold_match[i][e];

      // The record as it goes on when it takes no switch
      always_comb begin
        next_pending[i][e] = off_pending[i][e];
        next_open[i][e] = off_open[i][e];
        next_count[i][e] = off_count[i][e];
        if (off_open[i][e]) begin
          next_open[i][e] = commit_due[i];
          next_count[i][e] = count_next[i];
        end else if (off_pending[i][e]) begin
          if (off_count[i][e] == 8'd0) begin
            next_pending[i][e] = 1'b0;
          end else if (slot_free[i]) begin
            next_count[i][e] = off_count[i][e] - 8'd1;
          end
        end
      end

      assign retire[i][e] = switched_off[i][e] && off_counting[i][e] && off_pid[i][e] != entry_pid[i][e];

      always_ff @(posedge hold_clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
          staged[i][e] <= 1'b0;
        end else begin
          staged[i][e] <= retire[i][e];
        end
      end

      always_ff @(posedge hold_clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
          off_pid[i][e] <= 13'd0;
        end else if ((switched_off[i][e] && !retire[i][e]) || staged[i][e]) begin
          off_pid[i][e] <= entry_pid[i][e];
        end
      end

      // A staged switch takes the record as the switch would have left it one cycle on: open,
      // following the queue.
      always_ff @(posedge hold_clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
          off_pending[i][e] <= 1'b0;
          off_open[i][e] <= 1'b0;
          off_count[i][e] <= 8'd0;
        end else if (switched_off[i][e] && !retire[i][e]) begin
          off_pending[i][e] <= 1'b1;
          off_open[i][e] <= 1'b1;
          off_count[i][e] <= count_next[i];
        end else if (staged[i][e]) begin
          off_pending[i][e] <= 1'b1;
          off_open[i][e] <= commit_due[i];
          off_count[i][e] <= count_next[i];
        end else begin
          off_pending[i][e] <= next_pending[i][e];
          off_open[i][e] <= next_open[i][e];
          off_count[i][e] <= next_count[i][e];
        end
      end

      // Order of this staged record among the input's staged records
      assign staged_rank[i][e] = 5'($countones(staged[i][e:0])) - 5'd1;
    end

    // The n-th staged record, in entry order, takes the n-th free prior record.
    assign free_total[i] = 5'($countones(~prior_pending[i]));

    for (genvar r = 0; r < PRIOR_RECORDS; r++) begin : g_prior
      assign free_rank[i][r] = 5'($countones(~prior_pending[i][r:0])) - 5'd1;
      assign prior_counting[i][r] = prior_pending[i][r] && (prior_open[i][r] || prior_count[i][r] != 8'd0);
      assign prior_own_head[i][r] = prior_counting[i][r] && prior_pid[i][r] == head_pid[i];
      assign prior_other_head[i][r] = prior_pending[i][r] && prior_pid[i][r] == head_pid[1 - i];

      for (genvar e = 0; e < MAP_DEPTH; e++) begin : g_select
        assign prior_select[i][r][e] = staged[i][e] && !prior_pending[i][r] && staged_rank[i][e] == free_rank[i][r];
      end

      assign prior_load[i][r] = |prior_select[i][r];

      // The moving record as it stands; the load below moves it on by one cycle, as its entry
      // would have, so the queue's count reaches it only through the last multiplexer.
      always_comb begin
        load_pid[i][r] = '0;
        load_pending[i][r] = 1'b0;
        load_open[i][r] = 1'b0;
        load_count[i][r] = '0;
        for (int e = 0; e < MAP_DEPTH; e++) begin
          load_pid[i][r] = load_pid[i][r] | ({13{prior_select[i][r][e]}} & off_pid[i][e]);
          load_pending[i][r] = load_pending[i][r] | (prior_select[i][r][e] & off_pending[i][e]);
          load_open[i][r] = load_open[i][r] | (prior_select[i][r][e] & off_open[i][e]);
          load_count[i][r] = load_count[i][r] | ({8{prior_select[i][r][e]}} & off_count[i][e]);
        end
      end

      always_ff @(posedge hold_clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
          prior_pid[i][r] <= 13'd0;
        end else if (prior_load[i][r]) begin
          prior_pid[i][r] <= load_pid[i][r];
        end
      end

      always_ff @(posedge hold_clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
          prior_pending[i][r] <= 1'b0;
          prior_open[i][r] <= 1'b0;
          prior_count[i][r] <= 8'd0;
        end else if (prior_load[i][r]) begin
          if (load_open[i][r]) begin
            prior_pending[i][r] <= 1'b1;
            prior_open[i][r] <= commit_due[i];
            prior_count[i][r] <= count_next[i];
          end else begin
            prior_pending[i][r] <= load_pending[i][r] && load_count[i][r] != 8'd0;
            prior_open[i][r] <= 1'b0;
            prior_count[i][r] <= load_count[i][r] - {7'd0, slot_free[i] && load_count[i][r] != 8'd0};
          end
        end else if (prior_open[i][r]) begin
          prior_open[i][r] <= commit_due[i];
          prior_count[i][r] <= count_next[i];
        end else if (prior_pending[i][r]) begin
          if (prior_count[i][r] == 8'd0) begin
            prior_pending[i][r] <= 1'b0;
          end else if (slot_free[i]) begin
            prior_count[i][r] <= prior_count[i][r] - 8'd1;
          end
        end
      end
    end

    // Input i asked about the other input's head
    assign head_in_tail[i] = (|off_own_head[i]) || (|staged_own_head[i]) || (|prior_own_head[i]);
    assign owns_head[i] = !head_in_tail[1 - i]
                          && (going_arm_pending[i] || |(hold_match[i] & going_armed[i]) || |off_other_head[i]
                              || |staged_other_head[i] || |prior_other_head[i]);
  end

  // Output level in bytes
  logic [8:0] reserved;
  logic [9:0] level;
  logic       level_ok;
  logic       level_low;
  logic       level_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 9'd0;
    end else if (packet_start || byte_pushed) begin
      reserved <= reserved + (packet_start ? PACKET_BYTES : 9'd0) - {8'd0, byte_pushed};
    end
  end

  assign level = {1'b0, reserved} + {5'd0, out_cdc_level};
  assign level_near = level <= 10'(THRESHOLD + WAKE_MARGIN);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_ok <= 1'b0;
      level_low <= 1'b0;
    end else begin
      level_ok <= level <= 10'(THRESHOLD);
      level_low <= level < 10'(THRESHOLD - LOW_MARGIN);
    end
  end

  // Grant in flight
  logic       active;
  logic [4:0] phase;
  logic       packet_paced;
  logic [1:0] reading;
  logic [1:0] continuing;
  logic       last_word;

  assign last_word = active && phase == LAST_WORD;
  assign paced_grant_wake = last_word && packet_paced;

  for (genvar i = 0; i < 2; i++) begin : g_reading
    // Reading lasts up to the slot_free cycle, because the head moves only after it.
    assign reading[i] = active && !packet_null && packet_input == 1'(i) && phase <= LAST_WORD + 5'd1;
    assign continuing[i] = active && !packet_null && packet_input == 1'(i) && phase < LAST_WORD;
  end

  // Head stamp fetch
  logic [1:0]  stamp_valid;
  logic [1:0]  fetching;
  logic [2:0]  fetch_age [2];
  logic [1:0]  fetch_needed;
  logic [1:0]  start_read;
  logic [23:0] head_arrival [2];
  logic [1:0]  head_program [2];
  logic [1:0]  head_paced;
  logic [1:0]  head_payload;

  for (genvar i = 0; i < 2; i++) begin : g_fetch
    assign fetch_needed[i] = count[i] != 8'd0 && !stamp_valid[i] && !fetching[i] && !reading[i];

    // The word is in the assembler's bank mux flop four cycles after the request.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        fetching[i] <= 1'b0;
        fetch_age[i] <= 3'd0;
      end else if (fetch_needed[i]) begin
        fetching[i] <= 1'b1;
        fetch_age[i] <= 3'd1;
      end else if (fetching[i]) begin
        // One cycle more than the capture, for the due flag to follow the new stamp
        if (fetch_age[i] == 3'd6) begin
          fetching[i] <= 1'b0;
        end
        fetch_age[i] <= fetch_age[i] + 3'd1;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp_valid[i] <= 1'b0;
      end else if (start_read[i]) begin
        stamp_valid[i] <= 1'b0;
      end else if (fetching[i] && fetch_age[i] == 3'd5) begin
        stamp_valid[i] <= 1'b1;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_arrival[i] <= 24'd0;
        head_program[i] <= 2'd0;
        head_paced[i] <= 1'b0;
        head_pid[i] <= 13'd0;
        head_payload[i] <= 1'b0;
      end else if (fetching[i] && fetch_age[i] == 3'd5) begin
        head_arrival[i] <= head_word[i][55:32];
        head_program[i] <= head_word[i][63:62];
        head_paced[i] <= head_word[i][61];
        head_pid[i] <= head_word[i][20:8];
        head_payload[i] <= head_word[i][4];
      end
    end
  end

  assign fetch_pending = |fetching;

  // Due flags
  logic [24:0] delay_ticks;
  logic [23:0] elapsed [2];
  logic [23:0] stamp_order;
  logic [1:0]  due;
  logic        network_first;
  logic [1:0]  held;

  assign hold_query_pid[0] = head_pid[1];
  assign hold_query_pid[1] = head_pid[0];
  assign held[0] = owns_head[1];
  assign held[1] = owns_head[0] || (head_paced[1] && hold_insertion_paced);
  assign stamp_order = head_arrival[1] - head_arrival[0];

  // One base unit is 300 ticks.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_ticks <= 25'd0;
    end else begin
      delay_ticks <= {1'b0, delay, 8'd0} + {4'd0, delay, 5'd0} + {6'd0, delay, 3'd0} + {7'd0, delay, 2'd0};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_due
    assign elapsed[i] = time_ticks - head_arrival[i];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        due[i] <= 1'b0;
      end else begin
        due[i] <= stamp_valid[i] && {1'b0, elapsed[i]} >= delay_ticks && !held[i];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      network_first <= 1'b1;
    end else begin
      network_first <= stamp_order < 24'h800000;
    end
  end

  // Grant decision
  logic running;
  logic pick_network;
  logic pick_insertion;
  logic pick_packet;

  assign running = out_enable && output_ts_ready;
  // A packet's PCR assumes that it leaves behind a threshold's worth of bytes. When the output
  // starts from empty, or has run dry, the grant is a null packet until that level is back.
  assign pick_network = due[0] && (!due[1] || network_first) && !level_low;
  assign pick_insertion = due[1] && !pick_network && !level_low;
  assign pick_packet = pick_network || pick_insertion;
  // A head whose stamp is on its way would otherwise lose the slot to a null packet.
  assign grant_next = clock_enable && warm[1] && running && level_ok && !active && !(|fetch_needed) && !(|fetching);
  assign start_read[0] = grant_next && pick_network;
  assign start_read[1] = grant_next && pick_insertion;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
      packet_start <= 1'b0;
    end else begin
      grant <= grant_next && pick_packet;
      packet_start <= grant_next;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_null <= 1'b0;
      packet_input <= 1'b0;
      packet_pid <= 13'd0;
      packet_payload <= 1'b0;
      packet_paced <= 1'b0;
      grant_input <= 1'b0;
      grant_program <= 2'd0;
      grant_base <= 33'd0;
      grant_ext <= 9'd0;
      gap_applied <= 8'd0;
    end else if (grant_next) begin
      packet_null <= !pick_packet;
      packet_input <= pick_insertion;
      packet_pid <= pick_packet ? head_pid[pick_insertion] : NULL_PID;
      packet_payload <= pick_packet ? head_payload[pick_insertion] : 1'b1;
      packet_paced <= pick_packet && head_paced[pick_insertion];
      grant_input <= pick_insertion;
      grant_program <= head_program[pick_insertion];
      grant_base <= time_base;
      grant_ext <= time_ext;
      gap_applied <= out_gap;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 5'd0;
    end else if (grant_next) begin
      active <= 1'b1;
      phase <= 5'd0;
    end else if (active) begin
      if (phase == LAST_PHASE) begin
        active <= 1'b0;
      end
      phase <= phase + 5'd1;
    end
  end

  // Read ports
  for (genvar i = 0; i < 2; i++) begin : g_port
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_request[i] <= 1'b0;
      end else if (start_read[i] || fetch_needed[i]) begin
        read_request[i] <= 1'b1;
      end else if (!continuing[i]) begin
        read_request[i] <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_bank[i] <= 2'd0;
        read_address[i] <= 10'd0;
      end else if (start_read[i] || fetch_needed[i]) begin
        read_bank[i] <= head[i][1:0];
        read_address[i] <= head_base[i];
      end else if (continuing[i]) begin
        read_address[i] <= read_address[i] + 10'd1;
      end
    end
  end

  // Completion
  // A grant is counted, and its slot freed, only once every word has been read, so a grant
  // cancelled by an output path reset leaves its slot at the head to be granted again.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 2'd0;
      out_packet <= 1'b0;
      null_packet <= 1'b0;
      paced_grant <= 1'b0;
    end else begin
      slot_free[0] <= last_word && !packet_null && !packet_input;
      slot_free[1] <= last_word && !packet_null && packet_input;
      out_packet <= last_word;
      null_packet <= last_word && packet_null;
      paced_grant <= last_word && packet_paced;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      paced_grant_input <= 1'b0;
    end else if (last_word) begin
      paced_grant_input <= packet_input;
    end
  end

  // Wake conditions
  assign wake = grant_next || active || (|fetch_needed) || (|fetching) || (running && level_near);

  a_fetch_not_while_reading : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !(fetch_needed[0] && reading[0]) && !(fetch_needed[1] && reading[1]));

  a_network_grant_with_stamp : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !start_read[0] || (stamp_valid[0] && count[0] != 8'd0));

  a_insertion_grant_with_stamp : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !start_read[1] || (stamp_valid[1] && count[1] != 8'd0));

  a_level_bound : assert property (@(posedge clk) disable iff (!rst_n)
    reserved <= PACKET_BYTES + 9'(THRESHOLD));

  // ts_tx takes gap_applied at the end of the packet ahead, so a packet is granted only with
  // enough of that packet left for the value to settle on the ts_clk side.
  a_packet_grant_level : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !(grant_next && pick_packet) || level >= 10'(THRESHOLD - LOW_MARGIN - 2));

  for (genvar i = 0; i < 2; i++) begin : g_hold_checks
    // A granted head never carries a PID that the other input holds.
    a_held_not_granted : assert property (@(posedge gated_clk) disable iff (!rst_n || !rst_datapath_n)
      !(start_read[i] && owns_head[1 - i]));

    for (genvar e = 0; e < MAP_DEPTH; e++) begin : g_entry
      a_off_count_queued : assert property (@(posedge clk) disable iff (!rst_datapath_n)
        !off_pending[i][e] || off_count[i][e] <= count[i]);

      // Every earlier switch whose count still runs finds a prior record.
      a_prior_record_free : assert property (@(posedge clk) disable iff (!rst_datapath_n)
        !staged[i][e] || staged_rank[i][e] < free_total[i]);

      // An entry switches on between two switches off, so no switch meets its own stage.
      a_stage_alone : assert property (@(posedge clk) disable iff (!rst_datapath_n)
        !(staged[i][e] && switched_off[i][e]));
    end

    for (genvar r = 0; r < PRIOR_RECORDS; r++) begin : g_prior_checks
      a_prior_count_queued : assert property (@(posedge clk) disable iff (!rst_datapath_n)
        !prior_pending[i][r] || prior_count[i][r] <= count[i]);
    end
  end

endmodule
