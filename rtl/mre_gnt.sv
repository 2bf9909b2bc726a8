// Grant checker: two-way grant cache, grant check and miss fetch.
module mre_gnt
  import mre_pkg::*;
#(
  parameter int        Waiters = 32    // misses waiting on a fetch, ROB_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  grant_base,      // grant table, HPA[43:12]
  input  logic [TagWidth-1:0] head_tag, // the ROB's oldest entry

  // REQUESTS AND RESULTS
  input  logic         req_valid,
  output logic         req_ready,
  input  greq_t        req,
  output logic         res_valid,       // always accepted
  output gres_t        res,

  // CONSUMER TRANSLATION OF A PASSED GRANT
  output logic         dst_req_valid,
  input  logic         dst_req_ready,
  output xreq_t        dst_req,

  // GRANT READS: ONE 64-BYTE BEAT EACH, ID 11_1ggg
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [2:0]   ar_slot,
  output logic [43:6]  ar_addr,
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,

  // INVALIDATE AND POST-RESET SWEEP
  input  logic         inv_start,
  input  logic         inv_all,
  input  logic [15:0]  inv_ref,
  output logic         inv_busy,
  output logic         init_busy
);

  // A 4 KB frame takes 16 aligned 256-byte messages, so a new reference comes every 72 cycles at full rate.
  // Reads of 256 cycles, the requirements' longest miss, then keep four references in flight.
  // Eight fetch slots use every ID of 11_1ggg.
  // A message makes at most one grant lookup, so a waiter for every ROB entry lets every message
  // that the ROB holds wait on a miss.
  localparam int Slots       = 8;
  localparam int SlotWidth   = $clog2(Slots);
  localparam int WaiterWidth = $clog2(Waiters + 1);
  localparam int ResultDepth = 3;

  // GRANT ENTRY
  // The cached entry keeps the memory layout and puts the reference tag into reserved bits 10:3.
  typedef struct packed {
    logic [35:0]            frame;     // consumer IPA[47:12]
    logic [DomainWidth-1:0] domain;
    logic                   reserved;
    logic [7:0]             ref_tag;   // reference bits 15:8, cache only
    logic                   write;
    logic                   read;
    logic                   valid;
  } grant_entry_t;

  // REQUEST CYCLE
  // The request reads its set in both ways, and the compare follows in the next cycle.
  logic                   req_fire;
  logic [13:0]            req_end;     // offset + length
  logic                   look_valid;
  logic [TagWidth-1:0]    look_tag;
  logic [GrefWidth-1:0]   look_ref;
  logic [DomainWidth-1:0] look_domain;
  logic                   look_in_frame;

  assign req_fire = req_valid & req_ready;
  assign req_end  = {2'b00, req.offset} + {1'b0, req.length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= req_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (req_fire) begin
      look_tag      <= req.tag;
      look_ref      <= req.grant_ref;
      look_domain   <= req.domain;
      look_in_frame <= req_end <= 14'd4096;
    end
  end

  // CACHE MACROS
  logic         way0_enable;
  logic         way1_enable;
  logic         way0_write;
  logic         way1_write;
  logic [7:0]   cache_address;
  grant_entry_t cache_write_entry;
  grant_entry_t way0_entry;
  grant_entry_t way1_entry;

  mre_sram #(.Words(256), .Bits(64)) gc0 (
    .clk, .enable(way0_enable), .write(way0_write), .addr(cache_address), .wdata(cache_write_entry), .rdata(way0_entry)
  );

  mre_sram #(.Words(256), .Bits(64)) gc1 (
    .clk, .enable(way1_enable), .write(way1_write), .addr(cache_address), .wdata(cache_write_entry), .rdata(way1_entry)
  );

  // COMPARE CYCLE
  // Tag, domain and write right are judged per way on the macro outputs. The bound was judged at the request.
  logic         way0_hit;
  logic         way1_hit;
  logic         way0_pass;
  logic         way1_pass;
  logic         lookup_hit;
  logic         lookup_miss;
  logic         hit_pass;
  logic [35:0]  hit_frame;

  assign way0_hit    = way0_entry.valid & (way0_entry.ref_tag == look_ref[15:8]);
  assign way1_hit    = way1_entry.valid & (way1_entry.ref_tag == look_ref[15:8]);
  assign way0_pass   = way0_entry.write & (way0_entry.domain == look_domain);
  assign way1_pass   = way1_entry.write & (way1_entry.domain == look_domain);
  assign lookup_hit  = look_valid & (way0_hit | way1_hit);
  assign lookup_miss = look_valid & !(way0_hit | way1_hit);
  assign hit_pass    = (way0_hit ? way0_pass : way1_pass) & look_in_frame;
  assign hit_frame   = way0_hit ? way0_entry.frame : way1_entry.frame;

  // MISSES
  // A miss waits on the fetch of its reference and domain, or starts one.
  logic                   match_valid;
  logic [SlotWidth-1:0]   match_slot;
  logic                   match_returned;
  logic                   alloc_write;
  logic                   alloc_valid;
  logic                   alloc_fill_way;
  logic [SlotWidth-1:0]   alloc_slot;
  logic [SlotWidth:0]     free_slots;
  logic                   fetch_idle;
  logic                   park_valid;
  logic [SlotWidth-1:0]   park_slot;
  logic [Slots-1:0]       slot_waited;
  logic                   return_valid;
  logic [SlotWidth-1:0]   return_slot;

  // Only valid bits and counts wait for the compare. Keys and data are written for every lookup in its
  // compare cycle, into free entries, so the macro outputs do not fan out to them.
  assign alloc_write = look_valid & !match_valid;
  assign alloc_valid = lookup_miss & !match_valid;
  assign park_valid  = lookup_miss;
  assign park_slot   = match_valid ? match_slot : alloc_slot;

  // WAITER DRAIN
  logic                   drain_valid;
  logic                   drain_take;
  logic [TagWidth-1:0]    drain_tag;
  logic                   drain_in_frame;
  logic [SlotWidth-1:0]   drain_slot;
  logic                   drain_pass_base;
  logic                   drain_read_error;
  logic [35:0]            drain_frame;
  logic [WaiterWidth-1:0] waiters;

  // CACHE FILL
  logic                   fill_valid;
  logic                   fill_wanted_next;
  logic                   fill_take;
  logic [GrefWidth-1:0]   fill_ref;
  logic [DomainWidth-1:0] fill_domain;
  logic [35:0]            fill_frame;
  logic                   fill_write;
  logic                   fill_read;
  grant_entry_t           fill_entry;
  logic                   fill_way;

  mre_gnt_fetch #(.Slots(Slots)) u_fetch (
    .clk, .rst_n, .grant_base,
    .lookup_ref(look_ref), .lookup_domain(look_domain),
    .match_valid, .match_slot, .match_returned,
    .alloc_write, .alloc_valid, .alloc_fill_way, .alloc_slot, .free_count(free_slots), .idle(fetch_idle),
    .slot_waited, .park_valid, .park_slot,
    .ar_valid, .ar_ready, .ar_slot, .ar_addr,
    .r_valid, .r_id, .r_data, .r_err, .return_valid, .return_slot,
    .result_slot(drain_slot), .result_pass_base(drain_pass_base), .result_read_error(drain_read_error),
    .result_frame(drain_frame),
    .fill_valid, .fill_wanted_next, .fill_take,
    .fill_way, .fill_ref, .fill_domain, .fill_frame, .fill_write, .fill_read
  );

  mre_gnt_wait #(.Waiters(Waiters), .Slots(Slots)) u_wait (
    .clk, .rst_n, .head_tag,
    .park_write(look_valid), .park_valid, .park_tag(look_tag), .park_in_frame(look_in_frame), .park_slot,
    .park_slot_returned(match_valid & match_returned),
    .return_valid, .return_slot,
    .drain_valid, .drain_tag, .drain_in_frame, .drain_slot, .drain_take,
    .count(waiters), .slot_waited
  );

  // RESULTS
  // A lookup in its compare cycle has the queue, so a waiter drains only in a cycle without one,
  // and only into room that no accepted lookup can still claim.
  logic         result_write;
  logic         result_push;
  logic         result_pass;
  logic         result_read_error;
  logic [TagWidth-1:0] result_tag;
  logic [35:0]  result_frame;
  logic [1:0]   results_after_pop;

  assign drain_take        = drain_valid & !look_valid
                           & ({1'b0, results_after_pop} + 3'(req_fire) < 3'(ResultDepth));
  assign result_write      = look_valid | drain_take;
  assign result_push       = lookup_hit | drain_take;
  assign result_tag        = look_valid ? look_tag : drain_tag;
  assign result_pass       = look_valid ? hit_pass : (drain_pass_base & drain_in_frame);
  assign result_read_error = !look_valid & drain_read_error;
  assign result_frame      = look_valid ? hit_frame : drain_frame;

  mre_gnt_result u_result (
    .clk, .rst_n,
    .push_write(result_write), .push_valid(result_push), .push_tag(result_tag), .push_pass(result_pass),
    .push_read_error(result_read_error), .push_frame(result_frame),
    .count_after_pop(results_after_pop),
    .res_valid, .res, .dst_req_valid, .dst_req_ready, .dst_req
  );

  // REPLACEMENT
  // A miss picks the way to fill from the valid bits it read. An empty way comes first, else the way after the last fill.
  logic [7:0]   fill_set;
  logic         alternate_way;

  assign fill_set       = fill_ref[7:0];
  assign alloc_fill_way = way0_entry.valid & (!way1_entry.valid | alternate_way);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alternate_way <= 1'b0;
    end else if (fill_take) begin
      alternate_way <= !fill_way;
    end
  end

  assign fill_entry.frame    = fill_frame;
  assign fill_entry.domain   = fill_domain;
  assign fill_entry.reserved = 1'b0;
  assign fill_entry.ref_tag  = fill_ref[15:8];
  assign fill_entry.write    = fill_write;
  assign fill_entry.read     = fill_read;
  assign fill_entry.valid    = 1'b1;

  // SWEEP AND INVALIDATE CONTROL
  logic         sweep_active;
  logic         sweep_all;
  logic [7:0]   sweep_index;
  logic         sweep_done;
  logic         sweep_start;
  logic         inv_pending;
  logic         inv_all_held;
  logic [15:0]  inv_ref_held;
  logic         inv_accept;

  assign sweep_done  = sweep_active & (!sweep_all | (sweep_index == 8'hff));
  assign inv_accept  = inv_start & !inv_busy;
  assign sweep_start = inv_pending & !sweep_active & !look_valid & fetch_idle;

  // A fill steals the macro cycle from requests, so req_ready is dropped one cycle ahead of it.
  assign fill_take = fill_valid & !req_fire & !sweep_active;

  // MACRO PORT
  always_comb begin
    way0_enable       = 1'b0;
    way1_enable       = 1'b0;
    way0_write        = 1'b0;
    way1_write        = 1'b0;
    cache_address     = req.grant_ref[7:0];
    cache_write_entry = fill_entry;
    if (sweep_active) begin
      way0_enable       = 1'b1;
      way1_enable       = 1'b1;
      way0_write        = 1'b1;
      way1_write        = 1'b1;
      cache_address     = sweep_index;
      cache_write_entry = '0;
    end else if (req_fire) begin
      way0_enable = 1'b1;
      way1_enable = 1'b1;
    end else if (fill_take) begin
      way0_enable   = !fill_way;
      way1_enable   = fill_way;
      way0_write    = !fill_way;
      way1_write    = fill_way;
      cache_address = fill_set;
    end
  end

  // REQUEST READY
  // Each lookup may need a result entry, a waiter and a fetch slot. Room is kept for the lookup in its
  // compare cycle, the one accepted now and one more, counted before the compare so that req_ready
  // does not wait for the macro read.
  logic         look_next;
  logic         result_room;
  logic         waiter_room;
  logic         slot_room;
  logic         room_next;
  logic         accept_next;

  assign look_next   = req_fire;
  assign result_room = {1'b0, results_after_pop} + 3'(look_valid | drain_valid) + 3'(look_next) < 3'(ResultDepth);
  assign waiter_room = (WaiterWidth + 1)'(waiters) + (WaiterWidth + 1)'(look_valid) + (WaiterWidth + 1)'(look_next)
                     < (WaiterWidth + 1)'(Waiters);
  assign slot_room   = (SlotWidth + 1)'(free_slots) > (SlotWidth + 1)'(look_valid) + (SlotWidth + 1)'(look_next);
  assign room_next   = result_room & waiter_room & slot_room;

  // Waiters ready to drain get every other cycle.
  assign accept_next = !(sweep_active & !sweep_done) & !sweep_start & !inv_pending & !inv_accept & !fill_wanted_next
                     & !(drain_valid & look_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept_next & room_next;
    end
  end

  // WAITER ASSERTION
  // The waiters, the lookup in its compare cycle and a request that waits belong to distinct ROB
  // entries, so a waiter for every entry never holds a request back.
  assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && !req_fire) || waiter_room);

  // SWEEPS
  // After reset the whole cache is cleared before the first request.
  // An invalidate stops new lookups, lets every fetch in flight fill, and only then clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_all    <= 1'b1;
      sweep_index  <= '0;
      init_busy    <= 1'b1;
      inv_busy     <= 1'b0;
      inv_pending  <= 1'b0;
    end else begin
      if (inv_accept) begin
        inv_busy    <= 1'b1;
        inv_pending <= 1'b1;
      end

      if (sweep_start) begin
        inv_pending  <= 1'b0;
        sweep_active <= 1'b1;
        sweep_all    <= inv_all_held;
        sweep_index  <= inv_all_held ? 8'h00 : inv_ref_held[7:0];
      end else if (sweep_active) begin
        sweep_index <= sweep_index + 1'b1;
      end

      if (sweep_done) begin
        sweep_active <= 1'b0;
        init_busy    <= 1'b0;
        if (!init_busy) begin
          inv_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_accept) begin
      inv_all_held <= inv_all;
      inv_ref_held <= inv_ref;
    end
  end

endmodule
