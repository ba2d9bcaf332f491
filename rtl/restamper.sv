// Timestamp offsets and the per-grant PCR and PTS corrections
//
// We keep one PCR-form offset (PCR minus arrival time) per input and program slot, written
// whenever a front end reports a PCR, and derive from them the PTS delta that takes insertion
// timestamps onto the network timeline. At each grant the output PCR is the grant time plus
// the gap applied to that grant and the network offset of the packet's program, plus the lead
// to the pins, less the fixed delay.
// Capture flops sit on the free-running clock with enables, everything else behind the unit
// gate, which opens only for a PCR, a grant or a change of the splice program slots.

module restamper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] time_ticks,
  input  logic [32:0] time_base,
  input  logic [8:0]  time_ext,
  input  logic [1:0]  net_program,
  input  logic [1:0]  ins_program,
  input  logic [15:0] delay,
  input  logic        net_pcr_valid,
  input  logic [1:0]  net_pcr_program,
  input  logic [32:0] net_pcr_base,
  input  logic [8:0]  net_pcr_ext,
  input  logic [32:0] net_arrival_base,
  input  logic [8:0]  net_arrival_ext,
  input  logic        ins_pcr_valid,
  input  logic [1:0]  ins_pcr_program,
  input  logic [32:0] ins_pcr_base,
  input  logic [8:0]  ins_pcr_ext,
  input  logic [32:0] ins_arrival_base,
  input  logic [8:0]  ins_arrival_ext,
  input  logic        grant,
  input  logic        grant_input,
  input  logic [1:0]  grant_program,
  input  logic [32:0] grant_base,
  input  logic [8:0]  grant_ext,
  input  logic [7:0]  grant_gap,
  output logic [32:0] pcr_out_base,
  output logic [8:0]  pcr_out_ext,
  output logic [32:0] pts_delta,
  output logic [32:0] insertion_delta,
  output logic        delta_valid,
  output logic [32:0] offset_base [2][4],
  output logic [8:0]  offset_ext [2][4],
  output logic [3:0]  offset_known [2],
  output logic        gate_enable
);

  // One base unit is 300 ticks, so the 900-tick lead is three base units.
  localparam logic [32:0] PCR_LEAD_BASE = 33'd3;
  localparam logic [9:0]  EXT_MODULUS = 10'd300;

  // System time reaches us only through the grant and arrival stamps.
  logic unused_time;
  assign unused_time = ^{time_ticks, time_base, time_ext};

  logic gated_clk;
  logic clock_enable;

  // PCR-form differences of the incoming stamps
  logic [9:0]  net_ext_difference;
  logic [9:0]  ins_ext_difference;
  logic        net_borrow;
  logic        ins_borrow;
  logic [32:0] net_offset_base_new;
  logic [8:0]  net_offset_ext_new;
  logic [32:0] ins_offset_base_new;
  logic [8:0]  ins_offset_ext_new;

  assign net_ext_difference = {1'b0, net_pcr_ext} - {1'b0, net_arrival_ext};
  assign net_borrow = net_ext_difference[9];
  assign net_offset_ext_new = net_borrow ? 9'(net_ext_difference + EXT_MODULUS) : net_ext_difference[8:0];
  assign net_offset_base_new = net_pcr_base - net_arrival_base - {32'd0, net_borrow};

  assign ins_ext_difference = {1'b0, ins_pcr_ext} - {1'b0, ins_arrival_ext};
  assign ins_borrow = ins_ext_difference[9];
  assign ins_offset_ext_new = ins_borrow ? 9'(ins_ext_difference + EXT_MODULUS) : ins_ext_difference[8:0];
  assign ins_offset_base_new = ins_pcr_base - ins_arrival_base - {32'd0, ins_borrow};

  // Offset capture
  logic        net_capture_pending;
  logic [1:0]  net_capture_program;
  logic [32:0] net_capture_base;
  logic [8:0]  net_capture_ext;
  logic        ins_capture_pending;
  logic [1:0]  ins_capture_program;
  logic [32:0] ins_capture_base;
  logic [8:0]  ins_capture_ext;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      net_capture_pending <= 1'b0;
      ins_capture_pending <= 1'b0;
    end else begin
      net_capture_pending <= net_pcr_valid;
      ins_capture_pending <= ins_pcr_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      net_capture_program <= '0;
      net_capture_base <= '0;
      net_capture_ext <= '0;
    end else if (net_pcr_valid) begin
      net_capture_program <= net_pcr_program;
      net_capture_base <= net_offset_base_new;
      net_capture_ext <= net_offset_ext_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_capture_program <= '0;
      ins_capture_base <= '0;
      ins_capture_ext <= '0;
    end else if (ins_pcr_valid) begin
      ins_capture_program <= ins_pcr_program;
      ins_capture_base <= ins_offset_base_new;
      ins_capture_ext <= ins_offset_ext_new;
    end
  end

  // Grant, first stage
  logic [32:0] offset_base_q [2][4];
  logic [8:0]  offset_ext_q [2][4];
  logic [1:0]  grant_offset_program;
  logic [9:0]  grant_ext_sum;
  logic [1:0]  grant_ext_wraps;
  logic        grant_pending;
  logic        grant_from_insertion;
  logic [32:0] grant_sum_base;
  logic [8:0]  grant_sum_ext;
  logic [1:0]  grant_ext_carry;

  // The gap is below 256 ticks, so the extensions sum to less than 900 and carry up to two base
  // units into the second stage.
  assign grant_offset_program = grant_input ? net_program : grant_program;
  assign grant_ext_sum = {1'b0, grant_ext} + {1'b0, offset_ext_q[0][grant_offset_program]} + {2'd0, grant_gap};
  assign grant_ext_wraps = grant_ext_sum >= 10'd600 ? 2'd2 : grant_ext_sum >= EXT_MODULUS ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pending <= 1'b0;
    end else begin
      grant_pending <= grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_from_insertion <= 1'b0;
      grant_sum_base <= '0;
      grant_sum_ext <= '0;
      grant_ext_carry <= 2'd0;
    end else if (grant) begin
      grant_from_insertion <= grant_input;
      grant_sum_base <= grant_base + offset_base_q[0][grant_offset_program];
      grant_ext_carry <= grant_ext_wraps;
      case (grant_ext_wraps)
        2'd2: grant_sum_ext <= 9'(grant_ext_sum - 10'd600);
        2'd1: grant_sum_ext <= 9'(grant_ext_sum - EXT_MODULUS);
        default: grant_sum_ext <= grant_ext_sum[8:0];
      endcase
    end
  end

  // Unit clock gate
  logic [1:0] net_program_used;
  logic [1:0] ins_program_used;
  logic       program_changed;

  assign program_changed = (net_program != net_program_used) || (ins_program != ins_program_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Open while reset is held, so that every gated flop sees edges during reset.
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= net_pcr_valid || ins_pcr_valid || net_capture_pending || ins_capture_pending
                      || grant || program_changed;
    end
  end

  clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  assign gate_enable = clock_enable;

  // Offset table
  // An offset is known once its program has had a PCR since the reset that cleared it.
  logic [3:0] offset_known_q [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        offset_base_q[0][slot] <= '0;
        offset_ext_q[0][slot] <= '0;
        offset_base_q[1][slot] <= '0;
        offset_ext_q[1][slot] <= '0;
      end
      offset_known_q[0] <= '0;
      offset_known_q[1] <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (net_capture_pending && net_capture_program == 2'(slot)) begin
          offset_base_q[0][slot] <= net_capture_base;
          offset_ext_q[0][slot] <= net_capture_ext;
          offset_known_q[0][slot] <= 1'b1;
        end
        if (ins_capture_pending && ins_capture_program == 2'(slot)) begin
          offset_base_q[1][slot] <= ins_capture_base;
          offset_ext_q[1][slot] <= ins_capture_ext;
          offset_known_q[1][slot] <= 1'b1;
        end
      end
    end
  end

  assign offset_base = offset_base_q;
  assign offset_ext = offset_ext_q;
  assign offset_known = offset_known_q;

  // Insertion delta, recomputed after each offset write
  logic        offset_written;
  logic        delta_update;
  logic [32:0] net_splice_base;
  logic [8:0]  net_splice_ext;
  logic [32:0] ins_splice_base;
  logic [8:0]  ins_splice_ext;

  assign delta_update = offset_written || program_changed;
  assign net_splice_base = offset_base_q[0][net_program];
  assign net_splice_ext = offset_ext_q[0][net_program];
  assign ins_splice_base = offset_base_q[1][ins_program];
  assign ins_splice_ext = offset_ext_q[1][ins_program];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_written <= 1'b0;
    end else begin
      offset_written <= net_capture_pending || ins_capture_pending;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      net_program_used <= '0;
      ins_program_used <= '0;
      insertion_delta <= '0;
      delta_valid <= 1'b0;
    end else if (delta_update) begin
      net_program_used <= net_program;
      ins_program_used <= ins_program;
      insertion_delta <= net_splice_base - ins_splice_base - {32'd0, net_splice_ext < ins_splice_ext};
      delta_valid <= offset_known_q[0][net_program] && offset_known_q[1][ins_program];
    end
  end

  // Grant, second stage
  // PCR_LEAD less DELAY is 3 + ~delay + 1, so we add ~delay and fold 4 and the extension
  // carries into one small operand instead of subtracting in series.
  logic [32:0] inverted_delay;
  logic [32:0] lead_and_carry;

  assign inverted_delay = ~{17'd0, delay};
  assign lead_and_carry = PCR_LEAD_BASE + 33'd1 + {31'd0, grant_ext_carry};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pcr_out_base <= '0;
      pcr_out_ext <= '0;
      pts_delta <= '0;
    end else if (grant_pending) begin
      pcr_out_base <= grant_sum_base + inverted_delay + lead_and_carry;
      pcr_out_ext <= grant_sum_ext;
      pts_delta <= grant_from_insertion ? insertion_delta : '0;
    end
  end

  // Extensions count modulo 300
  /* verilator lint_off SYNCASYNCNET */
  a_net_ext_range : assert property (@(posedge clk) disable iff (!rst_n)
    !net_pcr_valid || (net_pcr_ext < 9'd300 && net_arrival_ext < 9'd300));
  a_ins_ext_range : assert property (@(posedge clk) disable iff (!rst_n)
    !ins_pcr_valid || (ins_pcr_ext < 9'd300 && ins_arrival_ext < 9'd300));
  a_grant_ext_range : assert property (@(posedge clk) disable iff (!rst_n)
    !grant || grant_ext < 9'd300);
  /* verilator lint_on SYNCASYNCNET */

endmodule
