// Descriptor beat slot: finds the fetch slot of each returning descriptor beat from its read ID.
module mre_rfe_beat_slot #(
  parameter int SlotCount = 16,
  parameter int SlotWidth = $clog2(SlotCount)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,    // a descriptor beat, ID 11_0ttd
  input  logic [2:0]           beat_id,       // ttd
  output logic [SlotWidth-1:0] beat_slot
);

  // Four slots share each ID, tt being the slot modulo 4. Slots issue in order, and AXI4 returns
  // the beats of one ID in issue order, so the k-th beat on an ID since reset belongs to slot
  // tt + 4k. No beat is outstanding across a reset, so the counts start at 0 with the slots.
  localparam int ShareWidth = SlotWidth - 2;

  logic [ShareWidth-1:0] id_arrivals [8];

  assign beat_slot = {id_arrivals[beat_id], beat_id[2:1]};

  // ARRIVALS PER ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int id = 0; id < 8; id++) begin
        id_arrivals[id] <= '0;
      end
    end else if (beat_valid) begin
      id_arrivals[beat_id] <= id_arrivals[beat_id] + 1'b1;
    end
  end

endmodule
