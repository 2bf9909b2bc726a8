// Grant checker: two-way grant cache, grant check and miss fetch.
module mre_gnt
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  grant_base,      // grant table, HPA[43:12]

  // REQUESTS AND RESULTS
  input  logic         req_valid,
  output logic         req_ready,
  input  greq_t        req,
  output logic         res_valid,       // always accepted
  output gres_t        res,

  // CONSUMER TRANSLATION OF A PASSED GRANT
  output logic         dst_req_valid,
  input  logic         dst_req_ready,
  output xreq_t        dst_req,

  // GRANT READS: ONE 64-BYTE BEAT EACH, ID 11_1ggg
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [2:0]   ar_slot,
  output logic [43:6]  ar_addr,
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,

  // INVALIDATE AND POST-RESET SWEEP
  input  logic         inv_start,
  input  logic         inv_all,
  input  logic [15:0]  inv_ref,
  output logic         inv_busy,
  output logic         init_busy
);

endmodule
