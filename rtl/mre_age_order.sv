// Age order of the entries of a store: picks the oldest of the entries that ask to leave.
// An entry's age is the cycle of its allocation. The in-order ROB waits for its oldest message,
// so a store that holds lookups behind a miss must let the oldest ready one go first.
module mre_age_order #(
  parameter int Entries = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               alloc_valid,
  input  logic [Entries-1:0] alloc_select,    // one-hot: the entry allocated this cycle
  input  logic [Entries-1:0] request,         // valid entries that may leave
  output logic [Entries-1:0] oldest           // one-hot, or 0 without a request
);

  // older[i][j], i < j: entry i was allocated before entry j. Only pairs of valid entries are read,
  // and the younger of a pair set its bit when it was allocated, so free entries need no clearing.
  logic older [Entries][Entries];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < Entries; i++) begin
        for (int j = i + 1; j < Entries; j++) begin
          older[i][j] <= 1'b0;
        end
      end
    end else if (alloc_valid) begin
      for (int i = 0; i < Entries; i++) begin
        for (int j = i + 1; j < Entries; j++) begin
          if (alloc_select[j]) begin
            older[i][j] <= 1'b1;
          end else if (alloc_select[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // An entry leaves when no other requesting entry is older.
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      oldest[e] = request[e];
      for (int k = 0; k < Entries; k++) begin
        if (k < e && request[k] && older[k][e]) begin
          oldest[e] = 1'b0;
        end
        if (k > e && request[k] && !older[e][k]) begin
          oldest[e] = 1'b0;
        end
      end
    end
  end

endmodule
