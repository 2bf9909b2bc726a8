// Ring front end: doorbells, ring scheduling, descriptor fetch and ROB allocation.
module mre_rfe
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,       // db_ready stays 0 while the caches are swept
  input  logic         engine_enable,

  // DOORBELL PINS
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [5:0]   db_ring,
  input  logic         db_dir,
  input  logic [15:0]  db_tail,

  // DESCRIPTOR READS: ONE 64-BYTE BEAT EACH, ID 11_0ttd
  output logic         desc_ar_valid,
  input  logic         desc_ar_ready,
  output logic [2:0]   desc_ar_slot,
  output logic [43:6]  desc_ar_addr,

  // READ DATA BROADCAST
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,

  // ROB ALLOCATION, IN RING ORDER
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output msg_t         alloc_msg,

  // INDIRECT CONTEXT ACCESS
  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [5:0]   ctx_ring,
  input  logic [31:0]  ctx_mask,
  input  logic [255:0] ctx_wdata,
  output logic         ctx_done,
  output logic [255:0] ctx_rdata
);

  // DOORBELLS
  logic        db_head_valid;
  logic [5:0]  db_head_ring;
  logic        db_head_tx_set;
  logic [15:0] db_head_tx_tail;
  logic        db_head_rx_set;
  logic [15:0] db_head_rx_tail;
  logic        db_pop;

  mre_rfe_doorbell u_doorbell (
    .clk,
    .rst_n,
    .init_busy,
    .db_valid,
    .db_ready,
    .db_ring,
    .db_dir,
    .db_tail,
    .head_valid(db_head_valid),
    .head_ring(db_head_ring),
    .head_tx_set(db_head_tx_set),
    .head_tx_tail(db_head_tx_tail),
    .head_rx_set(db_head_rx_set),
    .head_rx_tail(db_head_rx_tail),
    .head_pop(db_pop)
  );

  // SCHEDULER
  logic       pick_valid;
  logic [5:0] pick_ring;
  logic       pending_set;
  logic       pending_clear;
  logic [5:0] pending_ring;
  logic       turn_start;

  mre_rfe_sched u_sched (
    .clk,
    .rst_n,
    .set_valid(pending_set),
    .set_ring(pending_ring),
    .clear_valid(pending_clear),
    .clear_ring(pending_ring),
    .start_valid(turn_start),
    .start_ring(pick_ring),
    .pick_valid,
    .pick_ring
  );

  // CONTEXT MEMORY AND ITS PORT
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic         slot_free;
  logic         slot_push;
  logic [2:0]   slot_count;
  logic [43:6]  slot_tx_line;
  logic [43:6]  slot_rx_line;
  logic [1:0]   slot_tx_position;
  logic [1:0]   slot_rx_position;
  logic [15:0]  slot_domain;

  mre_sram #(.Words(64), .Bits(256)) ctx (
    .clk,
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  mre_rfe_port u_port (
    .clk,
    .rst_n,
    .engine_enable,
    .db_head_valid,
    .db_head_ring,
    .db_head_tx_set,
    .db_head_tx_tail,
    .db_head_rx_set,
    .db_head_rx_tail,
    .db_pop,
    .pick_valid,
    .pick_ring,
    .pending_set,
    .pending_clear,
    .pending_ring,
    .turn_start,
    .slot_free,
    .slot_push,
    .slot_count,
    .slot_tx_line,
    .slot_rx_line,
    .slot_tx_position,
    .slot_rx_position,
    .slot_domain,
    .ctx_req,
    .ctx_write,
    .ctx_ring,
    .ctx_mask,
    .ctx_wdata,
    .ctx_done,
    .ctx_rdata,
    .ram_enable,
    .ram_write,
    .ram_addr,
    .ram_wdata,
    .ram_rdata
  );

  // FETCH SLOTS
  logic         head_ready;
  logic [2:0]   head_count;
  logic [1:0]   message_index;
  logic         head_retire;
  logic [5:0]   message_ring;
  logic [15:0]  message_domain;
  logic [43:4]  message_tx_slot;
  logic [43:4]  message_rx_slot;
  logic         message_desc_error;
  logic [47:0]  message_ipa;
  logic [12:0]  message_length;
  logic         message_bad_length;
  logic         message_page_cross;
  logic         message_notify_tx;
  logic [15:0]  message_grant_ref;
  logic [11:0]  message_offset;
  logic [12:0]  message_capacity;
  logic         message_notify_rx;

  mre_rfe_slots u_slots (
    .clk,
    .rst_n,
    .slot_free,
    .push(slot_push),
    .push_ring(ram_addr),
    .push_count(slot_count),
    .push_tx_line(slot_tx_line),
    .push_rx_line(slot_rx_line),
    .push_tx_position(slot_tx_position),
    .push_rx_position(slot_rx_position),
    .push_domain(slot_domain),
    .desc_ar_valid,
    .desc_ar_ready,
    .desc_ar_slot,
    .desc_ar_addr,
    .r_valid,
    .r_id,
    .r_data,
    .r_err,
    .head_ready,
    .head_count,
    .message_index,
    .head_retire,
    .message_ring,
    .message_domain,
    .message_tx_slot,
    .message_rx_slot,
    .message_desc_error,
    .message_ipa,
    .message_length,
    .message_bad_length,
    .message_page_cross,
    .message_notify_tx,
    .message_grant_ref,
    .message_offset,
    .message_capacity,
    .message_notify_rx
  );

  // ROB ALLOCATION
  mre_rfe_alloc u_alloc (
    .clk,
    .rst_n,
    .head_ready,
    .head_count,
    .message_index,
    .head_retire,
    .message_ring,
    .message_domain,
    .message_tx_slot,
    .message_rx_slot,
    .message_desc_error,
    .message_ipa,
    .message_length,
    .message_bad_length,
    .message_page_cross,
    .message_notify_tx,
    .message_grant_ref,
    .message_offset,
    .message_capacity,
    .message_notify_rx,
    .alloc_valid,
    .alloc_ready,
    .alloc_msg
  );

endmodule
