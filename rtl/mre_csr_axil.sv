// AXI4-Lite slave handshake: one write and one read at a time, every output from a register.
module mre_csr_axil
  import mre_pkg::*;
(
  input  logic        lite_clk,
  input  logic        rst_n,

  // AXI4-LITE SLAVE PINS
  input  logic [11:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  // REGISTER ACCESS
  output logic        write_valid,
  output logic [11:2] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_error,   // address not listed
  output logic        read_valid,
  output logic [11:2] read_addr,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlaveError = 2'b10;

  // WRITE CHANNELS
  // Address and data are held until both have arrived; the register write takes the next edge.
  logic aw_take;
  logic w_take;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign aw_take = csr_awvalid & csr_awready;
  assign w_take = csr_wvalid & csr_wready;
  assign write_valid = aw_held & w_held;
  assign aw_held_next = (aw_held | aw_take) & ~write_valid;
  assign w_held_next = (w_held | w_take) & ~write_valid;
  assign bvalid_next = write_valid | (csr_bvalid & ~csr_bready);

  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      csr_bvalid <= bvalid_next;
      csr_awready <= ~aw_held_next & ~bvalid_next;
      csr_wready <= ~w_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_take) begin
      write_addr <= csr_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= csr_wdata;
      write_strb <= csr_wstrb;
    end
    if (write_valid) begin
      csr_bresp <= write_error ? RespSlaveError : RespOkay;
    end
  end

  // READ CHANNELS
  logic ar_take;
  logic ar_held_next;
  logic rvalid_next;

  assign ar_take = csr_arvalid & csr_arready;
  assign ar_held_next = ar_take;
  assign rvalid_next = read_valid | (csr_rvalid & ~csr_rready);

  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      csr_rvalid <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      read_valid <= ar_held_next;
      csr_rvalid <= rvalid_next;
      csr_arready <= ~ar_held_next & ~rvalid_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_take) begin
      read_addr <= csr_araddr[11:2];
    end
    if (read_valid) begin
      csr_rdata <= read_error ? 32'd0 : read_data;
      csr_rresp <= read_error ? RespSlaveError : RespOkay;
    end
  end

endmodule
