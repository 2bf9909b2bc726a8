// Invalidate busy: held until the unit's sweep has ended and every message allocated before that end has retired.
module mre_csr_drain
  import mre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       starting,       // command toggle has flipped
  input  logic       start_pulse,    // the unit's start, one cycle later
  input  logic       unit_busy,      // from the cycle after start_pulse to the sweep's last write
  input  logic [8:0] alloc_count,
  input  logic [8:0] retire_count,
  output logic       busy
);

  // UNIT PHASE
  logic unit_phase;

  assign unit_phase = starting | start_pulse | unit_busy;

  // MESSAGES ALLOCATED BEFORE THE SWEEP ENDED
  // Cache hits go on during the drain, so a message allocated after the command can still take
  // the old entry. The snapshot therefore follows the allocation count up to the unit's last
  // busy cycle. A message allocated in that cycle or later looks up only after the sweep.
  // The counts wrap at 512; a difference of 256 or more means the retire count has passed the snapshot.
  logic [8:0] alloc_snapshot;
  logic [8:0] older_in_flight;
  logic       waiting;

  assign older_in_flight = alloc_snapshot - retire_count;
  assign waiting = (older_in_flight != 9'd0) & ~older_in_flight[8];

  always_ff @(posedge clk) begin
    if (unit_phase) begin
      alloc_snapshot <= alloc_count;
    end
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (starting) begin
      busy <= 1'b1;
    end else if (!unit_phase && !waiting) begin
      busy <= 1'b0;
    end
  end

endmodule
