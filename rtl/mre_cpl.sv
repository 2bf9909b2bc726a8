// Completion unit: in-order completion queue, merged write-backs, notifications and error events.
module mre_cpl
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // COMPLETIONS FROM THE ROB, IN RING ORDER
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  cpl_t         cpl,

  // PAYLOAD PROGRESS, IN ORDER, FOR MESSAGES WITH STATUS OK
  input  logic         move_done_valid,
  input  logic         move_done_err,
  input  logic         pay_b_valid,
  input  logic         pay_b_err,

  // WRITE-BACKS
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [43:6]  wb_addr,
  output logic [511:0] wb_data,
  output logic [63:0]  wb_strb,
  input  logic         wb_b_valid,
  input  logic         wb_b_err,

  // NOTIFICATION PINS
  output logic         nt_valid,
  input  logic         nt_ready,
  output logic [5:0]   nt_ring,
  output logic         nt_dir,

  output logic         err_event,
  output logic [8:0]   retire_count
);

endmodule
