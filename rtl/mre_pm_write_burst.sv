// Write burst issue: one AW per move, in move order, once the move's first R beat has arrived.
module mre_pm_write_burst (
  input  logic         clk,
  input  logic         rst_n,

  // FIRST R BEAT OF A MOVE
  input  logic         burst_started,

  // BURST RECORDS IN MOVE ORDER
  input  logic [43:6]  burst_dst_line,
  input  logic [5:0]   burst_dst_beats_less1,
  output logic         burst_pop,

  // WRITE BURST
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [43:6]  aw_addr,
  output logic [7:0]   aw_len
);

  // MOVES WITH DATA ARRIVING AND NO AW YET
  // Waiting for data keeps the write channel free for write-backs while the payload read is outstanding.
  logic [6:0] started_moves;
  logic       aw_free;

  assign aw_free   = !aw_valid || aw_ready;
  assign burst_pop = aw_free && (started_moves != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_moves <= '0;
    end else begin
      started_moves <= started_moves + 7'(burst_started) - 7'(burst_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else if (aw_free) begin
      aw_valid <= burst_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_pop) begin
      aw_addr <= burst_dst_line;
      aw_len  <= 8'(burst_dst_beats_less1);
    end
  end

endmodule
