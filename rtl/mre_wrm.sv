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

  localparam int OrderDepth = 4;          // granted AWs whose W beats have not all passed

  typedef struct packed {
    logic [3:0]  id;
    logic [43:6] addr;
    logic [7:0]  len;
  } aw_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;
  } w_t;

  // AW ARBITRATION
  logic      aw_in_ready;
  logic      aw_room;
  logic      wb_aw_sent;                  // the write-back on wb_* has its AW; its W beat waits
  logic      wb_aw_request;
  logic      wb_aw_grant;
  logic      pay_aw_take;
  logic      aw_take;
  aw_t       aw_in;
  aw_t       aw_out;

  // W ORDER QUEUE
  logic                          order_is_wb [OrderDepth];
  logic [$clog2(OrderDepth)-1:0] order_write;
  logic [$clog2(OrderDepth)-1:0] order_read;
  logic [$clog2(OrderDepth):0]   order_count;
  logic                          order_pending;
  logic                          head_is_wb;
  logic                          order_pop;

  // W STAGE
  logic      w_in_valid;
  logic      w_in_ready;
  w_t        w_in;
  w_t        w_out;
  logic      w_take;
  logic      wb_take;

  // B INPUT REGISTER
  logic      b_valid;
  logic      b_id_payload;
  logic      b_id_writeback;
  logic      b_err;

  // AW ARBITRATION
  // A write-back goes first. Payload AWs stop one order slot short of full, so a write-back AW is
  // granted as soon as it is offered, and its W beat waits behind at most three bursts.
  // The burst in progress, a write-back and the next burst then fit, so the next burst's AW is
  // granted before the last W beat of the current one and payload W has no bubble between bursts.
  // A write-back stays on wb_* until its W beat is taken, so its AW is granted once, from the same fields.
  assign aw_room       = aw_in_ready && (order_count < ($clog2(OrderDepth) + 1)'(OrderDepth));
  assign wb_aw_request = wb_valid && !wb_aw_sent;
  assign pay_aw_ready  = aw_room && (order_count < ($clog2(OrderDepth) + 1)'(OrderDepth - 1)) && !wb_aw_request;
  assign pay_aw_take   = pay_aw_valid && pay_aw_ready;
  assign wb_aw_grant   = aw_room && wb_aw_request;
  assign aw_take       = pay_aw_take || wb_aw_grant;

  always_comb begin
    if (wb_aw_grant) begin
      aw_in = '{id: AwIdWriteBack, addr: wb_addr, len: 8'd0};
    end else begin
      aw_in = '{id: AwIdPayload, addr: pay_aw_addr, len: pay_aw_len};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_aw_sent <= 1'b0;
    end else begin
      if (wb_aw_grant) begin
        wb_aw_sent <= 1'b1;
      end else if (wb_take) begin
        wb_aw_sent <= 1'b0;
      end
    end
  end

  mre_wrm_pin_stage #(.Width($bits(aw_t))) u_aw_stage (
    .clk, .rst_n,
    .in_valid(aw_take), .in_ready(aw_in_ready), .in_data(aw_in),
    .pin_valid(axw_awvalid), .pin_ready(axw_awready), .pin_data(aw_out)
  );

  assign axw_awid    = aw_out.id;
  assign axw_awaddr  = {aw_out.addr, 6'b0};
  assign axw_awlen   = aw_out.len;
  assign axw_awsize  = 3'd6;
  assign axw_awburst = 2'd1;

  // W ORDER QUEUE
  // One entry per granted AW, in grant order; the W mux serves the head until its last beat.
  assign order_pending = (order_count != '0);
  assign head_is_wb    = order_is_wb[order_read];
  assign order_pop     = w_take && w_in.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (aw_take) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + aw_take - order_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      order_is_wb[order_write] <= wb_aw_grant;
    end
  end

  // W MUX
  assign pay_w_ready = w_in_ready && order_pending && !head_is_wb;
  assign wb_ready    = w_in_ready && order_pending && head_is_wb;
  assign w_in_valid  = order_pending && (head_is_wb ? wb_valid : pay_w_valid);
  assign w_take      = w_in_valid && w_in_ready;
  assign wb_take     = wb_valid && wb_ready;

  always_comb begin
    if (head_is_wb) begin
      w_in = '{data: wb_data, strb: wb_strb, last: 1'b1};
    end else begin
      w_in = '{data: pay_w_data, strb: pay_w_strb, last: pay_w_last};
    end
  end

  // A payload beat taken here is on the pins in the next cycle.
  mre_wrm_pin_stage #(.Width($bits(w_t))) u_w_stage (
    .clk, .rst_n,
    .in_valid(w_in_valid), .in_ready(w_in_ready), .in_data(w_in),
    .pin_valid(axw_wvalid), .pin_ready(axw_wready), .pin_data(w_out)
  );

  assign axw_wdata = w_out.data;
  assign axw_wstrb = w_out.strb;
  assign axw_wlast = w_out.last;

  // B INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axw_bready <= 1'b0;
      b_valid    <= 1'b0;
    end else begin
      axw_bready <= 1'b1;
      b_valid    <= axw_bvalid && axw_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id_payload   <= (axw_bid == AwIdPayload);
    b_id_writeback <= (axw_bid == AwIdWriteBack);
    b_err          <= axw_bresp[1];
  end

  // B DEMUX
  assign pay_b_valid = b_valid && b_id_payload;
  assign pay_b_err   = b_err;
  assign wb_b_valid  = b_valid && b_id_writeback;
  assign wb_b_err    = b_err;

endmodule
