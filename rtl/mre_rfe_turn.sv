// Turn plan: how many messages a ring's context word allows in one turn, and the descriptor lines to read.
module mre_rfe_turn
  import mre_pkg::*;
(
  input  logic         engine_enable,
  input  logic [255:0] context_word,

  output logic         work,
  output logic [2:0]   count,          // 1 to 4 messages when work is 1
  output logic [43:6]  tx_line,
  output logic [43:6]  rx_line,
  output logic [1:0]   tx_position,    // first TX descriptor within its line
  output logic [1:0]   rx_position
);

  // CONTEXT FIELDS
  logic [43:0] tx_base;
  logic [43:0] rx_base;
  logic [15:0] tx_tail;
  logic [15:0] tx_head;
  logic [15:0] rx_tail;
  logic [15:0] rx_head;
  logic [3:0]  tx_log2;
  logic [3:0]  rx_log2;
  logic        ring_enable;

  assign tx_base = context_word[43:0];
  assign rx_base = context_word[107:64];
  assign tx_tail = context_word[143:128];
  assign tx_head = context_word[159:144];
  assign rx_tail = context_word[175:160];
  assign rx_head = context_word[191:176];
  assign tx_log2 = context_word[195:192];
  assign rx_log2 = context_word[199:196];
  assign ring_enable = context_word[200];

  // AVAILABLE DESCRIPTORS, SATURATED AT 4
  logic [15:0] tx_available;
  logic [15:0] rx_available;
  logic [2:0]  tx_available_capped;
  logic [2:0]  rx_available_capped;

  assign tx_available = tx_tail - tx_head;
  assign rx_available = rx_tail - rx_head;
  assign tx_available_capped = (tx_available > 16'd4) ? 3'd4 : tx_available[2:0];
  assign rx_available_capped = (rx_available > 16'd4) ? 3'd4 : rx_available[2:0];

  // ROOM TO THE END OF EACH LINE
  logic [2:0] tx_room;
  logic [2:0] rx_room;

  assign tx_room = 3'd4 - {1'b0, tx_head[1:0]};
  assign rx_room = 3'd4 - {1'b0, rx_head[1:0]};

  // MESSAGE COUNT
  logic [2:0] available_min;
  logic [2:0] room_min;

  assign available_min = (tx_available_capped < rx_available_capped) ? tx_available_capped : rx_available_capped;
  assign room_min = (tx_room < rx_room) ? tx_room : rx_room;
  assign count = (available_min < room_min) ? available_min : room_min;
  assign work = engine_enable & ring_enable & (tx_tail != tx_head) & (rx_tail != rx_head);

  // DESCRIPTOR LINES
  // The slot is the index modulo the ring size, and a ring holds 4 to 4096 descriptors.
  logic [11:0] tx_size_mask;
  logic [11:0] rx_size_mask;
  logic [11:0] tx_slot;
  logic [11:0] rx_slot;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      tx_size_mask[i] = 4'(i) < tx_log2;
      rx_size_mask[i] = 4'(i) < rx_log2;
    end
  end

  assign tx_slot = tx_head[11:0] & tx_size_mask;
  assign rx_slot = rx_head[11:0] & rx_size_mask;
  assign tx_line = tx_base[43:6] + {28'd0, tx_slot[11:2]};
  assign rx_line = rx_base[43:6] + {28'd0, rx_slot[11:2]};
  assign tx_position = tx_head[1:0];
  assign rx_position = rx_head[1:0];

endmodule
