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

endmodule
