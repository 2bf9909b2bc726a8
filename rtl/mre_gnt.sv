// Grant checker: two-way grant cache, grant check and miss fetch.
module mre_gnt
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  grant_base,      // grant table, HPA[43:12]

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

  // GRANT ENTRY
  // The cached entry keeps the memory layout and puts the reference tag into reserved bits 10:3.
  typedef struct packed {
    logic [35:0]          frame;       // consumer IPA[47:12]
    logic [DomainWidth-1:0] domain;
    logic                 reserved;
    logic [7:0]           ref_tag;     // reference bits 15:8, cache only
    logic                 write;
    logic                 read;
    logic                 valid;
  } grant_entry_t;

  // Only one fetch is in flight, so it always uses fetch slot 0.
  localparam logic [2:0] FetchSlot = 3'd0;

  typedef enum logic [2:0] {
    StateSweep,
    StateIdle,
    StateLookup,
    StateFetchAddress,
    StateFetchData,
    StateCheck
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         req_fire;
  greq_t        current;               // request in process
  logic         current_in_frame;      // offset + length within 4096 bytes
  logic [7:0]   current_set;

  logic [13:0]  req_end;               // offset + length

  assign req_fire    = req_valid & req_ready;
  assign req_end     = {2'b00, req.offset} + {1'b0, req.length};
  assign current_set = current.grant_ref[7:0];

  // RESULT REGISTER
  // A passed grant leaves with its dst request, so the result waits for dst_req_ready.
  logic         out_valid;
  logic         out_pass;
  logic [TagWidth-1:0] out_tag;
  logic [3:0]   out_status;
  logic [35:0]  out_frame;
  logic         out_fire;
  logic         out_free;
  logic         out_load;
  logic         load_pass;
  logic [3:0]   load_status;
  logic [35:0]  load_frame;

  assign out_fire = out_valid & (!out_pass | dst_req_ready);
  assign out_free = !out_valid | out_fire;

  assign res_valid        = out_valid & (!out_pass | dst_req_ready);
  assign res.tag          = out_tag;
  assign res.status       = out_status;
  assign dst_req_valid    = out_valid & out_pass;
  assign dst_req.tag      = out_tag;
  assign dst_req.ipa_page = out_frame;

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

  // REPLACEMENT: WAY TO FILL NEXT, PER SET
  logic [255:0] lru_way;

  // SWEEP AND INVALIDATE CONTROL
  logic         sweep_all;
  logic [7:0]   sweep_index;
  logic         sweep_done;
  logic         inv_pending;
  logic         inv_all_held;
  logic [15:0]  inv_ref_held;
  logic         inv_accept;

  assign sweep_done = !sweep_all | (sweep_index == 8'hff);
  assign inv_accept = inv_start & !inv_busy;

  // LOOKUP
  // A hit that finds the result register busy reads the set again, since read data last one cycle.
  logic         way0_hit;
  logic         way1_hit;
  logic         lookup_hit;
  grant_entry_t hit_entry;
  logic         lookup_retry;

  assign way0_hit     = way0_entry.valid & (way0_entry.ref_tag == current.grant_ref[15:8]);
  assign way1_hit     = way1_entry.valid & (way1_entry.ref_tag == current.grant_ref[15:8]);
  assign lookup_hit   = way0_hit | way1_hit;
  assign hit_entry    = way0_hit ? way0_entry : way1_entry;
  assign lookup_retry = (state == StateLookup) & out_valid & !out_fire;

  // MISS FETCH
  logic [43:0]  fetch_address;
  grant_entry_t fetched_entry;
  logic         fetch_error;
  logic         fetch_data_valid;
  grant_entry_t fill_entry;
  logic         fill_way;
  logic         fill_write;

  assign fetch_address    = {grant_base, 12'h000} + {25'd0, current.grant_ref, 3'b000};
  assign fetch_data_valid = (state == StateFetchData) & r_valid & (r_id == {ArClassOther, 1'b1, FetchSlot});
  assign ar_valid         = state == StateFetchAddress;
  assign ar_slot          = FetchSlot;

  assign fill_entry.frame    = fetched_entry.frame;
  assign fill_entry.domain   = fetched_entry.domain;
  assign fill_entry.reserved = 1'b0;
  assign fill_entry.ref_tag  = current.grant_ref[15:8];
  assign fill_entry.write    = fetched_entry.write;
  assign fill_entry.read     = fetched_entry.read;
  assign fill_entry.valid    = 1'b1;

  assign fill_way   = lru_way[current_set];
  assign fill_write = (state == StateCheck) & out_free & !fetch_error & fetched_entry.valid;

  // MACRO PORT
  always_comb begin
    way0_enable       = 1'b0;
    way1_enable       = 1'b0;
    way0_write        = 1'b0;
    way1_write        = 1'b0;
    cache_address     = current_set;
    cache_write_entry = fill_entry;
    case (state)
      StateSweep: begin
        way0_enable       = 1'b1;
        way1_enable       = 1'b1;
        way0_write        = 1'b1;
        way1_write        = 1'b1;
        cache_address     = sweep_index;
        cache_write_entry = '0;
      end
      StateIdle: begin
        way0_enable   = req_fire;
        way1_enable   = req_fire;
        cache_address = req.grant_ref[7:0];
      end
      StateLookup: begin
        way0_enable = lookup_retry;
        way1_enable = lookup_retry;
      end
      StateCheck: begin
        way0_enable = fill_write & !fill_way;
        way1_enable = fill_write & fill_way;
        way0_write  = fill_write & !fill_way;
        way1_write  = fill_write & fill_way;
      end
      default: ;
    endcase
  end

  // RESULT OF A HIT OR A FETCH
  always_comb begin
    out_load    = 1'b0;
    load_pass   = 1'b0;
    load_status = StGrant;
    load_frame  = hit_entry.frame;
    if (state == StateLookup) begin
      out_load  = lookup_hit & out_free;
      load_pass = hit_entry.write & (hit_entry.domain == current.domain) & current_in_frame;
    end else if (state == StateCheck) begin
      out_load   = out_free;
      load_frame = fetched_entry.frame;
      if (fetch_error) begin
        load_status = StGrantRead;
      end else begin
        load_pass = fetched_entry.valid & fetched_entry.write & (fetched_entry.domain == current.domain) & current_in_frame;
      end
    end
    if (load_pass) begin
      load_status = StOk;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      StateSweep: begin
        if (sweep_done) state_next = StateIdle;
      end
      StateIdle: begin
        if (inv_pending) state_next = StateSweep;
        else if (req_fire) state_next = StateLookup;
      end
      StateLookup: begin
        if (!lookup_hit) state_next = StateFetchAddress;
        else if (out_free) state_next = StateIdle;
      end
      StateFetchAddress: begin
        if (ar_ready) state_next = StateFetchData;
      end
      StateFetchData: begin
        if (fetch_data_valid) state_next = StateCheck;
      end
      StateCheck: begin
        if (out_free) state_next = StateIdle;
      end
      default: state_next = StateIdle;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= StateSweep;
      req_ready <= 1'b0;
    end else begin
      state     <= state_next;
      req_ready <= (state_next == StateIdle) & !(inv_pending | inv_accept);
    end
  end

  // SWEEPS
  // After reset the whole cache is cleared before the first request.
  // An invalidate waits in the idle state, so a fetch in flight fills before the sweep clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_all    <= 1'b1;
      sweep_index  <= '0;
      init_busy    <= 1'b1;
      inv_busy     <= 1'b0;
      inv_pending  <= 1'b0;
    end else begin
      if (inv_accept) begin
        inv_busy     <= 1'b1;
        inv_pending  <= 1'b1;
      end

      if (state == StateIdle && inv_pending) begin
        inv_pending <= 1'b0;
        sweep_all   <= inv_all_held;
        sweep_index <= inv_all_held ? 8'h00 : inv_ref_held[7:0];
      end

      if (state == StateSweep) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_done) begin
          init_busy <= 1'b0;
          if (!init_busy) begin
            inv_busy <= 1'b0;
          end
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

  // REPLACEMENT UPDATE
  // A hit in way 0 makes way 1 the next to fill, and the reverse; a fill points at the other way.
  always_ff @(posedge clk) begin
    if (state == StateSweep) begin
      lru_way[sweep_index] <= 1'b0;
    end else if (state == StateLookup && out_load) begin
      lru_way[current_set] <= way0_hit;
    end else if (fill_write) begin
      lru_way[current_set] <= !fill_way;
    end
  end

  // REQUEST AND FETCH REGISTERS
  always_ff @(posedge clk) begin
    if (req_fire) begin
      current          <= req;
      current_in_frame <= req_end <= 14'd4096;
    end

    if (state == StateLookup && !lookup_hit) begin
      ar_addr <= fetch_address[43:6];
    end

    if (fetch_data_valid) begin
      fetched_entry <= r_data[64 * current.grant_ref[2:0] +: 64];
      fetch_error   <= r_err;
    end
  end

  // RESULT REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (out_fire) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_pass   <= load_pass;
      out_tag    <= current.tag;
      out_status <= load_status;
      out_frame  <= load_frame;
    end
  end

endmodule
