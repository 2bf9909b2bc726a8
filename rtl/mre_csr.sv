// Register block: AXI4-Lite slave on lite_clk, configuration, commands and indirect context access.
module mre_csr
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,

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

endmodule
