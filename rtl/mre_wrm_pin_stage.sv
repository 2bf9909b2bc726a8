// Output register at the east pins with a skid register behind it.
module mre_wrm_pin_stage #(
  parameter int Width = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // UPSTREAM
  input  logic             in_valid,
  output logic             in_ready,      // from the skid register only
  input  logic [Width-1:0] in_data,

  // PINS
  output logic             pin_valid,
  input  logic             pin_ready,
  output logic [Width-1:0] pin_data
);

  logic             skid_valid;
  logic [Width-1:0] skid_data;
  logic             out_free;
  logic             in_take;

  // The pin ready reaches only the load enables below.
  // Upstream sees a ready from the skid register, so the beat it sends in the cycle in which the
  // pins stall lands in the skid register.
  assign in_ready = !skid_valid;
  assign in_take  = in_valid && !skid_valid;
  assign out_free = !pin_valid || pin_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        pin_valid <= skid_valid || in_take;
      end
      skid_valid <= !out_free && (skid_valid || in_take);
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || in_valid)) begin
      pin_data <= skid_valid ? skid_data : in_data;
    end
    if (in_take && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
