// Grant fetch slots: one grant read each, merge match, returned entry and its cache fill.
module mre_gnt_fetch
  import mre_pkg::*;
#(
  parameter int Slots     = 8,
  parameter int SlotWidth = $clog2(Slots)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0]            grant_base,       // grant table, HPA[43:12]

  // MATCH AND ALLOCATION FOR THE LOOKUP IN ITS COMPARE CYCLE
  input  logic [GrefWidth-1:0]   lookup_ref,
  input  logic [DomainWidth-1:0] lookup_domain,
  output logic                   match_valid,      // a slot fetches this reference for this domain
  output logic [SlotWidth-1:0]   match_slot,
  output logic                   match_returned,
  input  logic                   alloc_write,      // store the key in the free slot
  input  logic                   alloc_valid,      // and take the slot
  input  logic                   alloc_fill_way,   // cache way that the returned entry fills
  output logic [SlotWidth-1:0]   alloc_slot,
  output logic [SlotWidth:0]     free_count,
  output logic                   idle,             // no slot in use

  // SLOTS STILL NEEDED BY WAITERS
  input  logic [Slots-1:0]       slot_waited,
  input  logic                   park_valid,
  input  logic [SlotWidth-1:0]   park_slot,

  // GRANT READS
  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [2:0]             ar_slot,
  output logic [43:6]            ar_addr,
  input  logic                   r_valid,
  input  logic [5:0]             r_id,
  input  logic [511:0]           r_data,
  input  logic                   r_err,
  output logic                   return_valid,
  output logic [SlotWidth-1:0]   return_slot,

  // RESULT OF A SLOT FOR ITS WAITERS
  input  logic [SlotWidth-1:0]   result_slot,
  output logic                   result_pass_base, // valid, own domain, write right
  output logic                   result_read_error,
  output logic [35:0]            result_frame,

  // CACHE FILL
  output logic                   fill_valid,
  output logic                   fill_wanted_next, // a fill may still wait after this cycle
  input  logic                   fill_take,
  output logic                   fill_way,
  output logic [GrefWidth-1:0]   fill_ref,
  output logic [DomainWidth-1:0] fill_domain,
  output logic [35:0]            fill_frame,
  output logic                   fill_write,
  output logic                   fill_read
);

  // SLOT STATE
  logic [Slots-1:0]       slot_busy;
  logic [Slots-1:0]       slot_address_pending;  // read not yet handed to the AR register
  logic [Slots-1:0]       slot_returned;
  logic [Slots-1:0]       slot_fill_pending;
  logic [GrefWidth-1:0]   slot_ref    [Slots];
  logic [DomainWidth-1:0] slot_domain [Slots];
  logic [Slots-1:0]       slot_fill_way;

  // RETURNED ENTRY
  logic [Slots-1:0]       slot_domain_match;     // valid and of the slot's domain
  logic [Slots-1:0]       slot_write;
  logic [Slots-1:0]       slot_read;
  logic [Slots-1:0]       slot_read_error;
  logic [35:0]            slot_frame  [Slots];

  // MERGE MATCH
  // A slot is keyed by reference and domain, because the returned entry is judged against the slot's domain.
  logic [Slots-1:0] match;

  always_comb begin
    match_slot     = '0;
    match_returned = 1'b0;
    for (int slot = 0; slot < Slots; slot++) begin
      match[slot] = slot_busy[slot] & (slot_ref[slot] == lookup_ref) & (slot_domain[slot] == lookup_domain);
      if (match[slot]) begin
        match_slot     = match_slot | SlotWidth'(slot);
        match_returned = match_returned | slot_returned[slot];
      end
    end
  end

  assign match_valid = match != '0;

  // ALLOCATION
  logic [Slots-1:0] free;
  logic [Slots-1:0] alloc_select;

  assign free         = ~slot_busy;
  assign alloc_select = free & (~free + 1'b1);
  assign idle         = slot_busy == '0;

  always_comb begin
    alloc_slot = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      if (alloc_select[slot]) begin
        alloc_slot = alloc_slot | SlotWidth'(slot);
      end
    end
  end

  // AR REGISTER
  logic [Slots-1:0]     issue_select;
  logic                 issue_load;
  logic [SlotWidth-1:0] issue_slot;
  logic [GrefWidth-1:0] issue_ref;
  logic [43:0]          issue_address;

  assign issue_select  = slot_address_pending & (~slot_address_pending + 1'b1);
  assign issue_load    = (slot_address_pending != '0) & (!ar_valid | ar_ready);
  assign issue_address = {grant_base, 12'h000} + {25'd0, issue_ref, 3'b000};

  always_comb begin
    issue_slot = '0;
    issue_ref  = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      if (issue_select[slot]) begin
        issue_slot = issue_slot | SlotWidth'(slot);
        issue_ref  = issue_ref | slot_ref[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (issue_load) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      ar_slot <= 3'(issue_slot);
      ar_addr <= issue_address[43:6];
    end
  end

  // RETURN STAGE
  // The beat is judged one cycle after it arrives, from a register that holds the slot's lane, so
  // the R bus from the west edge drives only the ID decode and the lane mux. The slot of ID 11_1sss
  // is s, so the lane is picked by the ID bits before the ID is compared.
  logic [2:0]             beat_slot;
  logic [2:0]             beat_lane;
  logic [63:0]            beat_entry;
  logic                   beat_take;
  logic                   stage_valid;
  logic [SlotWidth-1:0]   stage_slot;
  logic                   stage_valid_bit;
  logic                   stage_read;
  logic                   stage_write;
  logic [DomainWidth-1:0] stage_domain;
  logic [35:0]            stage_frame;
  logic                   stage_err;

  assign beat_slot  = r_id[2:0];
  assign beat_lane  = slot_ref[beat_slot][2:0];
  assign beat_entry = r_data[64 * beat_lane +: 64];
  assign beat_take  = r_valid & (r_id[5:3] == {ArClassOther, 1'b1}) & slot_busy[beat_slot] & !slot_returned[beat_slot]
                    & !(stage_valid & (stage_slot == SlotWidth'(beat_slot)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      stage_slot      <= SlotWidth'(beat_slot);
      stage_valid_bit <= beat_entry[0];
      stage_read      <= beat_entry[1];
      stage_write     <= beat_entry[2];
      stage_domain    <= beat_entry[27:12];
      stage_frame     <= beat_entry[63:28];
      stage_err       <= r_err;
    end
  end

  // RETURN
  logic [Slots-1:0] return_select;
  logic             returned_domain_match;

  assign return_valid          = stage_valid;
  assign return_slot           = stage_slot;
  assign return_select         = Slots'(stage_valid) << stage_slot;
  assign returned_domain_match = stage_valid_bit & (stage_domain == slot_domain[stage_slot]);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Slots; slot++) begin
      if (return_select[slot]) begin
        slot_domain_match[slot] <= returned_domain_match;
        slot_write[slot]        <= stage_write;
        slot_read[slot]         <= stage_read;
        slot_read_error[slot]   <= stage_err;
        slot_frame[slot]        <= stage_frame;
      end
    end
  end

  // RESULT FOR WAITERS
  assign result_pass_base  = slot_domain_match[result_slot] & slot_write[result_slot] & !slot_read_error[result_slot];
  assign result_read_error = slot_read_error[result_slot];
  assign result_frame      = slot_frame[result_slot];

  // FILL
  // Only a valid entry of the slot's domain is cached. Any other is fetched again when asked for.
  logic [Slots-1:0]     fill_select;
  logic [SlotWidth-1:0] fill_slot;

  assign fill_select = slot_fill_pending & (~slot_fill_pending + 1'b1);
  assign fill_valid  = slot_fill_pending != '0;

  always_comb begin
    fill_slot = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      if (fill_select[slot]) begin
        fill_slot = fill_slot | SlotWidth'(slot);
      end
    end
  end

  assign fill_way    = slot_fill_way[fill_slot];
  assign fill_ref    = slot_ref[fill_slot];
  assign fill_domain = slot_domain[fill_slot];
  assign fill_frame  = slot_frame[fill_slot];
  assign fill_write  = slot_write[fill_slot];
  assign fill_read   = slot_read[fill_slot];

  // SLOT STATE UPDATE
  // A slot is released once its entry has returned, its fill is written and no waiter needs it.
  logic [Slots-1:0] release_slot;
  logic [Slots-1:0] slot_busy_next;
  logic [Slots-1:0] slot_fill_pending_next;

  always_comb begin
    for (int slot = 0; slot < Slots; slot++) begin
      release_slot[slot] = slot_busy[slot] & slot_returned[slot] & !slot_fill_pending[slot] & !slot_waited[slot]
                         & !(park_valid & (park_slot == SlotWidth'(slot)));
    end
  end

  always_comb begin
    slot_busy_next         = slot_busy & ~release_slot;
    slot_fill_pending_next = slot_fill_pending;
    if (alloc_valid) begin
      slot_busy_next = slot_busy_next | alloc_select;
    end
    if (fill_take) begin
      slot_fill_pending_next = slot_fill_pending_next & ~fill_select;
    end
    if (return_valid && returned_domain_match && !stage_err) begin
      slot_fill_pending_next = slot_fill_pending_next | return_select;
    end
  end

  // Counted from registers, so req_ready does not wait for the domain compare. A return in the stage
  // is taken to fill, which at worst holds a request back for one cycle.
  assign fill_wanted_next = stage_valid | ((slot_fill_pending & ~fill_select) != '0) | (fill_valid & !fill_take);

  always_comb begin
    free_count = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      free_count = free_count + (SlotWidth + 1)'(free[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy            <= '0;
      slot_address_pending <= '0;
      slot_returned        <= '0;
      slot_fill_pending    <= '0;
    end else begin
      slot_busy         <= slot_busy_next;
      slot_fill_pending <= slot_fill_pending_next;
      for (int slot = 0; slot < Slots; slot++) begin
        if (alloc_valid && alloc_select[slot]) begin
          slot_address_pending[slot] <= 1'b1;
          slot_returned[slot]        <= 1'b0;
        end else begin
          if (issue_load && issue_select[slot]) begin
            slot_address_pending[slot] <= 1'b0;
          end
          if (return_select[slot]) begin
            slot_returned[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Slots; slot++) begin
      if (alloc_write && alloc_select[slot]) begin
        slot_ref[slot]      <= lookup_ref;
        slot_domain[slot]   <= lookup_domain;
        slot_fill_way[slot] <= alloc_fill_way;
      end
    end
  end

endmodule
