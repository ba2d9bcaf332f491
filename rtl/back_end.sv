// Output path of the core: scheduler, assembler and output FIFO

module back_end #(
  parameter int MAP_DEPTH = 16
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        rst_datapath_n,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] time_ticks,
  // verilator lint_on UNUSEDSIGNAL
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
  input  logic [63:0] bank_read_data [2][4],
  input  logic [3:0]  bank_read_valid [2],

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
  input  logic [32:0] pcr_out_base,
  input  logic [8:0]  pcr_out_ext,
  input  logic [32:0] pts_delta,

  output logic        out_push,
  output logic [8:0]  out_push_data,
  input  logic        out_full,
  input  logic [4:0]  out_cdc_level,

  output logic        out_packet,
  output logic        null_packet,
  output logic        gate_enable
);

  logic [63:0] head_word [2];
  logic        grant_next;
  logic        packet_start;
  logic        packet_null;
  logic        packet_input;
  logic [12:0] packet_pid;
  logic        packet_payload;
  logic        fetch_pending;
  logic        assembler_busy;
  logic        write;
  logic [63:0] write_data;
  logic        write_first;
  logic        correct;
  logic [31:0] correct_data;
  logic [2:0]  unit_gate_enable;

  out_sched #(
    .MAP_DEPTH (MAP_DEPTH)
  ) u_out_sched (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_datapath_n       (rst_datapath_n),
    .test_mode            (test_mode),
    .time_ticks           (time_ticks[23:0]),
    .time_base            (time_base),
    .time_ext             (time_ext),
    .out_enable           (out_enable),
    .delay                (delay),
    .out_gap              (out_gap),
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
    .read_request         (read_request),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .head_word            (head_word),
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
    .grant_next           (grant_next),
    .packet_start         (packet_start),
    .packet_null          (packet_null),
    .packet_input         (packet_input),
    .packet_pid           (packet_pid),
    .packet_payload       (packet_payload),
    .fetch_pending        (fetch_pending),
    .byte_pushed          (out_push),
    .out_cdc_level        (out_cdc_level),
    .out_packet           (out_packet),
    .null_packet          (null_packet),
    .gate_enable          (unit_gate_enable[0])
  );

  assembler u_assembler (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bank_read_data  (bank_read_data),
    .bank_read_valid (bank_read_valid),
    .head_word       (head_word),
    .grant_next      (grant_next),
    .packet_start    (packet_start),
    .packet_null     (packet_null),
    .packet_input    (packet_input),
    .packet_pid      (packet_pid),
    .packet_payload  (packet_payload),
    .fetch_pending   (fetch_pending),
    .pcr_out_base    (pcr_out_base),
    .pcr_out_ext     (pcr_out_ext),
    .pts_delta       (pts_delta),
    .busy            (assembler_busy),
    .write           (write),
    .write_data      (write_data),
    .write_first     (write_first),
    .correct         (correct),
    .correct_data    (correct_data),
    .gate_enable     (unit_gate_enable[1])
  );

  out_fifo u_out_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .producer_busy (assembler_busy),
    .write         (write),
    .write_data    (write_data),
    .write_first   (write_first),
    .correct       (correct),
    .correct_data  (correct_data),
    .out_push      (out_push),
    .out_push_data (out_push_data),
    .out_full      (out_full),
    .gate_enable   (unit_gate_enable[2])
  );

  assign gate_enable = |unit_gate_enable;

endmodule
