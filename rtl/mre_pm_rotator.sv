// Payload R beat intake and two-stage byte rotator into the staging write register.
module mre_pm_rotator
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // R BEATS FROM THE WEST INPUT REGISTER
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [511:0] r_data,
  input  logic         r_err,

  // BURST RECORDS IN READ ORDER
  input  logic         burst_valid,
  input  logic [5:0]   burst_rotation,
  input  logic [5:0]   burst_src_beats_less1,
  input  logic         burst_skip_first,
  output logic         burst_pop,
  output logic         burst_started,      // first R beat of a burst seen

  // STAGING WRITE REGISTER
  output logic         stage_valid,
  output logic [511:0] stage_data,
  output logic         stage_err,
  output logic         stage_skip          // first beat of a move that builds no W beat by itself
);

  // CURRENT READ BURST
  // The rotation sits in a register before the first beat arrives, so the shifter selects settle ahead of the data.
  logic       current_valid;
  logic       current_started;
  logic [5:0] current_rotation;
  logic [5:0] current_beats_left;    // beats after this one
  logic       current_skip_first;
  logic       payload_beat;
  logic       burst_end;

  assign payload_beat  = r_valid && (r_id == ArIdPayload) && current_valid;
  assign burst_end     = payload_beat && (current_beats_left == 6'd0);
  assign burst_pop     = burst_valid && (!current_valid || burst_end);
  assign burst_started = payload_beat && !current_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_started <= 1'b0;
    end else if (burst_pop) begin
      current_valid   <= 1'b1;
      current_started <= 1'b0;
    end else begin
      current_valid   <= current_valid && !burst_end;
      current_started <= current_started || payload_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_pop) begin
      current_rotation   <= burst_rotation;
      current_beats_left <= burst_src_beats_less1;
      current_skip_first <= burst_skip_first;
    end else if (payload_beat) begin
      current_beats_left <= current_beats_left - 6'd1;
    end
  end

  // ROTATOR CYCLE 1: 32, 16 AND 8 BYTES
  // Output byte b takes input byte (b - rotation) mod 64. Selects come from registers; the data take only the 2:1 muxes.
  logic [511:0] rotated_32;
  logic [511:0] rotated_16;
  logic [511:0] rotated_8;

  assign rotated_32 = current_rotation[5] ? {r_data[255:0], r_data[511:256]} : r_data;
  assign rotated_16 = current_rotation[4] ? {rotated_32[383:0], rotated_32[511:384]} : rotated_32;
  assign rotated_8  = current_rotation[3] ? {rotated_16[447:0], rotated_16[511:448]} : rotated_16;

  logic         middle_valid;
  logic [511:0] middle_data;
  logic [2:0]   middle_rotation;
  logic         middle_err;
  logic         middle_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= payload_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_beat) begin
      middle_data     <= rotated_8;
      middle_rotation <= current_rotation[2:0];
      middle_err      <= r_err;
      middle_skip     <= current_skip_first && !current_started;
    end
  end

  // ROTATOR CYCLE 2: 4, 2 AND 1 BYTES
  logic [511:0] rotated_4;
  logic [511:0] rotated_2;
  logic [511:0] rotated_1;

  assign rotated_4 = middle_rotation[2] ? {middle_data[479:0], middle_data[511:480]} : middle_data;
  assign rotated_2 = middle_rotation[1] ? {rotated_4[495:0], rotated_4[511:496]} : rotated_4;
  assign rotated_1 = middle_rotation[0] ? {rotated_2[503:0], rotated_2[511:504]} : rotated_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      stage_data <= rotated_1;
      stage_err  <= middle_err;
      stage_skip <= middle_skip;
    end
  end

endmodule
