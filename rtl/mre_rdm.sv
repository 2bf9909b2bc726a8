// Read master: AR arbitration and the west input register that broadcasts R beats.
module mre_rdm
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 READ MASTER PINS
  output logic [5:0]   axr_arid,
  output logic [43:0]  axr_araddr,
  output logic [7:0]   axr_arlen,
  output logic [2:0]   axr_arsize,
  output logic [1:0]   axr_arburst,
  output logic         axr_arvalid,
  input  logic         axr_arready,
  input  logic [5:0]   axr_rid,
  input  logic [511:0] axr_rdata,
  input  logic [1:0]   axr_rresp,
  input  logic         axr_rlast,
  input  logic         axr_rvalid,
  output logic         axr_rready,

  // REQUESTERS
  input  logic         pay_ar_valid,
  output logic         pay_ar_ready,
  input  logic [43:6]  pay_ar_addr,
  input  logic [7:0]   pay_ar_len,
  input  logic         desc_ar_valid,
  output logic         desc_ar_ready,
  input  logic [2:0]   desc_ar_slot,
  input  logic [43:6]  desc_ar_addr,
  input  logic         src_ar_valid,
  output logic         src_ar_ready,
  input  logic [3:0]   src_ar_slot,
  input  logic [43:6]  src_ar_addr,
  input  logic         dst_ar_valid,
  output logic         dst_ar_ready,
  input  logic [3:0]   dst_ar_slot,
  input  logic [43:6]  dst_ar_addr,
  input  logic         gnt_ar_valid,
  output logic         gnt_ar_ready,
  input  logic [2:0]   gnt_ar_slot,
  input  logic [43:6]  gnt_ar_addr,

  // R BEAT, ONE CYCLE AFTER THE PINS
  output logic         r_valid,
  output logic [5:0]   r_id,
  output logic [511:0] r_data,
  output logic         r_err,           // SLVERR or DECERR
  output logic         r_last
);

endmodule
