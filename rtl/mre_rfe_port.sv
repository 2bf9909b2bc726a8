// Context port: runs doorbells, turns and indirect accesses one at a time as read-modify-writes of the context memory.
module mre_rfe_port
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_enable,

  // DOORBELL QUEUE HEAD
  input  logic         db_head_valid,
  input  logic [5:0]   db_head_ring,
  input  logic         db_head_tx_set,
  input  logic [15:0]  db_head_tx_tail,
  input  logic         db_head_rx_set,
  input  logic [15:0]  db_head_rx_tail,
  output logic         db_pop,

  // SCHEDULER
  input  logic         pick_valid,
  input  logic [5:0]   pick_ring,
  output logic         pending_set,
  output logic         pending_clear,
  output logic [5:0]   pending_ring,
  output logic         turn_start,

  // FETCH SLOT PUSH
  input  logic         slot_free,
  output logic         slot_push,
  output logic [2:0]   slot_count,
  output logic [43:6]  slot_tx_line,
  output logic [43:6]  slot_rx_line,
  output logic [1:0]   slot_tx_position,
  output logic [1:0]   slot_rx_position,
  output logic [15:0]  slot_domain,

  // INDIRECT ACCESS
  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [5:0]   ctx_ring,
  input  logic [31:0]  ctx_mask,
  input  logic [255:0] ctx_wdata,
  output logic         ctx_done,
  output logic [255:0] ctx_rdata,

  // CONTEXT MEMORY
  output logic         ram_enable,
  output logic         ram_write,
  output logic [5:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [255:0] ram_rdata
);

  typedef enum logic [2:0] {
    StateIdle,
    StateRead,
    StateCapture,
    StateCompute,
    StateWrite
  } state_t;

  typedef enum logic [1:0] {
    OpDoorbell,
    OpTurn,
    OpAccess
  } op_t;

  state_t       state;
  op_t          op;
  logic [5:0]   ring;
  logic         access_pending;   // indirect request waiting for the port
  logic         access_write;
  logic         last_was_turn;
  logic         tx_set;
  logic [15:0]  tx_tail;
  logic         rx_set;
  logic [15:0]  rx_tail;
  logic [255:0] context_word;
  logic [2:0]   turn_count;       // 0 for every operation but a turn with work
  logic         turn_work;
  logic         turn_abort;       // engine disabled: the ring keeps its pending bit

  // ARBITRATION
  // Indirect accesses go first. Doorbells and turns alternate when both wait.
  // A turn never starts on the ring whose turn is writing back, as its pending bit may be clearing.
  logic can_start;
  logic turn_ready;
  logic grant_access;
  logic grant_doorbell;
  logic grant_turn;

  assign can_start = (state == StateIdle) || (state == StateWrite);
  assign turn_ready = engine_enable & pick_valid & slot_free
                    & ~((state == StateWrite) && (op == OpTurn) && (ring == pick_ring));
  assign grant_access = can_start & access_pending;
  assign grant_doorbell = can_start & ~access_pending & db_head_valid & ~(turn_ready & ~last_was_turn);
  assign grant_turn = can_start & ~access_pending & turn_ready & ~(db_head_valid & last_was_turn);

  assign db_pop = grant_doorbell;
  assign turn_start = grant_turn;

  // SEQUENCE
  logic write_needed;

  assign write_needed = (op == OpDoorbell) || (op == OpAccess && access_write) || (op == OpTurn && turn_work);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      access_pending <= 1'b0;
      last_was_turn <= 1'b0;
    end else begin
      if (ctx_req) begin
        access_pending <= 1'b1;
      end else if (grant_access) begin
        access_pending <= 1'b0;
      end

      if (grant_doorbell) begin
        last_was_turn <= 1'b0;
      end else if (grant_turn) begin
        last_was_turn <= 1'b1;
      end

      case (state)
        StateIdle: begin
          if (grant_access || grant_doorbell || grant_turn) begin
            state <= StateRead;
          end
        end
        StateRead: begin
          state <= StateCapture;
        end
        StateCapture: begin
          if (op == OpTurn) begin
            state <= StateCompute;
          end else begin
            state <= StateWrite;
          end
        end
        StateCompute: begin
          state <= StateWrite;
        end
        default: begin
          if (grant_access || grant_doorbell || grant_turn) begin
            state <= StateRead;
          end else begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (grant_access) begin
      op <= OpAccess;
      ring <= ctx_ring;
      access_write <= ctx_write;
    end else if (grant_doorbell) begin
      op <= OpDoorbell;
      ring <= db_head_ring;
      tx_set <= db_head_tx_set;
      tx_tail <= db_head_tx_tail;
      rx_set <= db_head_rx_set;
      rx_tail <= db_head_rx_tail;
    end else if (grant_turn) begin
      op <= OpTurn;
      ring <= pick_ring;
    end
  end

  // CAPTURE AND MERGE
  // Read data arrive late in the cycle, so the merge is one level of byte and field selects.
  logic [255:0] merged_word;

  always_comb begin
    merged_word = ram_rdata;
    if (op == OpAccess && access_write) begin
      for (int b = 0; b < 32; b++) begin
        if (ctx_mask[b]) begin
          merged_word[8*b +: 8] = ctx_wdata[8*b +: 8];
        end
      end
    end
    if (op == OpDoorbell && tx_set) begin
      merged_word[143:128] = tx_tail;
    end
    if (op == OpDoorbell && rx_set) begin
      merged_word[175:160] = rx_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateCapture) begin
      context_word <= merged_word;
    end
  end

  // TURN PLAN
  logic       plan_work;
  logic [2:0] plan_count;

  mre_rfe_turn u_turn (
    .engine_enable,
    .context_word,
    .work(plan_work),
    .count(plan_count),
    .tx_line(slot_tx_line),
    .rx_line(slot_rx_line),
    .tx_position(slot_tx_position),
    .rx_position(slot_rx_position)
  );

  assign slot_push = (state == StateCompute) & plan_work;
  assign slot_count = plan_count;
  assign slot_domain = context_word[223:208];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_count <= 3'd0;
      turn_work <= 1'b0;
      turn_abort <= 1'b0;
    end else if (can_start) begin
      turn_count <= 3'd0;
      turn_work <= 1'b0;
      turn_abort <= 1'b0;
    end else if (state == StateCompute) begin
      turn_count <= plan_work ? plan_count : 3'd0;
      turn_work <= plan_work;
      turn_abort <= ~engine_enable;
    end
  end

  // WRITE BACK
  // Heads advance by the turn's count, which is 0 for doorbells and indirect writes.
  logic [15:0] tx_head_next;
  logic [15:0] rx_head_next;
  logic        work_left;

  assign tx_head_next = context_word[159:144] + {13'd0, turn_count};
  assign rx_head_next = context_word[191:176] + {13'd0, turn_count};
  assign work_left = turn_work & (tx_head_next != context_word[143:128]) & (rx_head_next != context_word[175:160]);

  always_comb begin
    ram_wdata = context_word;
    ram_wdata[159:144] = tx_head_next;
    ram_wdata[191:176] = rx_head_next;
  end

  assign ram_enable = (state == StateRead) || (state == StateWrite && write_needed);
  assign ram_write = state == StateWrite;
  assign ram_addr = ring;

  // PENDING MAP UPDATES
  assign pending_set = (state == StateWrite) && ((op == OpDoorbell) || (op == OpAccess && access_write));
  assign pending_clear = (state == StateWrite) && (op == OpTurn) && !turn_abort && !work_left;
  assign pending_ring = ring;

  // INDIRECT RESULT
  assign ctx_done = (state == StateWrite) && (op == OpAccess);
  assign ctx_rdata = context_word;

endmodule
