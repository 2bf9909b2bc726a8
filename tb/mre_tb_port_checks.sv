// Port rules of the testbench: outputs in reset, ready levels out of reset, valid held until ready, idle payloads held.
module mre_tb_port_checks
  import mre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         rst_n_registered,  // the engine's register at the rst_n pin
  input  logic         rst_n_at_outputs,  // rst_n two clk edges back
  input  int unsigned  cycle,

  input  logic [5:0]   axr_arid,
  input  logic [43:0]  axr_araddr,
  input  logic [7:0]   axr_arlen,
  input  logic         axr_arvalid,
  input  logic         axr_arready,
  input  logic         axr_rready,
  input  logic [3:0]   axw_awid,
  input  logic [43:0]  axw_awaddr,
  input  logic [7:0]   axw_awlen,
  input  logic         axw_awvalid,
  input  logic         axw_awready,
  input  logic [511:0] axw_wdata,
  input  logic [63:0]  axw_wstrb,
  input  logic         axw_wlast,
  input  logic         axw_wvalid,
  input  logic         axw_wready,
  input  logic         axw_bready,
  input  logic         db_ready,
  input  logic         nt_valid,
  input  logic         nt_ready,
  input  logic [5:0]   nt_ring,
  input  logic         nt_dir,
  input  logic         csr_awready,
  input  logic         csr_wready,
  input  logic [1:0]   csr_bresp,
  input  logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic         csr_arready,
  input  logic [31:0]  csr_rdata,
  input  logic [1:0]   csr_rresp,
  input  logic         csr_rvalid,
  input  logic         csr_rready
);

  // Outputs seen at an edge were set at the edge before, from the engine's registered copy of
  // rst_n. The clk rules therefore look at rst_n two clk edges back, and the lite_clk rules at
  // the registered copy at the previous lite_clk edge. Nothing is judged before the first reset has acted.
  // The fabric side (waiting transfers) follows rst_n itself.
  bit reset_seen = 0;
  bit lite_reset_seen = 0;
  bit lite_reset_before = 1;         // rst_n_registered at the previous lite_clk edge

  // PENDING TRANSFERS AND PAYLOADS AT THE PREVIOUS EDGE
  bit          ar_waiting = 0;
  logic [57:0] ar_held;
  bit          aw_waiting = 0;
  logic [55:0] aw_held;
  bit          w_waiting = 0;
  logic [576:0] w_held;
  bit          nt_waiting = 0;
  logic [6:0]  nt_held;
  bit          csr_b_waiting = 0;
  logic [1:0]  csr_b_held;
  bit          csr_r_waiting = 0;
  logic [33:0] csr_r_held;

  // An idle channel keeps the payload of its last transfer, so idle pins do not toggle.
  function automatic void check_idle(input bit valid, input bit same, input string channel);
    if (!valid && !same) begin
      fail(cycle, $sformatf("%s payload changed while valid was 0", channel));
    end
  endfunction

  function automatic void check_held(input bit waiting, input bit valid, input bit same, input string channel);
    if (waiting && !valid) begin
      fail(cycle, $sformatf("%s valid dropped before ready", channel));
    end else if (waiting && !same) begin
      fail(cycle, $sformatf("%s changed while valid waited for ready", channel));
    end
  endfunction

  // CLK PORTS
  always @(posedge clk) begin
    if (!rst_n_at_outputs) begin
      reset_seen = 1;
    end

    if (reset_seen && !rst_n_at_outputs) begin
      if (axr_arvalid || axw_awvalid || axw_wvalid || nt_valid || axr_rready || axw_bready || db_ready) begin
        fail(cycle, $sformatf("in reset: arvalid %0d awvalid %0d wvalid %0d nt_valid %0d rready %0d bready %0d db_ready %0d, all must be 0",
                              axr_arvalid, axw_awvalid, axw_wvalid, nt_valid, axr_rready, axw_bready, db_ready));
      end
    end

    if (reset_seen && rst_n_at_outputs) begin
      if (!axw_bready) begin
        fail(cycle, "out of reset: axw_bready 0, must be 1");
      end
      if (!axr_rready && latency.beats_inside() < RreadyLowBeats) begin
        fail(cycle, $sformatf("out of reset: axr_rready 0 with %0d payload beats inside, at least %0d needed",
                              latency.beats_inside(), RreadyLowBeats));
      end
      check_held(ar_waiting, axr_arvalid, ar_held == {axr_arid, axr_araddr, axr_arlen}, "AR");
      check_held(aw_waiting, axw_awvalid, aw_held == {axw_awid, axw_awaddr, axw_awlen}, "AW");
      check_held(w_waiting, axw_wvalid, w_held == {axw_wdata, axw_wstrb, axw_wlast}, "W");
      check_held(nt_waiting, nt_valid, nt_held == {nt_ring, nt_dir}, "notification");
      check_idle(axr_arvalid, ar_held === {axr_arid, axr_araddr, axr_arlen}, "AR");
      check_idle(axw_awvalid, aw_held === {axw_awid, axw_awaddr, axw_awlen}, "AW");
      check_idle(axw_wvalid, w_held === {axw_wdata, axw_wstrb, axw_wlast}, "W");
      check_idle(nt_valid, nt_held === {nt_ring, nt_dir}, "notification");
    end

    ar_waiting = rst_n && axr_arvalid && !axr_arready;
    ar_held = {axr_arid, axr_araddr, axr_arlen};
    aw_waiting = rst_n && axw_awvalid && !axw_awready;
    aw_held = {axw_awid, axw_awaddr, axw_awlen};
    w_waiting = rst_n && axw_wvalid && !axw_wready;
    w_held = {axw_wdata, axw_wstrb, axw_wlast};
    nt_waiting = rst_n && nt_valid && !nt_ready;
    nt_held = {nt_ring, nt_dir};
  end

  // LITE_CLK PORTS
  always @(posedge lite_clk) begin
    if (lite_reset_seen && !lite_reset_before) begin
      if (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid) begin
        fail(cycle, $sformatf("in reset: csr awready %0d wready %0d bvalid %0d arready %0d rvalid %0d, all must be 0",
                              csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid));
      end
    end

    if (lite_reset_seen && lite_reset_before) begin
      check_held(csr_b_waiting, csr_bvalid, csr_b_held == csr_bresp, "CSR B");
      check_held(csr_r_waiting, csr_rvalid, csr_r_held == {csr_rdata, csr_rresp}, "CSR R");
      check_idle(csr_bvalid, csr_b_held === csr_bresp, "CSR B");
      check_idle(csr_rvalid, csr_r_held === {csr_rdata, csr_rresp}, "CSR R");
    end

    csr_b_waiting = rst_n && csr_bvalid && !csr_bready;
    csr_b_held = csr_bresp;
    csr_r_waiting = rst_n && csr_rvalid && !csr_rready;
    csr_r_held = {csr_rdata, csr_rresp};
    if (!rst_n_registered) begin
      lite_reset_seen = 1;
    end
    lite_reset_before = rst_n_registered;
  end

endmodule
