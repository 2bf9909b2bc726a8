// Ring front end: doorbells, ring scheduling, descriptor fetch and ROB allocation.
module mre_rfe
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,       // db_ready stays 0 while the caches are swept
  input  logic         engine_enable,

  // DOORBELL PINS
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [5:0]   db_ring,
  input  logic         db_dir,
  input  logic [15:0]  db_tail,

  // DESCRIPTOR READS: ONE 64-BYTE BEAT EACH, ID 11_0ttd
  output logic         desc_ar_valid,
  input  logic         desc_ar_ready,
  output logic [2:0]   desc_ar_slot,
  output logic [43:6]  desc_ar_addr,

  // READ DATA BROADCAST
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,

  // ROB ALLOCATION, IN RING ORDER
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output msg_t         alloc_msg,

  // INDIRECT CONTEXT ACCESS
  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [5:0]   ctx_ring,
  input  logic [31:0]  ctx_mask,
  input  logic [255:0] ctx_wdata,
  output logic         ctx_done,
  output logic [255:0] ctx_rdata
);

endmodule
