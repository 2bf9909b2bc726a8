// AXI4 read slave of the testbench: host memory reads with per-class latency, order and injected responses.
module mre_tb_read_slave
  import mre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic [5:0]   axr_arid,
  input  logic [43:0]  axr_araddr,
  input  logic [7:0]   axr_arlen,
  input  logic [2:0]   axr_arsize,
  input  logic [1:0]   axr_arburst,
  input  logic         axr_arvalid,
  output logic         axr_arready,
  output logic [5:0]   axr_rid,
  output logic [511:0] axr_rdata,
  output logic [1:0]   axr_rresp,
  output logic         axr_rlast,
  output logic         axr_rvalid,
  input  logic         axr_rready
);

  typedef struct {
    logic [5:0]  id;
    logic [43:0] address;
    int          beats;
    int          sent;
    int unsigned ready_cycle;     // first edge at which its first beat may be handshaken
  } read_burst_t;

  // SETTINGS FROM THE SCRIPT
  int unsigned payload_latency = 20;
  int unsigned payload_spacing = 1;   // cycles from one payload beat handshake to the next, at least
  int unsigned other_latency_min = 20;
  int unsigned other_latency_max = 20;
  bit          latency_by_class = 0;  // SET_CLASS_LATENCY, until the next SET_LATENCY
  int unsigned table_latency = 20;
  int unsigned descriptor_latency = 20;
  int unsigned grant_latency = 20;
  bit          out_of_order = 0;
  int unsigned ar_ready_percent = 100;

  // OUTSTANDING READS
  read_burst_t payload_reads [$];   // ID 0, returned in order
  read_burst_t other_reads [$];     // descriptor, walk and grant reads, in issue order
  bit          presenting = 0;      // a beat is on the R pins
  bit          presenting_payload = 0;
  int          presenting_index = 0;
  bit          payload_turn = 0;    // round robin when both classes have a beat ready
  bit          lookup_first = 0;    // table, descriptor and grant beats go ahead of payload beats
  int unsigned payload_next_cycle = 0;  // first edge that may take the next payload beat

  logic        rvalid_q = 0;
  logic        arready_q = 1;

  // TRAFFIC SINCE THE START, FOR THE SUMMARY
  int unsigned payload_bursts = 0;
  int unsigned other_bursts = 0;
  int unsigned beats_returned = 0;
  int unsigned ar_low_cycles = 0;     // axr_arready 0 out of reset
  int unsigned ar_stall_cycles = 0;   // of those, with axr_arvalid 1

  // The fabric is reset with the engine, so nothing is offered while rst_n is low.
  assign axr_arready = arready_q & rst_n;
  assign axr_rvalid = rvalid_q & rst_n;

  function automatic void set_latency(input int unsigned payload, input int unsigned low, input int unsigned high);
    if (payload != 0) begin
      payload_latency = payload;
    end
    other_latency_min = low;
    other_latency_max = (high < low) ? low : high;
    latency_by_class = 0;
  endfunction

  function automatic void set_class_latency(input int unsigned table_cycles, input int unsigned descriptor_cycles,
                                            input int unsigned grant_cycles);
    latency_by_class = 1;
    table_latency = table_cycles;
    descriptor_latency = descriptor_cycles;
    grant_latency = grant_cycles;
  endfunction

  // The class of a non-payload read is in its ID ('Read IDs' in the interface specification).
  function automatic int unsigned class_latency(input logic [5:0] id);
    if (id[5:4] != 2'b11) begin
      return table_latency;
    end
    return id[3] ? grant_latency : descriptor_latency;
  endfunction

  function automatic void set_payload_spacing(input int unsigned cycles);
    if (cycles != 0) begin
      payload_spacing = cycles;
    end
  endfunction

  function automatic void set_out_of_order(input bit enable);
    out_of_order = enable;
  endfunction

  // With latencies by class and in order, a lookup read then returns its beat at exactly its latency.
  function automatic void set_lookup_first(input bit enable);
    lookup_first = enable;
  endfunction

  function automatic void set_ar_ready_percent(input int unsigned percent);
    ar_ready_percent = percent;
  endfunction

  function automatic bit idle();
    return payload_reads.size() == 0 && other_reads.size() == 0 && !presenting;
  endfunction

  // ADDRESS RULES OF A NEW READ
  function automatic void check_request();
    if (axr_arsize != 3'd6) begin
      fail(cycle, $sformatf("AR arsize %0d, not 6", axr_arsize));
    end
    if (axr_arburst != 2'd1) begin
      fail(cycle, $sformatf("AR arburst %0d, not INCR", axr_arburst));
    end
    if (axr_araddr[5:0] != 0) begin
      fail(cycle, $sformatf("AR address 0x%h not 64-byte aligned", axr_araddr));
    end
    if (int'(axr_araddr[11:6]) + int'(axr_arlen) > 63) begin
      fail(cycle, $sformatf("AR burst at 0x%h of %0d beats crosses 4 KB", axr_araddr, axr_arlen + 1));
    end
    if (axr_arid[5:4] == 2'b00 && axr_arid != 0) begin
      fail(cycle, $sformatf("AR ID 0x%h is not in the read ID table", axr_arid));
    end
    if (axr_arid != 0 && axr_arlen != 0) begin
      fail(cycle, $sformatf("AR ID 0x%h: table, descriptor and grant reads are single beats", axr_arid));
    end
  endfunction

  function automatic void accept_request();
    read_burst_t burst;
    burst.id = axr_arid;
    burst.address = {axr_araddr[43:6], 6'd0};
    burst.beats = int'(axr_arlen) + 1;
    burst.sent = 0;
    if (axr_arid == 0) begin
      payload_bursts++;
      burst.ready_cycle = cycle + payload_latency;
      payload_reads.push_back(burst);
      retired.access(1, burst.address, cycle);
      latency.read_burst(burst.beats);
    end else begin
      other_bursts++;
      if (latency_by_class) begin
        burst.ready_cycle = cycle + class_latency(axr_arid);
      end else begin
        burst.ready_cycle = cycle + other_latency_min + random_below(other_latency_max - other_latency_min + 1);
      end
      other_reads.push_back(burst);
    end
  endfunction

  // CHOICE OF THE NEXT BEAT
  // A beat driven after edge e is handshaken at e + 1 at the earliest.
  // With one latency for all, reads return in issue order. With latencies by class a short
  // read must pass a long one, so the oldest ready read goes first and only an older read of
  // the same ID holds it back (AXI4 order within an ID).
  function automatic int ready_other_read();
    int candidates [$];
    if (!out_of_order && !latency_by_class) begin
      return (other_reads.size() != 0 && other_reads[0].ready_cycle <= cycle + 1) ? 0 : -1;
    end
    foreach (other_reads[i]) begin
      bit older_same_id = 0;
      for (int k = 0; k < i; k++) begin
        if (other_reads[k].id == other_reads[i].id) begin
          older_same_id = 1;
        end
      end
      if (!older_same_id && other_reads[i].ready_cycle <= cycle + 1) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return out_of_order ? candidates[random_below(candidates.size())] : candidates[0];
  endfunction

  function automatic void present(input read_burst_t burst);
    logic [43:0] address = burst.address + 44'(64 * burst.sent);
    axr_rid <= burst.id;
    axr_rlast <= burst.sent == burst.beats - 1;
    if (in_window(address)) begin
      axr_rdata <= memory[address[20:6]];
      axr_rresp <= line_response[address[20:6]][1:0];
    end else begin
      axr_rdata <= '0;
      axr_rresp <= 2'd3;
    end
  endfunction

  // R BEAT DONE
  function automatic void retire_beat();
    beats_returned++;
    if (presenting_payload) begin
      if (axr_rid == 0) begin
        latency.read_beat(cycle, axr_rdata, axr_rresp);
      end
      payload_next_cycle = cycle + payload_spacing;
      payload_reads[0].sent++;
      if (payload_reads[0].sent == payload_reads[0].beats) begin
        void'(payload_reads.pop_front());
      end
    end else begin
      other_reads.delete(presenting_index);
    end
    presenting = 0;
  endfunction

  bit payload_ready;
  int other_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      payload_reads.delete();
      other_reads.delete();
      presenting = 0;
      payload_next_cycle = 0;
      rvalid_q <= 0;
    end else begin
      if (presenting && axr_rvalid && axr_rready) begin
        retire_beat();
      end

      if (axr_arvalid && axr_arready) begin
        check_request();
        accept_request();
      end

      if (!presenting) begin
        payload_ready = payload_reads.size() != 0 && payload_reads[0].ready_cycle <= cycle + 1
                     && payload_next_cycle <= cycle + 1;
        other_index = ready_other_read();
        if (payload_ready && (other_index < 0 || (payload_turn && !lookup_first))) begin
          presenting = 1;
          presenting_payload = 1;
          present(payload_reads[0]);
          payload_turn = 0;
        end else if (other_index >= 0) begin
          presenting = 1;
          presenting_payload = 0;
          presenting_index = other_index;
          present(other_reads[other_index]);
          payload_turn = 1;
        end
      end
      rvalid_q <= presenting;
    end
  end

  // AR BACK-PRESSURE
  // No number is drawn at 100%, so runs without AR back-pressure keep their random sequence.
  always @(posedge clk) begin
    if (rst_n && !axr_arready) begin
      ar_low_cycles++;
      if (axr_arvalid) begin
        ar_stall_cycles++;
      end
    end
    if (ar_ready_percent >= 100) begin
      arready_q <= 1;
    end else begin
      arready_q <= random_percent(ar_ready_percent);
    end
  end

endmodule
