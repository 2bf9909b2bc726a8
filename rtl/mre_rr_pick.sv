// Round-robin pick as a one-hot vector: of the requests, the first after the last pick, wrapping
// round. The pointer is held as a registered mask of the entries after the last pick, so the
// pick is one priority search and its one-hot result selects data by AND-OR, with no rotation,
// no adder and no decoder between the request and the selected data.
module mre_rr_pick #(
  parameter int Entries = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [Entries-1:0] request,
  input  logic               advance,   // the pick is taken: the next search starts after it
  output logic [Entries-1:0] pick       // one-hot, or 0 without a request
);

  // after_last[e]: entry e lies after the last pick taken; all ones after reset (pointer 0).
  logic [Entries-1:0] after_last;

  mre_first_from #(.Entries(Entries)) u_first (
    .request, .from_start(after_last), .first(pick)
  );

  // After the top entry the mask is empty, and the search over the whole request picks the
  // lowest entry first, as a pointer wrapped to 0 does.
  logic [Entries-1:0] after_pick;
  logic               picked_below;

  always_comb begin
    picked_below = 1'b0;
    for (int e = 0; e < Entries; e++) begin
      after_pick[e] = picked_below;
      picked_below = picked_below | pick[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance) begin
      after_last <= after_pick;
    end
  end

endmodule
