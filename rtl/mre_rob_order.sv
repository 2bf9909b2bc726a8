// ROB order of a store indexed by ROB tag: picks, of the entries that ask to leave, the one
// nearest the ROB head. The in-order ROB waits for its oldest message, so a store that holds
// lookups behind a miss must let the oldest ready one go first.
module mre_rob_order
  import mre_pkg::*;
#(
  parameter int Entries = 32             // ROB_DEPTH: entry e holds the lookup of ROB tag e
) (
  input  logic                clk,
  input  logic [TagWidth-1:0] head_tag,  // the ROB's oldest entry
  input  logic [Entries-1:0]  request,   // valid entries that may leave
  output logic [Entries-1:0]  oldest     // one-hot, or 0 without a request
);

  // Entries at or after the head leave before those that wrapped round below it. The mask is
  // registered, so it trails the head by a cycle: the entries that the head passes in that cycle
  // have dispatched and hold no lookup, so the stale mask picks the same entry.
  logic [Entries-1:0] from_head;

  always_ff @(posedge clk) begin
    for (int e = 0; e < Entries; e++) begin
      from_head[e] <= TagWidth'(e) >= head_tag;
    end
  end

  mre_first_from #(.Entries(Entries)) u_first (
    .request, .from_start(from_head), .first(oldest)
  );

endmodule
