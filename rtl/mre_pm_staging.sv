// Staging FIFO of 128 beats in two SRAM banks, with the read register and the holding register behind it.
module mre_pm_staging (
  input  logic         clk,
  input  logic         rst_n,

  // STAGING WRITE REGISTER
  input  logic         write_valid,
  input  logic [511:0] write_data,
  input  logic         write_err,
  input  logic         write_skip,

  // OLDEST BEAT FOR THE MERGE
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic         out_err,
  output logic         out_skip,
  input  logic         out_pop,

  // CREDIT RETURN AND R FLOW CONTROL
  output logic         read_fire,
  output logic         r_room
);

  // SLOT ORDER: BANK TAG, ERROR AND SKIP FLAGS PER SLOT
  // Each beat goes to the bank that is not read in its cycle, so a global FIFO of bank tags keeps the beat order.
  logic       slot_bank [128];
  logic       slot_err [128];
  logic       slot_skip [128];
  logic [7:0] slot_write_pointer;     // one wrap bit
  logic [7:0] slot_read_pointer;
  logic       slots_nonempty;
  logic       head_bank;
  logic       head_err;
  logic       head_skip;

  logic [7:0] slots_used;

  assign slots_used     = slot_write_pointer - slot_read_pointer;
  assign slots_nonempty = slot_write_pointer != slot_read_pointer;
  assign head_bank      = slot_bank[slot_read_pointer[6:0]];
  assign head_err       = slot_err[slot_read_pointer[6:0]];
  assign head_skip      = slot_skip[slot_read_pointer[6:0]];

  // BANK POINTERS
  logic [5:0] bank_write_pointer [2];
  logic [5:0] bank_read_pointer [2];
  logic [6:0] bank_count [2];
  logic [1:0] bank_full;
  logic [1:0] bank_empty;
  logic       bank1_emptier;

  assign bank_full[0]  = bank_count[0][6];
  assign bank_full[1]  = bank_count[1][6];
  assign bank_empty[0] = bank_count[0] == 7'd0;
  assign bank_empty[1] = bank_count[1] == 7'd0;
  assign bank1_emptier = bank_count[1] < bank_count[0];

  // OUTPUT QUEUE: READ REGISTER AND HOLDING REGISTER
  logic         read_pending;        // a macro read issued last cycle
  logic         read_pending_bank;
  logic         read_pending_err;
  logic         read_pending_skip;
  logic         read_register_valid;
  logic [511:0] read_register_data;
  logic         read_register_err;
  logic         read_register_skip;
  logic         hold_valid;
  logic [511:0] hold_data;
  logic         hold_err;
  logic         hold_skip;
  logic [1:0]   queued_beats;
  logic [2:0]   committed_beats;

  // READ DECISION
  // A read issued now lands in the read register next cycle, and the merge may stall then, so the beats queued,
  // in flight and read now must fit the two registers, less the one that the merge takes in this cycle.
  logic       output_room;
  logic       write_forced_to_head;
  logic       read_enable;
  logic       write_bank;

  assign queued_beats         = 2'(read_register_valid) + 2'(hold_valid);
  assign committed_beats      = 3'(queued_beats) + 3'(read_pending) - 3'(out_pop);
  assign output_room          = committed_beats <= 3'd1;
  assign write_forced_to_head = write_valid && bank_full[!head_bank];
  assign read_enable          = slots_nonempty && output_room && !write_forced_to_head;
  assign read_fire            = read_enable;

  // With no read this cycle the write goes to the emptier bank, so a later read meets a full other bank less often.
  always_comb begin
    if (read_enable) begin
      write_bank = !head_bank;
    end else if (bank_full[0]) begin
      write_bank = 1'b1;
    end else if (bank_full[1]) begin
      write_bank = 1'b0;
    end else begin
      write_bank = bank1_emptier;
    end
  end

  // MACRO PORTS
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_enable;
  logic [5:0]   bank_address [2];
  logic [255:0] bank_low_data [2];
  logic [255:0] bank_high_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    assign bank_read[bank]    = read_enable && (head_bank == 1'(bank));
    assign bank_write[bank]   = write_valid && (write_bank == 1'(bank));
    assign bank_enable[bank]  = bank_read[bank] || bank_write[bank];
    assign bank_address[bank] = bank_write[bank] ? bank_write_pointer[bank] : bank_read_pointer[bank];
  end

  // STAGING MACROS: LOW HOLDS BITS 255:0, HIGH BITS 511:256
  mre_sram #(.Words(64), .Bits(256)) stg_b0_lo (
    .clk(clk), .enable(bank_enable[0]), .write(bank_write[0]), .addr(bank_address[0]),
    .wdata(write_data[255:0]), .rdata(bank_low_data[0])
  );

  mre_sram #(.Words(64), .Bits(256)) stg_b0_hi (
    .clk(clk), .enable(bank_enable[0]), .write(bank_write[0]), .addr(bank_address[0]),
    .wdata(write_data[511:256]), .rdata(bank_high_data[0])
  );

  mre_sram #(.Words(64), .Bits(256)) stg_b1_lo (
    .clk(clk), .enable(bank_enable[1]), .write(bank_write[1]), .addr(bank_address[1]),
    .wdata(write_data[255:0]), .rdata(bank_low_data[1])
  );

  mre_sram #(.Words(64), .Bits(256)) stg_b1_hi (
    .clk(clk), .enable(bank_enable[1]), .write(bank_write[1]), .addr(bank_address[1]),
    .wdata(write_data[511:256]), .rdata(bank_high_data[1])
  );

  // R FLOW CONTROL
  // Five beats may still arrive after a slot count seen here: the rotator's three registers, the beat
  // at the pins in this cycle and the one that the registered axr_rready admits next.
  localparam logic [7:0] RoomSlots = 8'd123;

  assign r_room = slots_used <= RoomSlots;

  // SLOT AND BANK STATE
  always_ff @(posedge clk) begin
    if (write_valid) begin
      slot_bank[slot_write_pointer[6:0]] <= write_bank;
      slot_err[slot_write_pointer[6:0]]  <= write_err;
      slot_skip[slot_write_pointer[6:0]] <= write_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_pointer <= '0;
      slot_read_pointer  <= '0;
    end else begin
      slot_write_pointer <= slot_write_pointer + 8'(write_valid);
      slot_read_pointer  <= slot_read_pointer + 8'(read_enable);
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_write_pointer[bank] <= '0;
        bank_read_pointer[bank]  <= '0;
        bank_count[bank]         <= '0;
      end else begin
        bank_write_pointer[bank] <= bank_write_pointer[bank] + 6'(bank_write[bank]);
        bank_read_pointer[bank]  <= bank_read_pointer[bank] + 6'(bank_read[bank]);
        bank_count[bank]         <= bank_count[bank] + 7'(bank_write[bank]) - 7'(bank_read[bank]);
      end
    end
  end

  // READ IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_pending_bank <= head_bank;
      read_pending_err  <= head_err;
      read_pending_skip <= head_skip;
    end
  end

  // BANK SELECT INTO THE READ REGISTER
  // The read register takes every arriving beat; an older beat that the merge did not take moves to the holding register.
  logic [511:0] bank_select_data;
  logic         read_register_keeps;
  logic         hold_keeps;
  logic         shift_to_hold;

  assign bank_select_data    = read_pending_bank ? {bank_high_data[1], bank_low_data[1]}
                                                 : {bank_high_data[0], bank_low_data[0]};
  assign read_register_keeps = read_register_valid && (hold_valid || !out_pop);
  assign hold_keeps          = hold_valid && !out_pop;
  assign shift_to_hold       = read_pending && read_register_keeps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_register_valid <= 1'b0;
      hold_valid          <= 1'b0;
    end else begin
      read_register_valid <= read_pending || read_register_keeps;
      hold_valid          <= hold_keeps || shift_to_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_register_data <= bank_select_data;
      read_register_err  <= read_pending_err;
      read_register_skip <= read_pending_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_to_hold) begin
      hold_data <= read_register_data;
      hold_err  <= read_register_err;
      hold_skip <= read_register_skip;
    end
  end

  // OLDEST BEAT
  assign out_valid = hold_valid || read_register_valid;
  assign out_data  = hold_valid ? hold_data : read_register_data;
  assign out_err   = hold_valid ? hold_err : read_register_err;
  assign out_skip  = hold_valid ? hold_skip : read_register_skip;

  // STAGING ASSERTIONS
  // A beat lost or written over shows as a write into a full bank, a read of an empty one or more than 128 beats.
  assert property (@(posedge clk) disable iff (!rst_n) !write_valid || !bank_full[write_bank]);
  assert property (@(posedge clk) disable iff (!rst_n) !read_enable || !bank_empty[head_bank]);
  assert property (@(posedge clk) disable iff (!rst_n) slots_used <= 8'd128);

endmodule
