// Reorder buffer: collects out-of-order lookup results and dispatches messages in ring order.
module mre_rob
  import mre_pkg::*;
#(
  parameter int Depth = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // ALLOCATION
  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  msg_t         alloc_msg,

  // LOOKUP REQUESTS
  output logic         src_req_valid,
  input  logic         src_req_ready,
  output xreq_t        src_req,
  output logic         gnt_req_valid,
  input  logic         gnt_req_ready,
  output greq_t        gnt_req,

  // LOOKUP RESULTS, ALWAYS ACCEPTED
  input  logic         src_res_valid,
  input  xres_t        src_res,
  input  logic         gnt_res_valid,
  input  gres_t        gnt_res,
  input  logic         dst_res_valid,
  input  xres_t        dst_res,

  // DISPATCH
  output logic         move_valid,
  input  logic         move_ready,
  output move_t        move,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output cpl_t         cpl,

  output logic         full,
  output logic [8:0]   alloc_count,
  output logic [TagWidth-1:0] head_tag  // oldest entry, the first that dispatches
);

  localparam int CountWidth = $clog2(Depth + 1);
  localparam int EntryWidth = $clog2(Depth);

  // RECORD KEPT IN THE MACRO, 125 OF 128 BITS
  typedef struct packed {
    logic [RingWidth-1:0] ring;
    logic [HpaWidth-1:4]  tx_slot;
    logic [HpaWidth-1:4]  rx_slot;
    logic [LenWidth-1:0]  length;
    logic [11:0]          src_offset;
    logic [11:0]          dst_offset;
    logic                 notify_tx;
    logic                 notify_rx;
  } record_t;

  localparam int RecordPad = 128 - $bits(record_t);

  function automatic logic [TagWidth-1:0] step_one(input logic [TagWidth-1:0] index);
    return (index == TagWidth'(Depth - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [TagWidth-1:0] step_two(input logic [TagWidth-1:0] index);
    return (index == TagWidth'(Depth - 2)) ? '0 : index + TagWidth'(2);
  endfunction

  // POINTERS AND COUNTS
  logic [TagWidth-1:0]   alloc_index;     // next entry to allocate
  logic [TagWidth-1:0]   fetch_index;     // next entry whose record is fetched
  logic [TagWidth-1:0]   head_index;      // next entry to dispatch
  logic [CountWidth-1:0] live_count;      // allocated, not yet dispatched
  logic [CountWidth-1:0] live_count_next;
  logic [CountWidth-1:0] unfetched_count; // allocated, record not yet fetched
  logic [CountWidth-1:0] unfetched_count_next;

  logic                  alloc_fire;
  logic                  alloc_lookup;
  record_t               alloc_record;
  logic                  dispatch_load;   // head moves into the dispatch register
  logic                  src_room_next;
  logic                  gnt_room_next;

  // ALLOCATION
  assign alloc_fire   = alloc_valid & alloc_ready;
  assign alloc_lookup = alloc_msg.status == StOk;

  assign alloc_record.ring       = alloc_msg.ring;
  assign alloc_record.tx_slot    = alloc_msg.tx_slot;
  assign alloc_record.rx_slot    = alloc_msg.rx_slot;
  assign alloc_record.length     = alloc_msg.length;
  assign alloc_record.src_offset = alloc_msg.src_ipa[11:0];
  assign alloc_record.dst_offset = alloc_msg.dst_offset;
  assign alloc_record.notify_tx  = alloc_msg.notify_tx;
  assign alloc_record.notify_rx  = alloc_msg.notify_rx;

  assign live_count_next = live_count + CountWidth'(alloc_fire) - CountWidth'(dispatch_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= '0;
      live_count  <= '0;
      alloc_ready <= 1'b0;
      full        <= 1'b0;
      alloc_count <= '0;
    end else begin
      if (alloc_fire) begin
        alloc_index <= step_one(alloc_index);
        alloc_count <= alloc_count + 1'b1;
      end
      live_count  <= live_count_next;
      alloc_ready <= (live_count_next < CountWidth'(Depth)) & src_room_next & gnt_room_next;
      full        <= live_count_next == CountWidth'(Depth);
    end
  end

  // LOOKUP REQUEST QUEUES
  xreq_t alloc_src_req;
  greq_t alloc_gnt_req;

  assign alloc_src_req.tag      = alloc_index;
  assign alloc_src_req.ipa_page = alloc_msg.src_ipa[IpaWidth-1:12];

  assign alloc_gnt_req.tag       = alloc_index;
  assign alloc_gnt_req.grant_ref = alloc_msg.grant_ref;
  assign alloc_gnt_req.domain    = alloc_msg.domain;
  assign alloc_gnt_req.offset    = alloc_msg.dst_offset;
  assign alloc_gnt_req.length    = alloc_msg.length;

  mre_rob_queue #(.Width($bits(xreq_t))) u_src_queue (
    .clk, .rst_n,
    .push_valid(alloc_fire & alloc_lookup), .push_data(alloc_src_req), .room_next(src_room_next),
    .out_valid(src_req_valid), .out_ready(src_req_ready), .out_data(src_req)
  );

  mre_rob_queue #(.Width($bits(greq_t))) u_gnt_queue (
    .clk, .rst_n,
    .push_valid(alloc_fire & alloc_lookup), .push_data(alloc_gnt_req), .room_next(gnt_room_next),
    .out_valid(gnt_req_valid), .out_ready(gnt_req_ready), .out_data(gnt_req)
  );

  // PER-ENTRY RESULTS
  // Validity follows from the pointers, so no entry keeps a valid bit.
  // An entry allocated with an error issues no lookup and is marked complete at once.
  // entry_status keeps the first error by priority: the allocation status, then the source result,
  // then the grant, then the dst result. A dst lookup exists only after a passed grant, so only a
  // source fault can outrank an error already kept; it overwrites it.
  logic [3:0]            entry_status [Depth];
  logic [HpaWidth-1:12]  src_page     [Depth];
  logic [HpaWidth-1:12]  dst_page     [Depth];
  logic [Depth-1:0]      src_done;
  logic [Depth-1:0]      grant_done;
  logic [Depth-1:0]      grant_pass;        // a dst result follows
  logic [Depth-1:0]      dst_done;
  logic [3:0]            src_status;
  logic [3:0]            dst_status;

  always_comb begin
    case (src_res.fault)
      XfOk:    src_status = StOk;
      XfRead:  src_status = StWalkRead;
      XfXlate: src_status = StSrcXlate;
      default: src_status = StSrcPerm;
    endcase
    case (dst_res.fault)
      XfOk:    dst_status = StOk;
      XfRead:  dst_status = StWalkRead;
      XfXlate: dst_status = StDstXlate;
      default: dst_status = StDstPerm;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < Depth; entry++) begin
      if (alloc_fire && alloc_index == TagWidth'(entry)) begin
        entry_status[entry] <= alloc_msg.status;
        src_done[entry]     <= !alloc_lookup;
        grant_done[entry]   <= !alloc_lookup;
        grant_pass[entry]   <= 1'b0;
        dst_done[entry]     <= 1'b0;
      end

      if (gnt_res_valid && gnt_res.tag == TagWidth'(entry)) begin
        grant_done[entry] <= 1'b1;
        grant_pass[entry] <= gnt_res.status == StOk;
        if (gnt_res.status != StOk && !(src_done[entry] && entry_status[entry] != StOk)) begin
          entry_status[entry] <= gnt_res.status;
        end
      end

      if (dst_res_valid && dst_res.tag == TagWidth'(entry)) begin
        dst_done[entry] <= 1'b1;
        dst_page[entry] <= dst_res.hpa_page;
        if (dst_status != StOk && !(src_done[entry] && entry_status[entry] != StOk)) begin
          entry_status[entry] <= dst_status;
        end
      end

      // Last, so that a source fault wins over a grant or dst error of the same cycle.
      if (src_res_valid && src_res.tag == TagWidth'(entry)) begin
        src_done[entry] <= 1'b1;
        src_page[entry] <= src_res.hpa_page;
        if (src_status != StOk) begin
          entry_status[entry] <= src_status;
        end
      end
    end
  end

  // HEAD STATUS
  logic [EntryWidth-1:0] head_entry;
  logic                  head_complete;
  logic [3:0]            head_status;

  assign head_tag      = head_index;
  assign head_entry    = head_index[EntryWidth-1:0];
  assign head_complete = src_done[head_entry] & grant_done[head_entry] & (dst_done[head_entry] | !grant_pass[head_entry]);
  assign head_status   = entry_status[head_entry];

  // RECORD MACRO
  // Each word is written once, when its odd entry is allocated, because the macro has no write mask.
  // The even half comes from even_record, which holds the last even entry allocated.
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;
  record_t      even_record;
  logic         pair_write;

  assign pair_write       = alloc_fire & alloc_index[0];
  assign macro_write_data = {RecordPad'(0), alloc_record, RecordPad'(0), even_record};

  always_ff @(posedge clk) begin
    if (alloc_fire && !alloc_index[0]) begin
      even_record <= alloc_record;
    end
  end

  mre_sram #(.Words(64), .Bits(256)) rob (
    .clk,
    .enable(macro_enable),
    .write(macro_write),
    .addr(macro_address),
    .wdata(macro_write_data),
    .rdata(macro_read_data)
  );

  // RECORD FETCH
  // Records enter a two-slot queue in entry order, ahead of dispatch.
  // A word read takes both records when the fetch index is even and its odd neighbour is allocated.
  // An even entry alone in its word is taken from even_record without a read.
  // Allocation writes win the port; they take at most every other cycle.
  record_t           record_slot [2];
  logic [1:0]        record_count;
  logic [1:0]        record_count_after_load;
  logic              read_pending;       // read data arrive this cycle
  logic              read_pending_both;  // take both halves, else the odd half only
  logic              fetch_read_both;
  logic              fetch_read_odd;
  logic              fetch_even_register;
  logic              fetch_idle;
  logic [1:0]        fetched_records;
  logic [1:0]        appended_records;
  record_t           append_first;
  record_t           read_even_record;
  record_t           read_odd_record;

  assign record_count_after_load = record_count - {1'b0, dispatch_load};
  assign fetch_idle              = !read_pending;

  assign fetch_read_both     = fetch_idle & !fetch_index[0] & (unfetched_count >= CountWidth'(2))
                             & (record_count_after_load == 2'd0) & !pair_write;
  assign fetch_read_odd      = fetch_idle & fetch_index[0] & (unfetched_count != '0)
                             & (record_count_after_load != 2'd2) & !pair_write;
  assign fetch_even_register = fetch_idle & !fetch_index[0] & (unfetched_count == CountWidth'(1))
                             & (record_count_after_load != 2'd2);

  assign macro_enable  = pair_write | fetch_read_both | fetch_read_odd;
  assign macro_write   = pair_write;
  assign macro_address = pair_write ? alloc_index[TagWidth-1:1] : fetch_index[TagWidth-1:1];

  assign fetched_records      = fetch_read_both ? 2'd2 : {1'b0, fetch_read_odd | fetch_even_register};
  assign unfetched_count_next = unfetched_count + CountWidth'(alloc_fire) - CountWidth'(fetched_records);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index     <= '0;
      unfetched_count <= '0;
      read_pending    <= 1'b0;
    end else begin
      if (fetch_read_both) begin
        fetch_index <= step_two(fetch_index);
      end else if (fetch_read_odd || fetch_even_register) begin
        fetch_index <= step_one(fetch_index);
      end
      unfetched_count <= unfetched_count_next;
      read_pending    <= fetch_read_both | fetch_read_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read_both || fetch_read_odd) begin
      read_pending_both <= fetch_read_both;
    end
  end

  // RECORD QUEUE
  // Read data and the even register never append in the same cycle, since no fetch starts while a read is pending.
  assign read_even_record = macro_read_data[127-RecordPad:0];
  assign read_odd_record  = macro_read_data[255-RecordPad:128];

  always_comb begin
    if (read_pending) begin
      append_first     = read_pending_both ? read_even_record : read_odd_record;
      appended_records = read_pending_both ? 2'd2 : 2'd1;
    end else begin
      append_first     = even_record;
      appended_records = {1'b0, fetch_even_register};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_count_after_load + appended_records;
    end
  end

  always_ff @(posedge clk) begin
    if (appended_records != 2'd0 && record_count_after_load == 2'd0) begin
      record_slot[0] <= append_first;
    end else if (dispatch_load) begin
      record_slot[0] <= record_slot[1];
    end

    if (appended_records == 2'd2) begin
      record_slot[1] <= read_odd_record;
    end else if (appended_records == 2'd1 && record_count_after_load == 2'd1) begin
      record_slot[1] <= append_first;
    end
  end

  // DISPATCH REGISTER
  // The entry retires when it moves into this register.
  // A message without error leaves only when the mover and the completion queue both take it in one cycle,
  // so each valid waits for the other side's ready; both readies come from registers.
  logic                 dispatch_valid;
  logic                 dispatch_ok;
  logic                 dispatch_fire;
  logic [3:0]           dispatch_status;
  record_t              dispatch_record;
  logic [HpaWidth-1:12] dispatch_src_page;
  logic [HpaWidth-1:12] dispatch_dst_page;

  assign dispatch_ok   = dispatch_status == StOk;
  assign dispatch_fire = dispatch_valid & cpl_ready & (move_ready | !dispatch_ok);
  assign dispatch_load = (record_count != 2'd0) & head_complete & (!dispatch_valid | dispatch_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index     <= '0;
      dispatch_valid <= 1'b0;
    end else begin
      if (dispatch_load) begin
        head_index <= step_one(head_index);
      end
      if (dispatch_load) begin
        dispatch_valid <= 1'b1;
      end else if (dispatch_fire) begin
        dispatch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_load) begin
      dispatch_status   <= head_status;
      dispatch_record   <= record_slot[0];
      dispatch_src_page <= src_page[head_entry];
      dispatch_dst_page <= dst_page[head_entry];
    end
  end

  // DISPATCH OUTPUTS
  assign move_valid = dispatch_valid & dispatch_ok & cpl_ready;
  assign cpl_valid  = dispatch_valid & (move_ready | !dispatch_ok);

  assign move.src_addr = {dispatch_src_page, dispatch_record.src_offset};
  assign move.dst_addr = {dispatch_dst_page, dispatch_record.dst_offset};
  assign move.length   = dispatch_record.length;

  assign cpl.ring      = dispatch_record.ring;
  assign cpl.tx_slot   = dispatch_record.tx_slot;
  assign cpl.rx_slot   = dispatch_record.rx_slot;
  assign cpl.length    = dispatch_record.length;
  assign cpl.status    = dispatch_status;
  assign cpl.notify_tx = dispatch_record.notify_tx;
  assign cpl.notify_rx = dispatch_record.notify_rx;

endmodule
