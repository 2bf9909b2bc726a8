// Translation unit: two-way TLB, walk cache and up to 16 table walks for one guest.
module mre_tu
  import mre_pkg::*;
#(
  parameter logic [1:0] ArClass   = ArClassSrcTu,
  parameter bit         NeedWrite = 1'b0     // 0 checks read permission, 1 write permission
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  root,            // level-0 table, HPA[43:12]

  // REQUESTS AND RESULTS
  input  logic         req_valid,
  output logic         req_ready,
  input  xreq_t        req,
  output logic         res_valid,       // always accepted
  output xres_t        res,

  // TABLE READS: ONE 64-BYTE BEAT EACH, ID {ArClass, slot}
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [3:0]   ar_slot,
  output logic [43:6]  ar_addr,
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,

  // INVALIDATE AND POST-RESET SWEEP
  input  logic         inv_start,
  output logic         inv_busy,
  output logic         init_busy
);

endmodule
