// Self-checking top-level testbench of the message ring engine: runs the script of tests/cases/NAME against host memory models.
module mre_tb;
  import mre_tb_pkg::*;

  // RUN SETTINGS
  string       test_name = "workload";
  string       cases_root = "tests/cases";
  string       case_folder;
  real         period_ns = 1.0;
  int unsigned seed = 1;
  int unsigned watchdog_cycles = 1_000_000;

  // script limits, in clk cycles
  localparam int unsigned QuietCycles    = 200;
  localparam int unsigned SettleLimit    = 200_000;
  localparam int unsigned PollLimit      = 100_000;
  localparam int unsigned DoorbellLimit  = 20_000;

  // CLOCKS AND RESET
  logic        clk = 0;
  logic        lite_clk = 0;
  logic        rst_n = 0;
  logic        rst_n_registered = 1;   // the engine's register at the rst_n pin
  logic        rst_n_at_outputs = 1;   // the reset that set the outputs seen at this clk edge
  int unsigned cycle = 0;          // number of the current clk edge; lite_clk rises on even ones
  bit          finished = 0;
  int          last_reset_op = -1;

  // DUT PORTS
  logic [5:0]   axr_arid;
  logic [43:0]  axr_araddr;
  logic [7:0]   axr_arlen;
  logic [2:0]   axr_arsize;
  logic [1:0]   axr_arburst;
  logic         axr_arvalid;
  logic         axr_arready;
  logic [5:0]   axr_rid;
  logic [511:0] axr_rdata;
  logic [1:0]   axr_rresp;
  logic         axr_rlast;
  logic         axr_rvalid;
  logic         axr_rready;
  logic [3:0]   axw_awid;
  logic [43:0]  axw_awaddr;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst;
  logic         axw_awvalid;
  logic         axw_awready;
  logic [511:0] axw_wdata;
  logic [63:0]  axw_wstrb;
  logic         axw_wlast;
  logic         axw_wvalid;
  logic         axw_wready;
  logic [3:0]   axw_bid;
  logic [1:0]   axw_bresp;
  logic         axw_bvalid;
  logic         axw_bready;
  logic         db_valid = 0;
  logic         db_ready;
  logic [5:0]   db_ring = '0;
  logic         db_dir = 0;
  logic [15:0]  db_tail = '0;
  logic         nt_valid;
  logic         nt_ready;
  logic [5:0]   nt_ring;
  logic         nt_dir;
  logic         nt_irq;
  logic [11:0]  csr_awaddr;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [11:0]  csr_araddr;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [15:0]  scan_out;

  // Both clocks come from one source: lite_clk toggles on every clk rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      lite_clk = ~lite_clk;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The engine registers rst_n at its pin and applies that copy one edge later.
  always @(posedge clk) begin
    rst_n_registered <= rst_n;
    rst_n_at_outputs <= rst_n_registered;
  end

  // DESIGN
  mre dut (
    .clk, .lite_clk, .rst_n,
    .axr_arid, .axr_araddr, .axr_arlen, .axr_arsize, .axr_arburst, .axr_arvalid, .axr_arready,
    .axr_rid, .axr_rdata, .axr_rresp, .axr_rlast, .axr_rvalid, .axr_rready,
    .axw_awid, .axw_awaddr, .axw_awlen, .axw_awsize, .axw_awburst, .axw_awvalid, .axw_awready,
    .axw_wdata, .axw_wstrb, .axw_wlast, .axw_wvalid, .axw_wready,
    .axw_bid, .axw_bresp, .axw_bvalid, .axw_bready,
    .db_valid, .db_ready, .db_ring, .db_dir, .db_tail,
    .nt_valid, .nt_ready, .nt_ring, .nt_dir, .nt_irq,
    .csr_awaddr, .csr_awvalid, .csr_awready, .csr_wdata, .csr_wstrb, .csr_wvalid, .csr_wready,
    .csr_bresp, .csr_bvalid, .csr_bready, .csr_araddr, .csr_arvalid, .csr_arready,
    .csr_rdata, .csr_rresp, .csr_rvalid, .csr_rready,
    .scan_en(1'b0), .scan_in(16'd0), .scan_out
  );

  // BENCH PARTS
  mre_tb_read_slave u_read (
    .clk, .rst_n, .cycle,
    .axr_arid, .axr_araddr, .axr_arlen, .axr_arsize, .axr_arburst, .axr_arvalid, .axr_arready,
    .axr_rid, .axr_rdata, .axr_rresp, .axr_rlast, .axr_rvalid, .axr_rready
  );

  mre_tb_write_slave u_write (
    .clk, .rst_n, .cycle,
    .axw_awid, .axw_awaddr, .axw_awlen, .axw_awsize, .axw_awburst, .axw_awvalid, .axw_awready,
    .axw_wdata, .axw_wstrb, .axw_wlast, .axw_wvalid, .axw_wready,
    .axw_bid, .axw_bresp, .axw_bvalid, .axw_bready
  );

  mre_tb_csr_master u_csr (
    .clk, .lite_clk,
    .csr_awaddr, .csr_awvalid, .csr_awready, .csr_wdata, .csr_wstrb, .csr_wvalid, .csr_wready,
    .csr_bresp, .csr_bvalid, .csr_bready, .csr_araddr, .csr_arvalid, .csr_arready,
    .csr_rdata, .csr_rresp, .csr_rvalid, .csr_rready
  );

  mre_tb_notify_sink u_notify (
    .clk, .rst_n, .cycle,
    .nt_valid, .nt_ready, .nt_ring, .nt_dir
  );

  mre_tb_port_checks u_checks (
    .clk, .lite_clk, .rst_n, .rst_n_registered, .rst_n_at_outputs, .cycle,
    .axr_arid, .axr_araddr, .axr_arlen, .axr_arvalid, .axr_arready, .axr_rready,
    .axw_awid, .axw_awaddr, .axw_awlen, .axw_awvalid, .axw_awready,
    .axw_wdata, .axw_wstrb, .axw_wlast, .axw_wvalid, .axw_wready, .axw_bready,
    .db_ready, .nt_valid, .nt_ready, .nt_ring, .nt_dir,
    .csr_awready, .csr_wready, .csr_bresp, .csr_bvalid, .csr_bready,
    .csr_arready, .csr_rdata, .csr_rresp, .csr_rvalid, .csr_rready
  );

  // The fabric is reset with the engine: payload bursts in flight are forgotten once the
  // engine's reset has acted, so the port rules of the edge before still see them.
  always @(posedge clk) begin
    if (!rst_n_at_outputs) begin
      latency.clear();
    end
  end

  // END OF RUN
  // The verdict is the last line printed; every later path returns at once.
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("traffic: AR %0d payload and %0d other, %0d R beats; AW %0d payload and %0d write-back, %0d W beats, %0d B; %0d notifications",
             u_read.payload_bursts, u_read.other_bursts, u_read.beats_returned,
             u_write.payload_bursts, u_write.write_backs, u_write.beats_written, u_write.responses_returned,
             u_notify.total);
    if (u_read.ar_low_cycles != 0) begin
      $display("AR back-pressure: axr_arready 0 in %0d cycles, %0d of them with axr_arvalid 1",
               u_read.ar_low_cycles, u_read.ar_stall_cycles);
    end
    $display("bench: test %s, %0d cycles, %0d errors", test_name, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(input string message);
    fail(cycle, message);
    finish_run();
  endtask

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      abort_run($sformatf("watchdog: %0d cycles without the script reaching its end", watchdog_cycles));
    end
  end

  // CASE FILES
  function automatic bit file_present(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string names [8] = '{"mem.hex", "expect.hex", "expect_mask.hex", "resp.hex",
                         "data.hex", "notify.hex", "rings.hex", "ops.hex"};
    foreach (names[i]) begin
      if (!file_present({case_folder, names[i]})) begin
        abort_run({"case file missing: ", case_folder, names[i]});
      end
    end
    for (int line = 0; line < MemoryLines; line++) begin
      memory[line] = '0;
      expect_data[line] = '0;
      expect_mask[line] = '0;
      line_response[line] = '0;
    end
    foreach (script_data[i]) begin
      script_data[i] = '0;
    end
    foreach (notify_expected[i]) begin
      notify_expected[i] = '0;
      ring_layout[i] = '0;
    end
    // An all-zero op is END, so a script that stops early ends the run there.
    foreach (script[i]) begin
      script[i] = '0;
    end
    $readmemh({case_folder, "mem.hex"}, memory);
    $readmemh({case_folder, "expect.hex"}, expect_data);
    $readmemh({case_folder, "expect_mask.hex"}, expect_mask);
    $readmemh({case_folder, "resp.hex"}, line_response);
    $readmemh({case_folder, "data.hex"}, script_data);
    $readmemh({case_folder, "notify.hex"}, notify_expected);
    $readmemh({case_folder, "rings.hex"}, ring_layout);
    $readmemh({case_folder, "ops.hex"}, script);
  endtask

  // SCRIPT OPERATIONS
  // Every operation starts and ends just after a clk falling edge. It samples the design on
  // rising edges and changes the design's inputs only on falling edges, so no input moves
  // on an edge that samples it. There, cycle holds the number of the next rising edge.
  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  // The first edge that samples rst_n low has the requested phase: 0 is an edge where
  // lite_clk rises too, 1 the edge between.
  task automatic apply_reset(input int unsigned edges, input bit phase);
    if (edges < 8) begin
      abort_run($sformatf("RESET of %0d cycles: the minimum is 8", edges));
    end
    if (cycle % 2 != phase) begin
      @(negedge clk);
    end
    rst_n = 0;
    wait_cycles(edges);
    rst_n = 1;
  endtask

  task automatic ring_doorbell(input logic [5:0] ring, input logic direction, input logic [15:0] tail);
    int unsigned start = cycle;
    bit taken = 0;
    db_valid = 1;
    db_ring = ring;
    db_dir = direction;
    db_tail = tail;
    while (!taken) begin
      @(posedge clk);
      taken = db_ready;
      if (cycle - start > DoorbellLimit) begin
        abort_run($sformatf("DOORBELL ring %0d dir %0d: no db_ready in %0d cycles", ring, direction, DoorbellLimit));
      end
      @(negedge clk);
    end
    db_valid = 0;
  endtask

  // SHAPED WRITE
  // CSR_NEXT_WRITE shapes the next CSR write as a fabric may deliver it: W or AW some lite_clk
  // edges late.
  typedef struct {
    int unsigned address_lag;
    int unsigned data_lag;
  } next_write_t;

  next_write_t next_write = '{address_lag: 0, data_lag: 0};

  function automatic void csr_next_write(input logic [31:0] b);
    next_write = '{address_lag: int'(b[23:16]), data_lag: int'(b[7:0])};
  endfunction

  task automatic csr_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                           input logic [1:0] response_expected);
    logic [1:0] response;
    bit done;
    next_write_t shape = next_write;
    next_write = '{address_lag: 0, data_lag: 0};
    u_csr.write(address, value, strobes, shape.address_lag, shape.data_lag, response, done);
    if (!done) begin
      abort_run($sformatf("CSR_WRITE 0x%03h: no handshake", address));
    end
    if (response != response_expected) begin
      fail(cycle, $sformatf("CSR_WRITE 0x%03h strobes 0x%h: resp %0d, expected %0d",
                            address, strobes, response, response_expected));
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    bit done;
    u_csr.read(address, value, response, done);
    if (!done) begin
      abort_run($sformatf("CSR read 0x%03h: no handshake", address));
    end
    retired.busy_read(address, value, cycle);
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [1:0] response_expected,
                            input logic [31:0] mask, input logic [31:0] value_expected);
    logic [31:0] value;
    logic [1:0] response;
    csr_read(address, value, response);
    if ((value & mask) != (value_expected & mask) || response != response_expected) begin
      fail(cycle, $sformatf("CSR_EXPECT 0x%03h: read 0x%08h resp %0d, expected 0x%08h under mask 0x%08h resp %0d",
                            address, value, response, value_expected, mask, response_expected));
    end
  endtask

  task automatic csr_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value_expected,
                          input int unsigned limit);
    int unsigned start = cycle;
    logic [31:0] value;
    logic [1:0] response;
    do begin
      csr_read(address, value, response);
      if (cycle - start > limit) begin
        abort_run($sformatf("CSR_POLL 0x%03h: read 0x%08h, expected 0x%08h under mask 0x%08h within %0d cycles",
                            address, value, value_expected, mask, limit));
      end
    end while ((value & mask) != (value_expected & mask));
  endtask

  task automatic wait_notifications(input int unsigned count);
    int unsigned start = cycle;
    while (u_notify.total < count) begin
      @(negedge clk);
      if (cycle - start > SettleLimit) begin
        abort_run($sformatf("WAIT_NOTIFY: %0d of %0d notifications in %0d cycles", u_notify.total, count, SettleLimit));
      end
    end
  endtask

  // MEASURE_STOP a[7:0] names the measured stream in its figures.
  function automatic string stream_suffix(input logic [7:0] stream);
    case (stream)
      8'd0:    return "";
      8'd1:    return "_short_miss";
      8'd2:    return "_walk_miss";
      8'd3:    return "_grant_miss";
      8'd4:    return "_slow_descriptor";
      8'd5:    return "_slow_payload";
      8'd6:    return "_unaligned";
      8'd7:    return "_ar_stall";
      8'd8:    return "_grant_walk_sum";
      8'd9:    return "_grant_walk_short";
      8'd10:   return "_grant_walk_long_grant";
      default: return $sformatf("_stream_%0d", stream);
    endcase
  endfunction

  task automatic measure_stop(input int unsigned minimum_gbps, input logic [7:0] stream);
    // W beats taken before their AW belong to the window too, so let them find their burst.
    int unsigned start = cycle;
    while (u_write.unmatched_beats() != 0 && cycle - start < 1000) begin
      @(negedge clk);
    end
    meter.stop(cycle, period_ns, minimum_gbps, stream_suffix(stream));
  endtask

  // READ COUNTS
  // Table reads show the translation caches' hits and misses at the west port.
  int unsigned line_reads [logic [37:0]];   // AR requests by start line, HPA[43:6]

  always @(posedge clk) begin
    if (rst_n && axr_arvalid && axr_arready) begin
      line_reads[axr_araddr[43:6]] = line_reads.exists(axr_araddr[43:6]) ? line_reads[axr_araddr[43:6]] + 1 : 1;
    end
  end

  function automatic void expect_reads(input logic [37:0] line, input int unsigned count);
    int unsigned seen = line_reads.exists(line) ? line_reads[line] : 0;
    if (seen != count) begin
      fail(cycle, $sformatf("EXPECT_READS line 0x%06h: %0d reads, expected %0d", line, seen, count));
    end
  endfunction

  // PAYLOAD READ ORDER
  // From RECORD_PAYLOAD_READS on, every payload AR is logged, and each EXPECT_PAYLOAD_READ takes
  // the oldest logged one. A read issued twice, lost or out of ring order shows as a mismatch,
  // a missing read or a read left over at END.
  typedef struct {
    logic [37:0] line;
    int unsigned beats;
    int unsigned cycle;
  } payload_read_t;

  bit            payload_reads_recorded = 0;
  payload_read_t payload_read_log [$];

  always @(posedge clk) begin
    if (rst_n && payload_reads_recorded && axr_arvalid && axr_arready && axr_arid == 0) begin
      payload_read_log.push_back('{line: axr_araddr[43:6], beats: int'(axr_arlen) + 1, cycle: cycle});
    end
  end

  function automatic void record_payload_reads();
    payload_reads_recorded = 1;
    payload_read_log.delete();
  endfunction

  function automatic void expect_payload_read(input logic [37:0] line, input int unsigned beats);
    payload_read_t seen;
    if (payload_read_log.size() == 0) begin
      fail(cycle, $sformatf("EXPECT_PAYLOAD_READ line 0x%06h of %0d beats: no payload read left in the log", line, beats));
      return;
    end
    seen = payload_read_log.pop_front();
    if (seen.line != line || seen.beats != beats) begin
      fail(cycle, $sformatf("EXPECT_PAYLOAD_READ: payload read at cycle %0d is line 0x%06h of %0d beats, expected line 0x%06h of %0d beats",
                            seen.cycle, seen.line, seen.beats, line, beats));
    end
  endfunction

  // STAGING CLASHES
  // A beat that finds the other staging bank full goes to the bank being read, and that read waits
  // one cycle ('Payload path'). Its W beat then leaves one cycle late. The bench counts a W gap as a
  // clash only after ClashReadyEdges edges of axw_wready 1 with at least ClashBeatsInside payload
  // beats inside, since only a full bank makes a clash and no W stall is left inside by then.
  bit          clash_counting = 0;
  int unsigned clash_count = 0;
  int unsigned wready_edges = 0;

  always @(posedge clk) begin
    if (rst_n && clash_counting && !axw_wvalid && wready_edges >= ClashReadyEdges
        && latency.beats_inside() >= ClashBeatsInside) begin
      clash_count++;
    end
    wready_edges = (rst_n && axw_wready) ? wready_edges + 1 : 0;
  end

  function automatic void clash_count_start();
    clash_counting = 1;
    clash_count = 0;
  endfunction

  function automatic void clash_count_stop(input int unsigned minimum);
    clash_counting = 0;
    $display("FIGURE staging_clashes %0d", clash_count);
    if (clash_count < minimum) begin
      fail(cycle, $sformatf("%0d staging clashes, at least %0d expected", clash_count, minimum));
    end
  endfunction

  task automatic expect_irq(input bit level);
    @(posedge clk);
    if (nt_irq != level) begin
      fail(cycle, $sformatf("EXPECT_IRQ: nt_irq %0d, expected %0d", nt_irq, level));
    end
    @(negedge clk);
  endtask

  // END CHECKS
  function automatic bit engine_quiet();
    return u_read.idle() && u_write.idle() && !axr_arvalid && !axw_awvalid && !axw_wvalid
        && !nt_valid && !u_notify.handshake;
  endfunction

  task automatic wait_quiet();
    int unsigned start = cycle;
    int unsigned quiet = 0;
    while (quiet < QuietCycles) begin
      @(negedge clk);
      quiet = engine_quiet() ? quiet + 1 : 0;
      if (cycle - start > SettleLimit) begin
        abort_run($sformatf("END: the engine did not go quiet within %0d cycles", SettleLimit));
      end
    end
  endtask

  function automatic int compare_memory();
    int mismatches = 0;
    int lines = 0;
    for (int line = 0; line < MemoryLines; line++) begin
      logic [511:0] mask;
      if (expect_mask[line] == 0) begin
        continue;
      end
      mask = strobe_bits(expect_mask[line]);
      if (((memory[line] ^ expect_data[line]) & mask) == 0) begin
        continue;
      end
      lines++;
      for (int b = 0; b < 64; b++) begin
        if (expect_mask[line][b] && memory[line][8*b +: 8] != expect_data[line][8*b +: 8]) begin
          mismatches++;
          if (mismatches <= ReportLimit) begin
            $display("MISMATCH memory 0x%06h expected %02h got %02h", line * 64 + b,
                     expect_data[line][8*b +: 8], memory[line][8*b +: 8]);
          end
        end
      end
    end
    $display("memory: %0d bytes differ in %0d lines", mismatches, lines);
    return mismatches;
  endfunction

  function automatic int compare_notifications();
    int mismatches = 0;
    for (int slot = 0; slot < RingSlots; slot++) begin
      if (u_notify.received[slot] != notify_expected[slot]) begin
        mismatches++;
        if (mismatches <= ReportLimit) begin
          $display("MISMATCH notifications ring %0d dir %0d expected %0d got %0d",
                   slot / 2, slot % 2, notify_expected[slot], u_notify.received[slot]);
        end
      end
    end
    $display("notifications: %0d received, %0d ring directions differ", u_notify.total, mismatches);
    return mismatches;
  endfunction

  task automatic end_run();
    int memory_mismatches;
    int notify_mismatches;
    int latency_failures;
    int unarmed_frames;
    wait_quiet();
    latency_failures = latency.judge();
    unarmed_frames = retired.unarmed();
    $display("retired frames: %0d checked from their invalidate's busy-0 read, %0d never reached it",
             retired.armed_count, unarmed_frames);
    memory_mismatches = compare_memory();
    notify_mismatches = compare_notifications();
    if (latency_failures != 0) begin
      fail(cycle, $sformatf("%0d payload beats broke the %0d-cycle latency bound", latency_failures, LatencyBound));
    end
    if (unarmed_frames != 0) begin
      fail(cycle, $sformatf("retired frames never checked, since no read of their invalidate returned busy 0: %0d", unarmed_frames));
    end
    if (memory_mismatches != 0) begin
      fail(cycle, $sformatf("%0d memory bytes differ from expect.hex", memory_mismatches));
    end
    if (notify_mismatches != 0) begin
      fail(cycle, $sformatf("%0d notification counts differ from notify.hex", notify_mismatches));
    end
    if (payload_read_log.size() != 0) begin
      fail(cycle, $sformatf("%0d payload reads logged and never expected, the first at line 0x%06h at cycle %0d",
                            payload_read_log.size(), payload_read_log[0].line, payload_read_log[0].cycle));
    end
    finish_run();
  endtask

  // SCRIPT
  task automatic run_op(input int index, input logic [127:0] op);
    logic [7:0]  opcode = op[127:120];
    logic [23:0] a = op[119:96];
    logic [31:0] b = op[95:64];
    logic [31:0] c = op[63:32];
    logic [31:0] d = op[31:0];
    if (index > last_reset_op) begin
      u_notify.set_order_check(1);
    end
    case (opcode)
      OpEnd:          end_run();
      OpCsrWrite:     csr_write(a[11:0], d, 4'hF, b[1:0]);
      OpCsrWriteStrobes: csr_write(a[11:0], d, c[3:0], b[1:0]);
      OpCsrExpect:    csr_expect(a[11:0], b[1:0], c, d);
      OpCsrPoll:      csr_poll(a[11:0], c, d, (b == 0) ? PollLimit : b);
      OpDoorbell:     ring_doorbell(a[5:0], a[8], d[15:0]);
      OpWait:         wait_cycles(d);
      OpWaitNotify:   wait_notifications(d);
      OpReset:        begin
                        u_notify.set_order_check(0);
                        retired.clear();
                        payload_reads_recorded = 0;
                        payload_read_log.delete();
                        apply_reset(d, a[0]);
                      end
      OpMemWrite:     memory[a[14:0]] = script_data[d[11:0]];
      OpSetLatency:   begin
                        u_read.set_latency(b, c, d);
                        u_read.set_payload_spacing(a[7:0]);
                        u_write.set_response_latency((a[23:8] != 0) ? 32'(a[23:8]) : b);
                      end
      OpSetReady:     begin
                        u_write.set_ready_percent(c);
                        u_notify.set_ready_percent(d);
                      end
      OpMeasureStart: meter.start(cycle);
      OpMeasureStop:  measure_stop(d, a[7:0]);
      OpExpectIrq:    expect_irq(d[0]);
      OpSetROrder:    begin
                        u_read.set_out_of_order(d[0]);
                        u_read.set_lookup_first(d[1]);
                      end
      OpSetClassLatency: u_read.set_class_latency(b, c, d);
      OpExpectReads:  expect_reads(38'(a[14:0]), d);
      OpRetireFrame:  retired.list(int'(a[8:0]), b[0], c[11:0]);
      OpSetArReady:   u_read.set_ar_ready_percent(c);
      OpRecordPayloadReads: record_payload_reads();
      OpExpectPayloadRead:  expect_payload_read(38'(a[14:0]), d);
      OpClashCountStart:    clash_count_start();
      OpClashCountStop:     clash_count_stop(d);
      OpCsrNextWrite:       csr_next_write(b);
      default:        abort_run($sformatf("op %0d: unknown opcode 0x%02h", index, opcode));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("cases=%s", cases_root));
    seed_random(seed);
    case_folder = {cases_root, "/", test_name, "/"};
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_case();
    foreach (script[i]) begin
      if (script[i][127:120] == OpReset) begin
        last_reset_op = i;
      end
    end

    // Power-on reset: 16 clk edges sample rst_n low.
    wait_cycles(16);
    rst_n = 1;

    for (int i = 0; i < ScriptOps && !finished; i++) begin
      run_op(i, script[i]);
    end
    if (!finished) begin
      abort_run("the script has no END");
    end
  end

endmodule
