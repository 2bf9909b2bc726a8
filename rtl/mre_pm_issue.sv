// Payload move intake: decodes each move and issues its read burst within the payload read credits.
module mre_pm_issue
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // MOVES
  input  logic         move_valid,
  output logic         move_ready,
  input  move_t        move,

  // READ BURST
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [43:6]  ar_addr,
  output logic [7:0]   ar_len,

  // STAGING CREDITS
  input  logic         credit_return,    // one beat left the staging FIFO

  // BURST RECORD TO THE QUEUE
  input  logic         queue_full,
  output logic         push_valid,
  output logic [43:6]  push_dst_line,
  output logic [5:0]   push_dst_beats_less1,
  output logic [5:0]   push_src_beats_less1,
  output logic [5:0]   push_rotation,
  output logic         push_skip_first,
  output logic         push_extra_last,
  output logic [5:0]   push_dst_first_byte,
  output logic [5:0]   push_dst_last_byte
);

  // Beats read or in the staging FIFO. 256 cover 0.78 beats a cycle over 328 cycles, so a 240-cycle payload
  // read keeps 400 Gb/s; the 128-beat FIFO alone would cap it at 266 Gb/s. axr_rready guards the FIFO.
  localparam logic [8:0] ReadBeats = 9'd256;

  // SKID REGISTER BEHIND THE REGISTERED READY
  logic   skid_valid;
  move_t  skid_move;
  logic   decoded_valid;
  logic   launch;
  logic   decoded_free;
  logic   take_input;
  logic   input_to_skid;
  logic   skid_to_decoded;
  logic   load_decoded;
  move_t  next_move;

  assign decoded_free    = !decoded_valid || launch;
  assign take_input      = move_valid && move_ready;
  assign skid_to_decoded = skid_valid && decoded_free;
  assign input_to_skid   = take_input && (skid_valid || !decoded_free);
  assign load_decoded    = skid_to_decoded || (take_input && !input_to_skid);
  assign next_move       = skid_valid ? skid_move : move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      move_ready <= 1'b0;
    end else begin
      skid_valid <= input_to_skid || (skid_valid && !skid_to_decoded);
      move_ready <= !(input_to_skid || (skid_valid && !skid_to_decoded));
    end
  end

  always_ff @(posedge clk) begin
    if (input_to_skid) begin
      skid_move <= move;
    end
  end

  // DECODE
  // Both buffers lie in one 4 KB page, so the last byte offset fits 12 bits and a burst has at most 64 beats.
  logic [5:0]  source_offset;
  logic [5:0]  destination_offset;
  logic [11:0] source_end;
  logic [11:0] destination_end;
  logic [5:0]  source_beats_less1;
  logic [5:0]  destination_beats_less1;
  logic        skip_first;
  logic        extra_last;

  assign source_offset           = next_move.src_addr[5:0];
  assign destination_offset      = next_move.dst_addr[5:0];
  assign source_end              = 12'(source_offset) + next_move.length[11:0] - 12'd1;
  assign destination_end         = 12'(destination_offset) + next_move.length[11:0] - 12'd1;
  assign source_beats_less1      = source_end[11:6];
  assign destination_beats_less1 = destination_end[11:6];

  // A destination offset below the source offset makes the first source beat feed no W beat by itself.
  assign skip_first = destination_offset < source_offset;

  // One W beat more than the source beats that produce one: it carries the tail of the last source beat.
  assign extra_last = (7'(destination_beats_less1) + 7'(skip_first)) > 7'(source_beats_less1);

  // DECODED MOVE
  logic [43:6] decoded_src_line;
  logic [5:0]  decoded_src_beats_less1;
  logic [43:6] decoded_dst_line;
  logic [5:0]  decoded_dst_beats_less1;
  logic [5:0]  decoded_rotation;
  logic        decoded_skip_first;
  logic        decoded_extra_last;
  logic [5:0]  decoded_dst_first_byte;
  logic [5:0]  decoded_dst_last_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else if (decoded_free) begin
      decoded_valid <= load_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (load_decoded) begin
      decoded_src_line        <= next_move.src_addr[43:6];
      decoded_src_beats_less1 <= source_beats_less1;
      decoded_dst_line        <= next_move.dst_addr[43:6];
      decoded_dst_beats_less1 <= destination_beats_less1;
      decoded_rotation        <= destination_offset - source_offset;
      decoded_skip_first      <= skip_first;
      decoded_extra_last      <= extra_last;
      decoded_dst_first_byte  <= destination_offset;
      decoded_dst_last_byte   <= destination_end[5:0];
    end
  end

  // LAUNCH: READ BURST AND BURST RECORD TOGETHER
  logic [8:0] credits;
  logic       credits_cover_burst;
  logic       ar_free;

  assign credits_cover_burst = credits > 9'(decoded_src_beats_less1);
  assign ar_free             = !ar_valid || ar_ready;
  assign launch              = decoded_valid && credits_cover_burst && !queue_full && ar_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_free) begin
      ar_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      ar_addr <= decoded_src_line;
      ar_len  <= 8'(decoded_src_beats_less1);
    end
  end

  // READ CREDITS
  // Taken for the whole burst at launch and returned beat by beat at the staging read.
  logic [8:0] credits_taken;

  assign credits_taken = launch ? 9'(decoded_src_beats_less1) + 9'd1 : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= ReadBeats;
    end else begin
      credits <= credits - credits_taken + 9'(credit_return);
    end
  end

  // BURST RECORD
  assign push_valid           = launch;
  assign push_dst_line        = decoded_dst_line;
  assign push_dst_beats_less1 = decoded_dst_beats_less1;
  assign push_src_beats_less1 = decoded_src_beats_less1;
  assign push_rotation        = decoded_rotation;
  assign push_skip_first      = decoded_skip_first;
  assign push_extra_last      = decoded_extra_last;
  assign push_dst_first_byte  = decoded_dst_first_byte;
  assign push_dst_last_byte   = decoded_dst_last_byte;

endmodule
