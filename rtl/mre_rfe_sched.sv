// Ring scheduler: the pending map and a round-robin pick over it.
module mre_rfe_sched
  import mre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // MAP UPDATES FROM CONTEXT WRITES
  input  logic       set_valid,
  input  logic [5:0] set_ring,
  input  logic       clear_valid,
  input  logic [5:0] clear_ring,

  // TURN START MOVES THE ROUND-ROBIN POINTER
  input  logic       start_valid,
  input  logic [5:0] start_ring,

  // NEXT RING TO SERVE
  output logic       pick_valid,
  output logic [5:0] pick_ring
);

  logic [63:0] pending;
  logic [5:0]  last_ring;
  logic        search_valid;
  logic [5:0]  search_ring;
  logic        pick_found;
  logic [5:0]  pick_ring_found;

  // PENDING MAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (set_valid && set_ring == 6'(i)) begin
          pending[i] <= 1'b1;
        end else if (clear_valid && clear_ring == 6'(i)) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // ROUND-ROBIN SEARCH
  // Rings above the last one served come first, then the map from ring 0.
  logic [63:0] above_last;
  logic [63:0] pending_above;

  assign above_last = ~((64'd2 << last_ring) - 64'd1);
  assign pending_above = pending & above_last;

  always_comb begin
    pick_found = 1'b0;
    pick_ring_found = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (pending[i]) begin
        pick_found = 1'b1;
        pick_ring_found = 6'(i);
      end
    end
    for (int i = 63; i >= 0; i--) begin
      if (pending_above[i]) begin
        pick_ring_found = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ring <= 6'd63;
      search_valid <= 1'b0;
    end else begin
      if (start_valid) begin
        last_ring <= start_ring;
      end
      search_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    search_ring <= pick_ring_found;
  end

  // The search register lags the map by a cycle, so a ring cleared since is not offered.
  assign pick_valid = search_valid & pending[search_ring];
  assign pick_ring = search_ring;

endmodule
