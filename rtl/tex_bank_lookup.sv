// Tags and line states of the bank's 64 lines, and the one-clock lookup.
// We compare a request's tag with every line while it is loaded into the
// request register, so the lookup itself only selects the four ways of the
// set, picks a pseudo-LRU victim among the free ways and updates tags, states
// and reference counts on the following edge. A miss that finds no free way
// or no miss credit, or any request while the queue is full, stalls in the
// request register and is looked up again on the next clock.
module tex_bank_lookup
  import tex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                request_valid,
  input  logic                request_block,
  input  logic [TAG_BITS-1:0] request_tag,
  input  logic [3:0]          request_set,
  input  logic [SETS-1:0]     request_select,
  input  logic                request_load,
  input  logic [TAG_BITS-1:0] next_tag,
  input  logic                queue_full,
  output logic                complete,
  output logic [5:0]          entry_line,

  output logic                miss_valid,
  output logic                miss_refetch,
  output logic [5:0]          miss_line,
  output logic [TAG_BITS-1:0] miss_tag,
  input  logic                miss_credit,

  input  logic                fill_done,
  input  logic [5:0]          fill_line,
  input  logic                retire_valid,
  input  logic [5:0]          retire_line,
  input  logic                refetch_req,
  input  logic                parity_refetch,
  input  logic [5:0]          error_line,
  input  logic [TAG_BITS-1:0] error_tag,
  input  logic                inval,
  input  logic [LINES-1:0]    bist_deleted,

  output logic [LINES-1:0]    pending,
  output logic [LINES-1:0]    deleted,
  output logic [SETS-1:0]     exhausted
);

  localparam logic [2:0] CREDITS = 3'(MISS_CREDITS);

  logic [LINES-1:0][TAG_BITS-1:0] tag;
  logic [LINES-1:0]               valid;
  logic [LINES-1:0]               erred;
  logic [LINES-1:0]               parity_deleted;
  logic [LINES-1:0][6:0]          count;
  logic [SETS-1:0][2:0]           plru;
  logic [2:0]                     credits;
  logic                           refetch_send;

  // Line summaries
  logic [LINES-1:0] usable;
  logic [LINES-1:0] unreferenced;
  logic [LINES-1:0] free;
  logic [LINES-1:0] other_usable;

  assign usable = ~parity_deleted & ~bist_deleted;
  assign deleted = parity_deleted | bist_deleted;

  for (genvar n = 0; n < LINES; n++) begin : g_summary
    localparam int FIRST = n - n % WAYS;

    logic [WAYS-1:0] others;

    // A pending line holds the reference of its own miss until it has been
    // read, so an unreferenced line is never pending.
    assign unreferenced[n] = count[n] == 7'd0;
    assign free[n] = usable[n] && unreferenced[n];
    assign others = usable[FIRST +: WAYS] & ~(WAYS'(1) << (n % WAYS));
    assign other_usable[n] = |others;
  end

  // Tag match, one clock ahead
  // The next request is compared with the tags as they are after this edge:
  // the line that this lookup allocates takes the new tag. Tags change only
  // when the request in the register completes, so the match bits stay
  // right while it stalls.
  logic [LINES-1:0]     line_alloc;
  logic [LINES-1:0]     request_match;
  logic [LINES-1:0]     line_match;
  logic                 same_tag;

  assign same_tag = next_tag == request_tag;

  for (genvar n = 0; n < LINES; n++) begin : g_match
    always_ff @(posedge clk) begin
      if (request_load) begin
        request_match[n] <= line_alloc[n] ? same_tag : (tag[n] == next_tag);
      end
    end

    assign line_match[n] = valid[n] && request_match[n];
  end

  // Ways of the request's set
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_free;
  logic [WAYS-1:0][6:0] way_count;
  logic [2:0]           set_plru;

  always_comb begin
    way_hit = '0;
    way_free = '0;
    way_count = '0;
    set_plru = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        way_hit[w] = way_hit[w] | (line_match[WAYS*s + w] & request_select[s]);
        way_free[w] = way_free[w] | (free[WAYS*s + w] & request_select[s]);
        way_count[w] = way_count[w] | (count[WAYS*s + w] & {7{request_select[s]}});
      end
      set_plru = set_plru | (plru[s] & {3{request_select[s]}});
    end
  end

  // Victim
  // plru[0] points to the pair to replace next (1 for ways 2 and 3), plru[1]
  // and plru[2] to the way inside pair 0-1 and pair 2-3. A pointer to a way
  // that is not free is overridden.
  logic       left_free;
  logic       right_free;
  logic       victim_found;
  logic       go_right;
  logic       left_odd;
  logic       right_odd;
  logic [1:0] victim_way;

  assign left_free = way_free[0] || way_free[1];
  assign right_free = way_free[2] || way_free[3];
  assign victim_found = left_free || right_free;
  assign go_right = right_free && (set_plru[0] || !left_free);
  assign left_odd = way_free[1] && (set_plru[1] || !way_free[0]);
  assign right_odd = way_free[3] && (set_plru[2] || !way_free[2]);
  assign victim_way = {go_right, go_right ? right_odd : left_odd};

  // Outcome
  logic       hit;
  logic [1:0] hit_way;
  logic [1:0] use_way;
  logic       credit_ok;
  logic       accept;
  logic       may_allocate;
  logic       take_hit;
  logic       allocate;

  assign hit = |way_hit;
  assign hit_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};
  assign use_way = hit ? hit_way : victim_way;
  assign credit_ok = (credits != 3'd0) && !refetch_send;
  assign accept = request_valid && !queue_full;
  assign may_allocate = accept && request_block && victim_found && credit_ok;
  assign take_hit = accept && request_block && hit;
  assign allocate = may_allocate && !hit;
  assign complete = accept && (!request_block || hit || (victim_found && credit_ok));
  assign entry_line = {request_set, use_way};

  // A release takes its reference one clock late, which only keeps the line
  // from being replaced for that clock.
  logic       retire_due;
  logic [5:0] retire_due_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_due <= 1'b0;
    end else begin
      retire_due <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_due_line <= retire_line;
  end

  // Per-line events
  logic [LINES-1:0] line_hit;
  logic [LINES-1:0] line_fill;
  logic [LINES-1:0] line_retire;
  logic [LINES-1:0] line_error;
  logic [LINES-1:0] line_first_error;
  logic [LINES-1:0] line_delete;
  logic [LINES-1:0] line_exhaust;

  // hit arrives last, so it is the last term of every line's enables.
  for (genvar n = 0; n < LINES; n++) begin : g_event
    localparam int SET = n / WAYS;
    localparam int WAY = n % WAYS;

    assign line_alloc[n] = may_allocate && request_select[SET] && (victim_way == 2'(WAY)) && !hit;
    assign line_hit[n] = accept && request_block && request_select[SET] && line_match[n];
    assign line_fill[n] = fill_done && (fill_line == 6'(n));
    assign line_retire[n] = retire_due && (retire_due_line == 6'(n));
    assign line_error[n] = parity_refetch && (error_line == 6'(n));
  end

  // First error marks the line erred, a second deletes it unless it is the
  // last usable way of its set, which is kept and marks the set exhausted.
  // erred belongs to the SRAM row, so a new allocation does not clear it.
  assign line_first_error = line_error & ~erred;
  assign line_delete = line_error & erred & other_usable;
  assign line_exhaust = line_error & erred & ~other_usable;

  // Line states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      erred <= '0;
      parity_deleted <= '0;
    end else begin
      valid <= (valid & ~{LINES{inval}} & ~line_delete) | line_alloc;
      pending <= (pending & ~line_fill) | line_alloc;
      erred <= erred | line_first_error;
      parity_deleted <= parity_deleted | line_delete;
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        exhausted[s] <= 1'b0;
      end else if (|line_exhaust[WAYS*s +: WAYS]) begin
        exhausted[s] <= 1'b1;
      end
    end
  end

  // Tags, each on its own gated clock, as a tag is only written by an allocation
  for (genvar n = 0; n < LINES; n++) begin : g_tag
    logic                tag_clk;
    logic [TAG_BITS-1:0] line_tag;

    tex_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (line_alloc[n]),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag <= request_tag;
    end

    assign tag[n] = line_tag;
  end

  // Reference counts
  // The lookup adds one through the count it has already read for its way,
  // and a release takes one off the line's own count. Both on one line cancel.
  logic [WAYS-1:0][6:0] raised_count;

  for (genvar w = 0; w < WAYS; w++) begin : g_raise
    assign raised_count[w] = way_count[w] + 7'd1;
  end

  for (genvar n = 0; n < LINES; n++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[n] <= 7'd0;
      end else if (line_alloc[n]) begin
        count[n] <= 7'd1;
      end else if (line_hit[n] && !line_retire[n]) begin
        count[n] <= raised_count[n % WAYS];
      end else if (line_retire[n] && !line_hit[n]) begin
        count[n] <= count[n] - 7'd1;
      end
    end
  end

  // Pseudo-LRU, pointed away from the way just used
  logic [2:0] next_plru;

  assign next_plru[0] = !use_way[1];
  assign next_plru[1] = use_way[1] ? set_plru[1] : !use_way[0];
  assign next_plru[2] = use_way[1] ? !use_way[0] : set_plru[2];

  for (genvar s = 0; s < SETS; s++) begin : g_plru
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plru[s] <= 3'd0;
      end else if ((take_hit || allocate) && request_select[s]) begin
        plru[s] <= next_plru;
      end
    end
  end

  // Miss credits and the miss port
  // A refetch takes the miss port on the clock after its rewind, and no
  // miss may allocate in that clock. The error line and tag are still held
  // then, since the capture reloads only from the edge after the rewind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      refetch_send <= 1'b0;
      miss_valid <= 1'b0;
      miss_refetch <= 1'b0;
    end else begin
      credits <= credits - 3'(allocate) + 3'(miss_credit);
      refetch_send <= refetch_req;
      miss_valid <= allocate || refetch_send;
      miss_refetch <= refetch_send;
    end
  end

  always_ff @(posedge clk) begin
    miss_line <= refetch_send ? error_line : entry_line;
    miss_tag <= refetch_send ? error_tag : request_tag;
  end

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits <= CREDITS);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(refetch_send && refetch_req));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|(pending & unreferenced)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|(line_alloc & line_retire)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(retire_due && count[retire_due_line] == 7'd0));

endmodule
