// Message ring engine: moves messages from a producer guest's TX ring into a consumer guest's RX ring.
module mre
  import mre_pkg::*;
#(
  parameter int ROB_DEPTH = 32         // even, 32 to 96; 32 brings the netlist nearest its planned size
) (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,

  // WEST: AXI4 READ MASTER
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

  // EAST: AXI4 WRITE MASTER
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

  // NORTH: DOORBELLS
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [5:0]   db_ring,
  input  logic         db_dir,         // 0 TX tail, 1 RX tail
  input  logic [15:0]  db_tail,

  // NORTH: NOTIFICATIONS AND INTERRUPT
  output logic         nt_valid,
  input  logic         nt_ready,
  output logic [5:0]   nt_ring,
  output logic         nt_dir,         // 0 TX completions, 1 RX completions
  output logic         nt_irq,

  // NORTH: AXI4-LITE SLAVE ON LITE_CLK
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  // SOUTH: SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CONFIGURATION AND COMMANDS FROM THE CSR BLOCK
  logic               engine_enable;
  logic [31:0]        src_root;
  logic [31:0]        dst_root;
  logic [31:0]        grant_base;
  logic               src_inv_start;
  logic               dst_inv_start;
  logic               gnt_inv_start;
  logic               gnt_inv_all;
  logic [15:0]        gnt_inv_ref;
  logic               src_inv_busy;
  logic               dst_inv_busy;
  logic               gnt_inv_busy;
  logic               src_init_busy;
  logic               dst_init_busy;
  logic               gnt_init_busy;
  logic               init_busy;
  logic               ctx_req;
  logic               ctx_write;
  logic [5:0]         ctx_ring;
  logic [31:0]        ctx_mask;
  logic [255:0]       ctx_wdata;
  logic               ctx_done;
  logic [255:0]       ctx_rdata;
  logic [8:0]         alloc_count;
  logic [8:0]         retire_count;
  logic               rob_full;
  logic [TagWidth-1:0] rob_head_tag;      // the ROB's oldest entry, for the release order of the parks
  logic               err_event;

  // READ CHANNEL, BROADCAST FROM THE WEST INPUT REGISTER
  logic               r_valid;
  logic [5:0]         r_id;
  logic [511:0]       r_data;
  logic               r_err;
  logic               r_last;
  logic               pay_r_room;

  // READ REQUESTS
  logic               pay_ar_valid, pay_ar_ready;
  logic [43:6]        pay_ar_addr;
  logic [7:0]         pay_ar_len;
  logic               desc_ar_valid, desc_ar_ready;
  logic [2:0]         desc_ar_slot;
  logic [43:6]        desc_ar_addr;
  logic               src_ar_valid, src_ar_ready;
  logic [3:0]         src_ar_slot;
  logic [43:6]        src_ar_addr;
  logic               dst_ar_valid, dst_ar_ready;
  logic [3:0]         dst_ar_slot;
  logic [43:6]        dst_ar_addr;
  logic               gnt_ar_valid, gnt_ar_ready;
  logic [2:0]         gnt_ar_slot;
  logic [43:6]        gnt_ar_addr;

  // WRITE REQUESTS AND RESPONSES
  logic               pay_aw_valid, pay_aw_ready;
  logic [43:6]        pay_aw_addr;
  logic [7:0]         pay_aw_len;
  logic               pay_w_valid, pay_w_ready;
  logic [511:0]       pay_w_data;
  logic [63:0]        pay_w_strb;
  logic               pay_w_last;
  logic               wb_valid, wb_ready;
  logic [43:6]        wb_addr;
  logic [511:0]       wb_data;
  logic [63:0]        wb_strb;
  logic               pay_b_valid, pay_b_err;
  logic               wb_b_valid, wb_b_err;

  // MESSAGE FLOW
  logic               alloc_valid, alloc_ready;
  msg_t               alloc_msg;
  logic               src_req_valid, src_req_ready;
  xreq_t              src_req;
  logic               src_res_valid;
  xres_t              src_res;
  logic               gnt_req_valid, gnt_req_ready;
  greq_t              gnt_req;
  logic               gnt_res_valid;
  gres_t              gnt_res;
  logic               dst_req_valid, dst_req_ready;
  xreq_t              dst_req;
  logic               dst_res_valid;
  xres_t              dst_res;
  logic               move_valid, move_ready;
  move_t              move;
  logic               cpl_valid, cpl_ready;
  cpl_t               cpl;
  logic               move_done_valid, move_done_err;

  // RESET PIN REGISTER
  // rst_n is registered at its pin like every other input, so its wide fan-out gets a whole cycle
  // instead of what the port budget leaves. The register needs no reset: rst_n itself sets it.
  logic               unit_rst_n;      // rst_n one clk cycle late, for every unit

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  assign init_busy = src_init_busy | dst_init_busy | gnt_init_busy;

  // Scan chains are stitched after placement; the RTL ties the outputs low.
  assign scan_out = '0;

  // UNITS
  mre_csr u_csr (
    .clk, .lite_clk, .rst_n(unit_rst_n),
    .csr_awaddr, .csr_awvalid, .csr_awready, .csr_wdata, .csr_wstrb, .csr_wvalid, .csr_wready,
    .csr_bresp, .csr_bvalid, .csr_bready, .csr_araddr, .csr_arvalid, .csr_arready,
    .csr_rdata, .csr_rresp, .csr_rvalid, .csr_rready,
    .nt_irq,
    .engine_enable, .src_root, .dst_root, .grant_base,
    .src_inv_start, .dst_inv_start, .gnt_inv_start, .gnt_inv_all, .gnt_inv_ref,
    .src_inv_busy, .dst_inv_busy, .gnt_inv_busy, .init_busy,
    .alloc_count, .retire_count, .rob_full, .err_event,
    .ctx_req, .ctx_write, .ctx_ring, .ctx_mask, .ctx_wdata, .ctx_done, .ctx_rdata
  );

  mre_rfe u_rfe (
    .clk, .rst_n(unit_rst_n), .init_busy, .engine_enable,
    .db_valid, .db_ready, .db_ring, .db_dir, .db_tail,
    .desc_ar_valid, .desc_ar_ready, .desc_ar_slot, .desc_ar_addr,
    .r_valid, .r_id, .r_data, .r_err,
    .alloc_valid, .alloc_ready, .alloc_msg,
    .ctx_req, .ctx_write, .ctx_ring, .ctx_mask, .ctx_wdata, .ctx_done, .ctx_rdata
  );

  mre_rob #(.Depth(ROB_DEPTH)) u_rob (
    .clk, .rst_n(unit_rst_n),
    .alloc_valid, .alloc_ready, .alloc_msg,
    .src_req_valid, .src_req_ready, .src_req,
    .gnt_req_valid, .gnt_req_ready, .gnt_req,
    .src_res_valid, .src_res,
    .gnt_res_valid, .gnt_res,
    .dst_res_valid, .dst_res,
    .move_valid, .move_ready, .move,
    .cpl_valid, .cpl_ready, .cpl,
    .full(rob_full), .alloc_count, .head_tag(rob_head_tag)
  );

  mre_tu #(.ArClass(ArClassSrcTu), .NeedWrite(1'b0), .ParkDepth(ROB_DEPTH)) u_tu_src (
    .clk, .rst_n(unit_rst_n), .root(src_root), .head_tag(rob_head_tag),
    .req_valid(src_req_valid), .req_ready(src_req_ready), .req(src_req),
    .res_valid(src_res_valid), .res(src_res),
    .ar_valid(src_ar_valid), .ar_ready(src_ar_ready), .ar_slot(src_ar_slot), .ar_addr(src_ar_addr),
    .r_valid, .r_id, .r_data, .r_err,
    .inv_start(src_inv_start), .inv_busy(src_inv_busy), .init_busy(src_init_busy)
  );

  mre_gnt #(.Waiters(ROB_DEPTH)) u_gnt (
    .clk, .rst_n(unit_rst_n), .grant_base, .head_tag(rob_head_tag),
    .req_valid(gnt_req_valid), .req_ready(gnt_req_ready), .req(gnt_req),
    .res_valid(gnt_res_valid), .res(gnt_res),
    .dst_req_valid, .dst_req_ready, .dst_req,
    .ar_valid(gnt_ar_valid), .ar_ready(gnt_ar_ready), .ar_slot(gnt_ar_slot), .ar_addr(gnt_ar_addr),
    .r_valid, .r_id, .r_data, .r_err,
    .inv_start(gnt_inv_start), .inv_all(gnt_inv_all), .inv_ref(gnt_inv_ref),
    .inv_busy(gnt_inv_busy), .init_busy(gnt_init_busy)
  );

  mre_tu #(.ArClass(ArClassDstTu), .NeedWrite(1'b1), .ParkDepth(ROB_DEPTH)) u_tu_dst (
    .clk, .rst_n(unit_rst_n), .root(dst_root), .head_tag(rob_head_tag),
    .req_valid(dst_req_valid), .req_ready(dst_req_ready), .req(dst_req),
    .res_valid(dst_res_valid), .res(dst_res),
    .ar_valid(dst_ar_valid), .ar_ready(dst_ar_ready), .ar_slot(dst_ar_slot), .ar_addr(dst_ar_addr),
    .r_valid, .r_id, .r_data, .r_err,
    .inv_start(dst_inv_start), .inv_busy(dst_inv_busy), .init_busy(dst_init_busy)
  );

  mre_pm u_pm (
    .clk, .rst_n(unit_rst_n),
    .move_valid, .move_ready, .move,
    .ar_valid(pay_ar_valid), .ar_ready(pay_ar_ready), .ar_addr(pay_ar_addr), .ar_len(pay_ar_len),
    .r_valid, .r_id, .r_data, .r_err, .r_last, .r_room(pay_r_room),
    .aw_valid(pay_aw_valid), .aw_ready(pay_aw_ready), .aw_addr(pay_aw_addr), .aw_len(pay_aw_len),
    .w_valid(pay_w_valid), .w_ready(pay_w_ready), .w_data(pay_w_data), .w_strb(pay_w_strb), .w_last(pay_w_last),
    .done_valid(move_done_valid), .done_err(move_done_err)
  );

  mre_rdm u_rdm (
    .clk, .rst_n(unit_rst_n),
    .axr_arid, .axr_araddr, .axr_arlen, .axr_arsize, .axr_arburst, .axr_arvalid, .axr_arready,
    .axr_rid, .axr_rdata, .axr_rresp, .axr_rlast, .axr_rvalid, .axr_rready,
    .pay_ar_valid, .pay_ar_ready, .pay_ar_addr, .pay_ar_len,
    .desc_ar_valid, .desc_ar_ready, .desc_ar_slot, .desc_ar_addr,
    .src_ar_valid, .src_ar_ready, .src_ar_slot, .src_ar_addr,
    .dst_ar_valid, .dst_ar_ready, .dst_ar_slot, .dst_ar_addr,
    .gnt_ar_valid, .gnt_ar_ready, .gnt_ar_slot, .gnt_ar_addr,
    .pay_r_room,
    .r_valid, .r_id, .r_data, .r_err, .r_last
  );

  mre_wrm u_wrm (
    .clk, .rst_n(unit_rst_n),
    .axw_awid, .axw_awaddr, .axw_awlen, .axw_awsize, .axw_awburst, .axw_awvalid, .axw_awready,
    .axw_wdata, .axw_wstrb, .axw_wlast, .axw_wvalid, .axw_wready,
    .axw_bid, .axw_bresp, .axw_bvalid, .axw_bready,
    .pay_aw_valid, .pay_aw_ready, .pay_aw_addr, .pay_aw_len,
    .pay_w_valid, .pay_w_ready, .pay_w_data, .pay_w_strb, .pay_w_last,
    .wb_valid, .wb_ready, .wb_addr, .wb_data, .wb_strb,
    .pay_b_valid, .pay_b_err, .wb_b_valid, .wb_b_err
  );

  mre_cpl u_cpl (
    .clk, .rst_n(unit_rst_n),
    .cpl_valid, .cpl_ready, .cpl,
    .move_done_valid, .move_done_err,
    .pay_b_valid, .pay_b_err,
    .wb_valid, .wb_ready, .wb_addr, .wb_data, .wb_strb,
    .wb_b_valid, .wb_b_err,
    .nt_valid, .nt_ready, .nt_ring, .nt_dir,
    .err_event, .retire_count
  );

endmodule
