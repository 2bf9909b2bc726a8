// AXI4 write slave of the testbench: host memory writes, random ready, injected B responses and completion logging.
module mre_tb_write_slave
  import mre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic [3:0]   axw_awid,
  input  logic [43:0]  axw_awaddr,
  input  logic [7:0]   axw_awlen,
  input  logic [2:0]   axw_awsize,
  input  logic [1:0]   axw_awburst,
  input  logic         axw_awvalid,
  output logic         axw_awready,
  input  logic [511:0] axw_wdata,
  input  logic [63:0]  axw_wstrb,
  input  logic         axw_wlast,
  input  logic         axw_wvalid,
  output logic         axw_wready,
  output logic [3:0]   axw_bid,
  output logic [1:0]   axw_bresp,
  output logic         axw_bvalid,
  input  logic         axw_bready
);

  typedef struct {
    logic [3:0]  id;
    logic [43:0] address;
    int          beats;
    int          matched;
    logic [1:0]  response;
    int          completed_slot [4];   // ring slot of each descriptor whose done bit this write-back sets
  } write_burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
    int unsigned  cycle;
  } write_beat_t;

  typedef struct {
    logic [3:0]  id;
    logic [1:0]  response;
    int unsigned ready_cycle;
    int          completed_slot [4];
  } write_response_t;

  // SETTINGS FROM THE SCRIPT
  int unsigned ready_percent = 100;
  // The B response returns after the payload read latency, so one setting paces both round trips.
  int unsigned response_latency = 20;

  // OUTSTANDING WRITES
  write_burst_t    bursts [$];      // accepted AW, in order, until their last W beat
  write_beat_t     beats [$];       // accepted W beats whose AW is not accepted yet
  write_response_t responses [$];
  bit              presenting = 0;

  // TRAFFIC SINCE THE START, FOR THE SUMMARY
  int unsigned payload_bursts = 0;
  int unsigned write_backs = 0;
  int unsigned beats_written = 0;
  int unsigned responses_returned = 0;

  logic awready_q = 0;
  logic wready_q = 0;
  logic bvalid_q = 0;

  // The fabric is reset with the engine, so nothing is offered while rst_n is low.
  assign axw_awready = awready_q & rst_n;
  assign axw_wready = wready_q & rst_n;
  assign axw_bvalid = bvalid_q & rst_n;

  function automatic void set_ready_percent(input int unsigned percent);
    ready_percent = percent;
  endfunction

  function automatic void set_response_latency(input int unsigned cycles);
    if (cycles != 0) begin
      response_latency = cycles;
    end
  endfunction

  function automatic bit idle();
    return bursts.size() == 0 && beats.size() == 0 && responses.size() == 0 && !presenting;
  endfunction

  function automatic int unmatched_beats();
    return beats.size();
  endfunction

  // AW
  function automatic void accept_request();
    write_burst_t burst;
    if (axw_awsize != 3'd6) begin
      fail(cycle, $sformatf("AW awsize %0d, not 6", axw_awsize));
    end
    if (axw_awburst != 2'd1) begin
      fail(cycle, $sformatf("AW awburst %0d, not INCR", axw_awburst));
    end
    if (axw_awaddr[5:0] != 0) begin
      fail(cycle, $sformatf("AW address 0x%h not 64-byte aligned", axw_awaddr));
    end
    if (int'(axw_awaddr[11:6]) + int'(axw_awlen) > 63) begin
      fail(cycle, $sformatf("AW burst at 0x%h of %0d beats crosses 4 KB", axw_awaddr, axw_awlen + 1));
    end
    if (axw_awid > 1) begin
      fail(cycle, $sformatf("AW ID %0d: only 0 (payload) and 1 (write-back) exist", axw_awid));
    end
    if (axw_awid == 1 && axw_awlen != 0) begin
      fail(cycle, $sformatf("AW write-back at 0x%h of %0d beats: a write-back covers one line", axw_awaddr, axw_awlen + 1));
    end
    burst.id = axw_awid;
    burst.address = {axw_awaddr[43:6], 6'd0};
    burst.beats = int'(axw_awlen) + 1;
    burst.matched = 0;
    burst.response = in_window(burst.address) ? line_response[burst.address[20:6]][3:2] : 2'd3;
    burst.completed_slot = '{-1, -1, -1, -1};
    bursts.push_back(burst);
    if (axw_awid == 0) begin
      payload_bursts++;
      latency.write_burst(burst.beats);
    end else begin
      write_backs++;
    end
  endfunction

  // W
  // The engine presents AW no later than the first W beat of its burst, so a W beat
  // handshaken before its AW is accepted must find that AW on the pins.
  function automatic void accept_beat();
    write_beat_t beat;
    if (bursts.size() == 0 && !axw_awvalid) begin
      fail(cycle, "W beat handshaken with no AW accepted or presented for it");
    end
    beat.data = axw_wdata;
    beat.strobe = axw_wstrb;
    beat.last = axw_wlast;
    beat.cycle = cycle;
    beats.push_back(beat);
    beats_written++;
  endfunction

  // Writes a W beat into host memory. A burst with an error response writes nothing.
  function automatic void apply_beat(inout write_burst_t burst, input write_beat_t beat);
    logic [43:0] address = burst.address + 44'(64 * burst.matched);
    bit last_expected = burst.matched == burst.beats - 1;
    if (beat.last != last_expected) begin
      fail(beat.cycle, $sformatf("W beat %0d of the burst at 0x%h has wlast %0d, burst of %0d beats",
                                 burst.matched, burst.address, beat.last, burst.beats));
    end
    if (burst.response == 0 && in_window(address)) begin
      logic [511:0] mask = strobe_bits(beat.strobe);
      memory[address[20:6]] = (memory[address[20:6]] & ~mask) | (beat.data & mask);
    end
    if (burst.id == 1 && burst.matched == 0) begin
      for (int k = 0; k < 4; k++) begin
        if (beat.strobe[16 * k] && beat.data[128 * k]) begin
          burst.completed_slot[k] = ring_slot_of(address + 44'(16 * k));
        end
      end
    end
    if (burst.id == 0) begin
      latency.write_beat(beat.cycle, beat.data, beat.strobe);
      retired.access(0, address, beat.cycle);
    end
    meter.w_beat(beat.cycle, burst.id == 0, beat.strobe, last_expected);
    burst.matched++;
  endfunction

  function automatic void match_beats();
    while (bursts.size() != 0 && beats.size() != 0) begin
      write_burst_t burst;
      burst = bursts[0];
      apply_beat(burst, beats.pop_front());
      bursts[0] = burst;
      if (burst.matched == burst.beats) begin
        write_response_t response;
        void'(bursts.pop_front());
        response.id = burst.id;
        response.response = burst.response;
        response.ready_cycle = cycle + response_latency;
        response.completed_slot = burst.completed_slot;
        responses.push_back(response);
      end
    end
  endfunction

  // B
  function automatic void retire_response();
    write_response_t response = responses.pop_front();
    responses_returned++;
    if (response.id == 1 && response.response == 0) begin
      for (int k = 0; k < 4; k++) begin
        if (response.completed_slot[k] >= 0) begin
          completion_log.push_back('{cycle: cycle, slot: response.completed_slot[k]});
        end
      end
    end
    presenting = 0;
  endfunction

  always @(posedge clk) begin
    latency.wready_sample(axw_wready);
    if (!rst_n) begin
      bursts.delete();
      beats.delete();
      responses.delete();
      presenting = 0;
      bvalid_q <= 0;
    end else begin
      if (presenting && axw_bvalid && axw_bready) begin
        retire_response();
      end
      if (axw_awvalid && axw_awready) begin
        accept_request();
      end
      if (axw_wvalid && axw_wready) begin
        accept_beat();
      end
      match_beats();

      if (!presenting && responses.size() != 0 && responses[0].ready_cycle <= cycle + 1) begin
        presenting = 1;
        axw_bid <= responses[0].id;
        axw_bresp <= responses[0].response;
      end
      bvalid_q <= presenting;
    end
    awready_q <= random_percent(ready_percent);
    wready_q <= random_percent(ready_percent);
  end

endmodule
