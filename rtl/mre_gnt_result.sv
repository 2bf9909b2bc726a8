// Grant result queue: three results in arrival order, each passed grant leaving together with its dst request.
module mre_gnt_result
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // RESULTS IN
  // push_write stores the data in the first free entry; push_valid counts it.
  input  logic                push_write,
  input  logic                push_valid,
  input  logic [TagWidth-1:0] push_tag,
  input  logic                push_pass,
  input  logic                push_read_error,
  input  logic [35:0]         push_frame,
  output logic [1:0]          count_after_pop,  // entries that stay in this cycle

  // RESULTS OUT
  output logic                res_valid,        // always accepted
  output gres_t               res,
  output logic                dst_req_valid,
  input  logic                dst_req_ready,
  output xreq_t               dst_req
);

  typedef struct packed {
    logic [TagWidth-1:0] tag;
    logic                pass;
    logic                read_error;
    logic [35:0]         frame;          // consumer IPA[47:12]
  } result_t;

  result_t    entry [3];
  result_t    push_entry;
  logic       pop;
  logic [1:0] count;
  logic [1:0] count_next;

  assign push_entry.tag        = push_tag;
  assign push_entry.pass       = push_pass;
  assign push_entry.read_error = push_read_error;
  assign push_entry.frame      = push_frame;

  // HEAD
  // A passed grant leaves only with its dst request, so the result waits for dst_req_ready.
  assign pop             = (count != 2'd0) & (!entry[0].pass | dst_req_ready);
  assign count_after_pop = count - 2'(pop);
  assign count_next      = count_after_pop + 2'(push_valid);

  assign res_valid        = pop;
  assign res.tag          = entry[0].tag;
  assign res.status       = entry[0].pass ? StOk : (entry[0].read_error ? StGrantRead : StGrant);
  assign dst_req_valid    = (count != 2'd0) & entry[0].pass;
  assign dst_req.tag      = entry[0].tag;
  assign dst_req.ipa_page = entry[0].frame;

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // ENTRIES
  // The queue shifts toward the head on a pop, and a push lands in the first free entry.
  // A write that is not counted leaves data in a free entry only.
  always_ff @(posedge clk) begin
    if (push_write && count_after_pop == 2'd0) begin
      entry[0] <= push_entry;
    end else if (pop) begin
      entry[0] <= entry[1];
    end

    if (push_write && count_after_pop == 2'd1) begin
      entry[1] <= push_entry;
    end else if (pop) begin
      entry[1] <= entry[2];
    end

    if (push_write && count_after_pop == 2'd2) begin
      entry[2] <= push_entry;
    end
  end

endmodule
