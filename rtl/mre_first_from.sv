// First request at or after a start, wrapping round: the lowest set bit of {request, request
// from the start}, whose two halves OR to a one-hot pick. The start comes as a mask of the
// entries at or after it, so the search is one priority chain with no rotation.
module mre_first_from #(
  parameter int Entries = 16
) (
  input  logic [Entries-1:0] request,
  input  logic [Entries-1:0] from_start,   // entries at or after the start
  output logic [Entries-1:0] first         // one-hot, or 0 without a request
);

  logic [2*Entries-1:0] ranked;
  logic [2*Entries-1:0] ranked_first;
  logic                 lower_set;

  assign ranked = {request, request & from_start};

  always_comb begin
    lower_set = 1'b0;
    for (int r = 0; r < 2 * Entries; r++) begin
      ranked_first[r] = ranked[r] & !lower_set;
      lower_set = lower_set | ranked[r];
    end
  end

  assign first = ranked_first[Entries-1:0] | ranked_first[2*Entries-1:Entries];

endmodule
