// ROB allocation: walks the oldest turn's messages, sets their fetch status and holds each in the output register.
module mre_rfe_alloc
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // OLDEST FETCH SLOT
  input  logic         head_ready,
  input  logic [2:0]   head_count,
  output logic [1:0]   message_index,
  output logic         head_retire,
  input  logic [5:0]   message_ring,
  input  logic [15:0]  message_domain,
  input  logic [43:4]  message_tx_slot,
  input  logic [43:4]  message_rx_slot,
  input  logic         message_desc_error,
  input  logic [47:0]  message_ipa,
  input  logic [12:0]  message_length,
  input  logic         message_bad_length,
  input  logic         message_page_cross,
  input  logic         message_notify_tx,
  input  logic [15:0]  message_grant_ref,
  input  logic [11:0]  message_offset,
  input  logic [12:0]  message_capacity,
  input  logic         message_notify_rx,

  // ROB ALLOCATION
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output msg_t         alloc_msg
);

  // FETCH STATUS, FIRST MATCH IN THE ORDER OF THE STATUS TABLE
  logic [3:0] status;

  always_comb begin
    if (message_desc_error) begin
      status = StDescRead;
    end else if (message_bad_length) begin
      status = StBadLength;
    end else if (message_page_cross) begin
      status = StPageCross;
    end else if (message_length > message_capacity) begin
      status = StCapacity;
    end else begin
      status = StOk;
    end
  end

  // MESSAGE WALK
  logic load;
  logic last;

  assign load = head_ready & (~alloc_valid | alloc_ready);
  assign last = {1'b0, message_index} == head_count - 3'd1;
  assign head_retire = load & last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_index <= 2'd0;
      alloc_valid <= 1'b0;
    end else begin
      if (load) begin
        message_index <= last ? 2'd0 : message_index + 2'd1;
      end
      if (load) begin
        alloc_valid <= 1'b1;
      end else if (alloc_ready) begin
        alloc_valid <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      alloc_msg.ring <= message_ring;
      alloc_msg.tx_slot <= message_tx_slot;
      alloc_msg.rx_slot <= message_rx_slot;
      alloc_msg.length <= message_length;
      alloc_msg.src_ipa <= message_ipa;
      alloc_msg.grant_ref <= message_grant_ref;
      alloc_msg.domain <= message_domain;
      alloc_msg.dst_offset <= message_offset;
      alloc_msg.notify_tx <= message_notify_tx;
      alloc_msg.notify_rx <= message_notify_rx;
      alloc_msg.status <= status;
    end
  end

endmodule
