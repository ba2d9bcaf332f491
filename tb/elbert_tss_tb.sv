// Elbert-TSS self-checking testbench, driven by the case files under tests/cases

`timescale 1ns / 1ps

module elbert_tss_tb;

  localparam int MAX_BYTES = 1 << 18;
  localparam int MAX_SEGMENTS = 8192;
  localparam int MAX_OPS = 1024;
  localparam int MAX_EXPECTED = 4096;
  localparam int MAX_PIDS = 64;
  localparam int MAX_UNITS = 4096;
  localparam int PACKET_BYTES = 188;
  localparam longint PCR_MODULUS = 64'd2576980377600;
  localparam real SPI_HALF_NS = 20.0;
  // spi_cs_n rises this long after a 56-bit write frame starts
  localparam real SPI_FRAME_NS = 113.0 * SPI_HALF_NS;
  localparam int DISTURB_TICKS = 3000;
  localparam int CC_TABLE_PIDS = 32;
  localparam logic [7:0] TAG_NET = 8'h4E;
  localparam logic [7:0] TAG_INS = 8'h49;

  // Operation codes, as written by tests/gen_cases.py
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_RANGE = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_ABORT = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_MBIST = 8'h07;
  localparam logic [7:0] OP_WAIT_PIN = 8'h08;
  localparam logic [7:0] OP_CHECK_PIN = 8'h09;
  localparam logic [7:0] OP_WINDOW = 8'h0A;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_OUT_COUNT = 8'h0C;
  localparam logic [7:0] OP_END = 8'h0D;
  localparam logic [7:0] OP_RESET_IN_FRAME = 8'h0E;
  localparam logic [7:0] OP_CALIBRATE_READ = 8'h0F;
  localparam logic [7:0] OP_FULLNESS = 8'h10;

  localparam logic [7:0] FLAG_STRICT = 8'h01;
  localparam logic [7:0] FLAG_DISTURB = 8'h02;
  localparam logic [7:0] FLAG_FAST_RELEASE = 8'h04;
  localparam logic [7:0] FLAG_ALIGN = 8'h08;
  localparam logic [7:0] FLAG_EDGE_RELEASE = 8'h10;
  localparam logic [7:0] FLAG_CALIBRATE = 8'h20;
  localparam logic [7:0] FLAG_AFTER_CUE = 8'h40;
  localparam logic [7:0] FLAG_FRAME_END = 8'h80;

  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_DELAY = 8'h07;
  localparam logic [7:0] ADDRESS_OUT_GAP = 8'h0F;
  localparam logic [7:0] ADDRESS_OUT_PACKETS = 8'h12;
  localparam logic [7:0] ADDRESS_NULL_PACKETS = 8'h13;
  localparam logic [7:0] ADDRESS_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_PACER_FULLNESS = 8'h1A;

  // Pins
  logic [7:0] ts_net_data;
  logic       ts_net_valid;
  logic       ts_net_start;
  logic [7:0] ts_ins_data;
  logic       ts_ins_valid;
  logic       ts_ins_start;
  logic [7:0] ts_out_data;
  logic       ts_out_valid;
  logic       ts_out_start;
  logic       core_clk;
  logic       ts_clk;
  logic       test_mode;
  logic       scan_en;
  logic       mbist_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       cue_irq;
  logic       rst_n;

  elbert_tss dut (
    .ts_net_data  (ts_net_data),
    .ts_net_valid (ts_net_valid),
    .ts_net_start (ts_net_start),
    .ts_ins_data  (ts_ins_data),
    .ts_ins_valid (ts_ins_valid),
    .ts_ins_start (ts_ins_start),
    .ts_out_data  (ts_out_data),
    .ts_out_valid (ts_out_valid),
    .ts_out_start (ts_out_start),
    .core_clk     (core_clk),
    .ts_clk       (ts_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .cue_irq      (cue_irq),
    .rst_n        (rst_n)
  );

  // Case data
  string case_names [$];
  int case_number;
  string case_name;
  string case_directory;
  logic [7:0]   net_bytes [MAX_BYTES];
  logic [7:0]   ins_bytes [MAX_BYTES];
  logic [63:0]  net_segments [MAX_SEGMENTS];
  logic [63:0]  ins_segments [MAX_SEGMENTS];
  logic [159:0] ops [MAX_OPS];
  logic [7:0]   expect_bytes [MAX_EXPECTED * PACKET_BYTES];
  logic [31:0]  expect_flags [MAX_EXPECTED];
  logic [95:0]  expect_times [MAX_EXPECTED];
  logic [63:0]  expect_pids [MAX_PIDS];
  logic [31:0]  config_words [16];

  int op_count;
  int expect_count;
  int pid_count;
  int segment_count [2];
  longint watchdog_ticks;
  bit vbv_enabled;
  int vbv_pid;
  int vbv_size;
  bit rate_figure;
  bit tags_enabled;
  int tag_changes_allowed;
  bit lossless;

  // Clocks
  // Both clocks step from one quarter-period loop so that ts_clk is exactly four core
  // periods. Arrival and departure ticks then count the same 27 MHz time as the chip's
  // system time, and the model can predict every stamp. The ts_clk edges sit a quarter core
  // period away from core_clk edges.
  real core_period_ns;
  real ts_period_ns;
  real quarter_ns;
  longint core_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 9.259;
    end
    ts_period_ns = 4.0 * core_period_ns;
    quarter_ns = core_period_ns / 4.0;
    core_clk = 1'b0;
    ts_clk = 1'b0;
    forever begin
      for (int step = 0; step < 16; step++) begin
        #(quarter_ns);
        if (step % 2 == 1) begin
          core_clk = ~core_clk;
        end
        if (step % 8 == 2) begin
          ts_clk = ~ts_clk;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // Ticks count ts_clk rising edges; processes that read them run on the falling edge
  longint tick;

  always @(posedge ts_clk) begin
    tick = tick + 1;
    if (tick == 0) begin
      tick_zero_ns = $realtime;
    end
    if (tick == 1) begin
      tick_period_ns = $realtime - tick_zero_ns;
    end
  end

  // Simulation time of the ts_clk edge that starts a tick, taken from the edges so that the
  // rounding of the clock steps to the time precision is included
  real tick_zero_ns;
  real tick_period_ns;

  function automatic real tick_time(input longint target);
    return tick_zero_ns + real'(target) * tick_period_ns;
  endfunction

  // Host writes placed on a core cycle after a stream cue
  // A frame that starts CUE_BASE_CYCLES + n core cycles after the last byte of a cue packet lands its
  // write in a fixed cycle for each n. Register cues against stream cues find the smallest n whose
  // register cue reaches the splice controller after the stream cue (calibration_high): a write from
  // that n lands in the stream cue's acceptance cycle, since a register cue arrives one cycle after its write.
  localparam int CUE_BASE_CYCLES = -236;
  int calibration_low;
  int calibration_high;
  int calibration_try;

  function automatic real cue_frame_start(input longint last_byte, input int cycles);
    return tick_time(last_byte) + real'(CUE_BASE_CYCLES + cycles) * tick_period_ns / 4.0;
  endfunction

  // Failure reporting
  bit failed;
  bit finished;
  bit verbose;
  int pcr_tolerance_ticks;
  int lead_tolerance_ticks;

  task automatic fail(input string message);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (tick %0d, %0t)", case_name, message, tick, $time);
      $finish;
    end
  endtask

  // Two-period outputs
  // cue_irq, and BIST done and fail on scan_out[1:0] outside shift, are timed to their pads over two core
  // periods (a multicycle path in the constraints), so each of their levels must last two core cycles or more.
  // The chip reset clears them at once, so the count starts again after it.
  logic [2:0] held_value;
  int held_cycles[3] = '{2, 2, 2};

  always @(posedge core_clk) begin
    automatic logic [2:0] value = {cue_irq, scan_out[1:0]};
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (rst_n !== 1'b1 || scan_en || $isunknown(value[bit_index]) || $isunknown(held_value[bit_index])) begin
        held_cycles[bit_index] = 2;
      end else if (value[bit_index] !== held_value[bit_index]) begin
        if (held_cycles[bit_index] < 2) begin
          fail($sformatf("%s held a level for %0d core cycle", bit_index == 2 ? "cue_irq" :
            $sformatf("scan_out[%0d]", bit_index), held_cycles[bit_index]));
        end
        held_cycles[bit_index] = 1;
      end else if (held_cycles[bit_index] < 2) begin
        held_cycles[bit_index]++;
      end
      held_value[bit_index] = value[bit_index];
    end
  end

  // Bench state used by several processes
  int expect_pointer [MAX_PIDS];
  bit cc_valid [MAX_PIDS];
  logic [3:0] cc_last [MAX_PIDS];
  bit null_cc_valid;
  int table_pid [CC_TABLE_PIDS];
  int table_used;
  int table_next;
  logic [3:0] null_cc_last;
  bit clock_valid [MAX_PIDS];
  longint clock_offset [MAX_PIDS];
  bit departure_valid [MAX_PIDS];
  longint departure_reference [MAX_PIDS];
  longint departure_worst;
  bit digest_valid [MAX_PIDS];
  longint digest_last [MAX_PIDS];
  logic [7:0] tag_last [MAX_PIDS];
  int tag_changes [MAX_PIDS];
  bit pcr_valid;
  longint pcr_lead;
  longint pcr_reference_tick;
  int delay;
  longint pcr_worst;
  int skipped_optional;
  int matched_packets;
  longint seen_packets;
  longint seen_nulls;
  int cut_packets;
  logic [7:0] packet [PACKET_BYTES];
  int packet_length;
  longint packet_tick;
  bit in_packet;
  bit gap_valid;
  int gap_count;
  longint disturb_until;
  bit output_enabled;
  longint output_disabled_at;
  int out_gap;
  int gap_before;
  longint gap_changed_at;
  bit mbist_level;
  longint mbist_low_since;
  longint window_start;
  longint window_end;
  longint driven_bytes [2];
  longint window_bytes [2][2];

  function automatic bit disturbed();
    return tick < disturb_until;
  endfunction

  function automatic void disturb(input longint until_tick);
    if (until_tick > disturb_until) begin
      disturb_until = until_tick;
    end
    gap_valid = 1'b0;
  endfunction

  // the continuity table restarts with the output path: each PID's first packet with a payload leaves with 0
  function automatic void restart_continuity();
    for (int index = 0; index < MAX_PIDS; index++) begin
      cc_valid[index] = 1'b0;
    end
    null_cc_valid = 1'b0;
    table_used = 0;
    table_next = 0;
  endfunction

  // Continuity table of the output. Free entries are taken in order, and once all are in use each new
  // PID replaces the entry after the one replaced last, from entry 0 on. A PID that comes back after
  // losing its entry starts again at 0.
  function automatic void table_lookup(input int pid);
    int victim;
    for (int entry = 0; entry < table_used; entry++) begin
      if (table_pid[entry] == pid) begin
        return;
      end
    end
    if (table_used < CC_TABLE_PIDS) begin
      table_pid[table_used] = pid;
      table_used++;
    end else begin
      victim = table_pid[table_next];
      table_pid[table_next] = pid;
      table_next = (table_next + 1) % CC_TABLE_PIDS;
      if (victim == 13'h1FFF) begin
        null_cc_valid = 1'b0;
      end else if (pid_index(victim) >= 0) begin
        cc_valid[pid_index(victim)] = 1'b0;
      end
    end
  endfunction

  // Input drivers
  int segment_index [2];
  int segment_offset [2];
  int byte_pointer [2];

  function automatic logic [63:0] segment_word(input int number, input int index);
    return number == 0 ? net_segments[index] : ins_segments[index];
  endfunction

  function automatic logic [7:0] input_byte(input int number, input int index);
    return number == 0 ? net_bytes[index] : ins_bytes[index];
  endfunction

  task automatic drive_input(input int number, output logic [7:0] data, output logic valid, output logic start);
    logic [63:0] word;
    longint segment_tick;
    int length;
    longint next_tick;
    next_tick = tick + 1;
    data = 8'(next_tick * 37 + number * 101);
    valid = 1'b0;
    start = 1'b0;
    if (segment_index[number] >= segment_count[number]) begin
      return;
    end
    word = segment_word(number, segment_index[number]);
    segment_tick = longint'(word[63:32]);
    length = int'(word[31:16]);
    if (segment_tick + segment_offset[number] < next_tick) begin
      fail($sformatf("input %0d segment %0d is scheduled at tick %0d, which has passed",
                     number, segment_index[number], segment_tick + segment_offset[number]));
      return;
    end
    if (segment_tick + segment_offset[number] != next_tick) begin
      return;
    end
    data = input_byte(number, byte_pointer[number]);
    valid = 1'b1;
    start = word[0] && segment_offset[number] == 0;
    byte_pointer[number]++;
    segment_offset[number]++;
    driven_bytes[number]++;
    if (segment_offset[number] == length) begin
      segment_offset[number] = 0;
      segment_index[number]++;
    end
  endtask

  always @(negedge ts_clk) begin
    if (!finished) begin
      drive_input(0, ts_net_data, ts_net_valid, ts_net_start);
      drive_input(1, ts_ins_data, ts_ins_valid, ts_ins_start);
    end
  end

  // Expected output, per output PID

  function automatic int expected_pid(input int index);
    return int'(expect_pids[index][47:32]);
  endfunction

  function automatic int expected_first(input int index);
    return int'(expect_pids[index][31:16]);
  endfunction

  function automatic int expected_total(input int index);
    return int'(expect_pids[index][15:0]);
  endfunction

  function automatic int pid_index(input int pid);
    for (int index = 0; index < pid_count; index++) begin
      if (expected_pid(index) == pid) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic longint signed_modulo(input longint value, input longint modulus);
    longint result;
    result = value % modulus;
    if (result < 0) begin
      result += modulus;
    end
    if (result >= modulus / 2) begin
      result -= modulus;
    end
    return result;
  endfunction

  // Output monitor

  function automatic longint read_pcr(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                                      input logic [7:0] byte3, input logic [7:0] byte4, input logic [7:0] byte5);
    longint base;
    base = {byte0, byte1, byte2, byte3, byte4[7]};
    return base * 300 + longint'({byte4[0], byte5});
  endfunction

  function automatic int first_mismatch(input int expected);
    int base;
    int control;
    int pcr_first;
    int pcr_last;
    base = expected * PACKET_BYTES;
    control = int'(expect_bytes[base + 3][5:4]);
    pcr_first = PACKET_BYTES;
    pcr_last = -1;
    if (control[1] && expect_bytes[base + 4] >= 8'd7 && expect_bytes[base + 5][4]) begin
      pcr_first = 6;
      pcr_last = 11;
    end
    for (int position = 0; position < PACKET_BYTES; position++) begin
      if (position == 3) begin
        if (packet[3][7:4] !== expect_bytes[base + 3][7:4]) begin
          return 3;
        end
      end else if (position < pcr_first || position > pcr_last) begin
        if (packet[position] !== expect_bytes[base + position]) begin
          return position;
        end
      end
    end
    return -1;
  endfunction

  function automatic string stream_name(input logic [7:0] tag);
    return tag == TAG_NET ? "network" : "insertion";
  endfunction

  // Content of a packet less its continuity counter and PCR, which the chip rewrites
  function automatic longint packet_digest();
    longint digest;
    bit has_pcr;
    has_pcr = packet[3][5] && packet[4] >= 8'd7 && packet[5][4];
    digest = 64'hCBF29CE484222325;
    for (int position = 1; position < PACKET_BYTES; position++) begin
      if (!(has_pcr && position >= 6 && position <= 11)) begin
        digest = (digest ^ longint'(position == 3 ? {packet[3][7:4], 4'd0} : packet[position])) * 64'h100000001B3;
      end
    end
    return digest;
  endfunction

  task automatic check_packet();
    int pid;
    int index;
    int expected;
    int mismatch;
    int first_mismatch_position;
    int first_expected;
    bit has_payload;
    longint digest;
    pid = {packet[1][4:0], packet[2]};
    seen_packets++;
    if (pid == 13'h1FFF) begin
      seen_nulls++;
      if (packet[1] !== 8'h1F || packet[3][5:4] !== 2'b01) begin
        fail($sformatf("null packet header %h %h %h", packet[1], packet[2], packet[3]));
      end
      for (int position = 4; position < PACKET_BYTES; position++) begin
        if (packet[position] !== 8'hFF) begin
          fail($sformatf("null packet byte %0d is %h", position, packet[position]));
          return;
        end
      end
      table_lookup(pid);
      if (packet[3][3:0] != (null_cc_valid ? null_cc_last + 4'd1 : 4'd0)) begin
        fail($sformatf("null packet continuity counter %0d after %0d", packet[3][3:0], null_cc_last));
      end
      null_cc_valid = 1'b1;
      null_cc_last = packet[3][3:0];
      return;
    end
    index = pid_index(pid);
    if (verbose) begin
      $display("bench: tick %0d PID 0x%h left, continuity %0d", packet_tick, pid, packet[3][3:0]);
    end
    if (index < 0) begin
      fail($sformatf("packet on PID 0x%h, which the model never sends", pid));
      return;
    end

    // The packets of the two inputs on one PID change over once at each splice, never back and forth
    if (tags_enabled && packet[3][4]) begin
      if (packet[187] !== TAG_NET && packet[187] !== TAG_INS) begin
        fail($sformatf("PID 0x%h: packet sent at tick %0d has no stream tag (last byte %h)", pid, packet_tick,
                       packet[187]));
        return;
      end
      if (tag_last[index] != 8'd0 && packet[187] != tag_last[index]) begin
        tag_changes[index]++;
        if (tag_changes[index] > tag_changes_allowed) begin
          fail($sformatf("PID 0x%h: %s packet sent at tick %0d after %s packets, change of input %0d where the case has %0d splices",
                         pid, stream_name(packet[187]), packet_tick, stream_name(tag_last[index]), tag_changes[index],
                         tag_changes_allowed));
          return;
        end
      end
      tag_last[index] = packet[187];
    end

    // A copy of the packet before on the PID must not leave as new data under the next counter value
    has_payload = packet[3][4];
    digest = packet_digest();
    if (has_payload && digest_valid[index] && digest == digest_last[index] && cc_valid[index]
        && packet[3][3:0] != cc_last[index]) begin
      fail($sformatf("PID 0x%h: packet sent at tick %0d repeats the one before it with continuity counter %0d after %0d",
                     pid, packet_tick, packet[3][3:0], cc_last[index]));
      return;
    end
    if (has_payload) begin
      digest_valid[index] = 1'b1;
      digest_last[index] = digest;
    end

    // Sequence against the model, skipping packets that a reset may have lost
    first_mismatch_position = -1;
    first_expected = expect_pointer[index];
    forever begin
      if (expect_pointer[index] >= expected_total(index)) begin
        fail($sformatf("PID 0x%h: packet %0d is more than the model's %0d", pid,
                       expect_pointer[index] + 1, expected_total(index)));
        return;
      end
      expected = expected_first(index) + expect_pointer[index];
      mismatch = first_mismatch(expected);
      if (mismatch < 0) begin
        break;
      end
      if (first_mismatch_position < 0) begin
        first_mismatch_position = mismatch;
      end
      if (!expect_flags[expected][0]) begin
        // a later packet of the PID that matches means the ones before it were lost
        for (int later = expect_pointer[index] + 1; later < expected_total(index); later++) begin
          if (first_mismatch(expected_first(index) + later) < 0) begin
            fail($sformatf("PID 0x%h packet %0d (from %s input, due at tick %0d) never left; packet %0d came instead",
                           pid, expect_pointer[index], expect_flags[expected][1] ? "ins" : "net",
                           expect_times[expected][63:32], later));
            return;
          end
        end
        expected = expected_first(index) + first_expected;
        fail($sformatf("PID 0x%h packet %0d (from %s input): byte %0d is %h, expected %h", pid,
                       first_expected, expect_flags[expected][1] ? "ins" : "net", first_mismatch_position,
                       packet[first_mismatch_position],
                       expect_bytes[expected * PACKET_BYTES + first_mismatch_position]));
        return;
      end
      if (verbose) begin
        $display("bench: PID 0x%h optional packet %0d not sent", pid, expect_pointer[index]);
      end
      expect_pointer[index]++;
      skipped_optional++;
    end
    expect_pointer[index]++;
    matched_packets++;

    // Departure: never before the packet is due, and not long after the model sends it
    if (packet_tick < longint'(expect_times[expected][63:32])) begin
      fail($sformatf("PID 0x%h packet %0d left at tick %0d, before it was due at tick %0d", pid,
                     expect_pointer[index] - 1, packet_tick, expect_times[expected][63:32]));
    end
    if (packet_tick > longint'(expect_times[expected][31:0])) begin
      fail($sformatf("PID 0x%h packet %0d left at tick %0d, later than tick %0d", pid, expect_pointer[index] - 1,
                     packet_tick, expect_times[expected][31:0]));
    end

    // Continuity counter, regenerated per output PID
    table_lookup(pid);
    if (cc_valid[index]) begin
      if (has_payload && packet[3][3:0] != cc_last[index] + 4'd1) begin
        fail($sformatf("PID 0x%h: continuity counter %0d after %0d", pid, packet[3][3:0], cc_last[index]));
      end
      if (!has_payload && packet[3][3:0] != cc_last[index]) begin
        fail($sformatf("PID 0x%h: continuity counter %0d after %0d on a packet without payload", pid,
                       packet[3][3:0], cc_last[index]));
      end
    end else if (has_payload && packet[3][3:0] != 4'd0) begin
      fail($sformatf("PID 0x%h: first continuity counter after a restart is %0d, not 0", pid, packet[3][3:0]));
    end
    if (cc_valid[index] || has_payload) begin
      cc_valid[index] = 1'b1;
      cc_last[index] = packet[3][3:0];
    end

    // PCR against the departure time of the sync byte
    // The expected packet holds the output program's clock at the arrival tick, so the PCR less that
    // reference less the time spent inside is one constant for every PID, program and input of the run.
    if (packet[3][5] && packet[4] >= 8'd7 && packet[5][4] && !expect_flags[expected][2]) begin
      longint pcr;
      longint reference;
      longint error;
      longint expected_lead;
      pcr = read_pcr(packet[6], packet[7], packet[8], packet[9], packet[10], packet[11]);

      // Departure of byte 10 against the PID's first PCR, taken again at a flagged discontinuity. DELAY
      // moves every PCR by design.
      error = signed_modulo(pcr - (packet_tick + 10) + 300 * longint'(delay), PCR_MODULUS);
      if (!departure_valid[index] || packet[5][7]) begin
        departure_valid[index] = 1'b1;
        departure_reference[index] = error;
      end
      error = signed_modulo(error - departure_reference[index], PCR_MODULUS);
      if (error < 0) begin
        error = -error;
      end
      if (error > departure_worst) begin
        departure_worst = error;
      end
      if (error > pcr_tolerance_ticks) begin
        fail($sformatf("PID 0x%h: PCR of the packet sent at tick %0d is %0d ticks off the departure of its byte 10, against the first PCR on the PID (%0d allowed)",
                       pid, packet_tick, error, pcr_tolerance_ticks));
      end
      clock_valid[index] = 1'b1;
      clock_offset[index] = signed_modulo(pcr - packet_tick, PCR_MODULUS);
      reference = read_pcr(expect_bytes[expected * PACKET_BYTES + 6], expect_bytes[expected * PACKET_BYTES + 7],
                           expect_bytes[expected * PACKET_BYTES + 8], expect_bytes[expected * PACKET_BYTES + 9],
                           expect_bytes[expected * PACKET_BYTES + 10], expect_bytes[expected * PACKET_BYTES + 11]);
      error = signed_modulo(pcr - reference - (packet_tick - longint'(expect_times[expected][95:64])), PCR_MODULUS);
      if (verbose) begin
        $display("bench: tick %0d PID 0x%h PCR lead over the input clock %0d ticks", packet_tick, pid, error);
      end
      if (!pcr_valid) begin
        pcr_valid = 1'b1;
        pcr_lead = error;
        pcr_reference_tick = packet_tick;
        // the specification puts the PCR bytes about 75 ticks after the grant, a lead of 825 ticks.
        // The OUT_GAP idle cycles before the packet are in the PCR as well as in the departure.
        expected_lead = 825 - 300 * longint'(delay);
        if (error + 6 > expected_lead + lead_tolerance_ticks || error + 6 < expected_lead - lead_tolerance_ticks) begin
          fail($sformatf("PID 0x%h: PCR of the packet sent at tick %0d differs from the input clock by %0d ticks at its PCR bytes, expected %0d within %0d",
                         pid, packet_tick, error + 6, expected_lead, lead_tolerance_ticks));
        end
      end
      error = error - pcr_lead;
      if (error < 0) begin
        error = -error;
      end
      if (error > pcr_worst) begin
        pcr_worst = error;
      end
      if (error > pcr_tolerance_ticks) begin
        fail($sformatf("PID 0x%h: PCR of the packet sent at tick %0d is %0d ticks off the departure time, against the first PCR of the run sent at tick %0d (%0d allowed)",
                       pid, packet_tick, error, pcr_reference_tick, pcr_tolerance_ticks));
      end
    end

    if (vbv_enabled && pid == vbv_pid) begin
      decoder_arrival(index);
    end
  endtask

  // Decoder buffer of the spliced video, measured from the output stream
  longint unit_removal [MAX_UNITS];
  int unit_packets [MAX_UNITS];
  int unit_head;
  int unit_tail;
  bit unit_open;
  int decoder_level;
  int decoder_worst;
  int late_packets;

  function automatic longint read_timestamp(input int offset);
    return {packet[offset][3:1], packet[offset + 1], packet[offset + 2][7:1], packet[offset + 3],
            packet[offset + 4][7:1]};
  endfunction

  task automatic decoder_arrival(input int index);
    int payload;
    int flags;
    longint decode;
    payload = packet[3][5] ? 5 + int'(packet[4]) : 4;
    if (packet[1][6] && packet[3][4] && payload + 19 <= PACKET_BYTES && packet[payload] == 8'h00
        && packet[payload + 1] == 8'h00 && packet[payload + 2] == 8'h01 && packet[payload + 7][7]) begin
      flags = int'(packet[payload + 7][7:6]);
      decode = read_timestamp(payload + (flags == 3 ? 14 : 9));
      if (!clock_valid[index]) begin
        unit_open = 1'b0;
        return;
      end
      if (unit_tail - unit_head >= MAX_UNITS) begin
        fail("decoder model queue overflow");
        return;
      end
      unit_removal[unit_tail % MAX_UNITS] = packet_tick
          + signed_modulo(decode * 300 - packet_tick - clock_offset[index], PCR_MODULUS);
      unit_packets[unit_tail % MAX_UNITS] = 1;
      unit_tail++;
      unit_open = 1'b1;
      decoder_level++;
    end else if (unit_open && unit_tail > unit_head) begin
      unit_packets[(unit_tail - 1) % MAX_UNITS]++;
      decoder_level++;
    end else if (unit_open) begin
      late_packets++;
      fail($sformatf("video packet on PID 0x%h arrives after its access unit was decoded", vbv_pid));
    end
    if (decoder_level > decoder_worst) begin
      decoder_worst = decoder_level;
    end
    if (decoder_level > vbv_size) begin
      fail($sformatf("decoder buffer holds %0d packets, VBV_SIZE is %0d", decoder_level, vbv_size));
    end
  endtask

  // packets of the units that the decoder took out in the last window ticks
  function automatic int recently_removed(input longint window);
    int packets;
    packets = 0;
    for (int unit = unit_head - 1; unit >= 0 && unit >= unit_tail - MAX_UNITS; unit--) begin
      if (unit_removal[unit % MAX_UNITS] <= tick - window) begin
        break;
      end
      packets += unit_packets[unit % MAX_UNITS];
    end
    return packets;
  endfunction

  task automatic decoder_removals();
    while (unit_tail > unit_head && unit_removal[unit_head % MAX_UNITS] <= tick) begin
      decoder_level -= unit_packets[unit_head % MAX_UNITS];
      unit_head++;
      if (unit_head == unit_tail) begin
        unit_open = 1'b0;
      end
    end
  endtask

  always @(negedge ts_clk) begin
    if (!finished && !failed) begin
      decoder_removals();
      monitor_output();
      check_static_pins();
    end
  end

  task automatic monitor_output();
    if (rst_n !== 1'b1 || tick < 40) begin
      in_packet = 1'b0;
      return;
    end
    if ($isunknown({ts_out_valid, ts_out_start})) begin
      fail("ts_out_valid or ts_out_start is unknown");
      return;
    end
    if (!ts_out_valid) begin
      if (in_packet && !disturbed()) begin
        fail($sformatf("ts_out_valid low after byte %0d of a packet", packet_length));
      end
      gap_count++;
      return;
    end
    if (!output_enabled && !in_packet && tick > output_disabled_at + 400) begin
      fail("output byte while CTRL.out_enable is clear");
      return;
    end
    if ($isunknown(ts_out_data)) begin
      fail("ts_out_data is unknown while valid");
      return;
    end
    if (ts_out_start) begin
      if (in_packet) begin
        if (!disturbed()) begin
          fail($sformatf("output packet cut after %0d bytes", packet_length));
          return;
        end
        cut_packets++;
      end
      if (ts_out_data != 8'h47) begin
        fail($sformatf("output packet starts with %h", ts_out_data));
        return;
      end
      // a packet granted before an OUT_GAP write still has the old gap ahead of it
      if (gap_valid && !disturbed() && gap_count != out_gap
          && !(gap_count == gap_before && tick < gap_changed_at + 2 * (PACKET_BYTES + 256))) begin
        fail($sformatf("%0d idle cycles between output packets, OUT_GAP is %0d", gap_count, out_gap));
        return;
      end
      in_packet = 1'b1;
      packet_length = 1;
      packet[0] = ts_out_data;
      packet_tick = tick;
      return;
    end
    if (!in_packet) begin
      if (!disturbed()) begin
        fail("output byte outside a packet without ts_out_start");
      end
      return;
    end
    packet[packet_length] = ts_out_data;
    packet_length++;
    if (packet_length == 3 && align_pid >= 0 && {packet[1][4:0], packet[2]} == 13'(align_pid)
        && packet_tick >= align_from) begin
      align_tick = packet_tick;
    end
    if (packet_length == PACKET_BYTES) begin
      in_packet = 1'b0;
      gap_valid = 1'b1;
      gap_count = 0;
      check_packet();
    end
  endtask

  task automatic check_static_pins();
    if (rst_n !== 1'b1 || tick < 40) begin
      return;
    end
    if (scan_out[3:2] !== 2'b00) begin
      fail($sformatf("scan_out[3:2] is %b in functional mode", scan_out[3:2]));
    end
    if (!mbist_level && tick > mbist_low_since + 64 && scan_out[1:0] !== 2'b00) begin
      fail($sformatf("scan_out[1:0] is %b with mbist_en low", scan_out[1:0]));
    end
    if ($isunknown(cue_irq)) begin
      fail("cue_irq is unknown");
    end
  endtask

  // SPI host, mode 0
  task automatic spi_frame(input bit write, input logic [7:0] address, input logic [31:0] data,
                           input int bits, input int release_mode, output logic [31:0] value,
                           input int reset_bits = 0);
    logic [55:0] frame;
    frame = {write, 7'd0, address, 8'd0, data};
    value = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];
    // frames longer than 56 bits clock ones after the last data bit
    for (int position = 55; position >= 56 - bits; position--) begin
      if (position == 55) begin
        #(SPI_HALF_NS);
      end else begin
        #2.0;
        spi_mosi = position >= 0 ? frame[position] : 1'b1;
        #(SPI_HALF_NS - 2.0);
      end
      // the chip launched this bit on the previous rising edge
      if (position < 0) begin
      end else if (position <= 31) begin
        value[position] = spi_miso;
      end else if (position <= 39 && spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b in turnaround bit %0d", spi_miso, position));
      end
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      // rst_n pulse of reset_bits bit periods from bit 40 on
      if (reset_bits > 0 && position == 40) begin
        rst_n = 1'b0;
      end
      if (reset_bits > 0 && position == 40 - reset_bits) begin
        rst_n = 1'b1;
      end
    end
    // release 0: half a period after the last falling edge, 1: 0.5 ns after it, 2: at the edge itself.
    // spi_mosi keeps its 2 ns hold after the edge in every mode.
    if (release_mode == 0) begin
      #(SPI_HALF_NS);
    end else if (release_mode == 1) begin
      #0.5;
    end
    spi_cs_n = 1'b1;
    #2.0;
    spi_mosi = 1'b0;
    #38.0;
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
    spi_frame(1'b0, address, 32'd0, 56, 0, value);
    if ($isunknown(value)) begin
      fail($sformatf("register 0x%h reads %h", address, value));
    end
  endtask

  // Operations
  function automatic bit all_delivered();
    for (int index = 0; index < pid_count; index++) begin
      for (int position = expect_pointer[index]; position < expected_total(index); position++) begin
        if (!expect_flags[expected_first(index) + position][0]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic report_missing();
    for (int index = 0; index < pid_count; index++) begin
      int missing;
      missing = 0;
      for (int position = expect_pointer[index]; position < expected_total(index); position++) begin
        if (!expect_flags[expected_first(index) + position][0]) begin
          missing++;
        end
      end
      if (missing > 0) begin
        $display("bench: PID 0x%h received %0d of %0d packets, %0d missing", expected_pid(index),
                 expect_pointer[index], expected_total(index), missing);
      end
    end
  endtask

  task automatic wait_for_tick(input longint target);
    while (tick < target - 1) begin
      @(negedge ts_clk);
    end
    if (tick == target - 1) begin
      #(ts_period_ns / 2.0 + ts_period_ns / 32.0);
    end
  endtask

  // Aligned operations start a set time after an output packet of one PID leaves
  int align_pid;
  longint align_from;
  longint align_tick;

  task automatic align_to_departure(input string label, input int pid, input longint from_tick, input longint offset,
                                    input logic [7:0] phase);
    align_pid = pid;
    align_from = from_tick;
    align_tick = -1;
    while (align_tick < 0) begin
      if (tick > from_tick + 4 * DISTURB_TICKS) begin
        fail($sformatf("%s: no packet on PID 0x%h left after tick %0d", label, pid, from_tick));
        return;
      end
      @(negedge ts_clk);
    end
    align_pid = -1;
    if (tick > align_tick + offset - 1) begin
      fail($sformatf("%s: packet on PID 0x%h left at tick %0d, too late to start %0d ticks after it", label, pid,
                     align_tick, offset));
      return;
    end
    wait_for_tick(align_tick + offset);
    #(ts_period_ns * real'(phase) / 16.0);
    if (verbose) begin
      $display("bench: %s starts %0d ticks after PID 0x%h left at tick %0d", label, offset, pid, align_tick);
    end
  endtask

  task automatic run_op(input int number);
    logic [159:0] word;
    longint scheduled;
    logic [7:0] code;
    logic [7:0] address;
    logic [7:0] flags;
    logic [7:0] phase;
    int param;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] second;
    string label;
    word = ops[number];
    scheduled = longint'(word[159:128]);
    code = word[127:120];
    address = word[119:112];
    flags = word[111:104];
    phase = word[103:96];
    param = int'(word[95:64]);
    data = word[63:32];
    mask = word[31:0];
    label = $sformatf("op %0d (ops.hex line %0d)", number, number + 2);

    wait_for_tick(scheduled);
    if ((flags & FLAG_STRICT) != 0 && tick > scheduled + 1) begin
      fail($sformatf("%s started at tick %0d, scheduled for %0d", label, tick, scheduled));
    end
    if ((flags & (FLAG_ALIGN | FLAG_CALIBRATE | FLAG_AFTER_CUE | FLAG_FRAME_END)) == 0) begin
      #(ts_period_ns * real'(phase) / 16.0);
    end
    if ((flags & FLAG_DISTURB) != 0) begin
      disturb(tick + DISTURB_TICKS);
    end

    case (code)
      OP_WRITE: begin
        if (address == ADDRESS_CTRL && (data[4] || data[5])) begin
          disturb(tick + DISTURB_TICKS);
        end
        if (address == ADDRESS_CTRL && !output_enabled && data[0]) begin
          gap_valid = 1'b0;
          output_enabled = 1'b1;
        end
        if ((flags & FLAG_ALIGN) != 0) begin
          align_to_departure(label, int'(mask[31:16]), scheduled, longint'(mask[15:0]), phase);
        end
        if ((flags & (FLAG_CALIBRATE | FLAG_AFTER_CUE)) != 0) begin
          real start_ns;
          if ((flags & FLAG_CALIBRATE) != 0) begin
            calibration_try = (calibration_low + calibration_high) >>> 1;
            start_ns = cue_frame_start(longint'(mask), calibration_try);
          end else begin
            if (calibration_high - calibration_low != 1) begin
              fail($sformatf("%s: the cue calibration ended between %0d and %0d cycles", label,
                             calibration_low, calibration_high));
            end
            start_ns = cue_frame_start(longint'(mask), calibration_high + int'(phase));
          end
          if (start_ns < $realtime) begin
            fail($sformatf("%s: the frame should have started at %0.3f ns", label, start_ns));
          end
          #(start_ns - $realtime);
        end
        // frame ending a signed number of core cycles (phase) after the tick (mask) samples an input byte
        if ((flags & FLAG_FRAME_END) != 0) begin
          real start_ns;
          start_ns = tick_time(longint'(mask)) + real'(int'(signed'(phase))) * tick_period_ns / 4.0 - SPI_FRAME_NS;
          if (start_ns < $realtime) begin
            fail($sformatf("%s: the frame should have started at %0.3f ns", label, start_ns));
          end
          #(start_ns - $realtime);
        end
        spi_frame(1'b1, address, data, param == 0 ? 56 : param,
                  (flags & FLAG_EDGE_RELEASE) != 0 ? 2 : (flags & FLAG_FAST_RELEASE) != 0 ? 1 : 0, value);
        if (address == ADDRESS_CTRL && (data[4] || data[5])) begin
          restart_continuity();
        end
        if (address == ADDRESS_DELAY && int'(param) == 0) begin
          delay = int'(data[15:0]);
        end
        if (address == ADDRESS_OUT_GAP) begin
          gap_before = out_gap;
          gap_changed_at = tick;
          out_gap = int'(data[7:0]);
        end
        // a packet granted before the disable still follows the one ahead of it after OUT_GAP cycles
        if (address == ADDRESS_CTRL && output_enabled && !data[0]) begin
          output_enabled = 1'b0;
          output_disabled_at = tick;
        end
      end
      OP_READ: begin
        spi_read(address, value);
        if (verbose) begin
          $display("bench: tick %0d %s: register 0x%h reads %h", tick, label, address, value);
        end
        // checked whatever the model expects
        if (lossless && address == ADDRESS_DROPS && value !== '0) begin
          fail($sformatf("%s: DROPS reads %h in a case that allows no loss", label, value));
        end
        if ((value & mask) !== data) begin
          fail($sformatf("%s: register 0x%h reads %h, expected %h under mask %h", label, address, value,
                         data, mask));
        end
      end
      OP_READ_RANGE: begin
        spi_read(address, value);
        if (verbose) begin
          $display("bench: tick %0d %s: register 0x%h reads %0d", tick, label, address, value);
        end
        if (address == ADDRESS_PACER_FULLNESS) begin
          if (int'(signed'(value[12:0])) < int'(data) || int'(signed'(value[12:0])) > int'(mask)) begin
            fail($sformatf("%s: PACER_FULLNESS reads %0d, expected %0d to %0d", label, int'(signed'(value[12:0])),
                           int'(data), int'(mask)));
          end
        end else if (value < data || value > mask) begin
          fail($sformatf("%s: register 0x%h reads %0d, expected %0d to %0d", label, address, value, data,
                         mask));
        end
      end
      OP_POLL: begin
        int attempts;
        attempts = 0;
        forever begin
          spi_read(address, value);
          if ((value & mask) === data) begin
            break;
          end
          attempts++;
          if (attempts >= param) begin
            fail($sformatf("%s: register 0x%h still reads %h after %0d polls, waiting for %h under %h", label,
                           address, value, attempts, data, mask));
            break;
          end
        end
      end
      OP_ABORT: begin
        spi_frame(1'b1, address, data, param, 0, value);
      end
      OP_RESET: begin
        disturb(tick + param + DISTURB_TICKS);
        restart_continuity();
        rst_n = 1'b0;
        output_enabled = 1'b0;
        output_disabled_at = tick;
        out_gap = 0;
        delay = 9;
        seen_packets = 0;
        seen_nulls = 0;
        cut_packets = 0;
        wait_for_tick(tick + param);
        rst_n = 1'b1;
      end
      OP_RESET_IN_FRAME: begin
        disturb(tick + DISTURB_TICKS);
        restart_continuity();
        output_enabled = 1'b0;
        output_disabled_at = tick;
        out_gap = 0;
        delay = 9;
        seen_packets = 0;
        seen_nulls = 0;
        cut_packets = 0;
        spi_frame(1'b1, address, data, 56, 0, value, param);
      end
      OP_MBIST: begin
        mbist_en = data[0];
        mbist_level = data[0];
        if (data[0]) begin
          disturb(tick + 1000000);
          // a packet may still finish in the cycles before the hold reaches the output
          repeat (4) @(negedge ts_clk);
          restart_continuity();
        end else begin
          mbist_low_since = tick;
          disturb_until = tick + DISTURB_TICKS;
        end
      end
      OP_WAIT_PIN: begin
        longint limit;
        limit = tick + param;
        forever begin
          value = address == 8'd0 ? 32'(scan_out) : 32'(cue_irq);
          if ((value & mask) === data) begin
            break;
          end
          if (tick > limit) begin
            fail($sformatf("%s: pin group %0d is %h after %0d ticks, waiting for %h", label, address, value,
                           param, data));
            break;
          end
          @(negedge ts_clk);
        end
      end
      OP_CHECK_PIN: begin
        value = address == 8'd0 ? 32'(scan_out) : 32'(cue_irq);
        if ((value & mask) !== data) begin
          fail($sformatf("%s: pin group %0d is %h, expected %h", label, address, value, data));
        end
      end
      OP_WINDOW: begin
        window_bytes[param][0] = driven_bytes[0];
        window_bytes[param][1] = driven_bytes[1];
        if (param == 0) begin
          window_start = tick;
        end else begin
          window_end = tick;
        end
      end
      OP_DRAIN: begin
        longint limit;
        limit = tick + longint'(data);
        while (!all_delivered()) begin
          if (tick > limit) begin
            report_missing();
            fail($sformatf("%s: output still missing packets after %0d ticks", label, data));
            break;
          end
          @(negedge ts_clk);
        end
      end
      OP_OUT_COUNT: begin
        spi_read(ADDRESS_OUT_PACKETS, value);
        spi_read(ADDRESS_NULL_PACKETS, second);
        if (value - second < data || value - second > mask) begin
          fail($sformatf("%s: OUT_PACKETS %0d less NULL_PACKETS %0d is %0d, expected %0d to %0d", label, value,
                         second, value - second, data, mask));
        end
        if (longint'(value) < seen_packets || longint'(value) > seen_packets + cut_packets + 3) begin
          fail($sformatf("%s: OUT_PACKETS is %0d, %0d packets left the port", label, value, seen_packets));
        end
        if (longint'(second) < seen_nulls || longint'(second) > seen_nulls + cut_packets + 3) begin
          fail($sformatf("%s: NULL_PACKETS is %0d, %0d null packets left the port", label, second, seen_nulls));
        end
      end
      OP_CALIBRATE_READ: begin
        spi_read(address, value);
        if (value === data) begin
          calibration_high = calibration_try;
        end else begin
          calibration_low = calibration_try;
        end
        if (verbose) begin
          $display("bench: %s: %s cue taken from %0d cycles, calibration %0d to %0d", label,
                   value === data ? "stream" : "register", calibration_try, calibration_low, calibration_high);
        end
      end
      // The pacer counts a packet at its grant, some 60 ticks before the decoder buffer, and takes a unit
      // off F when the time base reaches its removal time, which the output clock's lead puts about 840
      // ticks after the decoder's. F may therefore exceed the buffer by data packets and by the units
      // that the decoder took out in the last param ticks, and never falls below it.
      OP_FULLNESS: begin
        int low;
        int high;
        int fullness;
        low = decoder_level;
        high = decoder_level + recently_removed(longint'(param));
        spi_read(ADDRESS_PACER_FULLNESS, value);
        fullness = int'(signed'(value[12:0]));
        if (decoder_level < low) begin
          low = decoder_level;
        end
        if (decoder_level + recently_removed(longint'(param)) > high) begin
          high = decoder_level + recently_removed(longint'(param));
        end
        if (verbose) begin
          $display("bench: tick %0d %s: PACER_FULLNESS %0d, decoder buffer %0d to %0d", tick, label, fullness, low,
                   high);
        end
        if (!vbv_enabled) begin
          fail($sformatf("%s: the case names no PID for the decoder buffer", label));
        end else if (fullness < low || fullness > high + int'(data)) begin
          fail($sformatf("%s: PACER_FULLNESS reads %0d, the decoder buffer of PID 0x%h holds %0d to %0d packets (%0d more allowed)",
                         label, fullness, vbv_pid, low, high, data));
        end
      end
      OP_END: begin
        finish_run();
      end
      default: begin
        fail($sformatf("%s: unknown operation %h", label, code));
      end
    endcase
  endtask

  task automatic finish_run();
    int rate [2];
    if (!all_delivered()) begin
      report_missing();
      fail("the run ended before every expected packet left");
      return;
    end
    $display("bench: %0d packets matched the model on %0d PIDs, %0d optional packets absent, %0d cut",
             matched_packets, pid_count, skipped_optional, cut_packets);
    $display("bench: worst PCR departure error %0d ticks against the model, %0d ticks against byte 10", pcr_worst,
             departure_worst);
    if (vbv_enabled) begin
      $display("bench: decoder buffer of PID 0x%h peaked at %0d packets (VBV_SIZE %0d)", vbv_pid,
               decoder_worst, vbv_size);
    end
    if (rate_figure) begin
      for (int number = 0; number < 2; number++) begin
        rate[number] = int'((window_bytes[1][number] - window_bytes[0][number]) * 100
                            / (window_end - window_start));
      end
      $display("FIGURE input_rate_pct %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
    end
    finished = 1'b1;
    if (case_number + 1 < case_names.size()) begin
      $display("bench: case %s passed", case_name);
      return;
    end
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  always @(negedge ts_clk) begin
    if (watchdog_ticks > 0 && tick > watchdog_ticks) begin
      report_missing();
      fail($sformatf("watchdog: the run passed tick %0d", watchdog_ticks));
    end
  end

  // Bench state and pins as at time zero
  task automatic clear_bench();
    ts_net_data = '0;
    ts_net_valid = 1'b0;
    ts_net_start = 1'b0;
    ts_ins_data = '0;
    ts_ins_valid = 1'b0;
    ts_ins_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_en = 1'b0;
    scan_in = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b0;
    tick = -1;
    failed = 1'b0;
    finished = 1'b0;
    disturb_until = 0;
    output_enabled = 1'b0;
    output_disabled_at = 0;
    out_gap = 0;
    mbist_level = 1'b0;
    mbist_low_since = 0;
    window_start = 0;
    window_end = 1;
    pcr_worst = 0;
    pcr_valid = 1'b0;
    pcr_lead = 0;
    pcr_reference_tick = 0;
    delay = 9;
    skipped_optional = 0;
    matched_packets = 0;
    seen_packets = 0;
    seen_nulls = 0;
    cut_packets = 0;
    packet_length = 0;
    packet_tick = 0;
    in_packet = 1'b0;
    gap_valid = 1'b0;
    gap_count = 0;
    gap_before = 0;
    gap_changed_at = 0;
    departure_worst = 0;
    unit_head = 0;
    unit_tail = 0;
    unit_open = 1'b0;
    decoder_level = 0;
    decoder_worst = 0;
    late_packets = 0;
    calibration_low = -16;
    calibration_high = 16;
    calibration_try = 0;
    for (int number = 0; number < 2; number++) begin
      segment_index[number] = 0;
      segment_offset[number] = 0;
      byte_pointer[number] = 0;
      driven_bytes[number] = 0;
      window_bytes[0][number] = 0;
      window_bytes[1][number] = 0;
    end
    null_cc_valid = 1'b0;
    null_cc_last = '0;
    table_used = 0;
    table_next = 0;
    align_pid = -1;
    align_from = 0;
    align_tick = -1;
    for (int index = 0; index < MAX_PIDS; index++) begin
      expect_pointer[index] = 0;
      cc_valid[index] = 1'b0;
      cc_last[index] = '0;
      clock_valid[index] = 1'b0;
      clock_offset[index] = 0;
      departure_valid[index] = 1'b0;
      departure_reference[index] = 0;
      digest_valid[index] = 1'b0;
      digest_last[index] = 0;
      tag_last[index] = 8'd0;
      tag_changes[index] = 0;
    end
  endtask

  // Case files
  // The simulator has no X, so config.hex is read over all ones and a case that is missing keeps them.
  // The large memories are not cleared, which would cost a fifth of a second per case. The bench reads
  // none of their entries past the counts in config.hex, so a second case overwrites all it uses.
  task automatic load_case();
    case_directory = {"tests/cases/", case_name, "/"};
    for (int index = 0; index < 16; index++) begin
      config_words[index] = '1;
    end
    $readmemh({case_directory, "config.hex"}, config_words);
    if ($isunknown(config_words[0]) || config_words[0] == '1) begin
      fail({"cannot read ", case_directory, "config.hex"});
      return;
    end
    op_count = int'(config_words[0]);
    expect_count = int'(config_words[1]);
    pid_count = int'(config_words[2]);
    segment_count[0] = int'(config_words[3]);
    segment_count[1] = int'(config_words[4]);
    watchdog_ticks = longint'(config_words[5]);
    vbv_enabled = config_words[6][16];
    vbv_pid = int'(config_words[6][12:0]);
    vbv_size = int'(config_words[7]);
    rate_figure = config_words[8][0];
    tags_enabled = config_words[9][0];
    tag_changes_allowed = int'(config_words[10]);
    lossless = config_words[11][0];
    for (int index = 0; index < MAX_OPS; index++) begin
      ops[index] = '0;
    end
    $readmemh({case_directory, "ops.hex"}, ops);
    if (segment_count[0] > 0) begin
      $readmemh({case_directory, "net_segments.hex"}, net_segments);
      $readmemh({case_directory, "net_bytes.hex"}, net_bytes);
    end
    if (segment_count[1] > 0) begin
      $readmemh({case_directory, "ins_segments.hex"}, ins_segments);
      $readmemh({case_directory, "ins_bytes.hex"}, ins_bytes);
    end
    if (expect_count > 0) begin
      $readmemh({case_directory, "expect_packets.hex"}, expect_bytes);
      $readmemh({case_directory, "expect_flags.hex"}, expect_flags);
      $readmemh({case_directory, "expect_times.hex"}, expect_times);
      $readmemh({case_directory, "expect_pids.hex"}, expect_pids);
    end
    $display("bench: case %s, %0d operations, %0d expected packets on %0d PIDs, core period %0.3f ns",
             case_name, op_count, expect_count, pid_count, core_period_ns);
  endtask

  // Main sequence
  // A run takes +test and optionally +next, a list of cases (separated by commas or plus signs) played
  // after the first in the same simulation. Between two cases the chip is reset through rst_n and the tick count starts
  // again, so each case sees the same clock phases and reset as in a run of its own.
  initial begin
    string name;
    int first;
    core_cycles = 0;
    verbose = $test$plusargs("verbose");
    // 500 ns of ISO/IEC 13818-1 is 13.5 ticks of 27 MHz
    if (!$value$plusargs("pcr_tolerance_ticks=%d", pcr_tolerance_ticks)) begin
      pcr_tolerance_ticks = 13;
    end
    if (!$value$plusargs("lead_tolerance_ticks=%d", lead_tolerance_ticks)) begin
      lead_tolerance_ticks = 27;
    end
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    case_names.push_back(name);
    if ($value$plusargs("next=%s", name)) begin
      first = 0;
      for (int position = 0; position <= name.len(); position++) begin
        if (position == name.len() || name[position] == "," || name[position] == "+") begin
          case_names.push_back(name.substr(first, position - 1));
          first = position + 1;
        end
      end
    end

    for (case_number = 0; case_number < case_names.size(); case_number++) begin
      // the negative edge keeps the restart of tick clear of the processes that read it
      if (case_number > 0) begin
        @(negedge ts_clk);
      end
      clear_bench();
      case_name = case_names[case_number];
      load_case();

      // chip reset, released at tick 32
      wait_for_tick(32);
      rst_n = 1'b1;
      for (int number = 0; number < op_count; number++) begin
        run_op(number);
        if (failed) begin
          break;
        end
      end
      if (!failed && !finished) begin
        fail("the operation list has no end");
      end
    end
  end

endmodule
