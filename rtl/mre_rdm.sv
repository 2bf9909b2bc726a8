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

  // STAGING ROOM FOR PAYLOAD BEATS
  input  logic         pay_r_room,

  // R BEAT, ONE CYCLE AFTER THE PINS
  output logic         r_valid,
  output logic [5:0]   r_id,
  output logic [511:0] r_data,
  output logic         r_err,           // SLVERR or DECERR
  output logic         r_last
);

  localparam int Requesters = 5;

  // REQUESTER INDEX
  localparam int ReqPay  = 0;
  localparam int ReqDesc = 1;
  localparam int ReqSrc  = 2;
  localparam int ReqDst  = 3;
  localparam int ReqGnt  = 4;

  typedef struct packed {
    logic [5:0]  id;
    logic [43:6] addr;
    logic [7:0]  len;
  } ar_t;

  logic [Requesters-1:0] request;
  logic [Requesters-1:0] grant;
  logic [2:0]            last_served;
  ar_t                   request_ar [Requesters];
  ar_t                   granted_ar;
  logic                  ar_room;
  logic                  ar_take;

  logic                  out_valid;
  ar_t                   out_ar;
  logic                  skid_valid;
  ar_t                   skid_ar;
  logic                  out_free;

  // REQUESTS AND THEIR AR FIELDS
  assign request[ReqPay]  = pay_ar_valid;
  assign request[ReqDesc] = desc_ar_valid;
  assign request[ReqSrc]  = src_ar_valid;
  assign request[ReqDst]  = dst_ar_valid;
  assign request[ReqGnt]  = gnt_ar_valid;

  assign request_ar[ReqPay]  = '{id: ArIdPayload, addr: pay_ar_addr, len: pay_ar_len};
  assign request_ar[ReqDesc] = '{id: {3'b110, desc_ar_slot}, addr: desc_ar_addr, len: 8'd0};
  assign request_ar[ReqSrc]  = '{id: {ArClassSrcTu, src_ar_slot}, addr: src_ar_addr, len: 8'd0};
  assign request_ar[ReqDst]  = '{id: {ArClassDstTu, dst_ar_slot}, addr: dst_ar_addr, len: 8'd0};
  assign request_ar[ReqGnt]  = '{id: {3'b111, gnt_ar_slot}, addr: gnt_ar_addr, len: 8'd0};

  // ROUND ROBIN ARBITER
  // The search starts after the requester served last, so a requester waits at most four grants.
  always_comb begin
    grant = '0;
    for (int step = Requesters; step >= 1; step--) begin
      if (request[(int'(last_served) + step) % Requesters]) begin
        grant = '0;
        grant[(int'(last_served) + step) % Requesters] = 1'b1;
      end
    end
  end

  always_comb begin
    granted_ar = '0;
    for (int i = 0; i < Requesters; i++) begin
      if (grant[i]) begin
        granted_ar = granted_ar | request_ar[i];
      end
    end
  end

  assign ar_take = ar_room && (|request);

  assign pay_ar_ready  = ar_room && grant[ReqPay];
  assign desc_ar_ready = ar_room && grant[ReqDesc];
  assign src_ar_ready  = ar_room && grant[ReqSrc];
  assign dst_ar_ready  = ar_room && grant[ReqDst];
  assign gnt_ar_ready  = ar_room && grant[ReqGnt];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 3'(Requesters - 1);
    end else if (ar_take) begin
      for (int i = 0; i < Requesters; i++) begin
        if (grant[i]) begin
          last_served <= 3'(i);
        end
      end
    end
  end

  // AR PIN REGISTER AND SKID
  // axr_arready reaches only the load enables of these two registers.
  // The requesters see a ready taken from the skid register alone, so a grant made in the cycle
  // in which the pins stall lands in the skid register.
  assign ar_room  = !skid_valid;
  assign out_free = !out_valid || axr_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || ar_take;
      end
      skid_valid <= !out_free && (skid_valid || ar_take);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || ar_take)) begin
      out_ar <= skid_valid ? skid_ar : granted_ar;
    end
    if (ar_take && !out_free) begin
      skid_ar <= granted_ar;
    end
  end

  assign axr_arvalid = out_valid;
  assign axr_arid    = out_ar.id;
  assign axr_araddr  = {out_ar.addr, 6'b0};
  assign axr_arlen   = out_ar.len;
  assign axr_arsize  = 3'd6;
  assign axr_arburst = 2'd1;

  // R INPUT REGISTER
  // Payload reads may exceed the staging room, so R stops while the staging FIFO is nearly full.
  // That happens only under W back-pressure, and the FIFO drains to W without any R beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axr_rready <= 1'b0;
      r_valid    <= 1'b0;
    end else begin
      axr_rready <= pay_r_room;
      r_valid    <= axr_rvalid && axr_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_id   <= axr_rid;
    r_data <= axr_rdata;
    r_err  <= axr_rresp[1];
    r_last <= axr_rlast;
  end

endmodule
