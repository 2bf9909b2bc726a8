// Completion coalescer: holds one 64-byte line of completion words of one direction until it is flushed.
module mre_cpl_merge
  import mre_pkg::*;
#(
  parameter int HoldCycles = 14        // a line flushes 15 cycles after its first word, so wb_valid rises within 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // WORD OFFERED BY THE QUEUE HEAD
  input  logic                       word_valid,    // the head's final status is known
  input  logic                       word_take,     // the head retires in this cycle
  input  logic [RingWidth-1:0]       word_ring,
  input  logic [HpaWidth-1:6]        word_line,
  input  logic [1:0]                 word_slot,     // 16-byte descriptor within the line
  input  logic [3:0]                 word_status,
  input  logic [LenWidth-1:0]        word_length,
  input  logic                       word_notify,
  output logic                       word_accept,
  input  logic                       drain,         // no later message is left to merge

  // FLUSH
  output logic                       flush_request,
  input  logic                       flush_grant,
  output logic [RingWidth-1:0]       flush_ring,
  output logic [HpaWidth-1:6]        flush_line,
  output logic [3:0]                 flush_used,
  output logic [3:0][3:0]            flush_status,
  output logic [3:0][LenWidth-1:0]   flush_length,
  output logic [2:0]                 flush_notify_count
);

  // HELD LINE
  logic                     held;
  logic [RingWidth-1:0]     ring;
  logic [HpaWidth-1:6]      line;
  logic [3:0]               used;
  logic [3:0][3:0]          status;
  logic [3:0][LenWidth-1:0] length;
  logic [2:0]               notify_count;
  logic [3:0]               age;

  logic                     merge_ok;
  logic                     merge;
  logic                     load;
  logic                     expired;

  // MERGE AND FLUSH DECISION
  // A word for a slot that the line already holds (a ring of four descriptors wrapping) flushes
  // the line first, so no completion word is overwritten before it is written.
  assign merge_ok = held && (word_ring == ring) && (word_line == line) && !used[word_slot];
  assign expired  = (age == 4'(HoldCycles));

  assign flush_request = held && ((&used) || expired || drain || (word_valid && !merge_ok));
  assign word_accept   = !held || merge_ok || flush_grant;

  assign merge = word_take && merge_ok;
  assign load  = word_take && !merge_ok;

  // LINE AS IT LEAVES, WITH THIS CYCLE'S WORD
  always_comb begin
    flush_ring         = ring;
    flush_line         = line;
    flush_used         = used;
    flush_status       = status;
    flush_length       = length;
    flush_notify_count = notify_count;
    if (merge) begin
      flush_used[word_slot]   = 1'b1;
      flush_status[word_slot] = word_status;
      flush_length[word_slot] = word_length;
      flush_notify_count      = notify_count + 3'(word_notify);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      age  <= '0;
    end else if (load) begin
      held <= 1'b1;
      age  <= '0;
    end else if (flush_grant) begin
      held <= 1'b0;
    end else if (held && !expired) begin
      age <= age + 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (load) begin
      ring         <= word_ring;
      line         <= word_line;
      used         <= 4'b0001 << word_slot;
      notify_count <= 3'(word_notify);
    end else if (merge) begin
      used         <= flush_used;
      notify_count <= flush_notify_count;
    end
    if (word_take) begin
      status[word_slot] <= word_status;
      length[word_slot] <= word_length;
    end
  end

endmodule
