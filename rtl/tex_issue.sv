// Miss issue: the refetch slots are served first, then the miss FIFOs in
// round robin, and only while a tracker and a place in the issue path are free.
// The chosen entry takes its tracker and reads its descriptor. Its address
// comes out of the address pipeline three clocks after the read and goes to
// the L2 request register, or to a two-entry skid buffer behind it while the
// register is held.
module tex_issue
  import tex_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run,

  input  logic [BANKS-1:0]                 head_valid,
  input  logic [BANKS-1:0][5:0]            head_line,
  input  logic [BANKS-1:0][TAG_BITS-1:0]   head_tag,
  output logic [BANKS-1:0]                 pop_miss,
  input  logic [BANKS-1:0]                 slot_valid,
  input  logic [BANKS-1:0][5:0]            slot_line,
  input  logic [BANKS-1:0][TAG_BITS-1:0]   slot_tag,
  output logic [BANKS-1:0]                 pop_refetch,

  input  logic                             free_any,
  input  logic [3:0]                       free_id,
  output logic                             alloc,
  output logic [1:0]                       alloc_bank,
  output logic [5:0]                       alloc_line,
  output logic                             alloc_refetch,

  output logic                             desc_ren,
  output logic [6:0]                       desc_raddr,
  output logic                             key_valid,
  output logic [3:0]                       key_id,
  output logic [3:0]                       key_mip,
  output logic [9:0]                       key_bx,
  output logic [9:0]                       key_by,

  input  logic                             result_valid,
  input  logic [3:0]                       result_id,
  input  logic [33:0]                      result_block,

  output logic                             l2_req_valid,
  input  logic                             l2_req_ready,
  output logic [39:0]                      l2_req_addr,
  output logic [3:0]                       l2_req_id
);

  // A place is given back when its request is taken, which is six clocks
  // after the pick at the earliest. Three places therefore give one request
  // per two clocks, the rate of the fill bus.
  localparam int SLOTS = 3;

  logic                            refetch_any;
  logic [1:0]                      refetch_bank;
  logic [1:0]                      miss_bank;
  logic [1:0]                      last_bank;
  logic [1:0]                      issue_count;
  logic                            room;
  logic                            take;

  logic                            s1_valid;
  logic [1:0]                      s1_bank;
  logic [3:0]                      s1_set;
  logic [TAG_BITS-1:0]             s1_tag;
  logic [3:0]                      s1_id;
  logic [30:0]                     block_key;

  logic                            request_valid;
  logic [33:0]                     request_block;
  logic [3:0]                      request_id;
  logic [1:0][33:0]                skid_block;
  logic [1:0][3:0]                 skid_id;
  logic                            skid_read;
  logic                            skid_write;
  logic [1:0]                      skid_count;
  logic                            skid_any;
  logic                            skid_push;
  logic                            skid_pop;
  logic                            refill_valid;
  logic [33:0]                     refill_block;
  logic [3:0]                      refill_id;
  logic                            hold_valid;
  logic [33:0]                     hold_block;
  logic [3:0]                      hold_id;

  // refetch slots by fixed priority
  always_comb begin
    refetch_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (slot_valid[b]) begin
        refetch_bank = 2'(b);
      end
    end
  end

  assign refetch_any = |slot_valid;

  // miss FIFOs round robin, starting after the bank served last
  always_comb begin
    miss_bank = last_bank;
    for (int step = BANKS; step >= 1; step--) begin
      if (head_valid[last_bank + 2'(step)]) begin
        miss_bank = last_bank + 2'(step);
      end
    end
  end

  // pick
  assign room = issue_count != 2'(SLOTS);
  assign alloc = run && free_any && room && (refetch_any || (|head_valid));
  assign alloc_bank = refetch_any ? refetch_bank : miss_bank;
  assign alloc_line = refetch_any ? slot_line[refetch_bank] : head_line[miss_bank];
  assign alloc_refetch = refetch_any;
  assign pop_refetch = (alloc && refetch_any) ? 4'b0001 << refetch_bank : 4'b0000;
  assign pop_miss = (alloc && !refetch_any) ? 4'b0001 << miss_bank : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (alloc && !refetch_any) begin
      last_bank <= miss_bank;
    end
  end

  // places taken from the pick to the L2 request register
  assign take = l2_req_valid && l2_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else begin
      issue_count <= issue_count + 2'(alloc) - 2'(take);
    end
  end

  // descriptor read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    s1_bank <= alloc_bank;
    s1_set <= alloc_line[5:2];
    s1_tag <= refetch_any ? slot_tag[refetch_bank] : head_tag[miss_bank];
    s1_id <= free_id;
  end

  assign block_key = key_of(s1_bank, s1_set, s1_tag);
  assign desc_ren = s1_valid;
  assign desc_raddr = block_key[30:24];
  assign key_valid = s1_valid;
  assign key_id = s1_id;
  assign key_mip = block_key[23:20];
  assign key_bx = block_key[19:10];
  assign key_by = block_key[9:0];

  // L2 request register and skid buffer
  // Both next states of the request register are built from flops, so the
  // late l2_req_ready drives only the last select and the skid pointers. A
  // result is written into the skid buffer whenever the register is full and
  // counted there only if the register does not take it.
  assign skid_any = skid_count != 2'd0;
  assign refill_valid = skid_any || result_valid;
  assign refill_block = skid_any ? skid_block[skid_read] : result_block;
  assign refill_id = skid_any ? skid_id[skid_read] : result_id;
  assign hold_valid = request_valid || result_valid;
  assign hold_block = request_valid ? request_block : result_block;
  assign hold_id = request_valid ? request_id : result_id;
  assign skid_push = result_valid && request_valid && (skid_any || !take);
  assign skid_pop = take && skid_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= '0;
    end else begin
      request_valid <= take ? refill_valid : hold_valid;
      skid_read <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    request_block <= take ? refill_block : hold_block;
    request_id <= take ? refill_id : hold_id;
  end

  always_ff @(posedge clk) begin
    if (result_valid && request_valid) begin
      skid_block[skid_write] <= result_block;
      skid_id[skid_write] <= result_id;
    end
  end

  assign l2_req_valid = request_valid;
  assign l2_req_addr = {request_block, 6'b000000};
  assign l2_req_id = request_id;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(result_valid && skid_count == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(skid_any && !request_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(issue_count == 2'(SLOTS) && alloc));

endmodule
