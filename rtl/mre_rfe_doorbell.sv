// Doorbell intake: pin register, a queue that merges doorbells of one ring, and the ready register.
module mre_rfe_doorbell
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,

  // DOORBELL PINS
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [5:0]   db_ring,
  input  logic         db_dir,
  input  logic [15:0]  db_tail,

  // QUEUE HEAD, TAKEN BY THE CONTEXT PORT
  output logic         head_valid,
  output logic [5:0]   head_ring,
  output logic         head_tx_set,
  output logic [15:0]  head_tx_tail,
  output logic         head_rx_set,
  output logic [15:0]  head_rx_tail,
  input  logic         head_pop
);

  localparam int Depth = 4;

  // PIN REGISTER
  logic        pin_accept;
  logic        in_valid;
  logic [5:0]  in_ring;
  logic        in_dir;
  logic [15:0] in_tail;

  assign pin_accept = db_valid & db_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pin_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_accept) begin
      in_ring <= db_ring;
      in_dir <= db_dir;
      in_tail <= db_tail;
    end
  end

  // QUEUE ENTRIES
  logic [Depth-1:0] entry_valid;
  logic [5:0]       entry_ring    [Depth];
  logic             entry_tx_set  [Depth];
  logic [15:0]      entry_tx_tail [Depth];
  logic             entry_rx_set  [Depth];
  logic [15:0]      entry_rx_tail [Depth];
  logic [1:0]       head_index;
  logic [1:0]       tail_index;
  logic [2:0]       count;

  assign head_valid = count != 3'd0;
  assign head_ring = entry_ring[head_index];
  assign head_tx_set = entry_tx_set[head_index];
  assign head_tx_tail = entry_tx_tail[head_index];
  assign head_rx_set = entry_rx_set[head_index];
  assign head_rx_tail = entry_rx_tail[head_index];

  // MERGE SEARCH
  // A ring has at most one queued entry. The entry leaving this cycle takes no merge,
  // because the context port has already latched its tails.
  logic       merge_hit;
  logic [1:0] merge_index;
  logic       push;

  always_comb begin
    merge_hit = 1'b0;
    merge_index = 2'd0;
    for (int i = 0; i < Depth; i++) begin
      if (entry_valid[i] && entry_ring[i] == in_ring && !(head_pop && head_index == 2'(i))) begin
        merge_hit = 1'b1;
        merge_index = 2'(i);
      end
    end
  end

  assign push = in_valid & ~merge_hit;

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth; i++) begin
      if (push && tail_index == 2'(i)) begin
        entry_ring[i] <= in_ring;
        entry_tx_set[i] <= ~in_dir;
        entry_rx_set[i] <= in_dir;
      end else if (in_valid && merge_hit && merge_index == 2'(i)) begin
        if (!in_dir) begin
          entry_tx_set[i] <= 1'b1;
        end
        if (in_dir) begin
          entry_rx_set[i] <= 1'b1;
        end
      end

      if (in_valid && !in_dir && ((push && tail_index == 2'(i)) || (merge_hit && merge_index == 2'(i)))) begin
        entry_tx_tail[i] <= in_tail;
      end
      if (in_valid && in_dir && ((push && tail_index == 2'(i)) || (merge_hit && merge_index == 2'(i)))) begin
        entry_rx_tail[i] <= in_tail;
      end
    end
  end

  // POINTERS AND READY
  // Ready promises room for the doorbell in the pin register and for one more accepted now.
  logic [2:0] count_next;

  assign count_next = count + {2'b00, push} - {2'b00, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_index <= 2'd0;
      tail_index <= 2'd0;
      count <= 3'd0;
      db_ready <= 1'b0;
    end else begin
      for (int i = 0; i < Depth; i++) begin
        if (push && tail_index == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (head_pop && head_index == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        tail_index <= tail_index + 2'd1;
      end
      if (head_pop) begin
        head_index <= head_index + 2'd1;
      end
      count <= count_next;
      db_ready <= ~init_busy & ((count_next + {2'b00, pin_accept}) <= 3'(Depth - 1));
    end
  end

endmodule
