// Payload mover: payload read and write issue, staging FIFO, byte rotator, merge and strobes.
module mre_pm
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // MOVES, IN RING ORDER
  input  logic         move_valid,
  output logic         move_ready,
  input  move_t        move,

  // PAYLOAD READ: ONE BURST PER MESSAGE, ID 0
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [43:6]  ar_addr,
  output logic [7:0]   ar_len,
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,
  input  logic         r_last,
  output logic         r_room,          // the staging FIFO takes every beat that a high axr_rready can admit

  // PAYLOAD WRITE: ONE BURST PER MESSAGE, ID 0
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [43:6]  aw_addr,
  output logic [7:0]   aw_len,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [511:0] w_data,
  output logic [63:0]  w_strb,
  output logic         w_last,

  // ONE PULSE PER MESSAGE, IN ORDER, AT ITS LAST W BEAT
  output logic         done_valid,
  output logic         done_err         // an R beat of the message had an error response
);

  // BURST RECORD
  typedef struct packed {
    logic [43:6] dst_line;
    logic [5:0]  dst_beats_less1;
    logic [5:0]  src_beats_less1;
    logic [5:0]  rotation;
    logic        skip_first;
    logic        extra_last;
    logic [5:0]  dst_first_byte;
    logic [5:0]  dst_last_byte;
  } burst_record_t;

  localparam int QueueDepth  = 64;    // moves from read issue to merge; 64 of 4 beats keep 400 Gb/s up to about 300 cycles of read latency
  localparam int RecordWidth = $bits(burst_record_t);
  localparam int ReadHead    = 0;
  localparam int WriteHead   = 1;
  localparam int MergeHead   = 2;

  // BURST RECORD QUEUE
  logic         push_valid;
  logic [43:6]  push_dst_line;
  logic [5:0]   push_dst_beats_less1;
  logic [5:0]   push_src_beats_less1;
  logic [5:0]   push_rotation;
  logic         push_skip_first;
  logic         push_extra_last;
  logic [5:0]   push_dst_first_byte;
  logic [5:0]   push_dst_last_byte;
  logic         queue_full;
  logic [2:0]   head_valid;
  logic [2:0]   head_pop;
  logic         retire;
  logic [2:0][RecordWidth-1:0] head_record;

  // STAGE LINKS
  logic         credit_return;
  logic         burst_started;
  logic         stage_valid;
  logic [511:0] stage_data;
  logic         stage_err;
  logic         stage_skip;
  logic         staged_valid;
  logic [511:0] staged_data;
  logic         staged_err;
  logic         staged_skip;
  logic         staged_pop;

  // MOVE INTAKE AND READ ISSUE
  mre_pm_issue u_issue (
    .clk, .rst_n,
    .move_valid, .move_ready, .move,
    .ar_valid, .ar_ready, .ar_addr, .ar_len,
    .credit_return,
    .queue_full,
    .push_valid, .push_dst_line, .push_dst_beats_less1, .push_src_beats_less1, .push_rotation,
    .push_skip_first, .push_extra_last, .push_dst_first_byte, .push_dst_last_byte
  );

  // BURST RECORDS
  burst_record_t push_record;

  assign push_record = '{
    dst_line:        push_dst_line,
    dst_beats_less1: push_dst_beats_less1,
    src_beats_less1: push_src_beats_less1,
    rotation:        push_rotation,
    skip_first:      push_skip_first,
    extra_last:      push_extra_last,
    dst_first_byte:  push_dst_first_byte,
    dst_last_byte:   push_dst_last_byte
  };

  mre_pm_queue #(.Depth(QueueDepth), .Width(RecordWidth), .Heads(3)) u_queue (
    .clk, .rst_n,
    .push_valid, .push_data(push_record), .full(queue_full),
    .head_valid, .head_data(head_record), .head_pop,
    .retire
  );

  // RECORD FIELDS BY HEAD
  burst_record_t read_record;
  burst_record_t write_record;
  burst_record_t merge_record;

  assign read_record  = head_record[ReadHead];
  assign write_record = head_record[WriteHead];
  assign merge_record = head_record[MergeHead];

  // R INTAKE AND ROTATOR
  mre_pm_rotator u_rotator (
    .clk, .rst_n,
    .r_valid, .r_id, .r_data, .r_err,
    .burst_valid(head_valid[ReadHead]), .burst_rotation(read_record.rotation),
    .burst_src_beats_less1(read_record.src_beats_less1), .burst_skip_first(read_record.skip_first),
    .burst_pop(head_pop[ReadHead]), .burst_started,
    .stage_valid, .stage_data, .stage_err, .stage_skip
  );

  // WRITE BURSTS
  mre_pm_write_burst u_write_burst (
    .clk, .rst_n,
    .burst_started,
    .burst_dst_line(write_record.dst_line), .burst_dst_beats_less1(write_record.dst_beats_less1),
    .burst_pop(head_pop[WriteHead]),
    .aw_valid, .aw_ready, .aw_addr, .aw_len
  );

  // STAGING FIFO
  mre_pm_staging u_staging (
    .clk, .rst_n,
    .write_valid(stage_valid), .write_data(stage_data), .write_err(stage_err), .write_skip(stage_skip),
    .out_valid(staged_valid), .out_data(staged_data), .out_err(staged_err), .out_skip(staged_skip),
    .out_pop(staged_pop),
    .read_fire(credit_return),
    .r_room
  );

  // MERGE, STROBES AND DONE
  mre_pm_merge u_merge (
    .clk, .rst_n,
    .in_valid(staged_valid), .in_data(staged_data), .in_err(staged_err), .in_skip(staged_skip),
    .in_pop(staged_pop),
    .burst_valid(head_valid[MergeHead]), .burst_rotation(merge_record.rotation),
    .burst_src_beats_less1(merge_record.src_beats_less1), .burst_extra_last(merge_record.extra_last), .burst_dst_first_byte(merge_record.dst_first_byte),
    .burst_dst_last_byte(merge_record.dst_last_byte), .burst_pop(head_pop[MergeHead]), .burst_retire(retire),
    .w_valid, .w_ready, .w_data, .w_strb, .w_last,
    .done_valid, .done_err
  );

endmodule
