// Four-state reset of the whole engine: no control output is unknown after a reset of the minimum length.
`timescale 1ns/1ps
module reset_tb;

  localparam CONTROLS = 13;

  reg          clk = 1'b0;
  reg          lite_clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          data_x = 1'b0;
  integer      phase;
  integer      reset_cycles;
  integer      check_cycles;
  integer      cycle;
  integer      index;
  integer      reset_faults;
  integer      unknown_cycles;
  integer      db_ready_cycle;
  reg  [CONTROLS-1:0] reported;

  // IDLE FABRIC
  // Valids low, readies high. With +data_x every data input is X, which AXI allows while its valid is low.
  wire [511:0] idle_data = data_x ? {512{1'bx}} : 512'd0;

  wire [5:0]   axr_arid;
  wire [43:0]  axr_araddr;
  wire [7:0]   axr_arlen;
  wire [2:0]   axr_arsize;
  wire [1:0]   axr_arburst;
  wire         axr_arvalid;
  wire         axr_rready;
  wire [3:0]   axw_awid;
  wire [43:0]  axw_awaddr;
  wire [7:0]   axw_awlen;
  wire [2:0]   axw_awsize;
  wire [1:0]   axw_awburst;
  wire         axw_awvalid;
  wire [511:0] axw_wdata;
  wire [63:0]  axw_wstrb;
  wire         axw_wlast;
  wire         axw_wvalid;
  wire         axw_bready;
  wire         db_ready;
  wire         nt_valid;
  wire [5:0]   nt_ring;
  wire         nt_dir;
  wire         nt_irq;
  wire         csr_awready;
  wire         csr_wready;
  wire [1:0]   csr_bresp;
  wire         csr_bvalid;
  wire         csr_arready;
  wire [31:0]  csr_rdata;
  wire [1:0]   csr_rresp;
  wire         csr_rvalid;
  wire [15:0]  scan_out;

  mre dut (
    .clk         (clk),
    .lite_clk    (lite_clk),
    .rst_n       (rst_n),
    .axr_arid    (axr_arid),
    .axr_araddr  (axr_araddr),
    .axr_arlen   (axr_arlen),
    .axr_arsize  (axr_arsize),
    .axr_arburst (axr_arburst),
    .axr_arvalid (axr_arvalid),
    .axr_arready (1'b1),
    .axr_rid     (idle_data[5:0]),
    .axr_rdata   (idle_data),
    .axr_rresp   (idle_data[1:0]),
    .axr_rlast   (idle_data[0]),
    .axr_rvalid  (1'b0),
    .axr_rready  (axr_rready),
    .axw_awid    (axw_awid),
    .axw_awaddr  (axw_awaddr),
    .axw_awlen   (axw_awlen),
    .axw_awsize  (axw_awsize),
    .axw_awburst (axw_awburst),
    .axw_awvalid (axw_awvalid),
    .axw_awready (1'b1),
    .axw_wdata   (axw_wdata),
    .axw_wstrb   (axw_wstrb),
    .axw_wlast   (axw_wlast),
    .axw_wvalid  (axw_wvalid),
    .axw_wready  (1'b1),
    .axw_bid     (idle_data[3:0]),
    .axw_bresp   (idle_data[1:0]),
    .axw_bvalid  (1'b0),
    .axw_bready  (axw_bready),
    .db_valid    (1'b0),
    .db_ready    (db_ready),
    .db_ring     (idle_data[5:0]),
    .db_dir      (idle_data[0]),
    .db_tail     (idle_data[15:0]),
    .nt_valid    (nt_valid),
    .nt_ready    (1'b1),
    .nt_ring     (nt_ring),
    .nt_dir      (nt_dir),
    .nt_irq      (nt_irq),
    .csr_awaddr  (idle_data[11:0]),
    .csr_awvalid (1'b0),
    .csr_awready (csr_awready),
    .csr_wdata   (idle_data[31:0]),
    .csr_wstrb   (idle_data[3:0]),
    .csr_wvalid  (1'b0),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b1),
    .csr_araddr  (idle_data[11:0]),
    .csr_arvalid (1'b0),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .scan_en     (1'b0),
    .scan_in     (idle_data[15:0]),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // The receiver reads these in every cycle; every other output is read only with its valid.
  wire [CONTROLS-1:0] control = {axr_arvalid, axr_rready, axw_awvalid, axw_wvalid, axw_bready, db_ready, nt_valid,
                                 nt_irq, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};
  // Outputs that 'Clocks and reset' of the interface specification holds at 0 in reset.
  wire [CONTROLS-1:0] zero_in_reset = 13'b1111111011111;

  function [8*12-1:0] control_name(input integer bit_index);
    case (bit_index)
      12: control_name = "axr_arvalid";
      11: control_name = "axr_rready";
      10: control_name = "axw_awvalid";
      9:  control_name = "axw_wvalid";
      8:  control_name = "axw_bready";
      7:  control_name = "db_ready";
      6:  control_name = "nt_valid";
      5:  control_name = "nt_irq";
      4:  control_name = "csr_awready";
      3:  control_name = "csr_wready";
      2:  control_name = "csr_bvalid";
      1:  control_name = "csr_arready";
      default: control_name = "csr_rvalid";
    endcase
  endfunction

  // CLOCKS
  // clk at 1.0 GHz; lite_clk at 500 MHz rises with every other clk edge.
  always #0.5 clk = ~clk;
  initial begin
    #0.5;
    forever begin
      lite_clk = ~lite_clk;
      #1;
    end
  end

  // RESET AND CHECKS
  // Outputs are sampled at the falling edge of clk, half a cycle after they change.
  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 400;
    data_x = $test$plusargs("data_x");
    reset_faults = 0;
    unknown_cycles = 0;
    db_ready_cycle = -1;
    reported = 0;

    // Two cycles from the unknown start state, then rst_n falls before an edge with lite_clk (phase 0) or between.
    repeat (2 + phase) @(negedge clk);
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (zero_in_reset[index] && control[index] !== 1'b0) begin
        $display("RESET-TB FAIL: %0s is %b after %0d cycles of reset, expected 0", control_name(index), control[index], reset_cycles);
        reset_faults = reset_faults + 1;
      end
    end
    rst_n = 1'b1;

    for (cycle = 1; cycle <= check_cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) unknown_cycles = unknown_cycles + 1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !reported[index]) begin
          $display("RESET-TB FAIL: %0s is %b in cycle %0d after reset", control_name(index), control[index], cycle);
          reported[index] = 1'b1;
        end
      end
      if (db_ready === 1'b1 && db_ready_cycle < 0) db_ready_cycle = cycle;
    end

    $display("RESET-TB db_ready rose in cycle %0d after reset", db_ready_cycle);
    $display("RESET-TB data outputs unknown in cycle %0d: %0s%0s%0s%0s%0s%0s%0s%0s%0s", check_cycles,
             ^{axr_arid, axr_araddr, axr_arlen} === 1'bx ? "axr_ar* " : "",
             ^{axw_awid, axw_awaddr, axw_awlen} === 1'bx ? "axw_aw* " : "",
             ^axw_wdata === 1'bx ? "axw_wdata " : "",
             ^{axw_wstrb, axw_wlast} === 1'bx ? "axw_wstrb/wlast " : "",
             ^{nt_ring, nt_dir} === 1'bx ? "nt_ring/dir " : "",
             ^csr_bresp === 1'bx ? "csr_bresp " : "",
             ^{csr_rdata, csr_rresp} === 1'bx ? "csr_rdata/rresp " : "",
             ^{axr_arsize, axr_arburst, axw_awsize, axw_awburst} === 1'bx ? "sizes/bursts " : "",
             ^scan_out === 1'bx ? "scan_out" : "");
    if (reset_faults == 0 && unknown_cycles == 0)
      $display("RESET-TB PASS phase %0d, %0d reset cycles, %0d cycles checked", phase, reset_cycles, check_cycles);
    else
      $display("RESET-TB FAIL phase %0d: %0d outputs not 0 at the end of reset, control outputs unknown in %0d of %0d cycles",
               phase, reset_faults, unknown_cycles, check_cycles);
    $finish;
  end

endmodule
