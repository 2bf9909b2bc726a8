// Two-entry request queue of the reorder buffer, with its output taken from a register.
module mre_rob_queue #(
  parameter int Width = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  input  logic [Width-1:0] push_data,
  output logic             room_next,     // a slot is free in the next cycle

  output logic             out_valid,
  input  logic             out_ready,
  output logic [Width-1:0] out_data
);

  logic [Width-1:0] slot_data [2];
  logic [1:0]       count;
  logic [1:0]       count_after_pop;
  logic [1:0]       count_next;
  logic             pop;

  assign out_valid = count != 2'd0;
  assign out_data  = slot_data[0];

  // OCCUPANCY
  assign pop             = out_valid & out_ready;
  assign count_after_pop = count - {1'b0, pop};
  assign count_next      = count_after_pop + {1'b0, push_valid};
  assign room_next       = count_next != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // SLOTS
  // The caller pushes only with room_next from the cycle before, so a push never meets two held entries.
  always_ff @(posedge clk) begin
    if (push_valid && count_after_pop == 2'd0) begin
      slot_data[0] <= push_data;
    end else if (pop) begin
      slot_data[0] <= slot_data[1];
    end

    if (push_valid && count_after_pop == 2'd1) begin
      slot_data[1] <= push_data;
    end
  end

endmodule
