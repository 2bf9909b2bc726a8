// Burst record queue with one read head for each consumer; an entry is freed when the merge retires its move.
module mre_pm_queue #(
  parameter int Depth = 32,
  parameter int Width = 8,
  parameter int Heads = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // WRITE
  input  logic                        push_valid,
  input  logic [Width-1:0]            push_data,
  output logic                        full,

  // READ HEADS, EACH IN RECORD ORDER
  output logic [Heads-1:0]            head_valid,
  output logic [Heads-1:0][Width-1:0] head_data,
  input  logic [Heads-1:0]            head_pop,

  // RETIRE, BEHIND EVERY HEAD
  input  logic                        retire
);

  localparam int PointerWidth = $clog2(Depth) + 1;   // one wrap bit

  logic [Width-1:0]        records [Depth];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] retire_pointer;
  logic [PointerWidth-1:0] head_pointer [Heads];

  assign full = (write_pointer[PointerWidth-1] != retire_pointer[PointerWidth-1])
             && (write_pointer[PointerWidth-2:0] == retire_pointer[PointerWidth-2:0]);

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_valid) begin
      records[write_pointer[PointerWidth-2:0]] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      retire_pointer <= '0;
    end else begin
      write_pointer  <= write_pointer + PointerWidth'(push_valid);
      retire_pointer <= retire_pointer + PointerWidth'(retire);
    end
  end

  for (genvar head = 0; head < Heads; head++) begin : g_head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_pointer[head] <= '0;
      end else begin
        head_pointer[head] <= head_pointer[head] + PointerWidth'(head_pop[head]);
      end
    end

    assign head_valid[head] = head_pointer[head] != write_pointer;
    assign head_data[head]  = records[head_pointer[head][PointerWidth-2:0]];
  end

endmodule
