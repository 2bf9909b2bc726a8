// Register file on lite_clk: decode, fields, command toggles and the read multiplexer.
module mre_csr_regs
  import mre_pkg::*;
(
  input  logic         lite_clk,
  input  logic         rst_n,

  // REGISTER ACCESS
  input  logic         write_valid,
  input  logic [11:2]  write_addr,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strb,
  output logic         write_error,
  input  logic [11:2]  read_addr,
  output logic [31:0]  read_data,
  output logic         read_error,

  // CONFIGURATION
  output logic         engine_enable,
  output logic [31:0]  src_root,
  output logic [31:0]  dst_root,
  output logic [31:0]  grant_base,
  output logic         irq_error_status,
  output logic         irq_error_enable,

  // COMMANDS: EACH WRITE FLIPS A TOGGLE
  output logic         src_inv_toggle,
  output logic         dst_inv_toggle,
  output logic         gnt_inv_toggle,
  output logic         gnt_inv_all,
  output logic [15:0]  gnt_inv_ref,
  output logic         ctx_toggle,
  output logic         ctx_write,
  output logic [5:0]   ctx_ring,
  output logic [31:0]  ctx_mask,
  output logic [255:0] ctx_wdata,

  // LEVELS FROM CLK REGISTERS, SAMPLED DIRECTLY
  input  logic         src_inv_busy,
  input  logic         dst_inv_busy,
  input  logic         gnt_inv_busy,
  input  logic         init_busy,
  input  logic         ctx_done_held,   // held two clk cycles
  input  logic         err_event_held,  // held two clk cycles
  input  logic [255:0] ctx_rdata
);

  localparam logic [31:0] EngineId = 32'h4D52_4501;

  // ADDRESS MAP, WORD ADDRESSES
  localparam logic [11:2] AddrId        = 10'h000;
  localparam logic [11:2] AddrCtrl      = 10'h001;
  localparam logic [11:2] AddrStatus    = 10'h002;
  localparam logic [11:2] AddrIrqStatus = 10'h004;
  localparam logic [11:2] AddrIrqEnable = 10'h005;
  localparam logic [11:2] AddrSrcRoot   = 10'h008;
  localparam logic [11:2] AddrDstRoot   = 10'h009;
  localparam logic [11:2] AddrGrantBase = 10'h00A;
  localparam logic [11:2] AddrSrcInv    = 10'h00C;
  localparam logic [11:2] AddrDstInv    = 10'h00D;
  localparam logic [11:2] AddrGntInv    = 10'h00E;
  localparam logic [11:2] AddrCtxCmd    = 10'h010;
  localparam logic [11:2] AddrCtxMask   = 10'h011;
  localparam logic [11:2] AddrCtxData0  = 10'h018;   // to 0x07C

  function automatic logic listed(input logic [11:2] addr);
    case (addr)
      AddrId, AddrCtrl, AddrStatus, AddrIrqStatus, AddrIrqEnable,
      AddrSrcRoot, AddrDstRoot, AddrGrantBase,
      AddrSrcInv, AddrDstInv, AddrGntInv,
      AddrCtxCmd, AddrCtxMask: listed = 1'b1;
      default: listed = addr[11:5] == AddrCtxData0[11:5];
    endcase
  endfunction

  function automatic logic [31:0] with_strobes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strb);
    for (int b = 0; b < 4; b++) begin
      with_strobes[8*b +: 8] = strb[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  assign write_error = ~listed(write_addr);
  assign read_error = ~listed(read_addr);

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_src_root;
  logic write_dst_root;
  logic write_grant_base;
  logic write_src_inv;
  logic write_dst_inv;
  logic write_gnt_inv;
  logic write_ctx_cmd;
  logic write_ctx_mask;
  logic write_ctx_data;

  assign write_ctrl = write_valid && write_addr == AddrCtrl;
  assign write_irq_status = write_valid && write_addr == AddrIrqStatus;
  assign write_irq_enable = write_valid && write_addr == AddrIrqEnable;
  assign write_src_root = write_valid && write_addr == AddrSrcRoot;
  assign write_dst_root = write_valid && write_addr == AddrDstRoot;
  assign write_grant_base = write_valid && write_addr == AddrGrantBase;
  assign write_src_inv = write_valid && write_addr == AddrSrcInv;
  assign write_dst_inv = write_valid && write_addr == AddrDstInv;
  assign write_gnt_inv = write_valid && write_addr == AddrGntInv;
  assign write_ctx_cmd = write_valid && write_addr == AddrCtxCmd;
  assign write_ctx_mask = write_valid && write_addr == AddrCtxMask;
  assign write_ctx_data = write_valid && write_addr[11:5] == AddrCtxData0[11:5];

  // CONTROL AND INTERRUPT
  // An error that arrives with a clearing write stays set.
  logic ctx_busy;

  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      irq_error_status <= 1'b0;
      irq_error_enable <= 1'b0;
    end else begin
      if (write_ctrl && write_strb[0]) begin
        engine_enable <= write_data[0];
      end
      if (err_event_held) begin
        irq_error_status <= 1'b1;
      end else if (write_irq_status && write_strb[0] && write_data[0]) begin
        irq_error_status <= 1'b0;
      end
      if (write_irq_enable && write_strb[0]) begin
        irq_error_enable <= write_data[0];
      end
    end
  end

  // ROOTS, BASE AND CONTEXT MASK
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      src_root <= '0;
      dst_root <= '0;
      grant_base <= '0;
      ctx_mask <= '0;
    end else begin
      if (write_src_root) begin
        src_root <= with_strobes(src_root, write_data, write_strb);
      end
      if (write_dst_root) begin
        dst_root <= with_strobes(dst_root, write_data, write_strb);
      end
      if (write_grant_base) begin
        grant_base <= with_strobes(grant_base, write_data, write_strb);
      end
      if (write_ctx_mask) begin
        ctx_mask <= with_strobes(ctx_mask, write_data, write_strb);
      end
    end
  end

  // INVALIDATE COMMANDS
  // A write while the same kind is busy is ignored.
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      src_inv_toggle <= 1'b0;
      dst_inv_toggle <= 1'b0;
      gnt_inv_toggle <= 1'b0;
      gnt_inv_all <= 1'b0;
      gnt_inv_ref <= '0;
    end else begin
      if (write_src_inv && !src_inv_busy) begin
        src_inv_toggle <= ~src_inv_toggle;
      end
      if (write_dst_inv && !dst_inv_busy) begin
        dst_inv_toggle <= ~dst_inv_toggle;
      end
      if (write_gnt_inv && !gnt_inv_busy) begin
        gnt_inv_toggle <= ~gnt_inv_toggle;
        gnt_inv_all <= write_data[16];
        gnt_inv_ref <= write_data[15:0];
      end
    end
  end

  // INDIRECT CONTEXT ACCESS
  // A read result replaces CTX_DATA; a write leaves it as software wrote it.
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      ctx_toggle <= 1'b0;
      ctx_busy <= 1'b0;
      ctx_write <= 1'b0;
      ctx_ring <= '0;
    end else begin
      if (write_ctx_cmd && !ctx_busy) begin
        ctx_toggle <= ~ctx_toggle;
        ctx_busy <= 1'b1;
        ctx_write <= write_data[8];
        ctx_ring <= write_data[5:0];
      end else if (ctx_done_held) begin
        ctx_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      ctx_wdata <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (ctx_done_held && ctx_busy && !ctx_write) begin
          ctx_wdata[32*lane +: 32] <= ctx_rdata[32*lane +: 32];
        end else if (write_ctx_data && write_addr[4:2] == 3'(lane)) begin
          ctx_wdata[32*lane +: 32] <= with_strobes(ctx_wdata[32*lane +: 32], write_data, write_strb);
        end
      end
    end
  end

  // READ MULTIPLEXER
  logic       read_ctx_data;
  logic [2:0] read_lane;

  assign read_ctx_data = read_addr[11:5] == AddrCtxData0[11:5];
  assign read_lane = read_addr[4:2];

  always_comb begin
    read_data = '0;
    case (read_addr)
      AddrId: read_data = EngineId;
      AddrCtrl: read_data[0] = engine_enable;
      AddrStatus: read_data[0] = init_busy;
      AddrIrqStatus: read_data[0] = irq_error_status;
      AddrIrqEnable: read_data[0] = irq_error_enable;
      AddrSrcRoot: read_data = src_root;
      AddrDstRoot: read_data = dst_root;
      AddrGrantBase: read_data = grant_base;
      AddrSrcInv: read_data[0] = src_inv_busy;
      AddrDstInv: read_data[0] = dst_inv_busy;
      AddrGntInv: read_data[0] = gnt_inv_busy;
      AddrCtxCmd: read_data[31] = ctx_busy;
      AddrCtxMask: read_data = ctx_mask;
      default: begin
        if (read_ctx_data) begin
          read_data = ctx_wdata[32*read_lane +: 32];
        end
      end
    endcase
  end

endmodule
