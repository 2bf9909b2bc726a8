// Fetch slots: sixteen turns in flight, their descriptor reads and the descriptor fields that return.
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

  // Sixteen slots of up to four messages cover a descriptor round trip of 250 cycles at
  // 5.12 cycles a message, the rate of 400 Gb/s.
  localparam int SlotCount = 16;
  localparam int SlotWidth = $clog2(SlotCount);
  localparam int FieldCount = 4 * SlotCount;   // one per descriptor of each slot's line

  // POINTERS
  // The low bits select the slot, the top bit tells full from empty.
  logic [SlotWidth:0]   push_pointer;
  logic [SlotWidth:0]   issue_pointer;
  logic                 issue_rx;
  logic [SlotWidth:0]   head_pointer;
  logic [SlotWidth-1:0] push_slot;
  logic [SlotWidth-1:0] issue_slot;

  assign push_slot = push_pointer[SlotWidth-1:0];
  assign issue_slot = issue_pointer[SlotWidth-1:0];
  assign slot_free = (push_pointer[SlotWidth] == head_pointer[SlotWidth]) || (push_slot != head_pointer[SlotWidth-1:0]);

  // TURN FIELDS
  logic [5:0]           slot_ring        [SlotCount];
  logic [2:0]           slot_count       [SlotCount];
  logic [43:6]          slot_tx_line     [SlotCount];
  logic [43:6]          slot_rx_line     [SlotCount];
  logic [1:0]           slot_tx_position [SlotCount];
  logic [1:0]           slot_rx_position [SlotCount];
  logic [15:0]          slot_domain      [SlotCount];
  logic [SlotCount-1:0] slot_tx_arrived;
  logic [SlotCount-1:0] slot_rx_arrived;
  logic [SlotCount-1:0] slot_error;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SlotCount; s++) begin
      if (push && push_slot == SlotWidth'(s)) begin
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
  // The ID carries the slot modulo 4.
  logic issue_load;
  logic issue_next;

  assign issue_next = issue_pointer != push_pointer;
  assign issue_load = ~desc_ar_valid | desc_ar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ar_valid <= 1'b0;
      issue_pointer <= '0;
      issue_rx <= 1'b0;
    end else if (issue_load) begin
      desc_ar_valid <= issue_next;
      if (issue_next) begin
        issue_rx <= ~issue_rx;
        if (issue_rx) begin
          issue_pointer <= issue_pointer + 1'b1;
        end
      end
    end
  end

  // The line is read through a one-hot select held beside the issue pointer, an AND-OR of the
  // sixteen slots; an indexed read mapped as a mux tree of about twice the cells.
  logic [SlotCount-1:0] issue_select;
  logic [43:6]          issue_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select <= SlotCount'(1);
    end else if (issue_load && issue_next && issue_rx) begin
      issue_select <= {issue_select[SlotCount-2:0], issue_select[SlotCount-1]};
    end
  end

  always_comb begin
    issue_line = '0;
    for (int s = 0; s < SlotCount; s++) begin
      issue_line |= {38{issue_select[s]}} & (issue_rx ? slot_rx_line[s] : slot_tx_line[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load && issue_next) begin
      desc_ar_slot <= {issue_slot[1:0], issue_rx};
      desc_ar_addr <= issue_line;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) issue_select == SlotCount'(1) << issue_slot);

  // DESCRIPTOR BEATS
  // A beat is written to its slot one cycle after it arrives, from a register, so the slot and
  // position enables of the field registers come from flops rather than from the R bus. Each
  // position keeps bits 61:0, which hold every field of a TX and of an RX descriptor, and the
  // length checks of a TX descriptor, made from the R bus in parallel with the slot lookup.
  logic                 beat_valid;
  logic [SlotWidth-1:0] beat_slot;
  logic                 stage_valid;
  logic [SlotWidth-1:0] stage_slot;
  logic                 stage_rx;
  logic                 stage_err;
  logic [63:0]          stage_field [4];     // page cross, bad length, descriptor bits 61:0
  logic [12:0]          beat_length [4];

  assign beat_valid = r_valid && (r_id[5:3] == 3'b110);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      beat_length[p] = r_data[128*p+48 +: 13];
    end
  end

  mre_rfe_beat_slot #(.SlotCount(SlotCount)) u_beat_slot (
    .clk, .rst_n, .beat_valid, .beat_id(r_id[2:0]), .beat_slot
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage_slot <= beat_slot;
      stage_rx <= r_id[0];
      stage_err <= r_err;
      for (int p = 0; p < 4; p++) begin
        stage_field[p] <= {({2'b00, r_data[128*p +: 12]} + {1'b0, beat_length[p]}) > 14'd4096,
                           (beat_length[p] == 13'd0) || (beat_length[p] > 13'd4096),
                           r_data[128*p +: 62]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tx_arrived <= '0;
      slot_rx_arrived <= '0;
      slot_error <= '0;
    end else begin
      for (int s = 0; s < SlotCount; s++) begin
        if (push && push_slot == SlotWidth'(s)) begin
          slot_tx_arrived[s] <= 1'b0;
          slot_rx_arrived[s] <= 1'b0;
          slot_error[s] <= 1'b0;
        end else if (stage_valid && stage_slot == SlotWidth'(s)) begin
          if (!stage_rx) begin
            slot_tx_arrived[s] <= 1'b1;
          end
          if (stage_rx) begin
            slot_rx_arrived[s] <= 1'b1;
          end
          if (stage_err) begin
            slot_error[s] <= 1'b1;
          end
        end
      end
    end
  end

  // DESCRIPTOR FIELDS, INDEXED BY SLOT AND MESSAGE OF THE TURN
  // The beat is rotated by the turn's first position as it is written, so the read-out index is
  // the head and the message index, both registers, with no position adder before the 64:1 mux.
  // A turn never runs past its line, so the rotation does not wrap for its messages.
  logic [1:0]  stage_position;
  logic [63:0] stage_message [4];

  assign stage_position = stage_rx ? slot_rx_position[stage_slot] : slot_tx_position[stage_slot];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      stage_message[m] = stage_field[stage_position + 2'(m)];
    end
  end

  logic [47:0] tx_ipa         [FieldCount];
  logic [12:0] tx_length      [FieldCount];
  logic        tx_bad_length  [FieldCount];
  logic        tx_page_cross  [FieldCount];
  logic        tx_notify      [FieldCount];
  logic [15:0] rx_grant_ref   [FieldCount];
  logic [11:0] rx_offset      [FieldCount];
  logic [12:0] rx_capacity    [FieldCount];
  logic        rx_notify      [FieldCount];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SlotCount; s++) begin
      for (int m = 0; m < 4; m++) begin
        if (stage_valid && !stage_rx && stage_slot == SlotWidth'(s)) begin
          tx_ipa[4*s+m] <= stage_message[m][47:0];
          tx_length[4*s+m] <= stage_message[m][60:48];
          tx_bad_length[4*s+m] <= stage_message[m][62];
          tx_page_cross[4*s+m] <= stage_message[m][63];
          tx_notify[4*s+m] <= stage_message[m][61];
        end
        if (stage_valid && stage_rx && stage_slot == SlotWidth'(s)) begin
          rx_grant_ref[4*s+m] <= stage_message[m][15:0];
          rx_offset[4*s+m] <= stage_message[m][27:16];
          rx_capacity[4*s+m] <= stage_message[m][40:28];
          rx_notify[4*s+m] <= stage_message[m][61];
        end
      end
    end
  end

  // OLDEST SLOT
  // Every read of the oldest slot and of its message is an AND-OR through one-hot selects: the
  // slot's from a register rotated with the head pointer, the message's from the message index.
  // These reads feed the allocation register through the capacity check, and as indexed reads
  // of 16 and 64 words they mapped to mux trees of about 90 cells for each bit of that register.
  logic [SlotWidth-1:0]  head;
  logic [SlotCount-1:0]  head_select;
  logic [3:0]            index_select;
  logic [FieldCount-1:0] field_select;
  logic [1:0]            head_tx_position;
  logic [1:0]            head_rx_position;
  logic [43:6]           head_tx_line;
  logic [43:6]           head_rx_line;

  assign head = head_pointer[SlotWidth-1:0];
  assign index_select = 4'(1) << message_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= SlotCount'(1);
    end else if (head_retire) begin
      head_select <= {head_select[SlotCount-2:0], head_select[SlotCount-1]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) head_select == SlotCount'(1) << head);

  always_comb begin
    for (int s = 0; s < SlotCount; s++) begin
      for (int m = 0; m < 4; m++) begin
        field_select[4*s+m] = head_select[s] & index_select[m];
      end
    end
  end

  assign head_ready = (head_pointer != push_pointer) & |(head_select & slot_tx_arrived & slot_rx_arrived);

  always_comb begin
    head_count = '0;
    head_tx_position = '0;
    head_rx_position = '0;
    head_tx_line = '0;
    head_rx_line = '0;
    message_ring = '0;
    message_domain = '0;
    for (int s = 0; s < SlotCount; s++) begin
      head_count |= {3{head_select[s]}} & slot_count[s];
      head_tx_position |= {2{head_select[s]}} & slot_tx_position[s];
      head_rx_position |= {2{head_select[s]}} & slot_rx_position[s];
      head_tx_line |= {38{head_select[s]}} & slot_tx_line[s];
      head_rx_line |= {38{head_select[s]}} & slot_rx_line[s];
      message_ring |= {6{head_select[s]}} & slot_ring[s];
      message_domain |= {16{head_select[s]}} & slot_domain[s];
    end
  end

  assign message_tx_slot = {head_tx_line, head_tx_position + message_index};
  assign message_rx_slot = {head_rx_line, head_rx_position + message_index};
  assign message_desc_error = |(head_select & slot_error);

  always_comb begin
    message_ipa = '0;
    message_length = '0;
    message_bad_length = 1'b0;
    message_page_cross = 1'b0;
    message_notify_tx = 1'b0;
    message_grant_ref = '0;
    message_offset = '0;
    message_capacity = '0;
    message_notify_rx = 1'b0;
    for (int f = 0; f < FieldCount; f++) begin
      message_ipa |= {48{field_select[f]}} & tx_ipa[f];
      message_length |= {13{field_select[f]}} & tx_length[f];
      message_bad_length |= field_select[f] & tx_bad_length[f];
      message_page_cross |= field_select[f] & tx_page_cross[f];
      message_notify_tx |= field_select[f] & tx_notify[f];
      message_grant_ref |= {16{field_select[f]}} & rx_grant_ref[f];
      message_offset |= {12{field_select[f]}} & rx_offset[f];
      message_capacity |= {13{field_select[f]}} & rx_capacity[f];
      message_notify_rx |= field_select[f] & rx_notify[f];
    end
  end

  // PUSH AND RETIRE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      head_pointer <= '0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (head_retire) begin
        head_pointer <= head_pointer + 1'b1;
      end
    end
  end

endmodule
