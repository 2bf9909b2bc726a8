// Completion unit: in-order completion queue, merged write-backs, notifications and error events.
module mre_cpl
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // COMPLETIONS FROM THE ROB, IN RING ORDER
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  cpl_t         cpl,

  // PAYLOAD PROGRESS, IN ORDER, FOR MESSAGES WITH STATUS OK
  input  logic         move_done_valid,
  input  logic         move_done_err,
  input  logic         pay_b_valid,
  input  logic         pay_b_err,

  // WRITE-BACKS
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [43:6]  wb_addr,
  output logic [511:0] wb_data,
  output logic [63:0]  wb_strb,
  input  logic         wb_b_valid,
  input  logic         wb_b_err,

  // NOTIFICATION PINS
  output logic         nt_valid,
  input  logic         nt_ready,
  output logic [5:0]   nt_ring,
  output logic         nt_dir,

  output logic         err_event,
  output logic [8:0]   retire_count
);

  // Sized at 4.5 cycles a message for 240-cycle payload reads and B responses: Depth covers the read,
  // the mover and the payload B; NtDepth covers the write-back B of two write-backs every four messages.
  localparam int Depth    = 112;  // messages between the ROB and their final status
  localparam int Lines    = 32;   // descriptor line pairs referenced by those messages, four each
  localparam int NtDepth  = 32;   // write-backs waiting for their B or their notifications
  localparam int DepthBits = $clog2(Depth);
  localparam int LineBits  = $clog2(Lines);
  localparam int NtBits    = $clog2(NtDepth);

  // Messages of one turn share their TX and RX descriptor lines, so a queue entry keeps only
  // the 16-byte slot within each line and the line pair is stored once, in the line table.
  typedef struct packed {
    logic                 new_line;   // first message of its line pair
    logic [1:0]           tx_word;
    logic [1:0]           rx_word;
    logic [LenWidth-1:0]  length;
    logic [3:0]           status;
    logic                 notify_tx;
    logic                 notify_rx;
  } entry_t;

  typedef struct packed {
    logic [RingWidth-1:0] ring;
    logic [HpaWidth-1:6]  tx_line;
    logic [HpaWidth-1:6]  rx_line;
  } line_t;

  typedef struct packed {
    logic [2:0]           count;      // words of the write-back that asked for a notification
    logic [RingWidth-1:0] ring;
    logic                 dir;
  } notice_t;

  // INTAKE
  logic                 cpl_take;
  line_t                cpl_line;
  logic                 cpl_new_line;
  line_t                last_line;
  logic                 last_line_valid;
  logic [DepthBits:0]   message_count;

  // QUEUE AND LINE TABLE
  entry_t               entries [Depth];
  logic [DepthBits-1:0] entry_write;
  logic [DepthBits-1:0] entry_read;
  logic [DepthBits:0]   entry_count;
  line_t                lines [Lines];
  logic [LineBits-1:0]  line_write;
  logic [LineBits-1:0]  line_held;      // line of the last message loaded into the head
  logic [LineBits:0]    lines_used;
  entry_t               next_entry;
  logic                 head_load;

  // HEAD
  logic                 head_valid;
  entry_t               head;
  line_t                head_line;

  // PAYLOAD EVENTS
  logic                 done_err [Depth];
  logic [DepthBits-1:0] done_write;
  logic [DepthBits-1:0] done_read;
  logic [DepthBits:0]   done_count;
  logic                 b_err [Depth];
  logic [DepthBits-1:0] b_write;
  logic [DepthBits-1:0] b_read;
  logic [DepthBits:0]   b_count;

  // RETIREMENT
  logic                 head_payload;
  logic                 head_known;
  logic [3:0]           final_status;
  logic [LenWidth-1:0]  moved_length;
  logic                 retire;
  logic                 drain;

  // COALESCERS
  logic                     tx_accept, rx_accept;
  logic                     tx_request, rx_request;
  logic                     tx_grant, rx_grant;
  logic [RingWidth-1:0]     tx_ring, rx_ring;
  logic [HpaWidth-1:6]      tx_line, rx_line;
  logic [3:0]               tx_used, rx_used;
  logic [3:0][3:0]          tx_status, rx_status;
  logic [3:0][LenWidth-1:0] tx_length, rx_length;
  logic [2:0]               tx_notify_count, rx_notify_count;

  // WRITE-BACK REGISTER
  logic                     wb_free;
  logic [3:0]               wb_used;
  logic [3:0][3:0]          wb_status;
  logic [3:0][LenWidth-1:0] wb_length;

  // NOTIFICATIONS
  notice_t              notices [NtDepth];
  logic [NtBits-1:0]    notice_write;
  logic [NtBits-1:0]    notice_read;
  logic [NtBits:0]      notice_count;
  logic [NtBits:0]      b_received;     // write-back B responses whose notices are not yet sent
  logic                 notice_failed [NtDepth];   // the write-back's B was an error response
  logic                 head_failed;
  logic [2:0]           notice_sent;
  notice_t              notice_head;
  logic                 notice_ready;
  logic                 emit_valid;
  logic                 emit_take;
  logic                 notice_pop;
  logic                 nt_in_ready;
  logic                 nt_skid_valid;
  logic [RingWidth:0]   nt_skid;
  logic                 nt_out_free;

  // Queue indices wrap at Depth, which need not be a power of two.
  function automatic logic [DepthBits-1:0] advance(input logic [DepthBits-1:0] index);
    return (index == DepthBits'(Depth - 1)) ? '0 : index + 1'b1;
  endfunction

  // INTAKE
  // cpl_ready does not look at the record, so a line pair is reserved for every message.
  assign cpl_ready = (message_count < (DepthBits + 1)'(Depth)) && (lines_used < (LineBits + 1)'(Lines));
  assign cpl_take  = cpl_valid && cpl_ready;

  assign cpl_line     = '{ring: cpl.ring, tx_line: cpl.tx_slot[HpaWidth-1:6], rx_line: cpl.rx_slot[HpaWidth-1:6]};
  assign cpl_new_line = !last_line_valid || (cpl_line != last_line);

  assign next_entry = '{
    new_line:  cpl_new_line,
    tx_word:   cpl.tx_slot[5:4],
    rx_word:   cpl.rx_slot[5:4],
    length:    cpl.length,
    status:    cpl.status,
    notify_tx: cpl.notify_tx,
    notify_rx: cpl.notify_rx
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_line_valid <= 1'b0;
      message_count   <= '0;
    end else begin
      if (cpl_take) begin
        last_line_valid <= 1'b1;
      end
      message_count <= message_count + cpl_take - retire;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_take && cpl_new_line) begin
      last_line <= cpl_line;
    end
  end

  // QUEUE AND LINE TABLE
  // The line table starts with one held slot, so the first message always opens a new line.
  assign head_load = (entry_count != '0) && (!head_valid || retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_read  <= '0;
      entry_count <= '0;
      line_write  <= '0;
      line_held   <= LineBits'(Lines - 1);
      lines_used  <= (LineBits + 1)'(1);
    end else begin
      if (cpl_take) begin
        entry_write <= advance(entry_write);
      end
      if (head_load) begin
        entry_read <= advance(entry_read);
      end
      entry_count <= entry_count + cpl_take - head_load;
      if (cpl_take && cpl_new_line) begin
        line_write <= line_write + 1'b1;
      end
      if (head_load && entries[entry_read].new_line) begin
        line_held <= line_held + 1'b1;
      end
      lines_used <= lines_used + (cpl_take && cpl_new_line) - (head_load && entries[entry_read].new_line);
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_take) begin
      entries[entry_write] <= next_entry;
    end
    if (cpl_take && cpl_new_line) begin
      lines[line_write] <= cpl_line;
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (retire) begin
      head_valid <= 1'b0;
    end
  end

  // Both candidate lines are read from registers while the queue entry is read, so the entry's
  // new_line bit only picks between them.
  line_t                held_line;
  line_t                after_held_line;

  assign held_line       = lines[line_held];
  assign after_held_line = lines[line_held + 1'b1];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head      <= entries[entry_read];
      head_line <= entries[entry_read].new_line ? after_held_line : held_line;
    end
  end

  // PAYLOAD EVENTS
  // Both arrive in order over the messages with status OK; each such message takes one of each.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write <= '0;
      done_read  <= '0;
      done_count <= '0;
      b_write    <= '0;
      b_read     <= '0;
      b_count    <= '0;
    end else begin
      if (move_done_valid) begin
        done_write <= advance(done_write);
      end
      if (pay_b_valid) begin
        b_write <= advance(b_write);
      end
      if (retire && head_payload) begin
        done_read <= advance(done_read);
        b_read    <= advance(b_read);
      end
      done_count <= done_count + move_done_valid - (retire && head_payload);
      b_count    <= b_count + pay_b_valid - (retire && head_payload);
    end
  end

  always_ff @(posedge clk) begin
    if (move_done_valid) begin
      done_err[done_write] <= move_done_err;
    end
    if (pay_b_valid) begin
      b_err[b_write] <= pay_b_err;
    end
  end

  // FINAL STATUS
  assign head_payload = (head.status == StOk);
  assign head_known   = head_valid && (!head_payload || ((done_count != '0) && (b_count != '0)));

  always_comb begin
    final_status = head.status;
    if (head_payload && done_err[done_read]) begin
      final_status = StPayloadRead;
    end else if (head_payload && b_err[b_read]) begin
      final_status = StPayloadWrite;
    end
  end

  assign moved_length = (final_status == StOk) ? head.length : '0;

  // RETIREMENT
  // A message retires when both coalescers take its word in the same cycle.
  assign retire = head_known && tx_accept && rx_accept;
  assign drain  = !head_valid && (entry_count == '0) && !cpl_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_count <= '0;
      err_event    <= 1'b0;
    end else begin
      retire_count <= retire_count + 9'(retire);
      err_event    <= (retire && (final_status != StOk)) || (wb_b_valid && wb_b_err);
    end
  end

  // COALESCERS
  mre_cpl_merge u_tx_merge (
    .clk, .rst_n,
    .word_valid(head_known), .word_take(retire),
    .word_ring(head_line.ring), .word_line(head_line.tx_line), .word_slot(head.tx_word),
    .word_status(final_status), .word_length(moved_length), .word_notify(head.notify_tx),
    .word_accept(tx_accept), .drain,
    .flush_request(tx_request), .flush_grant(tx_grant),
    .flush_ring(tx_ring), .flush_line(tx_line), .flush_used(tx_used),
    .flush_status(tx_status), .flush_length(tx_length), .flush_notify_count(tx_notify_count)
  );

  mre_cpl_merge u_rx_merge (
    .clk, .rst_n,
    .word_valid(head_known), .word_take(retire),
    .word_ring(head_line.ring), .word_line(head_line.rx_line), .word_slot(head.rx_word),
    .word_status(final_status), .word_length(moved_length), .word_notify(head.notify_rx),
    .word_accept(rx_accept), .drain,
    .flush_request(rx_request), .flush_grant(rx_grant),
    .flush_ring(rx_ring), .flush_line(rx_line), .flush_used(rx_used),
    .flush_status(rx_status), .flush_length(rx_length), .flush_notify_count(rx_notify_count)
  );

  // WRITE-BACK REGISTER
  // A flush also reserves the notice of its write-back, so every B finds its notice.
  assign wb_free  = (!wb_valid || wb_ready) && (notice_count < (NtBits + 1)'(NtDepth));
  assign tx_grant = wb_free && tx_request;
  assign rx_grant = wb_free && rx_request && !tx_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (tx_grant || rx_grant) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_grant) begin
      wb_addr   <= tx_line;
      wb_used   <= tx_used;
      wb_status <= tx_status;
      wb_length <= tx_length;
    end else if (rx_grant) begin
      wb_addr   <= rx_line;
      wb_used   <= rx_used;
      wb_status <= rx_status;
      wb_length <= rx_length;
    end
  end

  // COMPLETION WORDS
  // Word k covers bytes 0 to 3 of the descriptor at byte 16 * k of the line.
  always_comb begin
    wb_data = '0;
    wb_strb = '0;
    for (int k = 0; k < 4; k++) begin
      if (wb_used[k]) begin
        wb_data[128*k +: 32] = {3'b0, wb_length[k], 8'b0, wb_status[k], 2'b0, (wb_status[k] != StOk), 1'b1};
        wb_strb[16*k +: 4]   = 4'hF;
      end
    end
  end

  // NOTICE QUEUE
  // One notice per write-back, pushed when it is flushed; write-back B responses return in order.
  // A write-back whose B is an error sends none of its notifications: the words may not be in memory.
  assign notice_head  = notices[notice_read];
  assign head_failed  = notice_failed[notice_read];
  assign notice_ready = (b_received != '0) && (notice_count != '0);
  assign emit_valid   = notice_ready && !head_failed && (notice_sent != notice_head.count);
  assign emit_take    = emit_valid && nt_in_ready;
  assign notice_pop   = notice_ready && (head_failed || (notice_sent == notice_head.count) || (emit_take && (notice_sent + 1'b1 == notice_head.count)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_write <= '0;
      notice_read  <= '0;
      notice_count <= '0;
      b_received   <= '0;
      notice_sent  <= '0;
    end else begin
      if (tx_grant || rx_grant) begin
        notice_write <= notice_write + 1'b1;
      end
      if (notice_pop) begin
        notice_read <= notice_read + 1'b1;
        notice_sent <= '0;
      end else if (emit_take) begin
        notice_sent <= notice_sent + 1'b1;
      end
      notice_count <= notice_count + (tx_grant || rx_grant) - notice_pop;
      b_received   <= b_received + wb_b_valid - notice_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_grant) begin
      notices[notice_write] <= '{count: tx_notify_count, ring: tx_ring, dir: 1'b0};
    end else if (rx_grant) begin
      notices[notice_write] <= '{count: rx_notify_count, ring: rx_ring, dir: 1'b1};
    end
  end

  // B responses arrive in notice order, so a B belongs to the first notice that has none yet.
  always_ff @(posedge clk) begin
    if (wb_b_valid) begin
      notice_failed[notice_read + b_received[NtBits-1:0]] <= wb_b_err;
    end
  end

  // NOTIFICATION PIN REGISTER AND SKID
  // nt_ready reaches only the load enables of these two registers; the emitter sees the skid.
  assign nt_in_ready = !nt_skid_valid;
  assign nt_out_free = !nt_valid || nt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nt_valid      <= 1'b0;
      nt_skid_valid <= 1'b0;
    end else begin
      if (nt_out_free) begin
        nt_valid <= nt_skid_valid || emit_take;
      end
      nt_skid_valid <= !nt_out_free && (nt_skid_valid || emit_take);
    end
  end

  always_ff @(posedge clk) begin
    if (nt_out_free && (nt_skid_valid || emit_take)) begin
      {nt_ring, nt_dir} <= nt_skid_valid ? nt_skid : {notice_head.ring, notice_head.dir};
    end
    if (emit_take && !nt_out_free) begin
      nt_skid <= {notice_head.ring, notice_head.dir};
    end
  end

endmodule
