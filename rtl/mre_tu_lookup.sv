// TLB lookup pipeline: request queue, two-way tag and data macros, hit compare, fills and LRU bits.
module mre_tu_lookup
  import mre_pkg::*;
#(
  parameter int                ParkDepth = 32,
  parameter int                ParkCountWidth = $clog2(ParkDepth + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // REQUESTS AND RESULTS
  input  logic                 req_valid,
  output logic                 req_ready,
  input  xreq_t                req,
  output logic                 res_valid,
  output xres_t                res,

  // CREDITS FROM THE WALKER
  input  logic [4:0]           free_slots,
  input  logic [ParkCountWidth-1:0] free_park,

  // MISSES TO THE WALKER
  output logic                 miss_valid,
  output logic [TagWidth-1:0]  miss_tag,
  output logic [IpaWidth-1:12] miss_page,

  // WALK RESULTS FROM THE WALKER
  input  logic                 deliver_start,     // claims the result register in the next cycle
  input  logic [TagWidth-1:0]  deliver_tag,       // valid in the cycle after deliver_start
  input  logic [HpaWidth-1:12] deliver_hpa,
  input  logic [1:0]           deliver_fault,

  // TLB FILLS FROM THE WALKER
  input  logic                 fill_valid,
  input  logic [IpaWidth-1:12] fill_page,
  input  logic                 fill_permission,
  input  logic [HpaWidth-1:12] fill_hpa,
  output logic                 fill_take,

  // SWEEP
  input  logic                 accept_enable,     // 0 until the reset sweep ends
  input  logic                 sweep_active,
  input  logic [7:0]           sweep_index
);

  // The epoch becomes a register with the first late change.
  localparam logic [3:0] CurrentEpoch = 4'd0;

  // REQUEST QUEUE
  xreq_t       queue_entry [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  xreq_t       queue_head;
  logic        accept;
  logic        issue_lookup;

  assign accept = req_valid & req_ready;
  assign queue_head = queue_entry[queue_read_pointer];
  assign queue_count_next = queue_count + 2'(accept) - 2'(issue_lookup);

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_entry[queue_write_pointer] <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (accept) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (issue_lookup) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
      queue_count <= queue_count_next;
    end
  end

  // REQUEST CREDIT
  // Every lookup between the queue and the miss register may still miss, so each one
  // holds a free walk slot and a free park entry. A miss then never waits.
  logic [3:0]  lookups_pending;
  logic        stage_r_lookup;
  logic [ParkCountWidth-1:0] credit_needed;

  assign credit_needed = ParkCountWidth'(lookups_pending) + ParkCountWidth'(accept) + ParkCountWidth'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_pending <= 4'd0;
      req_ready <= 1'b0;
    end else begin
      lookups_pending <= lookups_pending + 4'(accept) - 4'(stage_r_lookup);
      req_ready <= accept_enable
                 & (queue_count_next != 2'd2)
                 & (credit_needed <= ParkCountWidth'(free_slots))
                 & (credit_needed <= free_park);
    end
  end

  // PARK ASSERTION
  // The lookups in flight, the parked ones and a request that waits belong to distinct ROB entries,
  // so a park of ROB_DEPTH entries never holds a request back.
  assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && !accept) || credit_needed <= free_park);

  // MISS STAGE REGISTERS
  logic                 stage_r_hit;
  logic                 stage_r_way;
  logic [TagWidth-1:0]  stage_r_tag;
  logic [IpaWidth-1:12] stage_r_page;

  // ISSUE
  // Sweep writes come first, then fills; a walk result takes the result cycle from a lookup.
  logic        fill_way;
  logic        fill_after_hit;
  logic [7:0]  macro_index;
  logic [33:0] fill_tag_word;
  logic [255:0] replace_way;   // LRU bit per set: the way that the next fill replaces

  assign fill_take = fill_valid & ~sweep_active;
  assign issue_lookup = (queue_count != 2'd0) & ~sweep_active & ~fill_valid & ~deliver_start;
  // A hit in the miss stage has not yet written its LRU bit, so a fill to its set takes the other way.
  assign fill_after_hit = stage_r_lookup & stage_r_hit & (stage_r_page[19:12] == fill_page[19:12]);
  assign fill_way = fill_after_hit ? ~stage_r_way : replace_way[fill_page[19:12]];
  assign fill_tag_word = {CurrentEpoch, fill_page[47:20], fill_permission, 1'b1};

  always_comb begin
    if (sweep_active) begin
      macro_index = sweep_index;
    end else if (fill_valid) begin
      macro_index = fill_page[19:12];
    end else begin
      macro_index = queue_head.ipa_page[19:12];
    end
  end

  // TAG AND DATA MACROS
  logic        tag0_enable, tag1_enable, data0_enable, data1_enable;
  logic        tag0_write, tag1_write, data0_write, data1_write;
  logic [33:0] tag_wdata;
  logic [33:0] tag0_rdata, tag1_rdata;
  logic [31:0] data0_rdata, data1_rdata;

  assign tag0_write = sweep_active | (fill_take & ~fill_way);
  assign tag1_write = sweep_active | (fill_take & fill_way);
  assign data0_write = fill_take & ~fill_way;
  assign data1_write = fill_take & fill_way;
  assign tag0_enable = tag0_write | issue_lookup;
  assign tag1_enable = tag1_write | issue_lookup;
  assign data0_enable = data0_write | issue_lookup;
  assign data1_enable = data1_write | issue_lookup;
  assign tag_wdata = sweep_active ? 34'd0 : fill_tag_word;

  mre_sram #(.Words(256), .Bits(34)) tag0 (
    .clk, .enable(tag0_enable), .write(tag0_write), .addr(macro_index), .wdata(tag_wdata), .rdata(tag0_rdata)
  );

  mre_sram #(.Words(256), .Bits(34)) tag1 (
    .clk, .enable(tag1_enable), .write(tag1_write), .addr(macro_index), .wdata(tag_wdata), .rdata(tag1_rdata)
  );

  mre_sram #(.Words(256), .Bits(32)) dat0 (
    .clk, .enable(data0_enable), .write(data0_write), .addr(macro_index), .wdata(fill_hpa), .rdata(data0_rdata)
  );

  mre_sram #(.Words(256), .Bits(32)) dat1 (
    .clk, .enable(data1_enable), .write(data1_write), .addr(macro_index), .wdata(fill_hpa), .rdata(data1_rdata)
  );

  // COMPARE STAGE
  logic                 stage_c_lookup;
  logic                 stage_c_deliver;
  logic [TagWidth-1:0]  stage_c_tag;
  logic [IpaWidth-1:12] stage_c_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_c_lookup <= 1'b0;
      stage_c_deliver <= 1'b0;
    end else begin
      stage_c_lookup <= issue_lookup;
      stage_c_deliver <= deliver_start;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_lookup) begin
      stage_c_tag <= queue_head.tag;
      stage_c_page <= queue_head.ipa_page;
    end
  end

  // This cycle starts with the macro read, so the compare, the permission and the way
  // select end in a register here and nothing else is added to the path.
  logic        way0_hit, way1_hit, hit;
  logic        hit_permission;
  logic [31:0] hit_hpa;

  assign way0_hit = tag0_rdata[0] & (tag0_rdata[29:2] == stage_c_page[47:20]) & (tag0_rdata[33:30] == CurrentEpoch);
  assign way1_hit = tag1_rdata[0] & (tag1_rdata[29:2] == stage_c_page[47:20]) & (tag1_rdata[33:30] == CurrentEpoch);
  assign hit = way0_hit | way1_hit;
  assign hit_permission = way0_hit ? tag0_rdata[1] : tag1_rdata[1];
  assign hit_hpa = way0_hit ? data0_rdata : data1_rdata;

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (stage_c_lookup & hit) | stage_c_deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_c_deliver) begin
      res.tag <= deliver_tag;
      res.hpa_page <= deliver_hpa;
      res.fault <= deliver_fault;
    end else if (stage_c_lookup) begin
      res.tag <= stage_c_tag;
      res.hpa_page <= hit_hpa;
      res.fault <= hit_permission ? XfOk : XfPerm;
    end
  end

  // MISS STAGE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_r_lookup <= 1'b0;
    end else begin
      stage_r_lookup <= stage_c_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_c_lookup) begin
      stage_r_hit <= hit;
      stage_r_way <= ~way0_hit;
      stage_r_tag <= stage_c_tag;
      stage_r_page <= stage_c_page;
    end
  end

  assign miss_valid = stage_r_lookup & ~stage_r_hit;
  assign miss_tag = stage_r_tag;
  assign miss_page = stage_r_page;

  // LRU BITS
  // Sweeps and fills write the set on the macro address; a hit writes its set from the
  // miss stage, a cycle after the compare, to keep the 256-way fanout off the macro read path.
  logic         replace_write;
  logic         replace_value;
  logic [255:0] replace_write_set;
  logic [255:0] replace_hit_set;

  assign replace_write = sweep_active | fill_take;
  assign replace_value = ~sweep_active & ~fill_way;
  assign replace_write_set = 256'(replace_write) << macro_index;
  assign replace_hit_set = 256'(stage_r_lookup & stage_r_hit) << stage_r_page[19:12];

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (replace_write_set[set]) begin
        replace_way[set] <= replace_value;
      end else if (replace_hit_set[set]) begin
        replace_way[set] <= ~stage_r_way;
      end
    end
  end

endmodule
