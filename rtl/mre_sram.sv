// Single-port SRAM of the kit, chosen by its shape.
module mre_sram #(
  parameter int Words = 64,
  parameter int Bits  = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(Words)-1:0] addr,
  input  logic [Bits-1:0]          wdata,
  output logic [Bits-1:0]          rdata
);

  // MACRO BY SHAPE
  if (Words == 64 && Bits == 256) begin : g_64x256
    fakeram7_64x256 u_macro (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (Words == 256 && Bits == 34) begin : g_256x34
    fakeram7_256x34 u_macro (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (Words == 256 && Bits == 32) begin : g_256x32
    fakeram7_256x32 u_macro (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (Words == 256 && Bits == 64) begin : g_256x64
    fakeram_256x64 u_macro (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end

endmodule
