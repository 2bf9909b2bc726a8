// Shared state of the top-level testbench: host memory, case files, failures and the payload trackers.
package mre_tb_pkg;

  // SIZES
  localparam int MemoryLines  = 32768;     // 2 MB host window of 64-byte lines
  localparam int DataLines    = 4096;
  localparam int ScriptOps    = 4096;
  localparam int RingSlots    = 128;       // index 2 * ring + direction
  localparam int LatencyBound = 9;         // cycles, 'Latency and throughput'
  localparam int RreadyLowBeats = 116;     // payload beats inside that allow axr_rready 0: 128 less the
                                           // 5 after the engine's decision and a few in W stages
  localparam int ClashReadyEdges = 9;      // axw_wready 1 this long clears every W stall inside
  localparam int ClashBeatsInside = 64;    // a full staging bank
  localparam int ReportLimit  = 20;        // mismatch lines printed at END
  localparam int ErrorPrintLimit = 50;

  // OPCODES OF THE SCRIPT
  localparam logic [7:0] OpEnd         = 8'h00;
  localparam logic [7:0] OpCsrWrite    = 8'h01;
  localparam logic [7:0] OpCsrExpect   = 8'h02;
  localparam logic [7:0] OpCsrPoll     = 8'h03;
  localparam logic [7:0] OpDoorbell    = 8'h04;
  localparam logic [7:0] OpWait        = 8'h05;
  localparam logic [7:0] OpWaitNotify  = 8'h06;
  localparam logic [7:0] OpReset       = 8'h07;
  localparam logic [7:0] OpMemWrite    = 8'h08;
  localparam logic [7:0] OpSetLatency  = 8'h09;
  localparam logic [7:0] OpSetReady    = 8'h0A;
  localparam logic [7:0] OpMeasureStart= 8'h0B;
  localparam logic [7:0] OpMeasureStop = 8'h0C;
  localparam logic [7:0] OpExpectIrq   = 8'h0D;
  localparam logic [7:0] OpSetROrder   = 8'h0E;
  localparam logic [7:0] OpCsrWriteStrobes = 8'h0F;
  localparam logic [7:0] OpExpectReads = 8'h10;
  localparam logic [7:0] OpRetireFrame = 8'h11;
  localparam logic [7:0] OpSetArReady  = 8'h12;
  localparam logic [7:0] OpRecordPayloadReads = 8'h13;
  localparam logic [7:0] OpExpectPayloadRead  = 8'h14;
  localparam logic [7:0] OpClashCountStart    = 8'h15;
  localparam logic [7:0] OpClashCountStop     = 8'h16;
  localparam logic [7:0] OpCsrNextWrite       = 8'h1A;
  localparam logic [7:0] OpSetClassLatency    = 8'h20;

  // HOST MEMORY AND CASE FILES
  logic [511:0] memory        [MemoryLines];
  logic [511:0] expect_data   [MemoryLines];
  logic [63:0]  expect_mask   [MemoryLines];
  logic [3:0]   line_response [MemoryLines];   // [1:0] R response, [3:2] B response
  logic [511:0] script_data   [DataLines];
  logic [31:0]  notify_expected [RingSlots];
  logic [63:0]  ring_layout   [RingSlots];
  logic [127:0] script        [ScriptOps];

  // FAILURES
  int unsigned error_count = 0;

  function automatic void fail(input int unsigned cycle, input string message);
    error_count++;
    if (error_count <= ErrorPrintLimit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == ErrorPrintLimit) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // RANDOM NUMBERS
  // An own xorshift generator keeps every run reproducible from +seed alone.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return (limit == 0) ? 0 : random_word() % limit;
  endfunction

  function automatic bit random_percent(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // HOST ADDRESSES
  function automatic bit in_window(input logic [43:0] address);
    return address < 44'h20_0000;
  endfunction

  function automatic logic [511:0] strobe_bits(input logic [63:0] strobe);
    logic [511:0] bits;
    for (int b = 0; b < 64; b++) begin
      bits[8*b +: 8] = {8{strobe[b]}};
    end
    return bits;
  endfunction

  // Ring slot (2 * ring + direction) whose descriptor ring holds this address, or -1.
  function automatic int ring_slot_of(input logic [43:0] address);
    for (int slot = 0; slot < RingSlots; slot++) begin
      logic [43:0] base;
      logic [43:0] bytes;
      if (ring_layout[slot][63]) begin
        base = ring_layout[slot][43:0];
        bytes = 44'd16 << ring_layout[slot][51:48];
        if (address >= base && address < base + bytes) begin
          return slot;
        end
      end
    end
    return -1;
  endfunction

  // COMPLETIONS VISIBLE TO SOFTWARE
  // One entry per descriptor whose done bit a write-back set, logged at that write-back's B.
  typedef struct {
    int unsigned cycle;
    int          slot;
  } completion_t;

  completion_t completion_log [$];

  // PAYLOAD BEAT PAIRING FOR THE LATENCY RULE
  //
  // Definitions, from what the ports show:
  // - Message k is the k-th payload read burst (ARID 0) and the k-th payload write burst
  //   (AWID 0) since reset. Each message has one burst on each side, in the same order.
  // - Its read burst has nr beats, its write burst nw beats. The message length n is the
  //   number of strobed bytes of its W beats, and the destination offset od is the lowest
  //   strobed byte of its first W beat. The source offset os is not seen at the ports.
  //   Every os in 0..63 with ceil((os + n) / 64) = nr is a candidate.
  // - W beat j takes bytes from R beats j and j+1 when os > od, else from R beats j-1 and
  //   j. Its input beat is the later one, capped at the last R beat: min(j + 1, nr - 1) or
  //   min(j, nr - 1). When the candidates lie on both sides of od, the one whose source
  //   bytes equal the written bytes decides. A message with an error response on a payload
  //   R beat, or whose side stays undecided, is not judged.
  // - The latency of W beat j is the cycle of its W handshake less the cycle of its input
  //   beat's R handshake. The run's free-flow latency L0 is the lowest latency of any
  //   judged beat.
  // - A W beat is delayed when its latency exceeds L0 or it was not judged.
  // - An earlier payload beat waits inside the engine, at the R handshake of an input
  //   beat, when an earlier W beat that is delayed leaves after that handshake. This
  //   covers beats held by back-pressure, by a write-back beat on W and by the extra beat
  //   of a realigned message.
  // - A W beat falls under the bound when no earlier delayed beat waits at its input
  //   beat's R handshake and axw_wready was 1 at every edge from that handshake to its
  //   own W handshake. Such a beat must leave within LatencyBound cycles. The worst
  //   latency of the other judged beats is printed as worst_latency_cycles.
  class payload_message;
    int           read_beats = 0;     // nr, 0 until the AR is seen
    int           write_beats = 0;    // nw, 0 until the AW is seen
    bit           read_error = 0;
    int unsigned  read_cycle [$];
    logic [511:0] read_data [$];
    int unsigned  write_cycle [$];
    logic [511:0] write_data [$];
    logic [63:0]  write_strobe [$];

    function bit complete();
      return read_beats != 0 && write_beats != 0
          && read_cycle.size() == read_beats && write_cycle.size() == write_beats;
    endfunction

    function logic [7:0] source_byte(input int position);
      return read_data[position / 64][8 * (position % 64) +: 8];
    endfunction

    function logic [7:0] written_byte(input int position);
      return write_data[position / 64][8 * (position % 64) +: 8];
    endfunction

    // True when some source offset in [first, last] gives the bytes that were written.
    function bit data_fits(input int first, input int last, input int length, input int destination);
      for (int offset = first; offset <= last; offset++) begin
        bit same;
        same = 1;
        for (int i = 0; i < length && same; i++) begin
          same = source_byte(offset + i) == written_byte(destination + i);
        end
        if (same) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  typedef struct {
    int unsigned input_cycle;         // R handshake of the later input beat
    int unsigned output_cycle;        // W handshake
    bit          judged;
  } beat_timing_t;

  class latency_tracker;
    payload_message open_messages [$];
    int             reads_opened = 0;    // messages in open_messages whose AR was seen
    int             writes_opened = 0;
    beat_timing_t   beats [$];           // every payload W beat of finished messages, in W order
    int unsigned    wready_low_edges [$];  // per edge: edges before it with axw_wready 0
    int unsigned    wready_lows = 0;
    int             unjudged_messages = 0;

    function void clear();
      open_messages.delete();
      reads_opened = 0;
      writes_opened = 0;
    endfunction

    function payload_message message_at(input int index);
      while (open_messages.size() <= index) begin
        payload_message message;
        message = new();
        open_messages.push_back(message);
      end
      return open_messages[index];
    endfunction

    function void read_burst(input int beats);
      payload_message message = message_at(reads_opened);
      message.read_beats = beats;
      reads_opened++;
    endfunction

    function void write_burst(input int beats);
      payload_message message = message_at(writes_opened);
      message.write_beats = beats;
      writes_opened++;
    endfunction

    function void read_beat(input int unsigned cycle, input logic [511:0] data, input logic [1:0] response);
      foreach (open_messages[i]) begin
        if (open_messages[i].read_beats != 0 && open_messages[i].read_cycle.size() < open_messages[i].read_beats) begin
          open_messages[i].read_cycle.push_back(cycle);
          open_messages[i].read_data.push_back(data);
          if (response[1]) begin
            open_messages[i].read_error = 1;
          end
          retire_finished();
          return;
        end
      end
    endfunction

    function void write_beat(input int unsigned cycle, input logic [511:0] data, input logic [63:0] strobe);
      foreach (open_messages[i]) begin
        if (open_messages[i].write_beats != 0 && open_messages[i].write_cycle.size() < open_messages[i].write_beats) begin
          open_messages[i].write_cycle.push_back(cycle);
          open_messages[i].write_data.push_back(data);
          open_messages[i].write_strobe.push_back(strobe);
          retire_finished();
          return;
        end
      end
    endfunction

    // Payload R beats taken and not yet matched by a W beat of their message. A realigned
    // message is off by at most one beat while its W burst runs.
    function int beats_inside();
      int held = 0;
      foreach (open_messages[i]) begin
        int taken = open_messages[i].read_cycle.size();
        int sent = open_messages[i].write_cycle.size();
        if (taken > sent) begin
          held += taken - sent;
        end
      end
      return held;
    endfunction

    // Called once per clk edge from cycle 0, in order.
    function void wready_sample(input bit wready);
      wready_low_edges.push_back(wready_lows);
      if (!wready) begin
        wready_lows++;
      end
    endfunction

    function bit wready_held(input int unsigned first, input int unsigned last);
      int unsigned lows_after_last;
      lows_after_last = (last + 1 < wready_low_edges.size()) ? wready_low_edges[last + 1] : wready_lows;
      return lows_after_last == wready_low_edges[first];
    endfunction

    function void retire_finished();
      while (open_messages.size() != 0 && open_messages[0].complete()) begin
        record(open_messages.pop_front());
        reads_opened--;
        writes_opened--;
      end
    endfunction

    // Input beat of each W beat, as defined above.
    function void record(input payload_message message);
      int nr = message.read_beats;
      int nw = message.write_beats;
      int length = 0;
      int destination = -1;
      int first_offset;
      int last_offset;
      int shift = -1;
      foreach (message.write_strobe[j]) begin
        length += $countones(message.write_strobe[j]);
      end
      for (int b = 63; b >= 0; b--) begin
        if (message.write_strobe[0][b]) begin
          destination = b;
        end
      end
      first_offset = (64 * (nr - 1) - length + 1 > 0) ? 64 * (nr - 1) - length + 1 : 0;
      last_offset = (64 * nr - length < 63) ? 64 * nr - length : 63;

      if (!message.read_error && length != 0 && destination >= 0 && first_offset <= last_offset) begin
        if (last_offset <= destination) begin
          shift = 0;
        end else if (first_offset > destination) begin
          shift = 1;
        end else begin
          bit fits_before;
          bit fits_after;
          fits_before = message.data_fits(first_offset, destination, length, destination);
          fits_after = message.data_fits(destination + 1, last_offset, length, destination);
          if (fits_before != fits_after) begin
            shift = fits_after;
          end
        end
      end

      if (shift < 0) begin
        unjudged_messages++;
      end
      for (int j = 0; j < nw; j++) begin
        int input_beat;
        beat_timing_t timing;
        input_beat = (j + (shift > 0 ? 1 : 0) < nr - 1) ? j + (shift > 0 ? 1 : 0) : nr - 1;
        timing.input_cycle = message.read_cycle[input_beat];
        timing.output_cycle = message.write_cycle[j];
        timing.judged = shift >= 0;
        beats.push_back(timing);
      end
    endfunction

    // Judges every recorded beat and prints the figures; returns the number of failures.
    function int judge();
      int failures = 0;
      int free_flow = -1;
      int worst_bound = -1;
      int worst_other = -1;
      int bound_beats = 0;
      foreach (beats[i]) begin
        int latency;
        latency = int'(beats[i].output_cycle) - int'(beats[i].input_cycle);
        if (beats[i].judged && (free_flow < 0 || latency < free_flow)) begin
          free_flow = latency;
        end
      end

      foreach (beats[i]) begin
        int latency;
        bit blocked;
        latency = int'(beats[i].output_cycle) - int'(beats[i].input_cycle);
        blocked = 0;
        if (!beats[i].judged) begin
          continue;
        end
        if (latency < 0) begin
          failures++;
          if (failures <= ReportLimit) begin
            $display("LATENCY W beat at cycle %0d left before its input beat at cycle %0d",
                     beats[i].output_cycle, beats[i].input_cycle);
          end
          continue;
        end
        for (int v = i - 1; v >= 0 && beats[v].output_cycle > beats[i].input_cycle; v--) begin
          int earlier;
          earlier = int'(beats[v].output_cycle) - int'(beats[v].input_cycle);
          if (!beats[v].judged || earlier > free_flow) begin
            blocked = 1;
          end
        end
        if (!blocked && wready_held(beats[i].input_cycle, beats[i].output_cycle)) begin
          bound_beats++;
          if (latency > worst_bound) begin
            worst_bound = latency;
          end
          if (latency > LatencyBound) begin
            failures++;
            if (failures <= ReportLimit) begin
              $display("LATENCY R beat at cycle %0d left on W at cycle %0d: %0d cycles, bound %0d",
                       beats[i].input_cycle, beats[i].output_cycle, latency, LatencyBound);
            end
          end
        end else if (latency > worst_other) begin
          worst_other = latency;
        end
      end

      $display("latency: %0d payload W beats, %0d under the bound, worst %0d cycles; free flow %0d cycles; %0d messages not judged",
               beats.size(), bound_beats, worst_bound, free_flow, unjudged_messages);
      $display("FIGURE latency_cycles %0d", (worst_bound < 0) ? 0 : worst_bound);
      $display("FIGURE worst_latency_cycles %0d", (worst_other < 0) ? 0 : worst_other);
      return failures;
    endfunction
  endclass

  // THROUGHPUT WINDOW
  class throughput_meter;
    bit          active = 0;
    int unsigned start_cycle = 0;
    longint      payload_bytes = 0;
    int          w_beats = 0;
    int          messages = 0;

    function void start(input int unsigned cycle);
      active = 1;
      start_cycle = cycle;
      payload_bytes = 0;
      w_beats = 0;
      messages = 0;
    endfunction

    // Every W beat, once its burst is known, with the cycle of its handshake.
    function void w_beat(input int unsigned cycle, input bit payload, input logic [63:0] strobe, input bit last);
      if (active && cycle >= start_cycle) begin
        w_beats++;
        if (payload) begin
          payload_bytes += $countones(strobe);
          if (last) begin
            messages++;
          end
        end
      end
    endfunction

    // A nonzero minimum_gbps makes a window below it a failure. The suffix names the stream,
    // since one run may measure several and sign-off reads the plain payload_gbps.
    function void stop(input int unsigned cycle, input real period_ns, input int unsigned minimum_gbps,
                       input string suffix);
      real gbps;
      real beats_per_message;
      int unsigned cycles = cycle - start_cycle;
      active = 0;
      gbps = (cycles == 0) ? 0.0 : real'(payload_bytes) * 8.0 / (real'(cycles) * period_ns);
      beats_per_message = (messages == 0) ? 0.0 : real'(w_beats) / real'(messages);
      $display("measure: %0d payload bytes, %0d W beats, %0d messages in %0d cycles",
               payload_bytes, w_beats, messages, cycles);
      $display("FIGURE payload_gbps%s %0.2f", suffix, gbps);
      $display("FIGURE w_beats_per_message%s %0.2f", suffix, beats_per_message);
      if (minimum_gbps != 0 && gbps < real'(minimum_gbps)) begin
        fail(cycle, $sformatf("payload_gbps%s %0.2f below the %0d Gb/s required", suffix, gbps, minimum_gbps));
      end
    endfunction
  endclass

  // FRAMES RETIRED BY AN INVALIDATE
  // The case lists every frame that only a mapping from before an invalidate reached. Once a
  // read of that invalidate's register returns busy 0, software may hand the frame to another
  // guest, so a payload access to it then used a stale translation or grant.
  localparam int Frames = MemoryLines / 64;   // 4 KB frames of the host window

  class retired_frames;
    bit          listed [2][Frames];          // [0] payload writes, [1] payload reads
    logic [11:0] register [2][Frames];
    bit          armed [2][Frames];
    int unsigned armed_cycle [2][Frames];
    int          early_accesses [2][Frames];   // payload accesses while listed, before the busy-0 read
    int          armed_count = 0;

    function void list(input int frame, input bit read, input logic [11:0] address);
      listed[read][frame] = 1;
      register[read][frame] = address;
      early_accesses[read][frame] = 0;
    endfunction

    function void busy_read(input logic [11:0] address, input logic [31:0] value, input int unsigned cycle);
      int count = 0;
      int accesses = 0;
      if (value[0]) begin
        return;
      end
      for (int direction = 0; direction < 2; direction++) begin
        for (int frame = 0; frame < Frames; frame++) begin
          if (listed[direction][frame] && register[direction][frame] == address) begin
            listed[direction][frame] = 0;
            armed[direction][frame] = 1;
            armed_cycle[direction][frame] = cycle;
            count++;
            accesses += early_accesses[direction][frame];
          end
        end
      end
      if (count != 0) begin
        $display("retired frames: %0d checked from the busy-0 read of 0x%03h at cycle %0d, after %0d payload accesses to them",
                 count, address, cycle, accesses);
      end
      armed_count += count;
    endfunction

    function void access(input bit read, input logic [43:0] address, input int unsigned cycle);
      int frame;
      if (!in_window(address)) begin
        return;
      end
      frame = int'(address[20:12]);
      if (listed[read][frame]) begin
        early_accesses[read][frame]++;
      end
      if (armed[read][frame] && cycle >= armed_cycle[read][frame]) begin
        fail(cycle, $sformatf("payload %s at 0x%h: frame 0x%03h was retired by the invalidate at 0x%03h, which read busy 0 at cycle %0d",
                              read ? "read" : "write", address, frame, register[read][frame], armed_cycle[read][frame]));
      end
    endfunction

    // A listed frame whose busy-0 read never came was never checked.
    function int unarmed();
      int count = 0;
      for (int direction = 0; direction < 2; direction++) begin
        for (int frame = 0; frame < Frames; frame++) begin
          count += int'(listed[direction][frame]);
        end
      end
      return count;
    endfunction

    function void clear();
      for (int direction = 0; direction < 2; direction++) begin
        for (int frame = 0; frame < Frames; frame++) begin
          listed[direction][frame] = 0;
          armed[direction][frame] = 0;
        end
      end
    endfunction
  endclass

  latency_tracker  latency = new();
  throughput_meter meter = new();
  retired_frames   retired = new();

endpackage
