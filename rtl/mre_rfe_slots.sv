// Fetch slots: four turns in flight, their descriptor reads and the descriptor fields that return.
module mre_rfe_slots
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // TURN PUSH
  output logic         slot_free,
  input  logic         push,
  input  logic [5:0]   push_ring,
  input  logic [2:0]   push_count,
  input  logic [43:6]  push_tx_line,
  input  logic [43:6]  push_rx_line,
  input  logic [1:0]   push_tx_position,
  input  logic [1:0]   push_rx_position,
  input  logic [15:0]  push_domain,

  // DESCRIPTOR READS
  output logic         desc_ar_valid,
  input  logic         desc_ar_ready,
  output logic [2:0]   desc_ar_slot,
  output logic [43:6]  desc_ar_addr,

  // READ DATA BROADCAST
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,

  // OLDEST SLOT AND ONE MESSAGE OF ITS TURN
  output logic         head_ready,
  output logic [2:0]   head_count,
  input  logic [1:0]   message_index,
  input  logic         head_retire,
  output logic [5:0]   message_ring,
  output logic [15:0]  message_domain,
  output logic [43:4]  message_tx_slot,
  output logic [43:4]  message_rx_slot,
  output logic         message_desc_error,
  output logic [47:0]  message_ipa,
  output logic [12:0]  message_length,
  output logic         message_bad_length,
  output logic         message_page_cross,
  output logic         message_notify_tx,
  output logic [15:0]  message_grant_ref,
  output logic [11:0]  message_offset,
  output logic [12:0]  message_capacity,
  output logic         message_notify_rx
);

  // POINTERS
  // Three bits each: two select the slot, the top bit tells full from empty.
  logic [2:0] push_pointer;
  logic [2:0] issue_pointer;
  logic       issue_rx;
  logic [2:0] head_pointer;

  assign slot_free = (push_pointer[2] == head_pointer[2]) || (push_pointer[1:0] != head_pointer[1:0]);

  // TURN FIELDS
  logic [5:0]  slot_ring        [4];
  logic [2:0]  slot_count       [4];
  logic [43:6] slot_tx_line     [4];
  logic [43:6] slot_rx_line     [4];
  logic [1:0]  slot_tx_position [4];
  logic [1:0]  slot_rx_position [4];
  logic [15:0] slot_domain      [4];
  logic [3:0]  slot_tx_arrived;
  logic [3:0]  slot_rx_arrived;
  logic [3:0]  slot_error;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (push && push_pointer[1:0] == 2'(s)) begin
        slot_ring[s] <= push_ring;
        slot_count[s] <= push_count;
        slot_tx_line[s] <= push_tx_line;
        slot_rx_line[s] <= push_rx_line;
        slot_tx_position[s] <= push_tx_position;
        slot_rx_position[s] <= push_rx_position;
        slot_domain[s] <= push_domain;
      end
    end
  end

  // DESCRIPTOR READ REQUESTS
  // Each turn reads its TX line, then its RX line, from an output register.
  logic issue_load;
  logic issue_next;

  assign issue_next = issue_pointer != push_pointer;
  assign issue_load = ~desc_ar_valid | desc_ar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ar_valid <= 1'b0;
      issue_pointer <= 3'd0;
      issue_rx <= 1'b0;
    end else if (issue_load) begin
      desc_ar_valid <= issue_next;
      if (issue_next) begin
        issue_rx <= ~issue_rx;
        if (issue_rx) begin
          issue_pointer <= issue_pointer + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load && issue_next) begin
      desc_ar_slot <= {issue_pointer[1:0], issue_rx};
      desc_ar_addr <= issue_rx ? slot_rx_line[issue_pointer[1:0]] : slot_tx_line[issue_pointer[1:0]];
    end
  end

  // DESCRIPTOR BEATS
  logic       beat_valid;
  logic [1:0] beat_slot;
  logic       beat_rx;

  assign beat_valid = r_valid && (r_id[5:3] == 3'b110);
  assign beat_slot = r_id[2:1];
  assign beat_rx = r_id[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tx_arrived <= '0;
      slot_rx_arrived <= '0;
      slot_error <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (push && push_pointer[1:0] == 2'(s)) begin
          slot_tx_arrived[s] <= 1'b0;
          slot_rx_arrived[s] <= 1'b0;
          slot_error[s] <= 1'b0;
        end else if (beat_valid && beat_slot == 2'(s)) begin
          if (!beat_rx) begin
            slot_tx_arrived[s] <= 1'b1;
          end
          if (beat_rx) begin
            slot_rx_arrived[s] <= 1'b1;
          end
          if (r_err) begin
            slot_error[s] <= 1'b1;
          end
        end
      end
    end
  end

  // DESCRIPTOR FIELDS, INDEXED BY SLOT AND POSITION IN THE LINE
  // The length checks of the TX descriptor are made as the beat arrives.
  logic [47:0] tx_ipa         [16];
  logic [12:0] tx_length      [16];
  logic        tx_bad_length  [16];
  logic        tx_page_cross  [16];
  logic        tx_notify      [16];
  logic [15:0] rx_grant_ref   [16];
  logic [11:0] rx_offset      [16];
  logic [12:0] rx_capacity    [16];
  logic        rx_notify      [16];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (beat_valid && !beat_rx && beat_slot == 2'(s)) begin
          tx_ipa[4*s+p] <= r_data[128*p +: 48];
          tx_length[4*s+p] <= r_data[128*p+48 +: 13];
          tx_bad_length[4*s+p] <= (r_data[128*p+48 +: 13] == 13'd0) || (r_data[128*p+48 +: 13] > 13'd4096);
          tx_page_cross[4*s+p] <= ({2'b00, r_data[128*p +: 12]} + {1'b0, r_data[128*p+48 +: 13]}) > 14'd4096;
          tx_notify[4*s+p] <= r_data[128*p+61];
        end
        if (beat_valid && beat_rx && beat_slot == 2'(s)) begin
          rx_grant_ref[4*s+p] <= r_data[128*p +: 16];
          rx_offset[4*s+p] <= r_data[128*p+16 +: 12];
          rx_capacity[4*s+p] <= r_data[128*p+28 +: 13];
          rx_notify[4*s+p] <= r_data[128*p+61];
        end
      end
    end
  end

  // OLDEST SLOT
  logic [1:0] head;
  logic [1:0] tx_position;
  logic [1:0] rx_position;
  logic [3:0] tx_index;
  logic [3:0] rx_index;

  assign head = head_pointer[1:0];
  assign head_ready = (head_pointer != push_pointer) & slot_tx_arrived[head] & slot_rx_arrived[head];
  assign head_count = slot_count[head];

  // A turn never runs past its line, so the position does not wrap.
  assign tx_position = slot_tx_position[head] + message_index;
  assign rx_position = slot_rx_position[head] + message_index;
  assign tx_index = {head, tx_position};
  assign rx_index = {head, rx_position};

  assign message_ring = slot_ring[head];
  assign message_domain = slot_domain[head];
  assign message_tx_slot = {slot_tx_line[head], tx_position};
  assign message_rx_slot = {slot_rx_line[head], rx_position};
  assign message_desc_error = slot_error[head];
  assign message_ipa = tx_ipa[tx_index];
  assign message_length = tx_length[tx_index];
  assign message_bad_length = tx_bad_length[tx_index];
  assign message_page_cross = tx_page_cross[tx_index];
  assign message_notify_tx = tx_notify[tx_index];
  assign message_grant_ref = rx_grant_ref[rx_index];
  assign message_offset = rx_offset[rx_index];
  assign message_capacity = rx_capacity[rx_index];
  assign message_notify_rx = rx_notify[rx_index];

  // PUSH AND RETIRE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= 3'd0;
      head_pointer <= 3'd0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 3'd1;
      end
      if (head_retire) begin
        head_pointer <= head_pointer + 3'd1;
      end
    end
  end

endmodule
