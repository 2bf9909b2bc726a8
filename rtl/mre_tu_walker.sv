// Table walker: sixteen walk slots with request merging, the walk cache and the table reads.
module mre_tu_walker
  import mre_pkg::*;
#(
  parameter logic [1:0] ArClass   = ArClassSrcTu,
  parameter bit         NeedWrite = 1'b0,
  parameter int         ParkDepth = 32,     // misses waiting for a walk, owners included
  parameter int         ParkCountWidth = $clog2(ParkDepth + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          root,              // level-0 table, HPA[43:12]
  input  logic [TagWidth-1:0]  head_tag,          // the ROB's oldest entry

  // MISSES FROM THE LOOKUP PIPELINE
  input  logic                 miss_valid,
  input  logic [TagWidth-1:0]  miss_tag,
  input  logic [IpaWidth-1:12] miss_page,
  output logic [4:0]           free_slots,
  output logic [ParkCountWidth-1:0] free_park,

  // WALK RESULTS
  output logic                 deliver_start,
  output logic [TagWidth-1:0]  deliver_tag,
  output logic [HpaWidth-1:12] deliver_hpa,
  output logic [1:0]           deliver_fault,

  // TLB FILLS
  output logic                 fill_valid,
  output logic [IpaWidth-1:12] fill_page,
  output logic                 fill_permission,
  output logic [HpaWidth-1:12] fill_hpa,
  input  logic                 fill_take,

  // TABLE READS
  output logic                 ar_valid,
  input  logic                 ar_ready,
  output logic [3:0]           ar_slot,
  output logic [43:6]          ar_addr,
  input  logic                 r_valid,
  input  logic [5:0]           r_id,
  input  logic [511:0]         r_data,
  input  logic                 r_err,

  // INVALIDATE AND SWEEP
  input  logic                 walks_allowed,     // 0 during the drain and the sweep
  output logic                 walks_idle,        // no walk started, no fill or result waiting
  input  logic                 sweep_active,
  input  logic [7:0]           sweep_index
);

  localparam int SlotCount = 16;
  localparam logic [3:0] CurrentEpoch = 4'd0;

  // SLOT STATES
  localparam logic [2:0] SlotIdle      = 3'd0;
  localparam logic [2:0] SlotNew       = 3'd1;   // allocated, waits for the walk-cache port
  localparam logic [2:0] SlotCacheRead = 3'd2;
  localparam logic [2:0] SlotAddress   = 3'd3;   // waits for the AR register
  localparam logic [2:0] SlotRead      = 3'd4;   // waits for the R beat
  localparam logic [2:0] SlotDone      = 3'd5;   // holds the result until every waiter has it

  // SLOT REGISTERS
  logic [2:0]            slot_state   [SlotCount];
  logic [IpaWidth-1:12]  slot_page    [SlotCount];
  logic [1:0]            slot_level   [SlotCount];
  logic [HpaWidth-1:12]  slot_table   [SlotCount];   // next table; the page once done
  logic [1:0]            slot_fault   [SlotCount];
  logic [1:0]            slot_rights  [SlotCount];   // {write, read} ANDed over the levels above
  logic [ParkCountWidth-1:0] slot_waiters [SlotCount];
  logic [2:0]            slot_entry   [SlotCount];   // entry of the read in flight in its beat

  logic [SlotCount-1:0]  slot_idle;
  logic [SlotCount-1:0]  slot_done;
  logic [SlotCount-1:0]  slot_new;
  logic [SlotCount-1:0]  slot_address;
  logic [SlotCount-1:0]  slot_quiet;

  always_comb begin
    for (int s = 0; s < SlotCount; s++) begin
      slot_idle[s] = slot_state[s] == SlotIdle;
      slot_done[s] = slot_state[s] == SlotDone;
      slot_new[s] = slot_state[s] == SlotNew;
      slot_address[s] = slot_state[s] == SlotAddress;
      slot_quiet[s] = slot_idle[s] | slot_new[s];
    end
  end

  // PARK REGISTERS
  // A message makes at most one lookup in each unit, so a park of ROB_DEPTH entries, indexed by
  // ROB tag, holds a lookup for every message in the ROB, and a miss's entry is free.
  logic [ParkDepth-1:0]  park_valid;
  logic [3:0]            park_slot [ParkDepth];
  logic [ParkDepth-1:0]  park_done;          // its slot is done: kept here, so that delivery
                                             // starts from flops and not from a 16:1 read

  // CREDITS
  always_comb begin
    free_slots = 5'd0;
    for (int s = 0; s < SlotCount; s++) begin
      free_slots = free_slots + 5'(slot_idle[s]);
    end
    free_park = '0;
    for (int e = 0; e < ParkDepth; e++) begin
      free_park = free_park + ParkCountWidth'(!park_valid[e]);
    end
  end

  // MISS: MERGE OR ALLOCATE
  // A miss joins a slot of the same page, a finished one too, whose result it then shares.
  // During a drain a finished slot takes no one, so that it frees and the drain ends.
  logic [SlotCount-1:0]      slot_match;
  logic                      merge;
  logic [3:0]                merge_slot;
  logic [3:0]                free_slot;
  logic [3:0]                miss_slot;
  logic                      allocate;
  logic [ParkDepth-1:0]      park_select;        // one-hot: the miss's entry

  always_comb begin
    for (int s = 0; s < SlotCount; s++) begin
      slot_match[s] = ~slot_idle[s] & ~(slot_done[s] & ~walks_allowed) & (slot_page[s] == miss_page);
    end
  end

  always_comb begin
    merge_slot = 4'd0;
    free_slot = 4'd0;
    for (int s = SlotCount - 1; s >= 0; s--) begin
      if (slot_match[s]) begin
        merge_slot = 4'(s);
      end
      if (slot_idle[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign park_select = ParkDepth'(1) << miss_tag;

  assert property (@(posedge clk) disable iff (!rst_n) !miss_valid || !park_valid[miss_tag]);

  assign merge = |slot_match;
  assign miss_slot = merge ? merge_slot : free_slot;
  assign allocate = miss_valid & ~merge;

  // DELIVERY
  // One waiter a cycle, the one nearest the ROB head of those whose slot is done: the ROB
  // dispatches in order, so the oldest lookup behind a walk holds every younger message. The
  // lookup pipeline gives it the result cycle.
  logic [ParkDepth-1:0]      park_ready;
  logic [ParkDepth-1:0]      deliver_select;     // one-hot
  logic [TagWidth-1:0]       deliver_park_tag;
  logic [3:0]                deliver_slot;

  assign park_ready = park_valid & park_done;

  mre_rob_order #(.Entries(ParkDepth)) u_park_order (
    .clk, .head_tag, .request(park_ready), .oldest(deliver_select)
  );

  always_comb begin
    deliver_park_tag = '0;
    deliver_slot = '0;
    for (int e = 0; e < ParkDepth; e++) begin
      if (deliver_select[e]) begin
        deliver_park_tag = deliver_park_tag | TagWidth'(e);
        deliver_slot = deliver_slot | park_slot[e];
      end
    end
  end

  assign deliver_start = |park_ready;

  always_ff @(posedge clk) begin
    if (deliver_start) begin
      deliver_tag <= deliver_park_tag;
      deliver_hpa <= slot_table[deliver_slot];
      deliver_fault <= slot_fault[deliver_slot];
    end
  end

  // PARK UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
    end else begin
      park_valid <= (park_valid & ~(deliver_select & {ParkDepth{deliver_start}}))
                  | (park_select & {ParkDepth{miss_valid}});
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ParkDepth; e++) begin
      if (miss_valid && park_select[e]) begin
        park_slot[e] <= miss_slot;
      end
    end
  end

  // WALK-CACHE PORT
  // Sweep writes first, then fills; a slot's lookup takes what is left.
  logic        cache_fill_valid;
  logic [7:0]  cache_fill_index;
  logic [63:0] cache_fill_word;
  logic [SlotCount-1:0] cache_pick;      // one-hot
  logic [3:0]  cache_pick_slot;
  logic        cache_lookup;
  logic        cache_enable;
  logic        cache_write;
  logic [7:0]  cache_index;
  logic [63:0] cache_wdata;
  logic [63:0] cache_rdata;

  mre_rr_pick #(.Entries(SlotCount)) u_cache_pick (
    .clk, .rst_n, .request(slot_new), .advance(cache_lookup), .pick(cache_pick)
  );

  // The pick's page bits by AND-OR, the late pick at the first gate of the read.
  logic [7:0]  cache_pick_index;
  logic [47:29] cache_pick_tag;

  always_comb begin
    cache_pick_slot = '0;
    cache_pick_index = '0;
    cache_pick_tag = '0;
    for (int s = 0; s < SlotCount; s++) begin
      if (cache_pick[s]) begin
        cache_pick_slot = cache_pick_slot | 4'(s);
        cache_pick_index = cache_pick_index | slot_page[s][28:21];
        cache_pick_tag = cache_pick_tag | slot_page[s][47:29];
      end
    end
  end
  assign cache_lookup = (|slot_new) & walks_allowed & ~sweep_active & ~cache_fill_valid;
  assign cache_write = sweep_active | cache_fill_valid;
  assign cache_enable = cache_write | cache_lookup;
  assign cache_wdata = sweep_active ? 64'd0 : cache_fill_word;

  always_comb begin
    if (sweep_active) begin
      cache_index = sweep_index;
    end else if (cache_fill_valid) begin
      cache_index = cache_fill_index;
    end else begin
      cache_index = cache_pick_index;
    end
  end

  mre_sram #(.Words(256), .Bits(64)) wc (
    .clk, .enable(cache_enable), .write(cache_write), .addr(cache_index), .wdata(cache_wdata), .rdata(cache_rdata)
  );

  // WALK-CACHE COMPARE
  // Word: [0] valid, [19:1] IPA[47:29], [51:20] level-3 table HPA[43:12], [55:52] epoch,
  // [57:56] {write, read} of levels 0 to 2 ANDed, so a hit judges the page as a full walk does.
  logic                 cache_read_valid;
  logic [3:0]           cache_read_slot;
  logic [47:29]         cache_read_tag;
  logic                 cache_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_read_valid <= 1'b0;
    end else begin
      cache_read_valid <= cache_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (cache_lookup) begin
      cache_read_slot <= cache_pick_slot;
      cache_read_tag <= cache_pick_tag;
    end
  end

  assign cache_hit = cache_rdata[0] & (cache_rdata[19:1] == cache_read_tag) & (cache_rdata[55:52] == CurrentEpoch);

  // AR REGISTER
  // The 8-byte entry sits at address bits [5:3], the low index bits of the level; the
  // slot keeps them to pick the entry from the beat.
  logic [SlotCount-1:0] address_pick;    // one-hot
  logic [3:0]  address_pick_slot;
  logic        address_load;
  logic [8:0]  pick_entry_index;
  logic [HpaWidth-1:12] pick_table;

  mre_rr_pick #(.Entries(SlotCount)) u_address_pick (
    .clk, .rst_n, .request(slot_address), .advance(address_load), .pick(address_pick)
  );

  assign address_load = (|slot_address) & (~ar_valid | ar_ready);

  // Each slot's entry index is chosen by its own level ahead of the pick, so the late pick
  // meets only the AND-OR of the read.
  logic [8:0] slot_entry_index [SlotCount];

  always_comb begin
    for (int s = 0; s < SlotCount; s++) begin
      case (slot_level[s])
        2'd0: slot_entry_index[s] = slot_page[s][47:39];
        2'd1: slot_entry_index[s] = slot_page[s][38:30];
        2'd2: slot_entry_index[s] = slot_page[s][29:21];
        default: slot_entry_index[s] = slot_page[s][20:12];
      endcase
    end
  end

  always_comb begin
    address_pick_slot = '0;
    pick_entry_index = '0;
    pick_table = '0;
    for (int s = 0; s < SlotCount; s++) begin
      if (address_pick[s]) begin
        address_pick_slot = address_pick_slot | 4'(s);
        pick_entry_index = pick_entry_index | slot_entry_index[s];
        pick_table = pick_table | slot_table[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else begin
      if (address_load) begin
        ar_valid <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SlotCount; s++) begin
      if (address_load && address_pick[s]) begin
        slot_entry[s] <= slot_entry_index[s][2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      ar_slot <= address_pick_slot;
      ar_addr <= {pick_table, pick_entry_index[8:3]};
    end
  end

  // R CAPTURE
  logic        beat_mine;
  logic [3:0]  beat_slot;
  logic [2:0]  beat_entry_select;
  logic [63:0] beat_entry;
  logic        entry_valid;
  logic [3:0]  entry_slot;
  logic        entry_error;
  logic [63:0] entry_word;

  assign beat_mine = r_valid & (r_id[5:4] == ArClass);
  assign beat_slot = r_id[3:0];
  assign beat_entry_select = slot_entry[beat_slot];

  always_comb begin
    beat_entry = '0;
    for (int i = 0; i < 8; i++) begin
      if (beat_entry_select == 3'(i)) begin
        beat_entry = beat_entry | r_data[64*i +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= beat_mine;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_mine) begin
      entry_slot <= beat_slot;
      entry_error <= r_err;
      entry_word <= beat_entry;
    end
  end

  // ENTRY CHECK
  // Entry: [0] valid, [1] table, [2] read, [3] write, [43:12] next HPA[43:12].
  logic [1:0]  entry_level;
  logic        entry_leaf;
  logic        entry_permission;
  logic        entry_next;            // a good table pointer: the walk goes on
  logic        entry_page;            // a good leaf: the walk ends with a page
  logic [1:0]  entry_fault;
  logic [1:0]  entry_rights;          // {write, read} of this entry and every level above

  assign entry_level = slot_level[entry_slot];
  assign entry_leaf = entry_level == 2'd3;
  assign entry_rights = entry_word[3:2] & slot_rights[entry_slot];
  assign entry_permission = NeedWrite ? entry_rights[1] : entry_rights[0];
  assign entry_next = ~entry_error & entry_word[0] & entry_word[1] & ~entry_leaf;
  assign entry_page = ~entry_error & entry_word[0] & ~entry_word[1] & entry_leaf;

  always_comb begin
    if (entry_error) begin
      entry_fault = XfRead;
    end else if (!entry_next && !entry_page) begin
      entry_fault = XfXlate;
    end else if (!entry_permission) begin
      entry_fault = XfPerm;
    end else begin
      entry_fault = XfOk;
    end
  end

  // DONE BITS OF THE PARK
  // A slot turns done only by its last table entry, and stays done while a waiter is parked on
  // it, so an entry's done bit is set by that event or taken from its slot when it parks.
  logic [SlotCount-1:0] slot_finishing;      // the slot turns done at this edge

  always_comb begin
    for (int s = 0; s < SlotCount; s++) begin
      slot_finishing[s] = entry_valid & ~entry_next & (entry_slot == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ParkDepth; e++) begin
      if (miss_valid && park_select[e]) begin
        park_done[e] <= slot_done[miss_slot] | slot_finishing[miss_slot];
      end else if (entry_valid && !entry_next && entry_slot == park_slot[e]) begin
        park_done[e] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < ParkDepth; e++) begin : g_park_done_check
    assert property (@(posedge clk) disable iff (!rst_n) park_valid[e] |-> park_done[e] == slot_done[park_slot[e]]);
  end

  // FILLS
  // Fills wait at most one cycle: they go ahead of lookups on their port, and no sweep
  // starts while one is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_fill_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      cache_fill_valid <= entry_valid & entry_next & (entry_level == 2'd2);
      fill_valid <= (entry_valid & entry_page) | (fill_valid & ~fill_take);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      cache_fill_index <= slot_page[entry_slot][28:21];
      cache_fill_word <= {6'd0, entry_rights, CurrentEpoch, entry_word[43:12], slot_page[entry_slot][47:29], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid & entry_page) begin
      fill_page <= slot_page[entry_slot];
      fill_permission <= entry_permission;
      fill_hpa <= entry_word[43:12];
    end
  end

  // SLOT UPDATE
  // Each event names one slot, and a slot is in exactly one state, so no two events meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SlotCount; s++) begin
        slot_state[s] <= SlotIdle;
        slot_waiters[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SlotCount; s++) begin
        if (allocate && free_slot == 4'(s)) begin
          slot_state[s] <= SlotNew;
        end else if (cache_lookup && cache_pick[s]) begin
          slot_state[s] <= SlotCacheRead;
        end else if (cache_read_valid && cache_read_slot == 4'(s)) begin
          slot_state[s] <= SlotAddress;
        end else if (address_load && address_pick[s]) begin
          slot_state[s] <= SlotRead;
        end else if (entry_valid && entry_slot == 4'(s)) begin
          slot_state[s] <= entry_next ? SlotAddress : SlotDone;
        end else if (slot_done[s] && slot_waiters[s] == '0 && !(miss_valid && slot_match[s])) begin
          slot_state[s] <= SlotIdle;
        end

        slot_waiters[s] <= slot_waiters[s]
                         + ParkCountWidth'(miss_valid && miss_slot == 4'(s))
                         - ParkCountWidth'(deliver_start && deliver_slot == 4'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SlotCount; s++) begin
      if (allocate && free_slot == 4'(s)) begin
        slot_page[s] <= miss_page;
      end

      if (cache_read_valid && cache_read_slot == 4'(s)) begin
        slot_level[s] <= cache_hit ? 2'd3 : 2'd0;
        slot_table[s] <= cache_hit ? cache_rdata[51:20] : root;
        slot_rights[s] <= cache_hit ? cache_rdata[57:56] : 2'b11;
      end else if (entry_valid && entry_slot == 4'(s)) begin
        slot_level[s] <= entry_level + 2'd1;
        slot_table[s] <= entry_word[43:12];
        slot_fault[s] <= entry_fault;
        slot_rights[s] <= entry_rights;
      end
    end
  end

  // DRAIN
  assign walks_idle = (&slot_quiet) & ~fill_valid & ~cache_fill_valid;

endmodule
