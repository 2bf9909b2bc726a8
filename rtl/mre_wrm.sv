// Write master: AW and W arbitration between payload and write-backs, east output registers, B demux.
module mre_wrm
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 WRITE MASTER PINS
  output logic [3:0]   axw_awid,
  output logic [43:0]  axw_awaddr,
  output logic [7:0]   axw_awlen,
  output logic [2:0]   axw_awsize,
  output logic [1:0]   axw_awburst,
  output logic         axw_awvalid,
  input  logic         axw_awready,
  output logic [511:0] axw_wdata,
  output logic [63:0]  axw_wstrb,
  output logic         axw_wlast,
  output logic         axw_wvalid,
  input  logic         axw_wready,
  input  logic [3:0]   axw_bid,
  input  logic [1:0]   axw_bresp,
  input  logic         axw_bvalid,
  output logic         axw_bready,

  // PAYLOAD BURSTS
  input  logic         pay_aw_valid,
  output logic         pay_aw_ready,
  input  logic [43:6]  pay_aw_addr,
  input  logic [7:0]   pay_aw_len,
  input  logic         pay_w_valid,
  output logic         pay_w_ready,
  input  logic [511:0] pay_w_data,
  input  logic [63:0]  pay_w_strb,
  input  logic         pay_w_last,

  // COMPLETION WRITE-BACKS: ONE BEAT EACH
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [43:6]  wb_addr,
  input  logic [511:0] wb_data,
  input  logic [63:0]  wb_strb,

  // RESPONSES, ONE PULSE PER B
  output logic         pay_b_valid,
  output logic         pay_b_err,
  output logic         wb_b_valid,
  output logic         wb_b_err
);

endmodule
