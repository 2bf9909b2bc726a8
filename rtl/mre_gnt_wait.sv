// Grant miss waiters: requests parked on a fetch slot until its grant entry returns, then drained one a cycle.
module mre_gnt_wait
  import mre_pkg::*;
#(
  parameter int Waiters   = 32,
  parameter int Slots     = 8,
  parameter int SlotWidth = $clog2(Slots),
  parameter int CountWidth = $clog2(Waiters + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TagWidth-1:0]   head_tag,           // the ROB's oldest entry

  // PARK A MISSED REQUEST
  // park_write stores the data in the entry of its ROB tag; park_valid makes it a waiter. A
  // message makes one grant lookup, so its entry is free when it parks.
  input  logic                  park_write,
  input  logic                  park_valid,
  input  logic [TagWidth-1:0]   park_tag,
  input  logic                  park_in_frame,      // offset + length within the frame
  input  logic [SlotWidth-1:0]  park_slot,
  input  logic                  park_slot_returned, // the slot already holds its entry

  // ENTRY RETURNED TO A SLOT
  input  logic                  return_valid,
  input  logic [SlotWidth-1:0]  return_slot,

  // DRAIN
  output logic                  drain_valid,
  output logic [TagWidth-1:0]   drain_tag,
  output logic                  drain_in_frame,
  output logic [SlotWidth-1:0]  drain_slot,
  input  logic                  drain_take,

  // OCCUPANCY
  output logic [CountWidth-1:0] count,
  output logic [Slots-1:0]      slot_waited         // a waiter still needs the slot
);

  logic [Waiters-1:0]   waiter_valid;
  logic [Waiters-1:0]   waiter_ready;       // its slot holds the entry
  logic [Waiters-1:0]   waiter_in_frame;
  logic [SlotWidth-1:0] waiter_slot [Waiters];
  logic [CountWidth-1:0] count_next;

  // ENTRY OF A PARK
  logic [Waiters-1:0] park_select;
  logic               park_ready;

  assign park_select = Waiters'(1) << park_tag;
  assign park_ready  = park_slot_returned | (return_valid & (return_slot == park_slot));

  assert property (@(posedge clk) disable iff (!rst_n) !park_valid || !waiter_valid[park_tag]);

  // DRAIN CHOICE
  // The ready waiter nearest the ROB head goes first: the ROB dispatches in order, so the oldest
  // lookup behind a miss holds every younger message. A ready waiter is passed only by older ones,
  // never for ever.
  logic [Waiters-1:0]   candidates;
  logic [Waiters-1:0]   pick_select;
  logic                 pick_valid;
  logic                 pick_load;
  logic [TagWidth-1:0]  pick_tag;
  logic                 pick_in_frame;
  logic [SlotWidth-1:0] pick_slot;

  assign candidates = waiter_valid & waiter_ready;
  assign pick_valid = candidates != '0;

  mre_rob_order #(.Entries(Waiters)) u_order (
    .clk, .head_tag, .request(candidates), .oldest(pick_select)
  );

  always_comb begin
    pick_tag      = '0;
    pick_in_frame = 1'b0;
    pick_slot     = '0;
    for (int waiter = 0; waiter < Waiters; waiter++) begin
      if (pick_select[waiter]) begin
        pick_tag      = pick_tag | TagWidth'(waiter);
        pick_in_frame = pick_in_frame | waiter_in_frame[waiter];
        pick_slot     = pick_slot | waiter_slot[waiter];
      end
    end
  end

  // DRAIN REGISTER
  // The picked waiter leaves its entry for a register, so the age choice and the 32:1 read-out end
  // in flops and the result queue is written from them. The register still counts in count, and
  // still holds its slot, until drain_take.
  assign pick_load = pick_valid & (!drain_valid | drain_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (pick_load) begin
      drain_valid <= 1'b1;
    end else if (drain_take) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      drain_tag      <= pick_tag;
      drain_in_frame <= pick_in_frame;
      drain_slot     <= pick_slot;
    end
  end

  // SLOTS STILL NEEDED
  always_comb begin
    slot_waited = '0;
    for (int waiter = 0; waiter < Waiters; waiter++) begin
      if (waiter_valid[waiter]) begin
        slot_waited[waiter_slot[waiter]] = 1'b1;
      end
    end
    if (drain_valid) begin
      slot_waited[drain_slot] = 1'b1;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_valid <= '0;
    end else begin
      for (int waiter = 0; waiter < Waiters; waiter++) begin
        if (park_valid && park_select[waiter]) begin
          waiter_valid[waiter] <= 1'b1;
        end else if (pick_load && pick_select[waiter]) begin
          waiter_valid[waiter] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int waiter = 0; waiter < Waiters; waiter++) begin
      if (park_write && park_select[waiter]) begin
        waiter_ready[waiter] <= park_ready;
      end else if (return_valid && waiter_slot[waiter] == return_slot) begin
        waiter_ready[waiter] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int waiter = 0; waiter < Waiters; waiter++) begin
      if (park_write && park_select[waiter]) begin
        waiter_in_frame[waiter] <= park_in_frame;
        waiter_slot[waiter]     <= park_slot;
      end
    end
  end

  // COUNT
  // park_valid comes from the macro compare, so it selects between two sums made ahead of it.
  logic [CountWidth-1:0] count_drained;
  logic [CountWidth-1:0] count_parked;

  assign count_drained = count - CountWidth'(drain_take);
  assign count_parked  = count_drained + 1'b1;
  assign count_next    = park_valid ? count_parked : count_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
