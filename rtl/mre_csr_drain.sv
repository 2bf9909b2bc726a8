// Invalidate busy: held from the command until the unit is idle and every message allocated before it has retired.
module mre_csr_drain
  import mre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       starting,       // command toggle has flipped
  input  logic       start_pulse,    // the unit's start, one cycle later
  input  logic       unit_busy,      // rises the cycle after start_pulse
  input  logic [8:0] alloc_count,
  input  logic [8:0] retire_count,
  output logic       busy
);

  // OLDER MESSAGES IN FLIGHT
  // The counts wrap at 512; a difference of 256 or more means the retire count has passed the snapshot.
  logic [8:0] alloc_snapshot;
  logic [8:0] older_in_flight;
  logic       waiting;

  assign older_in_flight = alloc_snapshot - retire_count;
  assign waiting = (older_in_flight != 9'd0) & ~older_in_flight[8];

  always_ff @(posedge clk) begin
    if (starting) begin
      alloc_snapshot <= alloc_count;
    end
  end

  // BUSY
  // The start pulse keeps busy up for the cycle before the unit raises its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (starting) begin
      busy <= 1'b1;
    end else if (!start_pulse && !unit_busy && !waiting) begin
      busy <= 1'b0;
    end
  end

endmodule
