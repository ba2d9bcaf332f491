// TS byte parser of one input. The pop stage aligns packets on the FIFO head and passes
// their bytes, at most one a cycle, to a field stage that decodes header, adaptation field,
// PCR, PES timestamps, picture coding type and SCTE-35 splice_insert by position. A new
// packet is taken only after the map and the writer have closed the previous one, so the
// fields of a packet stay valid until its decision has been made. While the input is
// disabled every byte that reaches the FIFO head is dropped without a count.

module ts_parser #(
  parameter bit IS_INSERTION = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_on,
  input  logic        enable,
  input  logic [23:0] time_ticks,
  input  logic [32:0] time_base,
  input  logic [8:0]  time_ext,

  input  logic        fifo_empty,
  input  logic [9:0]  fifo_data,
  output logic        fifo_pop,

  // The insertion copy leaves the cue ports unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0] cue_pid,
  input  logic        cue_pid_enable,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        start_allowed,
  input  logic        word_space,
  input  logic        packet_close,
  output logic        packet_open,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [7:0]  byte_position,
  output logic        packet_discard,

  output logic        header_valid,
  output logic [12:0] pid,
  output logic        has_payload,
  output logic [3:0]  continuity,

  output logic        packet_end,
  output logic        packet_good,
  output logic        au_boundary,
  output logic [32:0] pts,
  output logic [32:0] decode_time,
  output logic        key_seen,
  output logic        pcr_present,
  output logic [32:0] pcr_base,
  output logic [8:0]  pcr_ext,
  output logic [23:0] arrival_ticks,
  output logic [32:0] arrival_base,
  output logic [8:0]  arrival_ext,

  output logic        cue_valid,
  output logic        cue_wake,
  output logic        cue_out_of_network,
  output logic [32:0] cue_pts,
  output logic        cue_duration_valid,
  output logic [32:0] cue_duration,
  output logic [31:0] cue_event_id,

  output logic        sync_error,
  output logic        overflow,
  output logic        discarding,
  output logic        busy
);

  localparam logic [7:0] SYNC_BYTE = 8'h47;
  localparam logic [7:0] LAST_POSITION = 8'd187;
  localparam logic [7:0] PCR_TIME_POSITION = 8'd10;

  typedef enum logic [1:0] {
    ALIGN_HUNT,
    ALIGN_WAIT,
    ALIGN_PACKET
  } align_state_t;

  typedef enum logic [2:0] {
    REGION_HEADER,
    REGION_AF_LENGTH,
    REGION_AF_BODY,
    REGION_PAYLOAD,
    REGION_NONE
  } region_t;

  typedef enum logic [1:0] {
    SCAN_ZEROS,
    SCAN_CODE,
    SCAN_REFERENCE,
    SCAN_TYPE
  } scan_state_t;

  // FIFO head
  logic       head_gap;
  logic       head_start;
  logic [7:0] head_byte;
  logic       head_present;
  logic       head_sync;

  assign head_gap = fifo_data[9];
  assign head_start = fifo_data[8];
  assign head_byte = fifo_data[7:0];
  assign head_present = clock_on && !fifo_empty;
  assign head_sync = head_start && head_byte == SYNC_BYTE;

  // Packet alignment
  align_state_t align_state;
  align_state_t align_state_next;
  logic [7:0]   pop_position;
  logic         word_stall;
  logic         take_byte;
  logic         take_start;
  logic         take_abort;
  logic         found_sync_error;
  logic         found_overflow;
  logic         enable_seen;
  logic         discard;
  logic         take_discard;

  // The writer needs room for a word before the byte that completes it is taken.
  assign word_stall = pop_position[2:0] == 3'd3 && pop_position[7:3] != 5'd0 && !word_space;

  // Flush after a disable
  // ts_rx goes on writing for up to four ts_clk cycles after the enable falls, and the FIFO's
  // pointer crossing adds up to three core cycles. We keep dropping for FLUSH_CYCLES after the
  // fall, even if the enable returns meanwhile, so that no byte written before ts_rx saw the
  // disable is left in the FIFO to be taken for the start of a packet later.
  localparam logic [5:0] FLUSH_CYCLES = 6'd32;

  logic [5:0] flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 6'd0;
    end else if (enable_seen && !enable) begin
      flush_count <= FLUSH_CYCLES;
    end else if (flush_count != 6'd0) begin
      flush_count <= flush_count - 6'd1;
    end
  end

  assign discard = !enable || flush_count != 6'd0;
  assign discarding = discard;

  always_comb begin
    take_byte = 1'b0;
    take_start = 1'b0;
    take_abort = 1'b0;
    take_discard = 1'b0;
    found_sync_error = 1'b0;
    found_overflow = 1'b0;
    align_state_next = align_state;
    if (discard) begin
      take_abort = align_state == ALIGN_PACKET;
      take_discard = head_present;
      align_state_next = ALIGN_HUNT;
    end else if (head_present) begin
      if (align_state == ALIGN_PACKET) begin
        if (head_gap) begin
          take_abort = 1'b1;
          found_overflow = 1'b1;
          align_state_next = ALIGN_HUNT;
        end else if (head_start) begin
          take_abort = 1'b1;
          found_sync_error = 1'b1;
          align_state_next = ALIGN_WAIT;
        end else if (!word_stall) begin
          take_byte = 1'b1;
          if (pop_position == LAST_POSITION) begin
            align_state_next = ALIGN_WAIT;
          end
        end
      end else if (head_sync) begin
        if (start_allowed && !packet_open) begin
          take_byte = 1'b1;
          take_start = 1'b1;
          found_overflow = head_gap && align_state == ALIGN_WAIT;
          align_state_next = ALIGN_PACKET;
        end
      end else begin
        take_byte = 1'b1;
        found_sync_error = head_start;
        found_overflow = head_gap && align_state == ALIGN_WAIT;
        if (head_start) begin
          align_state_next = ALIGN_HUNT;
        end
      end
    end
  end

  assign fifo_pop = take_byte || take_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_state <= ALIGN_HUNT;
      pop_position <= 8'd0;
      enable_seen <= 1'b0;
    end else begin
      align_state <= align_state_next;
      enable_seen <= enable;
      if (take_start) begin
        pop_position <= 8'd1;
      end else if (take_byte && align_state == ALIGN_PACKET) begin
        pop_position <= pop_position + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (take_start) begin
      packet_open <= 1'b1;
    end else if (packet_close) begin
      packet_open <= 1'b0;
    end
  end

  // Arrival stamp at the sync byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_ticks <= 24'd0;
    end else if (take_start) begin
      arrival_ticks <= time_ticks;
    end
  end

  // PCR time at byte 10
  // The PCR offset takes the time of the byte that holds the last bit of the PCR base, so a
  // source pause between the sync byte and that byte does not enter the offset.
  logic take_pcr_time;

  assign take_pcr_time = take_byte && align_state == ALIGN_PACKET && pop_position == PCR_TIME_POSITION;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_base <= 33'd0;
      arrival_ext <= 9'd0;
    end else if (take_pcr_time) begin
      arrival_base <= time_base;
      arrival_ext <= time_ext;
    end
  end

  // Byte token to the field stage
  logic token_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      token_abort <= 1'b0;
    end else begin
      byte_valid <= take_byte && (take_start || align_state == ALIGN_PACKET);
      token_abort <= take_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte) begin
      byte_data <= head_byte;
      byte_position <= take_start ? 8'd0 : pop_position;
    end
  end

  // Field stage position decode
  region_t    region;
  logic [7:0] af_length;
  logic [7:0] af_index;
  logic       af_last;
  logic [7:0] payload_position;
  logic       packet_first;
  logic       at_header_1;
  logic       at_header_2;
  logic       at_header_3;
  logic       packet_last;
  logic       payload_byte;
  logic       pusi;

  assign packet_first = byte_valid && byte_position == 8'd0;
  assign at_header_1 = byte_valid && byte_position == 8'd1;
  assign at_header_2 = byte_valid && byte_position == 8'd2;
  assign at_header_3 = byte_valid && byte_position == 8'd3;
  assign packet_last = byte_valid && byte_position == LAST_POSITION;
  assign payload_byte = byte_valid && region == REGION_PAYLOAD;
  assign af_last = af_index + 8'd1 == af_length;

  function automatic logic payload_at(input logic [7:0] offset);
    return payload_byte && payload_position == offset;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= REGION_NONE;
      af_length <= 8'd0;
      af_index <= 8'd0;
      payload_position <= 8'd0;
    end else if (packet_first) begin
      region <= REGION_HEADER;
      af_index <= 8'd0;
      payload_position <= 8'd0;
    end else if (byte_valid) begin
      case (region)
        REGION_HEADER: begin
          if (at_header_3) begin
            if (byte_data[5]) begin
              region <= REGION_AF_LENGTH;
            end else if (byte_data[4]) begin
              region <= REGION_PAYLOAD;
            end else begin
              region <= REGION_NONE;
            end
          end
        end
        REGION_AF_LENGTH: begin
          af_length <= byte_data;
          if (byte_data != 8'd0) begin
            region <= REGION_AF_BODY;
          end else if (has_payload) begin
            region <= REGION_PAYLOAD;
          end else begin
            region <= REGION_NONE;
          end
        end
        REGION_AF_BODY: begin
          af_index <= af_index + 8'd1;
          if (af_last && has_payload) begin
            region <= REGION_PAYLOAD;
          end else if (af_last) begin
            region <= REGION_NONE;
          end
        end
        REGION_PAYLOAD: begin
          payload_position <= payload_position + 8'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // TS header
  logic transport_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_error <= 1'b0;
      pusi <= 1'b0;
      pid <= 13'd0;
      has_payload <= 1'b0;
      continuity <= 4'd0;
      header_valid <= 1'b0;
    end else begin
      header_valid <= at_header_3;
      if (packet_first) begin
        transport_error <= 1'b0;
      end
      if (at_header_1) begin
        transport_error <= byte_data[7];
        pusi <= byte_data[6];
        pid[12:8] <= byte_data[4:0];
      end
      if (at_header_2) begin
        pid[7:0] <= byte_data;
      end
      if (at_header_3) begin
        has_payload <= byte_data[4];
        continuity <= byte_data[3:0];
      end
    end
  end

  assign packet_discard = transport_error;

  // Adaptation field PCR
  logic pcr_flag;
  logic af_body_byte;

  assign af_body_byte = byte_valid && region == REGION_AF_BODY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcr_flag <= 1'b0;
      pcr_present <= 1'b0;
      pcr_base <= 33'd0;
      pcr_ext <= 9'd0;
    end else if (packet_first) begin
      pcr_flag <= 1'b0;
      pcr_present <= 1'b0;
    end else if (af_body_byte) begin
      if (af_index == 8'd0) begin
        pcr_flag <= byte_data[4];
      end
      if (pcr_flag) begin
        case (af_index)
          8'd1: pcr_base[32:25] <= byte_data;
          8'd2: pcr_base[24:17] <= byte_data;
          8'd3: pcr_base[16:9] <= byte_data;
          8'd4: pcr_base[8:1] <= byte_data;
          8'd5: begin
            pcr_base[0] <= byte_data[7];
            pcr_ext[8] <= byte_data[0];
          end
          8'd6: begin
            pcr_ext[7:0] <= byte_data;
            pcr_present <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // PES header
  logic       pes_prefix;
  logic       pes_header;
  logic [1:0] pts_dts_flags;
  logic       pts_done;
  logic       dts_done;
  logic       pes_pts_byte;
  logic       pes_dts_byte;
  logic [32:0] dts;

  assign pes_pts_byte = pes_header && pts_dts_flags[1];
  assign pes_dts_byte = pes_header && pts_dts_flags == 2'b11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pes_prefix <= 1'b0;
      pes_header <= 1'b0;
      pts_dts_flags <= 2'b00;
      pts_done <= 1'b0;
      dts_done <= 1'b0;
    end else if (packet_first) begin
      pes_prefix <= 1'b0;
      pes_header <= 1'b0;
      pts_done <= 1'b0;
      dts_done <= 1'b0;
    end else begin
      if (payload_at(8'd0)) begin
        pes_prefix <= pusi && byte_data == 8'h00;
      end
      if (payload_at(8'd1)) begin
        pes_prefix <= pes_prefix && byte_data == 8'h00;
      end
      if (payload_at(8'd2)) begin
        pes_prefix <= pes_prefix && byte_data == 8'h01;
      end
      if (payload_at(8'd3)) begin
        pes_header <= pes_prefix && (byte_data == 8'hBD || (byte_data >= 8'hC0 && byte_data <= 8'hEF));
      end
      if (payload_at(8'd7)) begin
        pts_dts_flags <= byte_data[7:6];
      end
      if (payload_at(8'd13) && pes_pts_byte) begin
        pts_done <= 1'b1;
      end
      if (payload_at(8'd18) && pes_dts_byte) begin
        dts_done <= 1'b1;
      end
    end
  end

  // SCTE-35 splice_insert on the cue PID
  // Only the network copy parses cues, so the insertion copy has none of this logic.
  logic cue_ok;

  if (!IS_INSERTION) begin : g_cue
    logic        cue_candidate;
    logic        cue_complete;
    logic [32:0] pts_adjustment;
    logic [3:0]  cue_continuity;
    logic [12:0] cue_continuity_pid;
    logic        cue_continuity_seen;
    logic        cue_repeat;

    // Continuity of the cue PID
    // A payload packet that repeats the cue PID's last counter is a duplicate, which carries
    // no new section, so its cue is not taken a second time. The counter is forgotten while the
    // input is off and as soon as CUE_PID no longer names the PID it was kept for.
    assign cue_repeat = cue_continuity_seen && byte_data[4] && byte_data[3:0] == cue_continuity;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cue_continuity <= 4'd0;
        cue_continuity_pid <= 13'd0;
        cue_continuity_seen <= 1'b0;
      end else if (discard || !cue_pid_enable || cue_pid != cue_continuity_pid) begin
        cue_continuity_pid <= cue_pid;
        cue_continuity_seen <= 1'b0;
      end else if (packet_end && packet_good && has_payload && pid == cue_pid) begin
        cue_continuity <= continuity;
        cue_continuity_pid <= pid;
        cue_continuity_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cue_candidate <= 1'b0;
        cue_ok <= 1'b0;
        cue_complete <= 1'b0;
        cue_out_of_network <= 1'b0;
        cue_duration_valid <= 1'b0;
        pts_adjustment <= 33'd0;
        cue_event_id <= 32'd0;
      end else if (packet_first) begin
        cue_candidate <= 1'b0;
        cue_ok <= 1'b0;
        cue_complete <= 1'b0;
      end else begin
        if (at_header_3) begin
          cue_candidate <= cue_pid_enable && pusi && pid == cue_pid && !cue_repeat;
        end
        if (payload_at(8'd0)) begin
          cue_ok <= cue_candidate && byte_data == 8'h00;
        end
        if (payload_at(8'd1)) begin
          cue_ok <= cue_ok && byte_data == 8'hFC;
        end
        if (payload_at(8'd5) && cue_ok) begin
          cue_ok <= !byte_data[7];
          pts_adjustment[32] <= byte_data[0];
        end
        if (payload_at(8'd6) && cue_ok) begin
          pts_adjustment[31:24] <= byte_data;
        end
        if (payload_at(8'd7) && cue_ok) begin
          pts_adjustment[23:16] <= byte_data;
        end
        if (payload_at(8'd8) && cue_ok) begin
          pts_adjustment[15:8] <= byte_data;
        end
        if (payload_at(8'd9) && cue_ok) begin
          pts_adjustment[7:0] <= byte_data;
        end
        if (payload_at(8'd14)) begin
          cue_ok <= cue_ok && byte_data == 8'h05;
        end
        if (payload_at(8'd15) && cue_ok) begin
          cue_event_id[31:24] <= byte_data;
        end
        if (payload_at(8'd16) && cue_ok) begin
          cue_event_id[23:16] <= byte_data;
        end
        if (payload_at(8'd17) && cue_ok) begin
          cue_event_id[15:8] <= byte_data;
        end
        if (payload_at(8'd18) && cue_ok) begin
          cue_event_id[7:0] <= byte_data;
        end
        if (payload_at(8'd19)) begin
          cue_ok <= cue_ok && !byte_data[7];
        end
        if (payload_at(8'd20) && cue_ok) begin
          cue_ok <= byte_data[6] && !byte_data[4];
          cue_out_of_network <= byte_data[7];
          cue_duration_valid <= byte_data[5];
        end
        if (payload_at(8'd21)) begin
          cue_ok <= cue_ok && byte_data[7];
        end
        if (payload_at(8'd25) && !cue_duration_valid) begin
          cue_complete <= 1'b1;
        end
        if (payload_at(8'd30) && cue_duration_valid) begin
          cue_complete <= 1'b1;
        end
      end
    end

    // Cue out at the end of a good packet
    logic cue_fire;

    assign cue_fire = packet_end && packet_good && cue_ok && cue_complete;
    assign cue_wake = cue_fire;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cue_valid <= 1'b0;
        cue_pts <= 33'd0;
      end else begin
        cue_valid <= cue_fire;
        if (cue_fire) begin
          cue_pts <= pts + pts_adjustment;
        end
      end
    end
  end else begin : g_no_cue
    assign cue_ok = 1'b0;
    assign cue_out_of_network = 1'b0;
    assign cue_duration_valid = 1'b0;
    assign cue_event_id = 32'd0;
    assign cue_valid = 1'b0;
    assign cue_wake = 1'b0;
    assign cue_pts = 33'd0;
  end

  // Timestamps
  // The splice_insert pts_time and break_duration reuse the PTS and DTS registers, because
  // one packet never carries both a PES header and a splice section.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pts <= 33'd0;
      dts <= 33'd0;
    end else begin
      if (payload_at(8'd9) && pes_pts_byte) begin
        pts[32:30] <= byte_data[3:1];
      end
      if (payload_at(8'd10) && pes_pts_byte) begin
        pts[29:22] <= byte_data;
      end
      if (payload_at(8'd11) && pes_pts_byte) begin
        pts[21:15] <= byte_data[7:1];
      end
      if (payload_at(8'd12) && pes_pts_byte) begin
        pts[14:7] <= byte_data;
      end
      if (payload_at(8'd13) && pes_pts_byte) begin
        pts[6:0] <= byte_data[7:1];
      end
      if (payload_at(8'd14) && pes_dts_byte) begin
        dts[32:30] <= byte_data[3:1];
      end
      if (payload_at(8'd15) && pes_dts_byte) begin
        dts[29:22] <= byte_data;
      end
      if (payload_at(8'd16) && pes_dts_byte) begin
        dts[21:15] <= byte_data[7:1];
      end
      if (payload_at(8'd17) && pes_dts_byte) begin
        dts[14:7] <= byte_data;
      end
      if (payload_at(8'd18) && pes_dts_byte) begin
        dts[6:0] <= byte_data[7:1];
      end
      if (payload_at(8'd21) && cue_ok) begin
        pts[32] <= byte_data[0];
      end
      if (payload_at(8'd22) && cue_ok) begin
        pts[31:24] <= byte_data;
      end
      if (payload_at(8'd23) && cue_ok) begin
        pts[23:16] <= byte_data;
      end
      if (payload_at(8'd24) && cue_ok) begin
        pts[15:8] <= byte_data;
      end
      if (payload_at(8'd25) && cue_ok) begin
        pts[7:0] <= byte_data;
      end
      if (payload_at(8'd26) && cue_ok) begin
        dts[32] <= byte_data[0];
      end
      if (payload_at(8'd27) && cue_ok) begin
        dts[31:24] <= byte_data;
      end
      if (payload_at(8'd28) && cue_ok) begin
        dts[23:16] <= byte_data;
      end
      if (payload_at(8'd29) && cue_ok) begin
        dts[15:8] <= byte_data;
      end
      if (payload_at(8'd30) && cue_ok) begin
        dts[7:0] <= byte_data;
      end
    end
  end

  assign au_boundary = pts_done;
  assign decode_time = dts_done ? dts : pts;
  assign cue_duration = dts;

  // Picture start code scan
  scan_state_t scan_state;
  logic [1:0]  zero_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_ZEROS;
      zero_run <= 2'd0;
      key_seen <= 1'b0;
    end else if (packet_first) begin
      scan_state <= SCAN_ZEROS;
      zero_run <= 2'd0;
      key_seen <= 1'b0;
    end else if (payload_byte) begin
      zero_run <= 2'd0;
      case (scan_state)
        SCAN_ZEROS: begin
          if (byte_data == 8'h00) begin
            zero_run <= zero_run == 2'd2 ? 2'd2 : zero_run + 2'd1;
          end else if (byte_data == 8'h01 && zero_run == 2'd2) begin
            scan_state <= SCAN_CODE;
          end
        end
        SCAN_CODE: begin
          if (byte_data == 8'h00) begin
            scan_state <= SCAN_REFERENCE;
          end else begin
            scan_state <= SCAN_ZEROS;
          end
        end
        SCAN_REFERENCE: begin
          scan_state <= SCAN_TYPE;
        end
        default: begin
          if (byte_data[5:3] == 3'd1) begin
            key_seen <= 1'b1;
          end
          scan_state <= SCAN_ZEROS;
        end
      endcase
    end
  end

  // Packet end and status
  logic found_bad_packet;

  assign found_bad_packet = packet_last && transport_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_end <= 1'b0;
      packet_good <= 1'b0;
      sync_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      packet_end <= packet_last || token_abort;
      if (packet_last || token_abort) begin
        packet_good <= packet_last && !transport_error;
      end
      sync_error <= found_sync_error || found_bad_packet;
      overflow <= found_overflow;
    end
  end

  a_pop_from_data : assert property (@(posedge clk) disable iff (!rst_n)
    !fifo_pop || !fifo_empty);

  // Dropped bytes count nothing and start nothing
  a_discard_silent : assert property (@(posedge clk) disable iff (!rst_n)
    !discard || !(take_byte || found_sync_error || found_overflow));

  // The PCR time is always that of the packet whose PCR is reported.
  logic pcr_time_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcr_time_current <= 1'b0;
    end else if (packet_first) begin
      pcr_time_current <= 1'b0;
    end else if (take_pcr_time) begin
      pcr_time_current <= 1'b1;
    end
  end

  a_pcr_time_current : assert property (@(posedge clk) disable iff (!rst_n)
    !pcr_present || pcr_time_current);

  // A byte is taken and decoded on the two edges that its FIFO entry already opens, so only
  // the decode steps that leave work for a later edge keep the unit clock running. The flush
  // after a disable keeps it running, because the bytes it drops may not be visible yet.
  assign busy = at_header_3 || packet_last || token_abort || header_valid || packet_end || cue_valid
             || sync_error || overflow || enable != enable_seen || flush_count != 6'd0
             || (discard && !fifo_empty);

endmodule
