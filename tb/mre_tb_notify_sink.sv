// Notification sink of the testbench: random nt_ready, counts per ring and direction, and the completion-before-notification rule.
module mre_tb_notify_sink
  import mre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic         nt_valid,
  output logic         nt_ready,
  input  logic [5:0]   nt_ring,
  input  logic         nt_dir
);

  // SETTINGS FROM THE SCRIPT
  int unsigned ready_percent = 100;
  // Set once the script has passed its last RESET, where the ring layout of the case holds.
  bit          order_check = 0;

  // COUNTS SINCE THE LAST RESET
  int unsigned received [RingSlots];
  int unsigned completed [RingSlots];   // descriptors whose done bit a returned write-back set
  int unsigned total = 0;
  bit          handshake = 0;           // a notification was taken at the last edge

  logic ready_q = 0;

  assign nt_ready = ready_q & rst_n;

  initial begin
    clear();
  end

  function automatic void clear();
    foreach (received[i]) begin
      received[i] = 0;
      completed[i] = 0;
    end
    total = 0;
    completion_log.delete();
  endfunction

  function automatic void set_ready_percent(input int unsigned percent);
    ready_percent = percent;
  endfunction

  function automatic void set_order_check(input bit enable);
    order_check = enable;
  endfunction

  // A completion logged at this edge was not visible to the engine before it, so only older ones count.
  function automatic void collect_completions();
    while (completion_log.size() != 0 && completion_log[0].cycle < cycle) begin
      completed[completion_log[0].slot]++;
      void'(completion_log.pop_front());
    end
  endfunction

  function automatic void take_notification();
    int slot = 2 * int'(nt_ring) + int'(nt_dir);
    if (order_check && completed[slot] <= received[slot]) begin
      fail(cycle, $sformatf("notification %0d for ring %0d dir %0d before the B of a write-back that completes a descriptor of it (%0d completed)",
                            received[slot] + 1, nt_ring, nt_dir, completed[slot]));
    end
    received[slot]++;
    total++;
  endfunction

  always @(posedge clk) begin
    handshake = 0;
    if (!rst_n) begin
      clear();
    end else begin
      collect_completions();
      if (nt_valid && nt_ready) begin
        take_notification();
        handshake = 1;
      end
    end
    ready_q <= random_percent(ready_percent);
  end

endmodule
