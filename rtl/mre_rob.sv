// Reorder buffer: collects out-of-order lookup results and dispatches messages in ring order.
module mre_rob
  import mre_pkg::*;
#(
  parameter int Depth = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // ALLOCATION
  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  msg_t         alloc_msg,

  // LOOKUP REQUESTS
  output logic         src_req_valid,
  input  logic         src_req_ready,
  output xreq_t        src_req,
  output logic         gnt_req_valid,
  input  logic         gnt_req_ready,
  output greq_t        gnt_req,

  // LOOKUP RESULTS, ALWAYS ACCEPTED
  input  logic         src_res_valid,
  input  xres_t        src_res,
  input  logic         gnt_res_valid,
  input  gres_t        gnt_res,
  input  logic         dst_res_valid,
  input  xres_t        dst_res,

  // DISPATCH
  output logic         move_valid,
  input  logic         move_ready,
  output move_t        move,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output cpl_t         cpl,

  output logic         full,
  output logic [8:0]   alloc_count
);

endmodule
