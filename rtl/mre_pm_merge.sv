// Merge of consecutive rotated beats into W beats with destination strobes, and the per-move done pulse.
module mre_pm_merge (
  input  logic         clk,
  input  logic         rst_n,

  // ROTATED BEATS FROM STAGING
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic         in_err,
  input  logic         in_skip,           // first beat of a move that builds no W beat by itself
  output logic         in_pop,

  // BURST RECORDS IN WRITE ORDER
  input  logic         burst_valid,
  input  logic [5:0]   burst_rotation,
  input  logic [5:0]   burst_src_beats_less1,
  input  logic         burst_extra_last,
  input  logic [5:0]   burst_dst_first_byte,
  input  logic [5:0]   burst_dst_last_byte,
  output logic         burst_pop,
  output logic         burst_retire,

  // W BEATS
  output logic         w_valid,
  input  logic         w_ready,
  output logic [511:0] w_data,
  output logic [63:0]  w_strb,
  output logic         w_last,

  // DONE
  output logic         done_valid,
  output logic         done_err
);

  // CURRENT MOVE
  logic       move_valid;
  logic [5:0] move_rotation;
  logic [5:0] move_src_beats_less1;
  logic       move_extra_last;
  logic [5:0] move_dst_first_byte;
  logic [5:0] move_dst_last_byte;
  logic [5:0] source_index;           // source beats merged so far
  logic       extra_pending;          // only the extra last W beat remains
  logic       beat_sent;              // a W beat of this move was built
  logic       move_err;               // an R beat of this move had an error

  // MERGE STEP
  // A W beat may be built before its move's AW is granted: the write master passes W only in AW order.
  logic output_free;
  logic step;
  logic send_extra;
  logic take_source;
  logic last_source;
  logic build_beat;
  logic beat_first;
  logic beat_last;
  logic beat_err;
  logic move_done;

  assign output_free  = !w_valid || w_ready;
  assign step         = move_valid && output_free;
  assign send_extra   = step && extra_pending;
  assign take_source  = step && !extra_pending && in_valid;
  assign last_source  = source_index == move_src_beats_less1;
  assign build_beat   = send_extra || (take_source && !in_skip);
  assign beat_first   = !beat_sent;
  assign beat_last    = extra_pending || (last_source && !move_extra_last);
  assign beat_err     = move_err || (!extra_pending && in_err);
  assign move_done    = send_extra || (take_source && last_source && !move_extra_last);
  assign burst_pop    = burst_valid && (!move_valid || move_done);
  assign burst_retire = move_done;

  // NEXT MOVE'S FIRST BEAT BESIDE THE EXTRA BEAT
  // A first beat that builds no W beat only fills the previous-beat register. Taken in the cycle of the extra
  // beat of the move before, it costs no merge cycle.
  logic absorb;

  assign absorb = send_extra && in_valid && in_skip;
  assign in_pop = take_source || absorb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid    <= 1'b0;
      source_index  <= '0;
      extra_pending <= 1'b0;
      beat_sent     <= 1'b0;
      move_err      <= 1'b0;
    end else if (move_done || !move_valid) begin
      move_valid    <= burst_valid;
      source_index  <= absorb ? 6'd1 : 6'd0;
      extra_pending <= absorb && (burst_src_beats_less1 == 6'd0);
      beat_sent     <= 1'b0;
      move_err      <= absorb && in_err;
    end else begin
      source_index  <= source_index + 6'(take_source);
      extra_pending <= extra_pending || (take_source && last_source);
      beat_sent     <= beat_sent || build_beat;
      move_err      <= move_err || (take_source && in_err);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_pop) begin
      move_rotation        <= burst_rotation;
      move_src_beats_less1 <= burst_src_beats_less1;
      move_extra_last      <= burst_extra_last;
      move_dst_first_byte  <= burst_dst_first_byte;
      move_dst_last_byte   <= burst_dst_last_byte;
    end
  end

  // BYTE MERGE
  // Bytes below the rotation come from the previous source beat; the rest from the current one.
  logic [511:0] previous_data;
  logic [63:0]  from_previous;
  logic [63:0]  after_first;
  logic [63:0]  before_last;
  logic [511:0] merged_data;
  logic [63:0]  merged_strb;

  assign from_previous = ~({64{1'b1}} << move_rotation);
  assign after_first   = {64{1'b1}} << move_dst_first_byte;
  assign before_last   = {64{1'b1}} >> (6'd63 - move_dst_last_byte);

  for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_byte
    assign merged_data[8*byte_index +: 8] = from_previous[byte_index] ? previous_data[8*byte_index +: 8]
                                                                      : in_data[8*byte_index +: 8];
    assign merged_strb[byte_index] = !beat_err
                                  && (!beat_first || after_first[byte_index])
                                  && (!beat_last || before_last[byte_index]);
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      previous_data <= in_data;
    end
  end

  // MERGE REGISTER
  logic w_err;                        // the move had an R error, kept for its done pulse

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (output_free) begin
      w_valid <= build_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && build_beat) begin
      w_data <= merged_data;
      w_strb <= merged_strb;
      w_last <= beat_last;
      w_err  <= beat_err;
    end
  end

  // DONE PULSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_err   <= 1'b0;
    end else begin
      done_valid <= w_valid && w_ready && w_last;
      done_err   <= w_valid && w_ready && w_last && w_err;
    end
  end

endmodule
