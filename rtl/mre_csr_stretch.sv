// Pulse stretcher: a one-cycle clk pulse held for two clk cycles, so either lite_clk phase sees it once.
module mre_csr_stretch
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  output logic held
);

  logic pulse_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_delayed <= 1'b0;
      held <= 1'b0;
    end else begin
      pulse_delayed <= pulse;
      held <= pulse | pulse_delayed;
    end
  end

endmodule
