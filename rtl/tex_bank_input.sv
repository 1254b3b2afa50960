// Input buffer of the bank: the request register looked up every clock and a
// small ring of requests waiting behind it. We fold the tag and the set on the
// way in, so the lookup starts straight from flops. A request leaves when its
// lookup completes and a credit goes back to the top one clock later.
module tex_bank_input
  import tex_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     req_valid,
  input  logic                     req_block,
  input  logic [6:0]               req_texture,
  input  logic [3:0]               req_mip,
  input  logic [8:0]               req_bx,
  input  logic [8:0]               req_by,
  input  logic [QUAD_TEXELS-1:0]   req_slot_valid,
  input  logic [4*QUAD_TEXELS-1:0] req_slot_sel,
  output logic                     req_credit,

  output logic                     head_valid,
  output logic                     head_block,
  output logic [TAG_BITS-1:0]      head_tag,
  output logic [3:0]               head_set,
  output logic [SETS-1:0]          head_select,
  output logic                     head_load,
  output logic [TAG_BITS-1:0]      next_tag,
  output logic [QUAD_TEXELS-1:0]   head_slot_valid,
  output logic [4*QUAD_TEXELS-1:0] head_slot_sel,
  input  logic                     pop,

  output logic                     empty
);

  localparam int WAITING = REQ_CREDITS - 1;
  localparam logic [1:0] LAST_INDEX = 2'(WAITING - 1);

  typedef struct packed {
    logic                     block;
    logic [TAG_BITS-1:0]      tag;
    logic [3:0]               set;
    logic [QUAD_TEXELS-1:0]   slot_valid;
    logic [4*QUAD_TEXELS-1:0] slot_sel;
  } request_t;

  request_t incoming;
  logic [TAG_BITS-1:0] incoming_tag;
  request_t head;
  request_t head_source;
  request_t [WAITING-1:0] waiting;

  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] waiting_count;
  logic       waiting_any;
  logic       bypass;
  logic       enqueue;
  logic       dequeue;

  // Tag and set of the arriving request
  assign incoming.block = req_block;
  assign incoming_tag = tag_of(req_texture, req_mip, req_bx[8:2], req_by[8:2]);
  assign incoming.tag = incoming_tag;
  assign incoming.set = set_of(incoming_tag, req_bx[1:0], req_by[1:0]);
  assign incoming.slot_valid = req_slot_valid;
  assign incoming.slot_sel = req_slot_sel;

  // Ring control
  // The arriving request is written into the ring on every req_valid, and the
  // ring index moves on only if it did not go straight to the head. This keeps
  // the late pop off the enables of the ring entries.
  assign waiting_any = waiting_count != 2'd0;
  assign head_load = !head_valid || pop;
  assign bypass = head_load && !waiting_any;
  assign enqueue = req_valid && !bypass;
  assign dequeue = head_load && waiting_any;

  for (genvar k = 0; k < WAITING; k++) begin : g_waiting
    logic     waiting_clk;
    request_t entry;

    tex_clock_gate u_waiting_gate (
      .clk         (clk),
      .enable      (req_valid && (write_index == 2'(k))),
      .test_enable (scan_en),
      .gclk        (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      entry <= incoming;
    end

    assign waiting[k] = entry;
  end

  // The head also keeps its set decoded, because the lookup selects the
  // ways of the set with it.
  assign head_source = waiting_any ? waiting[read_index] : incoming;
  assign next_tag = head_source.tag;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_source;
      head_select <= SETS'(1) << head_source.set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      waiting_count <= 2'd0;
      req_credit <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= waiting_any || req_valid;
      end
      if (enqueue) begin
        write_index <= (write_index == LAST_INDEX) ? 2'd0 : write_index + 2'd1;
      end
      if (dequeue) begin
        read_index <= (read_index == LAST_INDEX) ? 2'd0 : read_index + 2'd1;
      end
      waiting_count <= waiting_count + 2'(enqueue) - 2'(dequeue);
      req_credit <= pop;
    end
  end

  // Head request
  assign head_block = head.block;
  assign head_tag = head.tag;
  assign head_set = head.set;
  assign head_slot_valid = head.slot_valid;
  assign head_slot_sel = head.slot_sel;

  assign empty = !head_valid;

  // The checks start once a reset has reached this logic, because from a
  // random power-up state it may run for a clock or two before the reset.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(req_valid && head_valid && waiting_count == 2'(WAITING)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));

endmodule
