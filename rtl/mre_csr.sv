// Register block: AXI4-Lite slave on lite_clk, configuration, commands and indirect context access.
module mre_csr
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,           // from a clk register; the lite_clk registers take it as a path from clk

  // AXI4-LITE SLAVE PINS (LITE_CLK)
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

  // INTERRUPT PIN (CLK)
  output logic         nt_irq,

  // CONFIGURATION, HELD STATIC WHILE TRAFFIC RUNS
  output logic         engine_enable,
  output logic [31:0]  src_root,        // producer table root, HPA[43:12]
  output logic [31:0]  dst_root,        // consumer table root, HPA[43:12]
  output logic [31:0]  grant_base,      // grant table base, HPA[43:12]

  // COMMANDS: ONE-CYCLE PULSES IN CLK, BUSY LEVELS BACK
  output logic         src_inv_start,
  output logic         dst_inv_start,
  output logic         gnt_inv_start,
  output logic         gnt_inv_all,
  output logic [15:0]  gnt_inv_ref,
  input  logic         src_inv_busy,
  input  logic         dst_inv_busy,
  input  logic         gnt_inv_busy,
  input  logic         init_busy,       // post-reset sweep of the cache macros

  // MESSAGE COUNTS, MODULO 512, FOR THE INVALIDATE DRAIN
  input  logic [8:0]   alloc_count,     // messages allocated in the ROB
  input  logic [8:0]   retire_count,    // messages whose payload write response has returned
  input  logic         rob_full,
  input  logic         err_event,       // one-cycle pulse: a message completed with an error

  // INDIRECT CONTEXT ACCESS (CLK)
  output logic         ctx_req,         // one-cycle pulse
  output logic         ctx_write,
  output logic [5:0]   ctx_ring,
  output logic [31:0]  ctx_mask,        // byte lanes of the 256-bit word to write
  output logic [255:0] ctx_wdata,
  input  logic         ctx_done,        // one-cycle pulse
  input  logic [255:0] ctx_rdata        // valid with ctx_done
);

  // AXI4-LITE HANDSHAKE
  logic         write_valid;
  logic [11:2]  write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_strb;
  logic         write_error;
  logic         read_valid;
  logic [11:2]  read_addr;
  logic [31:0]  read_data;
  logic         read_error;

  mre_csr_axil u_axil (
    .lite_clk,
    .rst_n,
    .csr_awaddr,
    .csr_awvalid,
    .csr_awready,
    .csr_wdata,
    .csr_wstrb,
    .csr_wvalid,
    .csr_wready,
    .csr_bresp,
    .csr_bvalid,
    .csr_bready,
    .csr_araddr,
    .csr_arvalid,
    .csr_arready,
    .csr_rdata,
    .csr_rresp,
    .csr_rvalid,
    .csr_rready,
    .write_valid,
    .write_addr,
    .write_data,
    .write_strb,
    .write_error,
    .read_valid,
    .read_addr,
    .read_data,
    .read_error
  );

  // REGISTERS ON LITE_CLK
  logic irq_error_status;
  logic irq_error_enable;
  logic src_inv_toggle;
  logic dst_inv_toggle;
  logic gnt_inv_toggle;
  logic ctx_toggle;
  logic src_inv_held_busy;
  logic dst_inv_held_busy;
  logic gnt_inv_held_busy;
  logic ctx_done_held;
  logic err_event_held;

  mre_csr_regs u_regs (
    .lite_clk,
    .rst_n,
    .write_valid,
    .write_addr,
    .write_data,
    .write_strb,
    .write_error,
    .read_addr,
    .read_data,
    .read_error,
    .engine_enable,
    .src_root,
    .dst_root,
    .grant_base,
    .irq_error_status,
    .irq_error_enable,
    .src_inv_toggle,
    .dst_inv_toggle,
    .gnt_inv_toggle,
    .gnt_inv_all,
    .gnt_inv_ref,
    .ctx_toggle,
    .ctx_write,
    .ctx_ring,
    .ctx_mask,
    .ctx_wdata,
    .src_inv_busy(src_inv_held_busy),
    .dst_inv_busy(dst_inv_held_busy),
    .gnt_inv_busy(gnt_inv_held_busy),
    .init_busy,
    .ctx_done_held,
    .err_event_held,
    .ctx_rdata
  );

  // COMMANDS INTO CLK
  logic src_inv_starting;
  logic dst_inv_starting;
  logic gnt_inv_starting;
  logic ctx_starting;

  mre_csr_command u_src_inv_command (
    .clk,
    .rst_n,
    .toggle(src_inv_toggle),
    .starting(src_inv_starting),
    .pulse(src_inv_start)
  );

  mre_csr_command u_dst_inv_command (
    .clk,
    .rst_n,
    .toggle(dst_inv_toggle),
    .starting(dst_inv_starting),
    .pulse(dst_inv_start)
  );

  mre_csr_command u_gnt_inv_command (
    .clk,
    .rst_n,
    .toggle(gnt_inv_toggle),
    .starting(gnt_inv_starting),
    .pulse(gnt_inv_start)
  );

  mre_csr_command u_ctx_command (
    .clk,
    .rst_n,
    .toggle(ctx_toggle),
    .starting(ctx_starting),
    .pulse(ctx_req)
  );

  // INVALIDATE DRAIN
  mre_csr_drain u_src_inv_drain (
    .clk,
    .rst_n,
    .starting(src_inv_starting),
    .start_pulse(src_inv_start),
    .unit_busy(src_inv_busy),
    .alloc_count,
    .retire_count,
    .busy(src_inv_held_busy)
  );

  mre_csr_drain u_dst_inv_drain (
    .clk,
    .rst_n,
    .starting(dst_inv_starting),
    .start_pulse(dst_inv_start),
    .unit_busy(dst_inv_busy),
    .alloc_count,
    .retire_count,
    .busy(dst_inv_held_busy)
  );

  mre_csr_drain u_gnt_inv_drain (
    .clk,
    .rst_n,
    .starting(gnt_inv_starting),
    .start_pulse(gnt_inv_start),
    .unit_busy(gnt_inv_busy),
    .alloc_count,
    .retire_count,
    .busy(gnt_inv_held_busy)
  );

  // PULSES INTO LITE_CLK
  mre_csr_stretch u_ctx_done_stretch (
    .clk,
    .rst_n,
    .pulse(ctx_done),
    .held(ctx_done_held)
  );

  mre_csr_stretch u_err_event_stretch (
    .clk,
    .rst_n,
    .pulse(err_event),
    .held(err_event_held)
  );

  // INTERRUPT PIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nt_irq <= 1'b0;
    end else begin
      nt_irq <= irq_error_status & irq_error_enable;
    end
  end

endmodule
