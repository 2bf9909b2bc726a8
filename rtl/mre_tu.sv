// Translation unit: two-way TLB, walk cache and up to 16 table walks for one guest.
module mre_tu
  import mre_pkg::*;
#(
  parameter logic [1:0] ArClass   = ArClassSrcTu,
  parameter bit         NeedWrite = 1'b0,    // 0 checks read permission, 1 write permission
  parameter int         ParkDepth = 32       // walker park entries, ROB_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  root,            // level-0 table, HPA[43:12]
  input  logic [TagWidth-1:0] head_tag, // the ROB's oldest entry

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

  // WIRES BETWEEN THE PARTS
  logic                 miss_valid;
  logic [TagWidth-1:0]  miss_tag;
  logic [IpaWidth-1:12] miss_page;
  logic [4:0]           free_slots;
  logic [$clog2(ParkDepth + 1)-1:0] free_park;
  logic                 deliver_start;
  logic [TagWidth-1:0]  deliver_tag;
  logic [HpaWidth-1:12] deliver_hpa;
  logic [1:0]           deliver_fault;
  logic                 fill_valid;
  logic [IpaWidth-1:12] fill_page;
  logic                 fill_permission;
  logic [HpaWidth-1:12] fill_hpa;
  logic                 fill_take;
  logic                 walks_allowed;
  logic                 walks_idle;
  logic                 accept_enable;
  logic                 sweep_active;
  logic [7:0]           sweep_index;

  // PARTS
  mre_tu_lookup #(.ParkDepth(ParkDepth)) u_lookup (
    .clk, .rst_n,
    .req_valid, .req_ready, .req, .res_valid, .res,
    .free_slots, .free_park,
    .miss_valid, .miss_tag, .miss_page,
    .deliver_start, .deliver_tag, .deliver_hpa, .deliver_fault,
    .fill_valid, .fill_page, .fill_permission, .fill_hpa, .fill_take,
    .accept_enable, .sweep_active, .sweep_index
  );

  mre_tu_walker #(.ArClass(ArClass), .NeedWrite(NeedWrite), .ParkDepth(ParkDepth)) u_walker (
    .clk, .rst_n, .root, .head_tag,
    .miss_valid, .miss_tag, .miss_page, .free_slots, .free_park,
    .deliver_start, .deliver_tag, .deliver_hpa, .deliver_fault,
    .fill_valid, .fill_page, .fill_permission, .fill_hpa, .fill_take,
    .ar_valid, .ar_ready, .ar_slot, .ar_addr,
    .r_valid, .r_id, .r_data, .r_err,
    .walks_allowed, .walks_idle, .sweep_active, .sweep_index
  );

  mre_tu_sweep u_sweep (
    .clk, .rst_n, .inv_start, .walks_idle,
    .walks_allowed, .accept_enable, .sweep_active, .sweep_index,
    .inv_busy, .init_busy
  );

endmodule
