// Output packet assembler. The bank mux flops (edge 4) take each input's read words; stage 5
// (edge 5) selects the granted input and substitutes the continuity counter, the PCR and, for
// insertion packets, PTS and DTS moved by pts_delta, or generates a null packet. A timestamp
// that straddles two words is written with its low carry assumed zero, and the following word
// carries a correction of the earlier word's lanes 4 to 7 when that carry is set.

module assembler #(
  parameter int CC_ENTRIES = 32
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,

  input  logic [63:0] bank_read_data [2][4],
  input  logic [3:0]  bank_read_valid [2],
  output logic [63:0] head_word [2],

  input  logic        grant_next,
  input  logic        packet_start,
  input  logic        packet_null,
  input  logic        packet_input,
  input  logic [12:0] packet_pid,
  input  logic        packet_payload,
  input  logic        fetch_pending,

  input  logic [32:0] pcr_out_base,
  input  logic [8:0]  pcr_out_ext,
  input  logic [32:0] pts_delta,

  output logic        busy,
  output logic        write,
  output logic [63:0] write_data,
  output logic        write_first,
  output logic        correct,
  output logic [31:0] correct_data,
  output logic        gate_enable
);

  localparam int ENTRY_BITS = $clog2(CC_ENTRIES);
  localparam logic [4:0] FIRST_WORD_CYCLE = 5'd4;
  localparam logic [4:0] LAST_WORD_CYCLE = 5'd27;
  localparam logic [4:0] LAST_CYCLE = 5'd28;

  // PES header window: position[v + 7] is set when lane 0 holds PES byte v (v from -7 to 18).
  localparam int WINDOW = 26;

  function automatic logic [WINDOW-1:0] decode_position(input logic signed [9:0] relative);
    logic [WINDOW-1:0] hits;
    for (int v = 0; v < WINDOW; v++) begin
      hits[v] = relative == 10'(v - 7);
    end
    return hits;
  endfunction

  // Timestamp byte m (0 to 4) of a PES PTS or DTS field, markers and prefix kept
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [7:0] timestamp_byte(input int m, input logic [7:0] original, input logic [32:0] value);
    logic [7:0] result;
    case (m)
      0: result = {original[7:4], value[32:30], original[0]};
      1: result = value[29:22];
      2: result = {value[21:15], original[0]};
      3: result = value[14:7];
      default: result = {value[6:0], original[0]};
    endcase
    return result;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Parallel prefix adder, written out so that an area-driven mapping keeps its depth
  function automatic logic [33:0] prefix_add(input logic [32:0] a, input logic [32:0] b);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    logic [32:0] generate_next;
    logic [32:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 33; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < 33; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return {generate_bits[32], (a ^ b) ^ {generate_bits[31:0], 1'b0}};
  endfunction

  function automatic logic [32:0] timestamp_mask(input logic [4:0] present);
    return {{3{present[0]}}, {8{present[1]}}, {7{present[2]}}, {8{present[3]}}, {7{present[4]}}};
  endfunction

  // Unit clock gate
  logic gated_clk;
  logic clock_enable;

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
      clock_enable <= grant_next || packet_start || busy || fetch_pending;
    end
  end

  // Bank mux flops
  for (genvar i = 0; i < 2; i++) begin : g_bank_mux
    logic [63:0] selected;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 4; b++) begin
        selected = selected | (bank_read_data[i][b] & {64{bank_read_valid[i][b]}});
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_word[i] <= 64'd0;
      end else if (|bank_read_valid[i]) begin
        head_word[i] <= selected;
      end
    end
  end

  // Packet sequence
  logic [4:0] cycle;
  logic [4:0] word;
  logic       compute;
  logic       from_insertion;
  logic       null_words;

  assign compute = busy && cycle >= FIRST_WORD_CYCLE && cycle <= LAST_WORD_CYCLE;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= 5'd0;
    end else if (packet_start) begin
      busy <= 1'b1;
      cycle <= 5'd1;
    end else if (busy) begin
      if (cycle == LAST_CYCLE) begin
        busy <= 1'b0;
      end
      cycle <= cycle + 5'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 5'd0;
    end else if (packet_start) begin
      word <= 5'd0;
    end else if (compute) begin
      word <= word + 5'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      from_insertion <= 1'b0;
      null_words <= 1'b0;
    end else if (packet_start) begin
      from_insertion <= packet_input;
      null_words <= packet_null;
    end
  end

  // Continuity counter table, keyed by output PID
  // An entry is taken on the first packet of a PID and starts at 15, so the first packet with
  // a payload leaves with 0. With every entry taken, a round-robin victim is replaced.
  logic [CC_ENTRIES-1:0] entry_valid;
  logic [12:0]           entry_pid [CC_ENTRIES];
  logic [3:0]            entry_count [CC_ENTRIES];
  logic [ENTRY_BITS-1:0] victim;
  logic [CC_ENTRIES-1:0] entry_match;
  logic [CC_ENTRIES-1:0] entry_free;
  logic [CC_ENTRIES-1:0] entry_write;
  logic                  entry_hit;
  logic                  any_free;
  logic [3:0]            count_old;
  logic [3:0]            count_new;
  logic [3:0]            continuity;

  always_comb begin
    count_old = 4'd0;
    for (int e = 0; e < CC_ENTRIES; e++) begin
      entry_match[e] = entry_valid[e] && entry_pid[e] == packet_pid;
      count_old = count_old | (entry_count[e] & {4{entry_match[e]}});
    end
  end

  // First free entry
  always_comb begin
    entry_free = '0;
    for (int e = CC_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_free = '0;
        entry_free[e] = 1'b1;
      end
    end
  end

  assign entry_hit = |entry_match;
  assign any_free = |entry_free;
  assign count_new = (entry_hit ? count_old : 4'hF) + {3'd0, packet_payload};

  always_comb begin
    for (int e = 0; e < CC_ENTRIES; e++) begin
      if (entry_hit) begin
        entry_write[e] = entry_match[e];
      end else if (any_free) begin
        entry_write[e] = entry_free[e];
      end else begin
        entry_write[e] = victim == ENTRY_BITS'(e);
      end
    end
  end

  for (genvar e = 0; e < CC_ENTRIES; e++) begin : g_entry
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_pid[e] <= 13'd0;
        entry_count[e] <= 4'd0;
      end else if (packet_start && entry_write[e]) begin
        entry_valid[e] <= 1'b1;
        entry_pid[e] <= packet_pid;
        entry_count[e] <= count_new;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (packet_start && !entry_hit && !any_free) begin
      victim <= victim + 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      continuity <= 4'd0;
    end else if (packet_start) begin
      continuity <= count_new;
    end
  end

  // Stage 5 input
  logic [63:0] source;
  logic [7:0]  lane [8];

  assign source = head_word[from_insertion];

  for (genvar j = 0; j < 8; j++) begin : g_lane
    assign lane[j] = source[63 - 8 * j -: 8];
  end

  // Header fields of words 0 and 1
  logic [1:0] adaptation_control;
  logic       unit_start;
  logic       pes_possible;
  logic       pts_fits;
  logic       dts_fits;
  logic       pcr_present;
  logic [7:0] adaptation_length;
  logic signed [9:0] word1_relative;

  assign adaptation_length = lane[0];
  assign pcr_present = adaptation_control[1] && adaptation_length >= 8'd7 && lane[1][4];

  // Relative position of lane 0 of word 1 to the PES start
  assign word1_relative = adaptation_control[1] ? ~{2'b00, adaptation_length} : 10'sd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      adaptation_control <= 2'd0;
      unit_start <= 1'b0;
    end else if (compute && word == 5'd0) begin
      adaptation_control <= lane[7][5:4];
      unit_start <= lane[5][6];
    end
  end

  // Fields are restamped only if they lie wholly inside the packet (PES start at slot byte
  // 178 or lower for PTS, 173 or lower for DTS).
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pes_possible <= 1'b0;
      pts_fits <= 1'b0;
      dts_fits <= 1'b0;
    end else if (packet_start) begin
      pes_possible <= 1'b0;
    end else if (compute && word == 5'd1) begin
      pes_possible <= from_insertion && !null_words && unit_start && adaptation_control[0];
      pts_fits <= word1_relative >= -10'sd170;
      dts_fits <= word1_relative >= -10'sd165;
    end
  end

  // PES header positions
  logic signed [9:0]  relative;
  logic signed [9:0]  relative_now;
  logic [WINDOW-1:0]  position;
  logic [WINDOW-1:0]  position_now;

  assign relative_now = word == 5'd1 ? word1_relative : relative;
  assign position_now = word == 5'd1 ? decode_position(word1_relative) : position;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      relative <= 10'sd0;
      position <= '0;
    end else if (packet_start) begin
      position <= '0;
    end else if (compute && word != 5'd0) begin
      relative <= relative_now + 10'sd8;
      position <= decode_position(relative_now + 10'sd8);
    end
  end

  // PES start code, stream_id and PTS_DTS_flags
  logic [3:0] start_seen;
  logic [3:0] start_now;
  logic [7:0] flags_byte;
  logic [7:0] flags_now;
  logic       flags_seen;
  logic       flags_here;
  logic       header_ok;
  logic       pts_enable;
  logic       dts_enable;

  function automatic logic start_byte_ok(input int c, input logic [7:0] value);
    logic result;
    case (c)
      0, 1: result = value == 8'h00;
      2: result = value == 8'h01;
      default: result = value == 8'hBD || (value[7:6] == 2'b11 && value[5:4] != 2'b11);
    endcase
    return result;
  endfunction

  always_comb begin
    start_now = start_seen;
    flags_now = flags_byte;
    flags_here = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 8; j++) begin
        start_now[c] = start_now[c] | (position_now[c - j + 7] & start_byte_ok(c, lane[j]));
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (position_now[7 - j + 7]) begin
        flags_now = lane[j];
        flags_here = 1'b1;
      end
    end
  end

  assign header_ok = pes_possible && (&start_now) && (flags_seen || flags_here);
  assign pts_enable = header_ok && flags_now[7] && (flags_now[6] ? dts_fits : pts_fits);
  assign dts_enable = header_ok && flags_now[7:6] == 2'b11 && dts_fits;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 4'd0;
      flags_byte <= 8'd0;
      flags_seen <= 1'b0;
    end else if (packet_start) begin
      start_seen <= 4'd0;
      flags_seen <= 1'b0;
    end else if (compute) begin
      start_seen <= start_now;
      flags_byte <= flags_now;
      flags_seen <= flags_seen || flags_here;
    end
  end

  // PTS (PES bytes 9 to 13) and DTS (bytes 14 to 18)
  // Field f, byte m sits in lane j when position[9 + 5f + m - j + 7] is set. Words 0 and 1
  // never hold a timestamp byte, and position is clear for them.
  logic [4:0]  byte_present [2];
  logic [7:0]  field_byte [2][5];
  logic [32:0] field_value [2];
  logic [32:0] field_mask [2];
  logic [33:0] field_sum [2];
  logic [1:0]  field_carry;
  logic [1:0]  field_enable;
  logic [1:0]  field_straddles;
  logic [4:0]  lane_role [2][8];

  assign field_enable[0] = pts_enable;
  assign field_enable[1] = dts_enable;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int j = 0; j < 8; j++) begin
        for (int m = 0; m < 5; m++) begin
          lane_role[f][j][m] = position[9 + 5 * f + m - j + 7];
        end
      end
      for (int m = 0; m < 5; m++) begin
        byte_present[f][m] = 1'b0;
        field_byte[f][m] = 8'd0;
        for (int j = 0; j < 8; j++) begin
          byte_present[f][m] = byte_present[f][m] | lane_role[f][j][m];
          field_byte[f][m] = field_byte[f][m] | (lane[j] & {8{lane_role[f][j][m]}});
        end
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_field
    assign field_value[f] = {field_byte[f][0][3:1], field_byte[f][1], field_byte[f][2][7:1], field_byte[f][3],
                             field_byte[f][4][7:1]};
    assign field_mask[f] = timestamp_mask(byte_present[f]);
    assign field_sum[f] = prefix_add(field_value[f] & field_mask[f], pts_delta & field_mask[f]);
    // Carry out of a low part into the byte above it, which lies in the previous word
    assign field_carry[f] = |(field_sum[f][32:0] & ~field_mask[f]);
    assign field_straddles[f] = field_enable[f] && (|byte_present[f]) && !byte_present[f][4];
  end

  // Stage 5 word
  logic [7:0]  lane_out [8];
  logic [63:0] word_out;

  // Timestamp roles of a lane are exclusive, so the substitution is a flat AND-OR.
  logic [7:0] lane_stamped [8];
  logic [7:0] lane_replaced;

  always_comb begin
    lane_replaced = '0;
    for (int j = 0; j < 8; j++) begin
      lane_stamped[j] = '0;
      for (int f = 0; f < 2; f++) begin
        for (int m = 0; m < 5; m++) begin
          lane_stamped[j] = lane_stamped[j]
                          | (timestamp_byte(m, lane[j], field_sum[f][32:0]) & {8{field_enable[f] && lane_role[f][j][m]}});
          lane_replaced[j] = lane_replaced[j] | (field_enable[f] && lane_role[f][j][m]);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_out[j] = lane_replaced[j] ? lane_stamped[j] : lane[j];
    end
    if (word == 5'd0) begin
      lane_out[7] = {lane[7][7:4], continuity};
    end
    if (word == 5'd1 && pcr_present) begin
      lane_out[2] = pcr_out_base[32:25];
      lane_out[3] = pcr_out_base[24:17];
      lane_out[4] = pcr_out_base[16:9];
      lane_out[5] = pcr_out_base[8:1];
      lane_out[6] = {pcr_out_base[0], lane[6][6:1], pcr_out_ext[8]};
      lane_out[7] = pcr_out_ext[7:0];
    end
    if (null_words) begin
      if (word == 5'd0) begin
        word_out = {32'd0, 8'h47, 8'h1F, 8'hFF, 4'h1, continuity};
      end else begin
        word_out = {64{1'b1}};
      end
    end else begin
      word_out = {lane_out[0], lane_out[1], lane_out[2], lane_out[3], lane_out[4], lane_out[5], lane_out[6], lane_out[7]};
    end
  end

  // Straddle correction
  // The straddling field's high part fills lanes 8 - n to 7 of its word (n bytes present).
  // One cycle later we add its lowest bit and rebuild those lanes from the written word, and
  // the next stage 5 edge passes them on with the carry of the low part.
  logic        pending;
  logic        pending_field;
  logic [32:0] pending_sum;
  logic [3:0]  pending_present;
  logic [32:0] pending_mask;
  logic [32:0] pending_increment;
  logic [7:0]  corrected [4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_field <= 1'b0;
      pending_sum <= 33'd0;
      pending_present <= 4'd0;
    end else if (packet_start) begin
      pending <= 1'b0;
    end else if (compute) begin
      pending <= |field_straddles;
      if (|field_straddles) begin
        pending_field <= field_straddles[1];
        pending_sum <= field_straddles[1] ? field_sum[1][32:0] : field_sum[0][32:0];
        pending_present <= field_straddles[1] ? byte_present[1][3:0] : byte_present[0][3:0];
      end
    end
  end

  assign pending_mask = timestamp_mask({1'b0, pending_present});
  assign pending_increment = pending_sum + (pending_mask & ~(pending_mask << 1));

  // Lane 4 + k holds byte m of the high part when m = k + n - 4.
  logic [2:0] pending_bytes;

  always_comb begin
    case (pending_present)
      4'b0001: pending_bytes = 3'd1;
      4'b0011: pending_bytes = 3'd2;
      4'b0111: pending_bytes = 3'd3;
      default: pending_bytes = 3'd4;
    endcase
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      corrected[k] = write_data[31 - 8 * k -: 8];
      for (int m = 0; m < 4; m++) begin
        if (32'(pending_bytes) == 32'(m - k + 4)) begin
          corrected[k] = timestamp_byte(m, write_data[31 - 8 * k -: 8], pending_increment);
        end
      end
    end
  end

  // Stage 5 registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_first <= 1'b0;
      correct <= 1'b0;
    end else begin
      write <= compute;
      write_first <= compute && word == 5'd0;
      correct <= compute && pending && field_carry[pending_field];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 64'd0;
      correct_data <= 32'd0;
    end else if (compute) begin
      write_data <= word_out;
      correct_data <= {corrected[0], corrected[1], corrected[2], corrected[3]};
    end
  end

  a_correct_with_write : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !correct || (write && !write_first));

  a_single_straddle : assert property (@(posedge gated_clk) disable iff (!rst_n)
    !(field_straddles[0] && field_straddles[1]));

endmodule
