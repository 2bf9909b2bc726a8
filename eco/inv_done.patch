diff -ruN -x __pycache__ -x '*.pyc' a/rtl/mre_csr.sv b/rtl/mre_csr.sv
--- a/rtl/mre_csr.sv
+++ b/rtl/mre_csr.sv
@@ -71,6 +71,8 @@
   logic [11:2]  read_addr;
   logic [31:0]  read_data;
   logic         read_error;
+  logic         write_irq_status;
+  logic         write_irq_enable;
 
   mre_csr_axil u_axil (
     .lite_clk,
@@ -118,6 +120,8 @@
   logic irq_rob_full_status;
   logic irq_rob_full_enable;
   logic rob_full_held;
+  logic irq_inv_done_status;
+  logic irq_inv_done_enable;
 
   mre_csr_regs u_regs (
     .lite_clk,
@@ -127,6 +131,8 @@
     .write_data,
     .write_strb,
     .write_error,
+    .write_irq_status,
+    .write_irq_enable,
     .read_addr,
     .read_data,
     .read_error,
@@ -155,6 +161,8 @@
     .ctx_done_held,
     .err_event_held,
     .rob_full_held,
+    .irq_inv_done_status,
+    .irq_inv_done_enable,
     .ctx_rdata
   );
 
@@ -197,6 +205,10 @@
   );
 
   // INVALIDATE DRAIN
+  logic src_inv_busy_next;
+  logic dst_inv_busy_next;
+  logic gnt_inv_busy_next;
+
   mre_csr_drain u_src_inv_drain (
     .clk,
     .rst_n,
@@ -205,7 +217,8 @@
     .unit_busy(src_inv_busy),
     .alloc_count,
     .retire_count,
-    .busy(src_inv_held_busy)
+    .busy(src_inv_held_busy),
+    .busy_next(src_inv_busy_next)
   );
 
   mre_csr_drain u_dst_inv_drain (
@@ -216,7 +229,8 @@
     .unit_busy(dst_inv_busy),
     .alloc_count,
     .retire_count,
-    .busy(dst_inv_held_busy)
+    .busy(dst_inv_held_busy),
+    .busy_next(dst_inv_busy_next)
   );
 
   mre_csr_drain u_gnt_inv_drain (
@@ -227,7 +241,8 @@
     .unit_busy(gnt_inv_busy),
     .alloc_count,
     .retire_count,
-    .busy(gnt_inv_held_busy)
+    .busy(gnt_inv_held_busy),
+    .busy_next(gnt_inv_busy_next)
   );
 
   // PULSES INTO LITE_CLK
@@ -253,12 +268,55 @@
     .held(rob_full_held)
   );
 
+  // INVALIDATE DONE
+  // The flag and its enable are clk registers beside the lite_clk ones, so that a metal-only change
+  // builds them from spare flops. Their paths to and from lite_clk are single-cycle paths of clk,
+  // since both clocks come from one source.
+  logic write_seen;           // no reset: write_valid is 0 throughout reset
+  logic inv_done_event;
+  logic inv_done_event_seen;  // no reset: only a write reads it
+  logic inv_done_clear_armed; // no reset: write_valid is 0 throughout reset
+  logic inv_done_clear;
+
+  assign inv_done_event = (src_inv_held_busy & ~src_inv_busy_next)
+                        | (dst_inv_held_busy & ~dst_inv_busy_next)
+                        | (gnt_inv_held_busy & ~gnt_inv_busy_next);
+
+  // A write lasts two clk cycles, and bit 2 takes it in the second, at the lite_clk edge where
+  // bits 0 and 1 take it. The clearing write is decoded in the first and armed for the second, so
+  // that the lite_clk decode reaches a register and not the late busy paths. The clear skips a flag
+  // that a fall set at the edge before, so a fall in either cycle of the write leaves the flag set.
+  assign inv_done_clear = inv_done_clear_armed & ~inv_done_event_seen;
+
+  always_ff @(posedge clk) begin
+    write_seen <= write_valid;
+    inv_done_event_seen <= inv_done_event;
+    inv_done_clear_armed <= write_irq_status & write_strb[0] & write_data[2] & ~write_seen;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_inv_done_status <= 1'b0;
+      irq_inv_done_enable <= 1'b0;
+    end else begin
+      if (inv_done_event) begin
+        irq_inv_done_status <= 1'b1;
+      end else if (inv_done_clear) begin
+        irq_inv_done_status <= 1'b0;
+      end
+      if (write_irq_enable && write_strb[0] && write_seen) begin
+        irq_inv_done_enable <= write_data[2];
+      end
+    end
+  end
+
   // INTERRUPT PIN
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       nt_irq <= 1'b0;
     end else begin
-      nt_irq <= (irq_error_status & irq_error_enable) | (irq_rob_full_status & irq_rob_full_enable);
+      nt_irq <= (irq_error_status & irq_error_enable) | (irq_rob_full_status & irq_rob_full_enable)
+              | (irq_inv_done_status & irq_inv_done_enable);
     end
   end
 
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/mre_csr_drain.sv b/rtl/mre_csr_drain.sv
--- a/rtl/mre_csr_drain.sv
+++ b/rtl/mre_csr_drain.sv
@@ -9,7 +9,8 @@
   input  logic       unit_busy,      // from the cycle after start_pulse to the sweep's last write
   input  logic [8:0] alloc_count,
   input  logic [8:0] retire_count,
-  output logic       busy
+  output logic       busy,
+  output logic       busy_next       // D input of busy, reset included
 );
 
   // UNIT PHASE
@@ -46,4 +47,11 @@
     end
   end
 
+  // busy_next is written apart from the register, as gates rather than its priority chain. A D net
+  // with a second load keeps synthesis from folding the reset and the hold into busy, and the flop
+  // would then lose the name that it has in revision B's netlist.
+  assign busy_next = rst_n & (starting | (busy & (unit_phase | waiting)));
+
+  assert property (@(posedge clk) disable iff (!rst_n) busy == $past(busy_next));
+
 endmodule
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/mre_csr_regs.sv b/rtl/mre_csr_regs.sv
--- a/rtl/mre_csr_regs.sv
+++ b/rtl/mre_csr_regs.sv
@@ -11,6 +11,8 @@
   input  logic [31:0]  write_data,
   input  logic [3:0]   write_strb,
   output logic         write_error,
+  output logic         write_irq_status,
+  output logic         write_irq_enable,
   input  logic [11:2]  read_addr,
   output logic [31:0]  read_data,
   output logic         read_error,
@@ -45,10 +47,12 @@
   input  logic         ctx_done_held,   // held two clk cycles
   input  logic         err_event_held,  // held two clk cycles
   input  logic         rob_full_held,   // held two clk cycles
+  input  logic         irq_inv_done_status,
+  input  logic         irq_inv_done_enable,
   input  logic [255:0] ctx_rdata
 );
 
-  localparam logic [31:0] EngineId = 32'h4D52_4501;
+  localparam logic [31:0] EngineId = 32'h4D52_4503;
 
   // ADDRESS MAP, WORD ADDRESSES
   localparam logic [11:2] AddrId        = 10'h000;
@@ -86,8 +90,6 @@
   assign read_error = ~listed(read_addr);
 
   logic write_ctrl;
-  logic write_irq_status;
-  logic write_irq_enable;
   logic write_src_root;
   logic write_dst_root;
   logic write_grant_base;
@@ -237,8 +239,8 @@
       AddrId: read_data = EngineId;
       AddrCtrl: read_data[0] = engine_enable;
       AddrStatus: read_data[0] = init_busy;
-      AddrIrqStatus: read_data[1:0] = {irq_rob_full_status, irq_error_status};
-      AddrIrqEnable: read_data[1:0] = {irq_rob_full_enable, irq_error_enable};
+      AddrIrqStatus: read_data[2:0] = {irq_inv_done_status, irq_rob_full_status, irq_error_status};
+      AddrIrqEnable: read_data[2:0] = {irq_inv_done_enable, irq_rob_full_enable, irq_error_enable};
       AddrSrcRoot: read_data = src_root;
       AddrDstRoot: read_data = dst_root;
       AddrGrantBase: read_data = grant_base;
