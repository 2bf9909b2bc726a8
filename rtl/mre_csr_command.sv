// Command crossing: a lite_clk toggle becomes one clk-cycle pulse.
module mre_csr_command
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,     // lite_clk register, flipped by each command
  output logic starting,   // the cycle in which the toggle has flipped
  output logic pulse       // one cycle later, from a register
);

  logic toggle_seen;

  assign starting = toggle ^ toggle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      pulse <= 1'b0;
    end else begin
      toggle_seen <= toggle;
      pulse <= starting;
    end
  end

endmodule
