// Invalidate and reset sequencing of a translation unit: drain the walks, then clear every set.
module mre_tu_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       inv_start,
  input  logic       walks_idle,
  output logic       walks_allowed,
  output logic       accept_enable,
  output logic       sweep_active,
  output logic [7:0] sweep_index,
  output logic       inv_busy,
  output logic       init_busy
);

  // PHASE
  logic draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
      init_busy <= 1'b1;
      inv_busy <= 1'b0;
    end else begin
      if (inv_start && !inv_busy && !init_busy) begin
        draining <= 1'b1;
        inv_busy <= 1'b1;
      end

      if (draining && walks_idle) begin
        draining <= 1'b0;
        sweep_active <= 1'b1;
      end

      if (sweep_active) begin
        sweep_index <= sweep_index + 8'd1;
      end

      if (sweep_active && sweep_index == 8'd255) begin
        sweep_active <= 1'b0;
        init_busy <= 1'b0;
        inv_busy <= 1'b0;
      end
    end
  end

  assign walks_allowed = ~draining & ~sweep_active;
  assign accept_enable = ~init_busy;

endmodule
