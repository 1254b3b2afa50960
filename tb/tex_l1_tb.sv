`timescale 1ns / 1ps

// Self-checking testbench of the texture L1
/* verilator lint_off ZERODLY */
module tex_l1_tb;
  import tex_ref_pkg::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real fclk_period_ns = 2.0;
  real fclk_offset_ns = 0.37;
  real limit_ns = 200000.0;

  // Design ports
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;
  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [6:0] quad_texture = '0;
  logic [3:0] quad_mip = '0;
  logic [95:0] quad_u = '0;
  logic [95:0] quad_v = '0;
  logic texel_valid;
  logic [511:0] texel_data;
  logic texel_credit = 1'b0;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [39:0] l2_req_addr;
  logic [3:0] l2_req_id;
  logic l2_fill_valid;
  logic [3:0] l2_fill_id;
  logic [255:0] l2_fill_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic mbist_en = 1'b1;
  logic mbist_done;
  logic mbist_fail;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;
  logic [3:0] ahb_context = '0;

  tex_l1 dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_texture(quad_texture),
    .quad_mip(quad_mip),
    .quad_u(quad_u),
    .quad_v(quad_v),
    .texel_valid(texel_valid),
    .texel_data(texel_data),
    .texel_credit(texel_credit),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tex_l2_model u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(l2_req_valid),
    .req_ready(l2_req_ready),
    .req_addr(l2_req_addr),
    .req_id(l2_req_id),
    .fill_valid(l2_fill_valid),
    .fill_id(l2_fill_id),
    .fill_data(l2_fill_data)
  );

  tex_ahb_master u_ahb (
    .fclk(fclk),
    .frst_n(frst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .context_in(ahb_context)
  );

  // ---------------------------------------------------------------------------
  // Bench state

  typedef struct packed {
    quad_result_t want;
    longint accept_cycle;
    int epoch;
    int seq;
  } entry_t;

  longint cycle = 0;
  bit trace = 1'b0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit core_judged = 1'b0;
  bit done_latched = 1'b0;
  bit bist_at_release = 1'b0;
  bit bist_measured = 1'b0;
  int mbist_clocks = 0;
  bit expect_fail = 1'b0;
  bit check_fail_value = 1'b0;

  // Descriptors as written
  logic [31:0] desc_words [128][4];
  bit desc_known [128][4];
  bit desc_changed [128];
  bit desc_defined [128];

  // Address unit
  quad_t send_queue [$];
  quad_t driven;
  bit driving = 1'b0;
  bit pause_quads = 1'b0;
  int gap_percent = 0;

  // Scoreboard
  entry_t scoreboard [$];
  int outstanding_blocks [logic [39:0]];
  int fetched_epoch [logic [39:0]];
  int request_count [logic [39:0]];
  longint request_cycle [logic [39:0]];
  int inflight [logic [39:0]];
  logic [39:0] inflight_address [16];
  bit fill_second [16];
  int epoch = 0;
  bit epoch_pending = 1'b0;
  int accepted = 0;
  int returned = 0;
  int requests_seen = 0;
  longint last_progress = 0;
  int last_latency = 0;
  bit strict_requests = 1'b1;
  bit in_hit_stream = 1'b0;
  bit expect_illegal = 1'b0;
  bit expect_level_error = 1'b0;

  // Hits: a quad is read in two halves, so one returns every second clock at best
  localparam int HIT_LATENCY = 10;
  localparam int HIT_QUADS_PER_KCLOCK = 500;
  bit log_cycles = 1'b0;
  longint accept_log [$];
  longint return_log [$];
  longint last_return = 0;
  bit texel_valid_before = 1'b0;

  // Filter
  longint credit_due [$];
  int credit_min = 0;
  int credit_max = 0;
  bit hold_credits = 1'b0;
  bit reset_credit_noise = 1'b0;
  int received = 0;
  int credits_sampled = 0;

  // Fills of each bank, counted while a held refetch is outstanding
  int address_bank [logic [39:0]];
  logic [39:0] watch_address = '0;
  bit watch_armed = 1'b0;
  bit watch_open = 1'b0;
  int watch_fills [4];

  // Fabric side
  int frst_low_edges = 0;
  int frst_high_edges = 0;
  int core_low_fclk = 0;
  int core_high_fclk = 0;
  bit fabric_judged = 1'b0;

  initial begin
    for (int n = 0; n < 128; n++) begin
      desc_changed[n] = 1'b0;
      desc_defined[n] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        desc_words[n][w] = '0;
        desc_known[n][w] = 1'b0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      inflight_address[i] = '0;
      fill_second[i] = 1'b0;
    end
    driven = '0;
  end

  // ---------------------------------------------------------------------------
  // Random numbers

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned next_random();
    return random_next(random_state);
  endfunction

  function automatic int pick(int low, int high);
    return random_range(random_state, low, high);
  endfunction

  function automatic bit chance(int percent);
    return pick(1, 100) <= percent;
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, time %0t)", reason, cycle, $realtime);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    trace = $test$plusargs("trace");
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(next_random());
    u_l2.random_state = random_state ^ 64'h5555_0000_AAAA_0001;
    u_ahb.random_state = random_state ^ 64'h0F0F_1234_F0F0_4321;
    fclk_offset_ns = 0.37 + 0.173 * real'(seed % 7);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(fclk_offset_ns);
        forever begin
          fclk = 1'b1;
          #(fclk_period_ns / 2.0);
          fclk = 1'b0;
          #(fclk_period_ns / 2.0);
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    #1.0;
    #(limit_ns);
    fail("watchdog: the run did not finish");
  end

  function automatic descriptor_t desc_of(int texture);
    descriptor_t desc;
    desc.base = {desc_words[texture][1][7:0], desc_words[texture][0][31:6], 6'b0};
    desc.width_log = desc_words[texture][2][3:0];
    desc.height_log = desc_words[texture][2][7:4];
    desc.levels = desc_words[texture][2][11:8];
    return desc;
  endfunction

  function automatic bit desc_usable(int texture);
    return desc_known[texture][0] && desc_known[texture][1] && desc_known[texture][2]
           && !desc_changed[texture];
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock agents: address unit, filter and L2 observer

  function automatic void accept(quad_t quad);
    entry_t entry;
    if (!desc_usable(int'(quad.texture))) begin
      fail($sformatf("bench sent a quad on texture %0d, whose descriptor is not settled",
                     quad.texture));
    end
    if (epoch_pending) begin
      epoch++;
      epoch_pending = 1'b0;
    end
    entry.want = expect_quad(desc_of(int'(quad.texture)), quad.texture, quad.mip, quad.u, quad.v);
    entry.accept_cycle = cycle;
    entry.epoch = epoch;
    entry.seq = accepted;
    if (log_cycles) begin
      accept_log.push_back(cycle);
    end
    if (trace) begin
      $display("%0d: accept quad %0d texture %0d mip %0d blocks %b %h", cycle, accepted, quad.texture,
               quad.mip, entry.want.bank_used, entry.want.address);
    end
    accepted++;
    for (int b = 0; b < 4; b++) begin
      if (entry.want.bank_used[b]) begin
        address_bank[entry.want.address[b]] = b;
        if (outstanding_blocks.exists(entry.want.address[b])) begin
          outstanding_blocks[entry.want.address[b]]++;
        end else begin
          outstanding_blocks[entry.want.address[b]] = 1;
        end
      end
    end
    if (entry.want.illegal) begin
      expect_illegal = 1'b1;
    end
    if (entry.want.level_error) begin
      expect_level_error = 1'b1;
    end
    scoreboard.push_back(entry);
    last_progress = cycle;
  endfunction

  function automatic void capture();
    entry_t entry;
    int latency;
    if (scoreboard.size() == 0) begin
      fail("texel_valid with no quad outstanding");
    end
    entry = scoreboard.pop_front();
    for (int i = 0; i < 16; i++) begin
      if (texel_data[32 * i +: 32] !== entry.want.texels[32 * i +: 32]) begin
        fail($sformatf("quad %0d texel %0d is %h, expected %h (%s, texture block %h)",
                       entry.seq, i, texel_data[32 * i +: 32], entry.want.texels[32 * i +: 32],
                       entry.want.legal[i] ? "legal" : "illegal", entry.want.address));
      end
    end
    latency = int'(cycle - entry.accept_cycle);
    if (trace) begin
      $display("%0d: return quad %0d", cycle, entry.seq);
    end
    if (latency < HIT_LATENCY) begin
      fail($sformatf("quad %0d returned after %0d clocks", entry.seq, latency));
    end
    last_latency = latency;
    if (log_cycles) begin
      return_log.push_back(cycle);
    end
    last_return = cycle;
    for (int b = 0; b < 4; b++) begin
      if (entry.want.bank_used[b]) begin
        logic [39:0] address;
        address = entry.want.address[b];
        outstanding_blocks[address]--;
        if (outstanding_blocks[address] == 0) begin
          outstanding_blocks.delete(address);
        end
        if (!fetched_epoch.exists(address) || fetched_epoch[address] < entry.epoch) begin
          fail($sformatf("quad %0d used block %h without fetching it since the last reset or invalidate",
                         entry.seq, address));
        end
      end
    end
    if (received - credits_sampled >= 8) begin
      fail("a ninth quad reached the filter without a credit");
    end
    received++;
    returned++;
    credit_due.push_back(cycle + longint'(pick(credit_min, credit_max)));
    last_progress = cycle;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges == 1) begin
        epoch++;
        epoch_pending = 1'b0;
      end
      if (rst_low_edges >= 5) begin
        core_judged = 1'b1;
      end
    end else begin
      if (rst_high_edges == 0) begin
        bist_at_release = mbist_en;
        bist_measured = 1'b0;
      end
      rst_high_edges++;
      rst_low_edges = 0;
    end

    // Port rules in reset and memory test
    if (core_judged) begin
      // test_mode takes the core reset straight from the pin, without the synchronizer's delay.
      if ((!rst_n && rst_low_edges >= 5) || (rst_n && rst_high_edges <= 2 && !test_mode)) begin
        if (quad_ready !== 1'b0 || texel_valid !== 1'b0 || l2_req_valid !== 1'b0
            || mbist_done !== 1'b0) begin
          fail($sformatf("outputs active in reset: quad_ready %b texel_valid %b l2_req_valid %b mbist_done %b",
                         quad_ready, texel_valid, l2_req_valid, mbist_done));
        end
      end
      if (rst_n && mbist_en && rst_high_edges > 2
          && (quad_ready !== 1'b0 || texel_valid !== 1'b0 || l2_req_valid !== 1'b0)) begin
        fail("functional outputs active during the memory test");
      end
      if (rst_n && rst_high_edges == 5 && !mbist_en && quad_ready !== 1'b1) begin
        fail("quad_ready not high by the fourth clk edge after rst_n");
      end
      if (rst_n && rst_high_edges > 2) begin
        if (done_latched && mbist_done !== 1'b1) begin
          fail("mbist_done fell without a reset");
        end
        if (!bist_at_release && mbist_done !== 1'b0) begin
          fail("mbist_done high without a memory test since reset");
        end
        if (mbist_done === 1'b1) begin
          done_latched = 1'b1;
          if (!bist_measured) begin
            bist_measured = 1'b1;
            mbist_clocks = rst_high_edges;
          end
          if (check_fail_value && mbist_fail !== expect_fail) begin
            fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expect_fail));
          end
        end
        if (bist_at_release && !bist_measured && rst_high_edges > 2000) begin
          fail("mbist_done not high within 2,000 clocks of rst_n");
        end
      end
    end
    if (!rst_n) begin
      done_latched = 1'b0;
    end

    // Returned quads and filter credits
    if (!rst_n) begin
      scoreboard.delete();
      outstanding_blocks.delete();
      inflight.delete();
      credit_due.delete();
      received = 0;
      credits_sampled = 0;
      texel_valid_before = 1'b0;
      for (int i = 0; i < 16; i++) begin
        fill_second[i] = 1'b0;
      end
      last_progress = cycle;
      texel_credit <= reset_credit_noise ? 1'(next_random()) : 1'b0;
    end else begin
      // Quads come out two clocks apart at the closest, so texel_valid never stays high.
      if (core_judged && texel_valid === 1'b1) begin
        if (texel_valid_before) begin
          fail("texel_valid high on two clocks in a row");
        end
        capture();
      end else if (core_judged && texel_valid !== 1'b0) begin
        fail("texel_valid unknown");
      end
      texel_valid_before = texel_valid === 1'b1;
      if (texel_credit && rst_high_edges >= 2) begin
        credits_sampled++;
      end
      if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        texel_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        texel_credit <= 1'b0;
      end
      if ((scoreboard.size() > 0 || driving) && cycle - last_progress > 20000) begin
        fail($sformatf("no progress for 20000 clocks with %0d quads outstanding", scoreboard.size()));
      end
    end

    // L2 requests and fills
    if (rst_n && core_judged) begin
      if (l2_req_valid === 1'b1 && l2_req_ready) begin
        logic [39:0] address;
        address = l2_req_addr;
        if (!outstanding_blocks.exists(address)) begin
          fail($sformatf("L2 request for %h, which no outstanding quad needs", address));
        end
        if (strict_requests && inflight.exists(address) && inflight[address] > 0) begin
          fail($sformatf("second L2 request for %h while its fill is outstanding", address));
        end
        if (in_hit_stream) begin
          fail($sformatf("L2 request for %h during a stream of hits", address));
        end
        fetched_epoch[address] = epoch;
        if (inflight.exists(address)) begin
          inflight[address]++;
        end else begin
          inflight[address] = 1;
        end
        if (request_count.exists(address)) begin
          request_count[address]++;
        end else begin
          request_count[address] = 1;
        end
        request_cycle[address] = cycle;
        inflight_address[l2_req_id] = address;
        requests_seen++;
        if (watch_armed && address == watch_address) begin
          watch_armed = 1'b0;
          watch_open = 1'b1;
        end
        if (trace) begin
          $display("%0d: L2 request %h tracker %0d", cycle, address, l2_req_id);
        end
      end else if (l2_req_valid !== 1'b0 && l2_req_valid !== 1'b1) begin
        fail("l2_req_valid unknown");
      end
      if (l2_fill_valid) begin
        if (fill_second[l2_fill_id]) begin
          fill_second[l2_fill_id] = 1'b0;
          if (trace) begin
            $display("%0d: L2 fill %h tracker %0d", cycle, inflight_address[l2_fill_id], l2_fill_id);
          end
          if (inflight.exists(inflight_address[l2_fill_id])) begin
            inflight[inflight_address[l2_fill_id]]--;
          end
          if (watch_open) begin
            if (inflight_address[l2_fill_id] == watch_address) begin
              watch_open = 1'b0;
            end else if (address_bank.exists(inflight_address[l2_fill_id])) begin
              watch_fills[address_bank[inflight_address[l2_fill_id]]]++;
            end
          end
        end else begin
          fill_second[l2_fill_id] = 1'b1;
        end
      end
    end

    // Address unit
    if (!rst_n) begin
      driving = 1'b0;
      quad_valid <= 1'b0;
    end else begin
      if (driving && quad_ready === 1'b1) begin
        accept(driven);
        driving = 1'b0;
      end else if (driving && quad_ready !== 1'b0 && core_judged) begin
        fail("quad_ready unknown");
      end
      if (!driving && !pause_quads && send_queue.size() > 0 && !chance(gap_percent)) begin
        driven = send_queue.pop_front();
        driving = 1'b1;
      end
      quad_valid <= driving;
      if (driving) begin
        quad_texture <= driven.texture;
        quad_mip <= driven.mip;
        quad_u <= driven.u;
        quad_v <= driven.v;
      end else begin
        quad_texture <= 7'(next_random());
        quad_mip <= 4'(next_random());
        quad_u <= {3{next_random()}};
        quad_v <= {3{next_random()}};
      end
    end
  end

  // Fabric clock: reset tracking, AHB-Lite rules in reset and the context of each access
  always @(posedge fclk) begin
    if (!frst_n) begin
      frst_low_edges++;
      frst_high_edges = 0;
      if (frst_low_edges >= 5) begin
        fabric_judged = 1'b1;
      end
    end else begin
      frst_high_edges++;
      frst_low_edges = 0;
    end
    if (!rst_n) begin
      core_low_fclk++;
      core_high_fclk = 0;
    end else begin
      core_high_fclk++;
      core_low_fclk = 0;
    end
    if (fabric_judged && !frst_n && frst_low_edges >= 5
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("AHB-Lite slave not ready and OKAY during frst_n");
    end
    u_ahb.checking = fabric_judged && frst_n;
    ahb_context <= {mbist_en, frst_high_edges >= 4, core_low_fclk >= 4, core_high_fclk >= 6};
  end

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic fclocks(int count);
    repeat (count) @(posedge fclk);
    #0.1;
  endtask

  function automatic bit quiet();
    return send_queue.size() == 0 && !driving && scoreboard.size() == 0;
  endfunction

  task automatic drain(string what);
    longint start;
    while (!quiet()) begin
      clocks(1);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("%s did not drain: %0d queued, %0d outstanding", what, send_queue.size(),
                       scoreboard.size()));
      end
    end
    start = cycle;
    while (u_l2.outstanding > 0) begin
      clocks(1);
      if (cycle - start > 20000) begin
        fail($sformatf("%s left %0d L2 requests unanswered", what, u_l2.outstanding));
      end
    end
    clocks(4);
  endtask

  function automatic void send(quad_t quad);
    send_queue.push_back(quad);
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite accesses and registers

  localparam int BUS_OK = 0;
  localparam int BUS_ERROR = 1;
  localparam int BUS_IGNORED = 2;
  localparam int BUS_ABORTED = 3;

  int bus_errors = 0;

  // Every access goes through one server process, which keeps the call sites small.
  localparam int MODE_ANY = 0;
  localparam int MODE_OK = 1;
  localparam int MODE_CHECK = 2;

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [3:0] idle_before;
    logic [1:0] mode;
    logic [31:0] expected;
    logic [31:0] mask;
  } request_t;

  request_t bus_requests [$];
  string bus_labels [$];
  int bus_tickets [$];
  logic [31:0] bus_data [int];
  int bus_outcome [int];
  int bus_ticket = 0;
  event bus_done;
  event bus_posted;

  task automatic bus_call(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                          int mode, logic [31:0] expected, logic [31:0] mask, string label,
                          output logic [31:0] rdata, output int outcome);
    request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.idle_before = 4'(pick(0, 2));
    request.mode = 2'(mode);
    request.expected = expected;
    request.mask = mask;
    ticket = bus_ticket;
    bus_ticket++;
    bus_requests.push_back(request);
    bus_labels.push_back(label);
    bus_tickets.push_back(ticket);
    ->bus_posted;
    while (!bus_outcome.exists(ticket)) begin
      @(bus_done);
    end
    rdata = bus_data[ticket];
    outcome = bus_outcome[ticket];
    bus_data.delete(ticket);
    bus_outcome.delete(ticket);
  endtask

  initial begin
    forever begin
      request_t request;
      string label;
      int ticket;
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int waits;
      logic [3:0] taken;
      logic [3:0] whole;
      int outcome;
      while (bus_requests.size() == 0) begin
        @(bus_posted);
      end
      request = bus_requests.pop_front();
      label = bus_labels.pop_front();
      ticket = bus_tickets.pop_front();
      u_ahb.access(request.write, request.address, request.wdata, request.size,
                   int'(request.idle_before), rdata, error, aborted, waits, taken, whole);
      judge(request.write, request.address, request.wdata, request.size, rdata, error, aborted,
            waits, taken, whole, outcome);
      if (request.mode != 2'(MODE_ANY) && outcome != BUS_OK) begin
        fail($sformatf("%s: %s of %h did not complete with OKAY (outcome %0d)", label,
                       request.write ? "write" : "read", request.address, outcome));
      end
      if (request.mode == 2'(MODE_CHECK) && (rdata & request.mask) != (request.expected & request.mask)) begin
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", label, request.address,
                       rdata, request.expected, request.mask));
      end
      bus_data[ticket] = rdata;
      bus_outcome[ticket] = outcome;
      ->bus_done;
    end
  end

  task automatic bus(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                     int idle_before, output logic [31:0] rdata, output int outcome);
    bus_call(write, address, wdata, size, MODE_ANY, 32'h0, 32'h0, "", rdata, outcome);
  endtask

  function automatic void judge(bit write, logic [11:0] address, logic [31:0] wdata,
                                logic [2:0] size, logic [31:0] rdata, bit error, bit aborted,
                                int waits, logic [3:0] taken, logic [3:0] whole, output int outcome);
    bit legal;
    legal = size == 3'b010 && address[1:0] == 2'b00 && !(write && address[11] && taken[3]);
    if (aborted) begin
      outcome = BUS_ABORTED;
    end else if (!taken[2] && !error && waits == 0) begin
      outcome = BUS_IGNORED;
    end else begin
      outcome = error ? BUS_ERROR : BUS_OK;
      if (taken[2]) begin
        if (!legal && !error) begin
          fail($sformatf("AHB-Lite %s of %h (size %0d) got OKAY, expected ERROR",
                         write ? "write" : "read", address, size));
        end
        if (legal && taken[1] && !error) begin
          fail($sformatf("AHB-Lite %s of %h got OKAY while the core was in reset",
                         write ? "write" : "read", address));
        end
        if (legal && whole[0] && error) begin
          fail($sformatf("AHB-Lite %s of %h got ERROR with the core running",
                         write ? "write" : "read", address));
        end
        if (!error && waits == 0) begin
          fail($sformatf("AHB-Lite %s of %h ended without wait states", write ? "write" : "read",
                         address));
        end
      end
    end
    if (outcome == BUS_ERROR) begin
      bus_errors++;
    end

    // Descriptor model
    if (write && address[11] && size == 3'b010 && address[1:0] == 2'b00) begin
      int texture;
      int word;
      logic [31:0] care;
      texture = int'(address[10:4]);
      word = int'(address[3:2]);
      care = (word == 0) ? 32'hFFFF_FFC0 : 32'hFFFF_FFFF;
      if (outcome == BUS_OK) begin
        if (desc_defined[texture] && word < 3 && ((desc_words[texture][word] ^ wdata) & care) != 0) begin
          desc_changed[texture] = 1'b1;
        end
        desc_words[texture][word] = wdata;
        desc_known[texture][word] = 1'b1;
        if (desc_known[texture][0] && desc_known[texture][1] && desc_known[texture][2]) begin
          desc_defined[texture] = 1'b1;
        end
      end else if (outcome == BUS_ABORTED || (outcome == BUS_ERROR && !taken[1] && legal)) begin
        if (!desc_known[texture][word] || ((desc_words[texture][word] ^ wdata) & care) != 0) begin
          desc_known[texture][word] = 1'b0;
        end
      end
    end
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int outcome;
    bus_call(1'b0, address, next_random(), 3'b010, MODE_OK, 32'h0, 32'h0, "register read", data,
             outcome);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int outcome;
    logic [31:0] rdata;
    bus_call(1'b1, address, data, 3'b010, MODE_OK, 32'h0, 32'h0, "register write", rdata, outcome);
  endtask

  task automatic check_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                           string what);
    logic [31:0] data;
    int outcome;
    bus_call(1'b0, address, next_random(), 3'b010, MODE_CHECK, expected, mask, what, data, outcome);
  endtask

  task automatic write_descriptor(int texture, descriptor_t desc);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] word;
      word = descriptor_word(desc, w);
      if (w == 0) begin
        word[5:0] = 6'(next_random());
      end
      reg_write(REG_DESC + 12'(16 * texture + 4 * w), word);
    end
  endtask

  // The address unit is paused around the write, so every quad is either before it or after it.
  task automatic invalidate();
    logic [31:0] data;
    longint start;
    pause_quads = 1'b1;
    while (driving) begin
      clocks(1);
    end
    reg_write(REG_CONTROL, 32'h1);
    epoch_pending = 1'b1;
    pause_quads = 1'b0;
    start = cycle;
    do begin
      reg_read(REG_CONTROL, data);
      if (cycle - start > 40000) begin
        fail("invalidate did not finish");
      end
    end while (data[0]);
    for (int n = 0; n < 128; n++) begin
      desc_changed[n] = 1'b0;
    end
  endtask

  task automatic check_bank_counts(int bank, int parity, int refetch, string what);
    check_reg(REG_BANK_ERRORS + 12'(4 * bank), {16'(refetch), 16'(parity)}, 32'hFFFF_FFFF,
              $sformatf("%s: BANK_ERRORS[%0d]", what, bank));
  endtask

  task automatic read_bank_counts(int bank, output int parity, output int refetch);
    logic [31:0] data;
    reg_read(REG_BANK_ERRORS + 12'(4 * bank), data);
    parity = int'(data[15:0]);
    refetch = int'(data[31:16]);
  endtask

  task automatic read_deleted(int bank, output logic [63:0] lines);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_BANK_DELETED + 12'(8 * bank), low);
    reg_read(REG_BANK_DELETED + 12'(8 * bank + 4), high);
    lines = {high, low};
  endtask

  task automatic check_deleted(int bank, logic [63:0] expected, string what);
    logic [63:0] lines;
    read_deleted(bank, lines);
    if (lines != expected) begin
      fail($sformatf("%s: bank %0d deleted lines %h, expected %h", what, bank, lines, expected));
    end
  endtask

  task automatic check_status(logic [4:0] expected, logic [4:0] mask, string what);
    check_reg(REG_STATUS, 32'(expected), {27'h7FF_FFFF, mask}, $sformatf("%s: STATUS", what));
  endtask

  function automatic logic [1:0] sticky_expected();
    return {expect_level_error, expect_illegal};
  endfunction

  // STATUS as it should read now, with EXHAUSTED clear
  function automatic logic [4:0] status_now();
    return {expect_fail && bist_results, bist_results, 1'b0, expect_level_error, expect_illegal};
  endfunction

  // ---------------------------------------------------------------------------
  // Textures and quads

  task automatic define_texture(int texture, logic [39:0] base, int width_log, int height_log,
                                int levels);
    descriptor_t desc;
    desc.base = {base[39:6], 6'b0};
    desc.width_log = 4'(width_log);
    desc.height_log = 4'(height_log);
    desc.levels = 4'(levels);
    write_descriptor(texture, desc);
  endtask

  function automatic int level_width(int texture, int mip);
    return level_blocks_x(desc_of(texture), mip);
  endfunction

  function automatic int level_height(int texture, int mip);
    return level_blocks_y(desc_of(texture), mip);
  endfunction

  function automatic quad_t quad_near(int texture, int mip, int bx, int by, bit bilinear);
    return shape_near(random_state, desc_of(texture), texture, mip, bx, by, bilinear);
  endfunction

  function automatic quad_t quad_block(int texture, int mip, int bx, int by);
    return shape_block(random_state, texture, mip, bx, by);
  endfunction

  function automatic quad_t quad_pair(int texture, int mip, int bx, int by);
    return shape_pair(desc_of(texture), texture, mip, bx, by);
  endfunction

  function automatic quad_t quad_pair_across(int texture, int mip, int bx, int by);
    return shape_pair_across(desc_of(texture), texture, mip, bx, by);
  endfunction

  function automatic quad_t quad_illegal(int texture, int mip, int bx, int by, int odd, bit vertical);
    return shape_illegal(random_state, texture, mip, bx, by, odd, vertical);
  endfunction

  function automatic quad_t quad_walk(int texture, int mip, int u, int v, int step);
    return shape_walk(desc_of(texture), texture, mip, u, v, step);
  endfunction

  function automatic quad_t block_quad_in(int texture, int bank, int set, int skip);
    int bx;
    int by;
    if (!find_block(desc_of(texture), texture, bank, set, skip, bx, by)) begin
      fail($sformatf("bench found no block of texture %0d in bank %0d set %0d", texture, bank, set));
    end
    return quad_block(texture, 0, bx, by);
  endfunction

  function automatic logic [39:0] quad_address(quad_t quad, int bank);
    quad_result_t result;
    result = expect_quad(desc_of(int'(quad.texture)), quad.texture, quad.mip, quad.u, quad.v);
    return result.address[bank];
  endfunction

  function automatic bit block_has_parity(logic [39:0] address, bit value);
    logic [15:0] parity;
    parity = block_parity(address);
    return value ? (parity != 16'h0000) : (parity != 16'hFFFF);
  endfunction

  // ---------------------------------------------------------------------------
  // Standard texture set

  localparam int TEX_MAIN = 3;
  localparam int TEX_LARGE = 17;
  localparam int TEX_WIDE = 42;
  localparam int TEX_TALL = 77;
  localparam int TEX_HUGE = 100;
  localparam int TEX_TINY = 127;
  localparam int TEX_STRIP = 64;
  localparam int TEX_SHORT = 5;
  localparam int TEX_COLUMN = 90;
  localparam int TEX_SPARE = 120;
  localparam int TEX_EDGE = 33;

  int texture_list [$];

  task automatic define_textures();
    texture_list = {TEX_MAIN, TEX_LARGE, TEX_WIDE, TEX_TALL, TEX_HUGE, TEX_TINY, TEX_STRIP,
                    TEX_SHORT, TEX_COLUMN, TEX_EDGE};
    define_texture(TEX_MAIN, 40'h00_1234_5000, 6, 6, 7);
    define_texture(TEX_LARGE, 40'h3A_0000_0000 + 40'(pick(0, 1000) * 64), 8, 8, 9);
    define_texture(TEX_WIDE, 40'h12_3456_7840, 4, 2, 5);
    define_texture(TEX_TALL, 40'h81_0000_1000, 1, 5, 6);
    define_texture(TEX_HUGE, 40'hC0_0000_0000, 10, 10, 11);
    define_texture(TEX_TINY, 40'h00_0000_8040, 0, 0, 1);
    define_texture(TEX_STRIP, 40'h44_4444_4440, 3, 0, 4);
    define_texture(TEX_SHORT, 40'h05_0505_0500, 5, 4, 3);
    define_texture(TEX_COLUMN, 40'h7F_FFFF_0000, 2, 10, 11);
    define_texture(TEX_EDGE, 40'hFF_FFFF_F000, 4, 4, 5);
  endtask

  function automatic int random_texture();
    return texture_list[pick(0, texture_list.size() - 1)];
  endfunction

  function automatic quad_t random_quad(int texture);
    int mip;
    int levels;
    int width;
    int height;
    levels = int'(desc_of(texture).levels);
    mip = pick(0, levels > 0 ? levels - 1 : 0);
    if (chance(50)) begin
      mip = 0;
    end
    width = level_width(texture, mip);
    height = level_height(texture, mip);
    return quad_near(texture, mip, pick(0, width - 1), pick(0, height - 1), chance(70));
  endfunction

  // ---------------------------------------------------------------------------
  // Start-up: memory test, then descriptors

  logic [63:0] bist_deleted [4];
  logic [15:0] bist_always [4];
  logic [5:0] bist_bank_fail [4];
  logic [1:0] bist_top_fail = '0;
  bit bist_results = 1'b0;

  function automatic int mem_index(string mem);
    case (mem)
      "data0": return 0;
      "data1": return 1;
      "parity": return 2;
      "queue0": return 3;
      "queue1": return 4;
      "desc0": return 0;
      "desc1": return 1;
      default: return -1;
    endcase
  endfunction

  // Expected outcome of a memory test with the faults now in the table
  function automatic void expect_bist();
    logic [63:0] failed [4];
    for (int b = 0; b < 4; b++) begin
      failed[b] = '0;
      bist_deleted[b] = '0;
      bist_always[b] = '0;
      bist_bank_fail[b] = '0;
    end
    bist_top_fail = '0;
    for (int k = 0; k < tex_fault_pkg::fault_count; k++) begin
      int bank;
      int index;
      bank = tex_fault_pkg::fault_bank[k];
      index = mem_index(tex_fault_pkg::fault_mem[k]);
      if (tex_fault_pkg::fault_kind[k] == tex_fault_pkg::FAULT_USED) begin
        continue;
      end
      if (bank < 0) begin
        bist_top_fail[index] = 1'b1;
      end else begin
        bist_bank_fail[bank][index] = 1'b1;
        if (index <= 2) begin
          for (int row = 0; row < 64; row++) begin
            if (tex_fault_pkg::fault_on_row(k, row)) begin
              failed[bank][row] = 1'b1;
            end
          end
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 16; s++) begin
        if (failed[b][4 * s +: 4] == 4'hF) begin
          bist_deleted[b][4 * s +: 4] = 4'h7;
          bist_always[b][s] = 1'b1;
        end else begin
          bist_deleted[b][4 * s +: 4] = failed[b][4 * s +: 4];
        end
      end
    end
  endfunction

  function automatic bit bist_failed();
    bit any;
    any = bist_top_fail != 2'b00;
    for (int b = 0; b < 4; b++) begin
      any = any || bist_bank_fail[b] != '0;
    end
    return any;
  endfunction

  task automatic check_bist_registers(string what);
    for (int b = 0; b < 4; b++) begin
      check_reg(REG_BANK_BIST + 12'(4 * b), {26'b0, bist_bank_fail[b][4:0], 1'b1}, 32'h3F,
                $sformatf("%s: BANK_BIST[%0d]", what, b));
      check_deleted(b, bist_deleted[b], what);
      check_reg(REG_BANK_SETS + 12'(4 * b), {bist_always[b], 16'h0}, 32'hFFFF_0000,
                $sformatf("%s: BANK_SETS[%0d] always-refetch", what, b));
    end
    check_reg(REG_TOP_BIST, {29'b0, bist_top_fail, 1'b1}, 32'h7, {what, ": TOP_BIST"});
  endtask

  // rst_n and frst_n are released in a random order after their minimum lengths.
  bit shortest_resets = 1'b0;

  task automatic memory_test(bit first, bit report);
    longint start;
    expect_bist();
    if (!first) begin
      rst_n = 1'b0;
      core_reset_expectations();
      #(2.0 * period_ns);
    end
    mbist_en = 1'b1;
    if (shortest_resets) begin
      #(min_core_reset());
    end else begin
      #(real'(pick(16, 24)) * period_ns + 0.3);
    end
    if (first) begin
      if (chance(50)) begin
        frst_n = 1'b1;
        #(real'(pick(0, 7)) * 0.7);
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        #(real'(pick(0, 7)) * 0.7);
        frst_n = 1'b1;
      end
    end else begin
      rst_n = 1'b1;
    end
    check_fail_value = 1'b0;
    for (int n = 0; n < 128; n++) begin
      desc_defined[n] = 1'b0;
      desc_changed[n] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        desc_known[n][w] = 1'b0;
      end
    end

    // Registers answer during the test
    fclocks(8);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during memory test");
    begin
      logic [31:0] data;
      int outcome;
      bus(1'b1, REG_DESC + 12'h10, 32'h0, 3'b010, 0, data, outcome);
      if (outcome != BUS_ERROR) begin
        fail("descriptor write during memory test was not refused");
      end
      bus(1'b0, REG_DESC + 12'h24, 32'h0, 3'b010, 0, data, outcome);
      if (outcome != BUS_OK || data != 32'h0) begin
        fail("descriptor read during memory test did not return zero");
      end
    end

    start = cycle;
    while (!(rst_n && mbist_done === 1'b1)) begin
      clocks(1);
      if (cycle - start > 2100) begin
        fail("mbist_done did not rise");
      end
    end
    expect_fail = bist_failed();
    bist_results = 1'b1;
    clocks(2);
    check_fail_value = 1'b1;
    if (report) begin
      $display("FIGURE mbist_clocks %0d", mbist_clocks);
    end
    if (mbist_clocks > 2000) begin
      fail($sformatf("memory test took %0d clocks", mbist_clocks));
    end
    check_status({expect_fail, 1'b1, 1'b0, 2'b00}, 5'b11011, "after memory test");
    check_bist_registers("after memory test");
    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, 0, 0, "after memory test");
    end
    check_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after memory test");

    // Functional operation follows without another reset
    clocks(pick(1, 20));
    mbist_en = 1'b0;
    clocks(4);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    frst_n = 1'b0;
    mbist_en = 1'b1;
    expect_illegal = 1'b0;
    expect_level_error = 1'b0;
    memory_test(1'b1, test_name == "mbist");
  endtask

  // ---------------------------------------------------------------------------
  // Hit figures

  int region_texture = TEX_MAIN;
  int region_x = 16;
  int region_y = 24;

  function automatic quad_t region_quad();
    return quad_near(region_texture, 0, region_x + pick(0, 6), region_y + pick(0, 6), chance(60));
  endfunction

  // Footprints 0 and 2 straddle a block corner, so every bank has texels in both halves.
  function automatic quad_t region_spanning_quad();
    quad_t quad;
    int bx;
    int by;
    bx = region_x + pick(0, 6);
    by = region_y + pick(0, 6);
    quad = quad_near(region_texture, 0, bx, by, 1'b1);
    for (int f = 0; f < 4; f += 2) begin
      for (int k = 0; k < 2; k++) begin
        quad.u[24 * f + 12 * k +: 12] = 12'(4 * bx + 3 + k);
        quad.v[24 * f + 12 * k +: 12] = 12'(4 * by + 3 + k);
      end
    end
    return quad;
  endfunction

  task automatic warm_region(int texture, int x, int y);
    region_texture = texture;
    region_x = x;
    region_y = y;
    for (int by = 0; by < 8; by += 2) begin
      for (int bx = 0; bx < 8; bx += 2) begin
        send(quad_near(texture, 0, x + bx, y + by, 1'b0));
        send(quad_block(texture, 0, x + bx, y + by));
        send(quad_block(texture, 0, x + bx + 1, y + by));
        send(quad_block(texture, 0, x + bx, y + by + 1));
        send(quad_block(texture, 0, x + bx + 1, y + by + 1));
      end
    end
    drain("warm-up");
  endtask

  task automatic measure_latency(output int latency);
    drain("latency set-up");
    send(region_quad());
    drain("latency");
    latency = last_latency;
  endtask

  // Counts the quads returned in exactly 1,000 clocks of a stream of hits. The
  // window starts 100 quads into the stream and ends long before it runs dry.
  // A gap is a return that does not follow the one before by exactly two clocks,
  // so with no gap the count cannot depend on where the window starts.
  task automatic measure_rate(output int count, output int gaps);
    int earlier;
    int saved_min;
    int saved_max;
    int saved_gap;
    longint previous;
    saved_min = credit_min;
    saved_max = credit_max;
    saved_gap = gap_percent;
    drain("rate set-up");
    credit_min = 0;
    credit_max = 0;
    gap_percent = 0;
    in_hit_stream = 1'b1;
    earlier = returned;
    for (int n = 0; n < 1200; n++) begin
      send(region_quad());
    end
    while (returned - earlier < 100) begin
      clocks(1);
    end
    previous = last_return;
    return_log.delete();
    log_cycles = 1'b1;
    clocks(1000);
    log_cycles = 1'b0;
    if (scoreboard.size() == 0) begin
      fail("rate: the stream of hits ran dry inside the window");
    end
    count = return_log.size();
    gaps = 0;
    foreach (return_log[n]) begin
      if (return_log[n] - previous != 2) begin
        gaps++;
        if (trace) begin
          $display("%0d: return %0d clocks after the one before", return_log[n],
                   return_log[n] - previous);
        end
      end
      previous = return_log[n];
    end
    drain("rate");
    in_hit_stream = 1'b0;
    credit_min = saved_min;
    credit_max = saved_max;
    gap_percent = saved_gap;
  endtask

  // Every block of the warm region still hits, except those of one set of one bank
  task automatic check_region_hits(int bank, int set, string what);
    drain({what, " set-up"});
    in_hit_stream = 1'b1;
    for (int by = region_y; by < region_y + 8; by++) begin
      for (int bx = region_x; bx < region_x + 8; bx++) begin
        if (int'(bank_of(7'(region_texture), 4'd0, 10'(bx), 10'(by))) != bank
            || int'(set_of(7'(region_texture), 4'd0, 10'(bx), 10'(by))) != set) begin
          send(quad_block(region_texture, 0, bx, by));
        end
      end
    end
    drain(what);
    in_hit_stream = 1'b0;
  endtask

  task automatic check_rate(int count, int gaps, string what);
    if (count != HIT_QUADS_PER_KCLOCK || gaps != 0) begin
      fail($sformatf("%s: %0d quads returned in 1,000 clocks of hits, %0d not two clocks after the one before",
                     what, count, gaps));
    end
  endtask

  task automatic check_full_rate(int texture, int x, int y, string what);
    int count;
    int gaps;
    warm_region(texture, x, y);
    measure_rate(count, gaps);
    check_rate(count, gaps, what);
  endtask

  // quad_ready in a long run of hits. From empty queues the first 64 quads are
  // taken on consecutive clocks. quad_ready then falls once the queues are
  // full, and the stream settles at the data side's one quad per two clocks.
  task automatic check_pacing(string what);
    int burst;
    longint span;
    drain({what, " set-up"});
    credit_min = 0;
    credit_max = 0;
    gap_percent = 0;
    in_hit_stream = 1'b1;
    accept_log.delete();
    log_cycles = 1'b1;
    for (int n = 0; n < 600; n++) begin
      send(region_quad());
    end
    while (send_queue.size() > 0 || driving) begin
      clocks(1);
    end
    log_cycles = 1'b0;
    burst = 1;
    while (burst < accept_log.size() && accept_log[burst] == accept_log[burst - 1] + 1) begin
      burst++;
    end
    if (burst < 64) begin
      fail($sformatf("%s: quad_ready fell after a burst of %0d quads", what, burst));
    end
    if (burst + 300 >= accept_log.size()) begin
      fail($sformatf("%s: quad_ready stayed high for %0d quads of hits", what, burst));
    end
    span = accept_log[burst + 300] - accept_log[burst + 100];
    if (span < 396 || span > 404) begin
      fail($sformatf("%s: 200 quads accepted in %0d clocks after the burst", what, span));
    end
    drain(what);
    in_hit_stream = 1'b0;
    $display("%s: a burst of %0d quads at one per clock, then 200 quads in %0d clocks", what,
             burst, span);
  endtask

  // While the filter holds its credits exactly 8 quads reach it, and each
  // credit given back lets exactly one more through. A quad spends its credit
  // with its first half, so the last one must not wait for a credit to finish.
  task automatic check_credit_stop(string what);
    longint start;
    drain({what, " set-up"});
    while (credit_due.size() > 0) begin
      clocks(1);
    end
    clocks(3);
    if (received != credits_sampled) begin
      fail($sformatf("%s: %0d quads at the filter before the credits were held", what,
                     received - credits_sampled));
    end
    hold_credits = 1'b1;
    for (int n = 0; n < 14; n++) begin
      send(region_quad());
    end
    start = cycle;
    while (received - credits_sampled < 8 && cycle - start < 4000) begin
      clocks(1);
    end
    clocks(100);
    if (received - credits_sampled != 8 || scoreboard.size() != 6) begin
      fail($sformatf("%s: %0d quads reached the filter with its credits held, %0d waiting", what,
                     received - credits_sampled, scoreboard.size()));
    end

    // One credit at a time
    for (int n = 0; n < 3; n++) begin
      hold_credits = 1'b0;
      clocks(1);
      hold_credits = 1'b1;
      clocks(60);
      if (received - credits_sampled != 8 || scoreboard.size() != 5 - n) begin
        fail($sformatf("%s: %0d quads at the filter and %0d waiting after %0d credits", what,
                       received - credits_sampled, scoreboard.size(), n + 1));
      end
    end
    hold_credits = 1'b0;
    drain(what);
  endtask

  // Misses among a stream of hits. Their fills are written while the data side
  // is still working through older hits, so some land between two halves.
  task automatic fills_in_hit_stream(int count, string what);
    drain({what, " set-up"});
    credit_min = 0;
    credit_max = 1;
    gap_percent = 0;
    for (int n = 0; n < count; n++) begin
      if (n % 16 == 5) begin
        send(quad_near(TEX_LARGE, 0, pick(0, 255), pick(0, 255), 1'b1));
      end else begin
        send(region_quad());
      end
    end
    drain(what);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic

  task automatic random_traffic(int count, int illegal_percent);
    for (int n = 0; n < count; n++) begin
      int texture;
      texture = random_texture();
      if (chance(illegal_percent) && level_width(texture, 0) >= 8 && level_height(texture, 0) >= 8) begin
        send(quad_illegal(texture, 0, pick(0, level_width(texture, 0) - 3),
                          pick(0, level_height(texture, 0) - 3), pick(0, 3), chance(50)));
      end else if (chance(10)) begin
        send(quad_block(texture, 0, pick(0, level_width(texture, 0) - 1),
                        pick(0, level_height(texture, 0) - 1)));
      end else begin
        send(random_quad(texture));
      end
    end
  endtask

  // A raster walk over a few textures, the way a shader cluster draws a triangle
  task automatic texture_walk(int count);
    int textures [3];
    int mips [3];
    int u [3];
    int v [3];
    int row_start [3];
    int row_length;
    int placed;
    textures[0] = TEX_MAIN;
    textures[1] = TEX_LARGE;
    textures[2] = TEX_SHORT;
    row_length = 24;
    placed = 0;
    while (placed < count) begin
      for (int t = 0; t < 3; t++) begin
        mips[t] = pick(0, 2);
        u[t] = pick(0, 4 * level_width(textures[t], mips[t]) - 1);
        v[t] = pick(0, 4 * level_height(textures[t], mips[t]) - 1);
        row_start[t] = u[t];
      end
      for (int row = 0; row < 16 && placed < count; row++) begin
        for (int column = 0; column < row_length && placed < count; column++) begin
          for (int t = 0; t < 3; t++) begin
            if (t == 0 || chance(40)) begin
              send(quad_walk(textures[t], mips[t], u[t], v[t], (t == 1) ? 2 : 1));
              placed++;
            end
            u[t] += (t == 1) ? 3 : 2;
          end
        end
        for (int t = 0; t < 3; t++) begin
          u[t] = row_start[t];
          v[t] += 2;
        end
      end
    end
  endtask

  // Keeps the send queue at about depth quads until the count is sent
  task automatic feed_random(int count, int depth, int illegal_percent);
    int sent;
    sent = 0;
    while (sent < count) begin
      if (send_queue.size() < depth) begin
        random_traffic(1, illegal_percent);
        sent++;
      end else begin
        clocks(1);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Replacement model
  // The block in each line of each bank, every set's pseudo-LRU tree and the
  // line states that parity errors leave. It predicts a lookup exactly when
  // every older quad on the set has been returned, so the tasks that use it
  // send at most one quad per set before they drain.

  logic [39:0] model_block [4][64];
  bit model_valid [4][64];
  bit model_erred [4][64];
  bit model_deleted [4][64];
  logic [2:0] model_tree [4][16];
  logic [15:0] model_exhausted [4];

  function automatic void model_reset();
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 64; n++) begin
        model_valid[b][n] = 1'b0;
        model_erred[b][n] = 1'b0;
        model_deleted[b][n] = 1'b0;
      end
      for (int s = 0; s < 16; s++) begin
        model_tree[b][s] = 3'b000;
      end
      model_exhausted[b] = '0;
    end
  endfunction

  function automatic bit model_usable(int bank, int line);
    return !model_deleted[bank][line] && !bist_deleted[bank][line];
  endfunction

  // Returns 1 on a hit. line is the line that the lookup hits or allocates.
  function automatic bit model_lookup(int bank, int set, logic [39:0] address, output int line);
    logic [3:0] free;
    int way;
    for (int w = 0; w < 4; w++) begin
      if (model_valid[bank][4 * set + w] && model_block[bank][4 * set + w] == address) begin
        line = 4 * set + w;
        model_tree[bank][set] = plru_touch(model_tree[bank][set], w);
        return 1'b1;
      end
      free[w] = model_usable(bank, 4 * set + w);
    end
    if (free == 4'b0000) begin
      fail($sformatf("model: bank %0d set %0d has no usable way", bank, set));
    end
    way = plru_victim(model_tree[bank][set], free);
    line = 4 * set + way;
    model_block[bank][line] = address;
    model_valid[bank][line] = 1'b1;
    model_tree[bank][set] = plru_touch(model_tree[bank][set], way);
    return 1'b0;
  endfunction

  // A parity error on a line: the first marks it erred, the second deletes
  // it, or exhausts its set if no other way is usable.
  function automatic void model_error(int bank, int line);
    int others;
    others = 0;
    for (int n = line - line % 4; n < line - line % 4 + 4; n++) begin
      if (n != line && model_usable(bank, n)) begin
        others++;
      end
    end
    if (!model_erred[bank][line]) begin
      model_erred[bank][line] = 1'b1;
    end else if (others > 0) begin
      model_deleted[bank][line] = 1'b1;
      model_valid[bank][line] = 1'b0;
    end else begin
      model_exhausted[bank][line / 4] = 1'b1;
    end
  endfunction

  function automatic logic [63:0] model_deleted_lines(int bank);
    logic [63:0] lines;
    lines = bist_deleted[bank];
    for (int n = 0; n < 64; n++) begin
      if (model_deleted[bank][n]) begin
        lines[n] = 1'b1;
      end
    end
    return lines;
  endfunction

  // ---------------------------------------------------------------------------
  // Fault injection

  function automatic int add_fault(int bank, string mem, int row, int bit_index, int kind);
    int index;
    index = tex_fault_pkg::add_fault(bank, mem, row, bit_index, kind);
    if (index < 0) begin
      fail("bench filled the fault table");
    end
    return index;
  endfunction

  // One flip of every parity bit of the next row read in a bank
  task automatic flip_next_read(int bank, output int index);
    index = add_fault(bank, "parity", -1, -1, tex_fault_pkg::FAULT_FLIP);
  endtask

  int flips_spent = 0;

  // Drops spent flips from the table and returns how many there were
  function automatic int compact_faults();
    int kept;
    int spent;
    kept = 0;
    spent = 0;
    for (int k = 0; k < tex_fault_pkg::fault_count; k++) begin
      if (tex_fault_pkg::fault_kind[k] == tex_fault_pkg::FAULT_USED) begin
        spent++;
      end else begin
        tex_fault_pkg::fault_bank[kept] = tex_fault_pkg::fault_bank[k];
        tex_fault_pkg::fault_mem[kept] = tex_fault_pkg::fault_mem[k];
        tex_fault_pkg::fault_row[kept] = tex_fault_pkg::fault_row[k];
        tex_fault_pkg::fault_bit[kept] = tex_fault_pkg::fault_bit[k];
        tex_fault_pkg::fault_kind[kept] = tex_fault_pkg::fault_kind[k];
        tex_fault_pkg::fault_step[kept] = tex_fault_pkg::fault_step[k];
        tex_fault_pkg::fault_reads[kept] = tex_fault_pkg::fault_reads[k];
        kept++;
      end
    end
    tex_fault_pkg::fault_count = kept;
    return spent;
  endfunction

  function automatic int requests_of(logic [39:0] address);
    return request_count.exists(address) ? request_count[address] : 0;
  endfunction

  function automatic bit fault_spent(int index);
    return tex_fault_pkg::fault_kind[index] == tex_fault_pkg::FAULT_USED;
  endfunction

  int bank_parity [4];
  int bank_refetch [4];

  task automatic expect_counts(string what);
    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, bank_parity[b], bank_refetch[b], what);
    end
  endtask

  function automatic void clear_counts();
    for (int b = 0; b < 4; b++) begin
      bank_parity[b] = 0;
      bank_refetch[b] = 0;
    end
  endfunction

  // An isolated quad that meets a flipped row in each of the given banks
  task automatic isolated_flip(quad_t quad, logic [3:0] banks, string what);
    int index [4];
    drain({what, " set-up"});
    for (int b = 0; b < 4; b++) begin
      if (banks[b]) begin
        flip_next_read(b, index[b]);
      end
    end
    send(quad);
    drain(what);
    for (int b = 0; b < 4; b++) begin
      if (banks[b]) begin
        if (!fault_spent(index[b])) begin
          fail($sformatf("%s: bank %0d never read its parity SRAM", what, b));
        end
        bank_parity[b]++;
        bank_refetch[b]++;
      end
    end
    tex_fault_pkg::clear_faults();
    expect_counts(what);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Bookkeeping for a core reset: the design forgets its lines, errors and sticky bits.
  function automatic void core_reset_expectations();
    expect_illegal = 1'b0;
    expect_level_error = 1'b0;
    clear_counts();
    epoch_pending = 1'b0;
    for (int n = 0; n < 128; n++) begin
      desc_changed[n] = 1'b0;
    end
  endfunction

  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    send_queue.delete();
    core_reset_expectations();
    bist_results = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(real length_ns);
    frst_n = 1'b0;
    #(length_ns);
    frst_n = 1'b1;
  endtask

  function automatic real min_core_reset();
    real length;
    length = 16.0 * period_ns;
    if (length < 8.0 * fclk_period_ns) begin
      length = 8.0 * fclk_period_ns;
    end
    return length + 0.05;
  endfunction

  // After a core reset: nothing counted, no sticky bit, only the memory test's deletions
  task automatic check_after_core_reset(string what);
    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, 0, 0, what);
      check_deleted(b, bist_deleted[b], what);
      check_reg(REG_BANK_SETS + 12'(4 * b), {bist_always[b], 16'h0}, 32'hFFFF_FFFF,
                $sformatf("%s: BANK_SETS[%0d]", what, b));
    end
    check_status(status_now(), 5'b01111, what);
    check_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ": CONTROL"});
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int latency;
    int count;
    int gaps;
    power_up();
    define_textures();
    check_status(5'b01000, 5'b11111, "start");

    // Hit figures
    warm_region(TEX_MAIN, 16, 24);
    measure_latency(latency);
    $display("FIGURE hit_latency_clocks %0d", latency);
    if (latency != HIT_LATENCY) begin
      fail($sformatf("isolated hit took %0d clocks", latency));
    end
    measure_rate(count, gaps);
    $display("FIGURE hit_quads_per_kclock %0d", count);
    check_rate(count, gaps, "back-to-back hits");

    // Admission, filter credits and fills against two-clock quads
    check_pacing("quad_ready in a run of hits");
    check_credit_stop("filter credits held");
    fills_in_hit_stream(400, "fills in a stream of hits");

    // Sustained walk with hits and misses
    u_l2.latency_min = 20;
    u_l2.latency_max = 70;
    u_l2.ready_percent = 90;
    credit_min = 0;
    credit_max = 3;
    texture_walk(14000);
    drain("texture walk");
    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, 0, 0, "after walk");
      check_deleted(b, 64'h0, "after walk");
    end
    check_status(5'b01000, 5'b11111, "after walk");
    $display("workload: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  // Victim order. Each step looks up one block in every set of every bank and
  // drains, so the model names every miss of the step. Each set first takes
  // four blocks, then hits all four in some order, then draws from six.
  task automatic replacement_order(int steps);
    quad_t pool [4][16][6];
    logic [39:0] address [4][16][6];
    int offset [4][16];
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 6; k++) begin
          pool[b][s][k] = block_quad_in(TEX_MAIN, b, s, k);
          address[b][s][k] = quad_address(pool[b][s][k], b);
        end
        offset[b][s] = pick(0, 3);
      end
    end
    for (int step = 0; step < steps; step++) begin
      int order [64];
      int earlier [logic [39:0]];
      bit wanted [logic [39:0]];
      for (int p = 0; p < 64; p++) begin
        order[p] = p;
      end
      for (int p = 63; p > 0; p--) begin
        int other;
        int keep;
        other = pick(0, p);
        keep = order[p];
        order[p] = order[other];
        order[other] = keep;
      end
      foreach (order[p]) begin
        int b;
        int s;
        int k;
        int line;
        quad_t quad;
        b = order[p] % 4;
        s = order[p] / 4;
        if (step < 4) begin
          k = step;
        end else if (step < 8) begin
          k = (step + offset[b][s]) % 4;
        end else begin
          k = pick(0, 5);
        end
        quad = pool[b][s][k];
        earlier[address[b][s][k]] = requests_of(address[b][s][k]);
        wanted[address[b][s][k]] = !model_lookup(b, s, address[b][s][k], line);
        send(quad_block(TEX_MAIN, 0, int'(quad.u[11:2]), int'(quad.v[11:2])));
      end
      drain("replacement step");
      foreach (earlier[a]) begin
        if (requests_of(a) - earlier[a] != int'(wanted[a])) begin
          fail($sformatf("replacement step %0d: block %h fetched %0d times, the model expects %0d",
                         step, a, requests_of(a) - earlier[a], wanted[a]));
        end
      end
    end
  endtask

  task automatic run_miss();
    power_up();
    define_textures();

    // The pseudo-LRU victim of every set from rst_n on
    model_reset();
    replacement_order(24);

    // Long latency, out of order, with back-pressure from L2 and filter
    u_l2.latency_min = 80;
    u_l2.latency_max = 300;
    u_l2.ready_percent = 60;
    credit_min = 0;
    credit_max = 12;
    gap_percent = 5;
    for (int n = 0; n < 600; n++) begin
      send(quad_near(TEX_LARGE, pick(0, 1), pick(0, 127), pick(0, 127), chance(50)));
    end
    drain("long-latency misses");

    // l2_req_ready drops for long stretches
    u_l2.latency_min = 5;
    u_l2.latency_max = 60;
    fork
      begin
        for (int n = 0; n < 30; n++) begin
          u_l2.ready_percent = 0;
          clocks(pick(20, 150));
          u_l2.ready_percent = pick(20, 100);
          clocks(pick(5, 60));
        end
        u_l2.ready_percent = 100;
      end
      begin
        feed_random(1500, 24, 0);
      end
    join
    drain("ready drops");

    // Filter slow to return credits, fills back to back in order
    u_l2.in_order = 1'b1;
    u_l2.latency_min = 2;
    u_l2.latency_max = 6;
    credit_min = 5;
    credit_max = 40;
    gap_percent = 0;
    feed_random(500, 16, 0);
    drain("slow filter");

    // More blocks of one set in flight than the set has ways
    u_l2.in_order = 1'b0;
    u_l2.latency_min = 30;
    u_l2.latency_max = 90;
    u_l2.ready_percent = 80;
    credit_min = 0;
    credit_max = 2;
    for (int n = 0; n < 300; n++) begin
      int bank;
      int set;
      bank = pick(0, 3);
      set = (n / 60) * 3;
      send(block_quad_in(TEX_LARGE, bank, set, pick(0, 7)));
      if (chance(30)) begin
        send(block_quad_in(TEX_LARGE, pick(0, 3), set, pick(0, 7)));
      end
    end
    drain("set conflicts");

    // Two quads on one block, the second while the first's fill is outstanding
    for (int n = 0; n < 100; n++) begin
      quad_t quad;
      quad = quad_near(TEX_HUGE, pick(0, 3), pick(0, 127), pick(0, 127), 1'b1);
      send(quad);
      if (chance(50)) begin
        send(quad);
      end
      send(quad_near(TEX_HUGE, int'(quad.mip), int'(quad.u[11:2]), int'(quad.v[11:2]), 1'b0));
    end
    drain("blocks used twice");

    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, 0, 0, "after misses");
    end
    check_status(5'b01000, 5'b11111, "after misses");
    $display("miss: %0d quads, %0d L2 requests, %0d trackers at most, %0d clocks", returned,
             requests_seen, u_l2.max_outstanding, cycle);
  endtask

  task automatic run_parity();
    quad_t quad;
    int bx;
    int by;
    power_up();
    define_textures();
    clear_counts();
    strict_requests = 1'b0;
    u_l2.latency_min = 10;
    u_l2.latency_max = 50;

    // One flip in each bank, on a miss and then on a hit, which deletes the line.
    // The block is fetched once for the miss and once for each refetch, and again once deleted.
    for (int b = 0; b < 4; b++) begin
      logic [63:0] lines;
      logic [39:0] address;
      int count;
      warm_region(TEX_MAIN, 48, 48);
      quad = block_quad_in(TEX_MAIN, b, pick(0, 15), pick(0, 3));
      address = quad_address(quad, b);
      count = requests_of(address);
      isolated_flip(quad, 4'(1 << b), $sformatf("flip on a miss in bank %0d", b));
      read_deleted(b, lines);
      if (lines != 64'h0 || requests_of(address) != count + 2) begin
        fail($sformatf("bank %0d: %0d fetches and deleted lines %h after one error", b,
                       requests_of(address) - count, lines));
      end
      send(quad);
      drain("hit after one error");
      isolated_flip(quad, 4'(1 << b), $sformatf("flip on a hit in bank %0d", b));
      read_deleted(b, lines);
      if ($countones(lines) != 1 || requests_of(address) != count + 3) begin
        fail($sformatf("bank %0d: %0d fetches and deleted lines %h after a second error", b,
                       requests_of(address) - count, lines));
      end
      check_region_hits(b, int'(set_of(quad.texture, 4'd0, quad.u[11:2], quad.v[11:2])),
                        "cached blocks after a deletion");
      send(quad);
      drain("block of a deleted line");
      if (requests_of(address) != count + 4) begin
        fail($sformatf("bank %0d: block of a deleted line was not fetched again", b));
      end
    end
    for (int b = 0; b < 4; b++) begin
      check_reg(REG_BANK_SETS + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, "BANK_SETS after deletions");
    end

    // An error in the middle of a stream of hits. Every bank has texels in
    // both halves of every quad, so the flip fails whichever half reads it.
    warm_region(TEX_MAIN, 32, 8);
    for (int round = 0; round < 4; round++) begin
      int index;
      int bank;
      bank = (round + seed) % 4;
      credit_min = 0;
      credit_max = round;
      for (int n = 0; n < 200; n++) begin
        send(region_spanning_quad());
      end
      while (send_queue.size() > 100) begin
        clocks(1);
      end
      flip_next_read(bank, index);
      drain("error in a hit stream");
      if (!fault_spent(index)) begin
        fail("hit stream never read the flipped bank");
      end
      tex_fault_pkg::clear_faults();
      bank_parity[bank]++;
      bank_refetch[bank]++;
      expect_counts("error in a hit stream");
    end
    check_credit_stop("credits after errors in a hit stream");

    // Errors in the first half, the second half and both, each with two hits right behind
    for (int half = 0; half < 3; half++) begin
      half_error(half);
    end
    for (int round = 0; round < 2; round++) begin
      refetch_both_halves((seed + 2 * round + 1) % 4);
    end

    // Two banks fail one quad, and ordinary fills reach both banks before the second refetch
    for (int round = 0; round < 2; round++) begin
      int index [2];
      int first;
      int second;
      logic [39:0] held;
      bx = 2 * pick(0, 20);
      by = pick(40, 60);
      quad = quad_pair_across(TEX_MAIN, 0, bx, by);
      send(quad);
      drain("pair warm-up");
      first = int'(bank_of(7'(TEX_MAIN), 4'd0, 10'(bx), 10'(by)));
      second = int'(bank_of(7'(TEX_MAIN), 4'd0, 10'(bx + 1), 10'(by)));
      if (round == 1) begin
        int keep;
        keep = first;
        first = second;
        second = keep;
      end
      held = quad_address(quad, second);
      u_l2.hold(held, 300);
      watch_address = held;
      watch_armed = 1'b1;
      for (int b = 0; b < 4; b++) begin
        watch_fills[b] = 0;
      end
      flip_next_read(first, index[0]);
      flip_next_read(second, index[1]);
      send(quad);
      for (int n = 0; n < 60; n++) begin
        send(quad_near(TEX_LARGE, 0, pick(0, 200), pick(0, 200), 1'b1));
      end
      drain("two banks on one quad");
      if (!fault_spent(index[0]) || !fault_spent(index[1])) begin
        fail("pair quad did not read both flipped banks");
      end
      if (watch_armed || watch_open || watch_fills[first] < 2 || watch_fills[second] < 1) begin
        fail($sformatf("fills to banks %0d and %0d while the second refetch was held: %0d and %0d",
                       first, second, watch_fills[first], watch_fills[second]));
      end
      tex_fault_pkg::clear_faults();
      bank_parity[first]++;
      bank_refetch[first]++;
      bank_parity[second]++;
      bank_refetch[second]++;
      expect_counts("two banks on one quad");
    end

    // Many errors since reset, then hits at full rate
    for (int n = 0; n < 10; n++) begin
      int bank;
      bank = pick(0, 3);
      quad = block_quad_in(TEX_MAIN, bank, pick(0, 15), pick(0, 3));
      isolated_flip(quad, 4'(1 << bank), "repeated errors");
    end
    check_full_rate(TEX_MAIN, 40, 8, "after many errors");

    // Hard faults in two banks that one quad reads: every row of their parity SRAMs reads zero
    begin
      logic [63:0] deleted_before [4];
      int first;
      int second;
      int parity;
      int refetch;
      logic [63:0] lines;
      logic [31:0] sets;
      bx = 2 * pick(0, 25);
      by = pick(0, 60);
      first = int'(bank_of(7'(TEX_MAIN), 4'd0, 10'(bx), 10'(by)));
      second = int'(bank_of(7'(TEX_MAIN), 4'd0, 10'(bx + 1), 10'(by)));
      drain("hard fault set-up");
      for (int b = 0; b < 4; b++) begin
        read_bank_counts(b, bank_parity[b], bank_refetch[b]);
        read_deleted(b, deleted_before[b]);
      end
      void'(add_fault(first, "parity", -1, -1, tex_fault_pkg::FAULT_DEAD));
      void'(add_fault(second, "parity", -1, -1, tex_fault_pkg::FAULT_DEAD));
      for (int n = 0; n < 6; n++) begin
        send(quad_pair(TEX_MAIN, 0, bx, by));
      end
      for (int n = 0; n < 150; n++) begin
        send(quad_near(TEX_MAIN, 0, pick(0, 62), pick(0, 62), 1'b1));
      end
      drain("hard faults");
      tex_fault_pkg::clear_faults();
      for (int b = 0; b < 4; b++) begin
        read_bank_counts(b, parity, refetch);
        read_deleted(b, lines);
        reg_read(REG_BANK_SETS + 12'(4 * b), sets);
        if (b == first || b == second) begin
          if (parity < 2 || refetch < 2) begin
            fail($sformatf("hard fault: bank %0d counted %0d errors and %0d refetches", b, parity,
                           refetch));
          end
          if (lines == 64'h0) begin
            fail($sformatf("hard fault: bank %0d deleted no line", b));
          end
        end else begin
          if (parity != bank_parity[b] || lines != deleted_before[b] || sets != 32'h0) begin
            fail($sformatf("hard fault: bank %0d without faults shows %0d errors, lines %h, sets %h",
                           b, parity, lines, sets));
          end
        end
        for (int s = 0; s < 16; s++) begin
          int deleted;
          deleted = int'(lines[4 * s]) + int'(lines[4 * s + 1]) + int'(lines[4 * s + 2])
                    + int'(lines[4 * s + 3]);
          if (deleted > 3) begin
            fail($sformatf("hard fault: bank %0d set %0d lost every way", b, s));
          end
          if (sets[s] && deleted != 3) begin
            fail($sformatf("hard fault: bank %0d set %0d exhausted with %0d ways deleted", b, s,
                           deleted));
          end
        end
      end

      // A core reset forgets the errors and the deletions
      pulse_core_reset(min_core_reset());
      clocks(10);
      check_after_core_reset("after hard faults");
      check_full_rate(TEX_MAIN, 40, 40, "after reset");
    end

    // Every line of every bank from a clean start, then a reset clears it all
    pulse_core_reset(min_core_reset());
    clocks(10);
    model_reset();
    for (int b = 0; b < 4; b++) begin
      line_walk(b);
    end
    pulse_core_reset(min_core_reset());
    clocks(10);
    check_after_core_reset("after the line walk");
    $display("parity: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  // Texels 0 to 7 of the quad lie in one block and 8 to 15 in the next, and the
  // parity SRAM reads zero in the bank of half 0, of half 1, or (half = 2) in
  // both banks. Two hits in the other banks follow, the first of them to be
  // squashed. When both banks fail, both refetches must go out at the first
  // rewind. The first is held at L2, so a bank that is told only after a
  // second replay shows as a late request.
  task automatic half_error(int half);
    quad_t quad;
    quad_t younger [2];
    logic [39:0] address [2];
    logic [63:0] lines [2];
    int bank [2];
    int earlier [2];
    int count;
    int bx;
    int by;
    bit found;
    string what;
    what = (half < 2) ? $sformatf("error in half %0d", half) : "errors in both halves";
    count = (half < 2) ? 1 : 2;
    do begin
      bx = 2 * pick(0, 30);
      by = pick(0, 63);
      quad = quad_pair(TEX_MAIN, 0, bx, by);
      found = 1'b1;
      for (int k = 0; k < count; k++) begin
        bank[k] = int'(bank_of(7'(TEX_MAIN), 4'd0, 10'(bx + k + half % 2), 10'(by)));
        if (odd_halves(desc_of(TEX_MAIN), quad, bank[k]) == 2'b00) begin
          found = 1'b0;
        end
      end
    end while (!found);

    // The pair's blocks lie in two banks that differ in bit 0, the younger quads in the other two.
    for (int k = 0; k < 2; k++) begin
      younger[k] = block_quad_in(TEX_MAIN, int'(bank_of(7'(TEX_MAIN), 4'd0, 10'(bx), 10'(by))) ^ (2 + k),
                                 pick(0, 15), pick(0, 3));
    end
    send(quad);
    send(younger[0]);
    send(younger[1]);
    drain({what, " set-up"});
    for (int k = 0; k < count; k++) begin
      address[k] = quad_address(quad, bank[k]);
      earlier[k] = requests_of(address[k]);
      read_deleted(bank[k], lines[k]);
      void'(add_fault(bank[k], "parity", -1, -1, tex_fault_pkg::FAULT_DEAD));
    end
    if (count == 2) begin
      u_l2.hold(address[0], 200);
    end
    send(quad);
    send(younger[0]);
    send(younger[1]);
    drain(what);
    tex_fault_pkg::clear_faults();
    for (int k = 0; k < count; k++) begin
      if (requests_of(address[k]) != earlier[k] + 1) begin
        fail($sformatf("%s: block %h of bank %0d fetched %0d times", what, address[k], bank[k],
                       requests_of(address[k]) - earlier[k]));
      end
      bank_parity[bank[k]]++;
      bank_refetch[bank[k]]++;
      check_deleted(bank[k], lines[k], what);
    end
    if (count == 2 && request_cycle[address[1]] - request_cycle[address[0]] > 40) begin
      fail($sformatf("%s: refetch of bank %0d sent %0d clocks after that of bank %0d", what, bank[1],
                     request_cycle[address[1]] - request_cycle[address[0]], bank[0]));
    end
    expect_counts(what);
    check_credit_stop({"credits after ", what});
  endtask

  // A quad whose texels in one bank contradict a parity SRAM of zeros in both
  // halves. The replay takes both halves from the refetch register, so the
  // bank counts one error. The register is given up once the quad has been
  // returned, so the next quad on the line fails again and deletes it.
  task automatic refetch_both_halves(int bank);
    quad_t quad;
    logic [39:0] address;
    logic [63:0] deleted_before;
    logic [63:0] lines;
    int earlier;
    do begin
      quad = block_quad_in(TEX_MAIN, bank, pick(0, 15), pick(0, 7));
    end while (odd_halves(desc_of(TEX_MAIN), quad, bank) != 2'b11);
    address = quad_address(quad, bank);
    send(quad);
    drain("refetch register set-up");
    read_deleted(bank, deleted_before);
    earlier = requests_of(address);
    void'(add_fault(bank, "parity", -1, -1, tex_fault_pkg::FAULT_DEAD));
    send(quad);
    drain("replay from the refetch register");
    bank_parity[bank]++;
    bank_refetch[bank]++;
    expect_counts("replay from the refetch register");
    read_deleted(bank, lines);
    if (lines != deleted_before || requests_of(address) != earlier + 1) begin
      fail($sformatf("replay from the refetch register: bank %0d fetched %0d times, deleted lines %h",
                     bank, requests_of(address) - earlier, lines));
    end
    send(quad);
    drain("read after the replay");
    tex_fault_pkg::clear_faults();
    bank_parity[bank]++;
    bank_refetch[bank]++;
    expect_counts("read after the replay");
    read_deleted(bank, lines);
    if ($countones(lines) != $countones(deleted_before) + 1 || requests_of(address) != earlier + 2) begin
      fail($sformatf("read after the replay: bank %0d fetched %0d times, deleted lines %h", bank,
                     requests_of(address) - earlier, lines));
    end
  endtask

  // Every line of a bank errs twice. Each set takes a fresh block in each of
  // four rounds, which goes to the pseudo-LRU way among those still usable
  // and is failed twice there: the line is deleted, or in the last round,
  // where no other way is left, the set is exhausted.
  task automatic line_walk(int bank);
    for (int round = 0; round < 4; round++) begin
      quad_t quads [16];
      logic [39:0] address [16];
      int lines [16];
      for (int s = 0; s < 16; s++) begin
        quads[s] = block_quad_in(TEX_MAIN, bank, s, round);
        address[s] = quad_address(quads[s], bank);
        if (model_lookup(bank, s, address[s], lines[s])) begin
          fail($sformatf("line walk: block %h of set %0d already cached", address[s], s));
        end
        send(quads[s]);
      end
      drain("line walk fills");
      for (int pass = 0; pass < 2; pass++) begin
        for (int s = 0; s < 16; s++) begin
          int line;
          int index;
          int earlier;
          earlier = requests_of(address[s]);
          if (!model_lookup(bank, s, address[s], line) || line != lines[s]) begin
            fail($sformatf("line walk: block %h of set %0d lost from line %0d", address[s], s, lines[s]));
          end
          flip_next_read(bank, index);
          send(quad_block(TEX_MAIN, 0, int'(quads[s].u[11:2]), int'(quads[s].v[11:2])));
          drain("line walk error");
          if (!fault_spent(index)) begin
            fail($sformatf("line walk: line %0d of bank %0d was never read", line, bank));
          end
          tex_fault_pkg::clear_faults();
          if (requests_of(address[s]) != earlier + 1) begin
            fail($sformatf("line walk: line %0d refetched %0d times", line, requests_of(address[s]) - earlier));
          end
          model_error(bank, line);
          bank_parity[bank]++;
          bank_refetch[bank]++;
        end
        expect_counts($sformatf("line walk, round %0d, pass %0d", round, pass));
      end
      check_deleted(bank, model_deleted_lines(bank), $sformatf("line walk, round %0d", round));
      check_reg(REG_BANK_SETS + 12'(4 * bank), {bist_always[bank], model_exhausted[bank]}, 32'hFFFF_FFFF,
                $sformatf("line walk, round %0d: BANK_SETS[%0d]", round, bank));
    end
    check_status(5'b00100, 5'b00100, "after the line walk");
  endtask

  // The delete run: in every bank one set keeps two ways, and in two banks one set keeps one
  int pair_set [4];
  int sole_bank [2];
  int sole_set [2];

  // A block of a set whose every texel has the parity that a stuck-at-one parity row contradicts
  function automatic quad_t erring_block(int bank, int set, int first);
    quad_t quad;
    quad = block_quad_in(TEX_MAIN, bank, set, first);
    for (int skip = first + 1; !block_has_parity(quad_address(quad, bank), 1'b0); skip++) begin
      quad = block_quad_in(TEX_MAIN, bank, set, skip);
    end
    return quad;
  endfunction

  // A line that errs twice is deleted, and the last way of its set is then exhausted.
  task automatic errs_twice(int bank, int found);
    quad_t quad;
    logic [63:0] expected;
    int set;
    set = pair_set[bank];
    quad = erring_block(bank, set, 0);
    warm_region(TEX_MAIN, 8 * pick(0, 7), 8 * pick(0, 7));
    void'(add_fault(bank, "parity", 4 * set + 2, -1, tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(bank, "parity", 4 * set + 3, -1, tex_fault_pkg::FAULT_STUCK1));
    for (int n = 1; n <= 4; n++) begin
      logic [63:0] lines;
      logic [31:0] sets;
      drain("erring line set-up");
      send(quad_block(TEX_MAIN, 0, int'(quad.u[11:2]), int'(quad.v[11:2])));
      drain("erring line");
      bank_parity[bank]++;
      bank_refetch[bank]++;
      expect_counts($sformatf("erring line in bank %0d, pass %0d", bank, n));
      read_deleted(bank, lines);
      reg_read(REG_BANK_SETS + 12'(4 * bank), sets);
      expected = bist_deleted[bank];
      if (n == 1 && lines != expected) begin
        fail($sformatf("bank %0d: line deleted after its first error: %h", bank, lines));
      end
      if (n >= 2) begin
        logic [3:0] ways;
        ways = lines[4 * set +: 4];
        if ((lines & ~(64'hF << (4 * set))) != (expected & ~(64'hF << (4 * set)))
            || (ways != 4'b0111 && ways != 4'b1011)) begin
          fail($sformatf("bank %0d: second error on a line: deleted lines %h", bank, lines));
        end
      end
      if (n == 2 && sets[set]) begin
        fail($sformatf("bank %0d: set exhausted while it still had two ways", bank));
      end
      if (n == 2) begin
        check_region_hits(bank, set, "cached blocks after a deletion");
      end
      if (n == 4 && (!sets[set] || sets[15:0] != 16'(1 << set))) begin
        fail($sformatf("bank %0d: last way erred twice but BANK_SETS reads %h", bank, sets));
      end
    end
    check_status(5'b01100, 5'b00100, "exhausted set");

    // The erring set among ordinary traffic
    for (int n = 0; n < 100; n++) begin
      if (chance(15)) begin
        send(quad_block(TEX_MAIN, 0, int'(quad.u[11:2]), int'(quad.v[11:2])));
      end else begin
        send(quad_near(TEX_MAIN, 0, pick(0, 62), pick(0, 62), chance(50)));
      end
    end
    drain("erring set in traffic");
    tex_fault_pkg::fault_count = found;
    read_bank_counts(bank, bank_parity[bank], bank_refetch[bank]);
  endtask

  // The last usable way errs on every quad, while the next lookup to its set is stalled.
  task automatic last_way_errs(int bank, int set, int found);
    quad_t quad;
    quad_t other;
    quad = erring_block(bank, set, 0);
    other = erring_block(bank, set, 5);
    void'(add_fault(bank, "parity", 4 * set + 3, -1, tex_fault_pkg::FAULT_STUCK1));
    drain("stalled lookup set-up");
    for (int n = 0; n < 6; n++) begin
      send((n % 2 == 0) ? quad : other);
      bank_parity[bank]++;
      bank_refetch[bank]++;
    end
    drain("last way under a stalled lookup");
    expect_counts("last way under a stalled lookup");
    check_deleted(bank, bist_deleted[bank], "last way under a stalled lookup");
    begin
      logic [31:0] sets;
      reg_read(REG_BANK_SETS + 12'(4 * bank), sets);
      if (!sets[set]) begin
        fail($sformatf("bank %0d: last way kept erring but BANK_SETS reads %h", bank, sets));
      end
    end

    // The same among ordinary traffic
    for (int n = 0; n < 150; n++) begin
      if (chance(15)) begin
        send(chance(50) ? quad : other);
      end else begin
        send(quad_near(TEX_MAIN, 0, pick(0, 62), pick(0, 62), chance(50)));
      end
    end
    drain("erring last way in traffic");
    tex_fault_pkg::fault_count = found;
    read_bank_counts(bank, bank_parity[bank], bank_refetch[bank]);
  endtask

  task automatic run_delete();
    int found;
    sole_bank[0] = seed % 4;
    sole_bank[1] = (seed + 2) % 4;
    for (int b = 0; b < 4; b++) begin
      pair_set[b] = pick(0, 15);
    end
    for (int k = 0; k < 2; k++) begin
      sole_set[k] = (pair_set[sole_bank[k]] + pick(1, 15)) % 16;
    end

    // The memory test deletes two ways of a set in every bank and three in two more sets
    for (int b = 0; b < 4; b++) begin
      void'(add_fault(b, (b % 2 == 0) ? "data0" : "data1", 4 * pair_set[b] + 0, pick(0, 255),
                      (b < 2) ? tex_fault_pkg::FAULT_STUCK1 : tex_fault_pkg::FAULT_DEAD));
      void'(add_fault(b, "parity", 4 * pair_set[b] + 1, pick(0, 27), tex_fault_pkg::FAULT_STUCK0));
    end
    for (int k = 0; k < 2; k++) begin
      void'(add_fault(sole_bank[k], "data0", 4 * sole_set[k] + 0, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
      void'(add_fault(sole_bank[k], "data1", 4 * sole_set[k] + 1, pick(0, 255), tex_fault_pkg::FAULT_STUCK0));
      void'(add_fault(sole_bank[k], "parity", 4 * sole_set[k] + 2, pick(0, 15), tex_fault_pkg::FAULT_STUCK1));
    end
    power_up();
    define_textures();
    clear_counts();
    strict_requests = 1'b0;
    u_l2.latency_min = 10;
    u_l2.latency_max = 40;
    found = tex_fault_pkg::fault_count;

    for (int b = 0; b < 4; b++) begin
      errs_twice(b, found);
    end

    // Full rate once the faults are gone, with the deleted lines still deleted
    tex_fault_pkg::fault_count = found;
    check_full_rate(TEX_MAIN, 8 * pick(0, 6), 8 * pick(0, 6), "after repeated errors");

    // Invalidate keeps every deletion
    begin
      logic [63:0] lines [4];
      for (int b = 0; b < 4; b++) begin
        read_deleted(b, lines[b]);
      end
      invalidate();
      for (int b = 0; b < 4; b++) begin
        check_deleted(b, lines[b], "after invalidate");
      end
    end
    random_traffic(200, 0);
    drain("after invalidate");

    // A core reset alone keeps only what the memory test deleted
    pulse_core_reset(min_core_reset() + real'(pick(0, 20)));
    clocks(10);
    check_after_core_reset("reset after deletions");
    random_traffic(300, 0);
    drain("after reset");
    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, 0, 0, "traffic after reset");
    end
    clear_counts();

    // The last usable way, in two banks
    for (int k = 0; k < 2; k++) begin
      last_way_errs(sole_bank[k], sole_set[k], found);
    end
    random_traffic(200, 0);
    drain("after the last faults");
    $display("delete: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  task automatic run_seams();
    int width;
    int height;
    power_up();
    define_textures();
    define_texture(TEX_SPARE, 40'h0A_BCDE_0000, 4, 4, 5);
    texture_list.push_back(TEX_SPARE);

    // Seams at every level: right edge, bottom edge and corner
    for (int mip = 0; mip < 5; mip++) begin
      width = level_width(TEX_SPARE, mip);
      height = level_height(TEX_SPARE, mip);
      for (int n = 0; n < 12; n++) begin
        send(quad_near(TEX_SPARE, mip, width - 1, pick(0, height - 1), chance(50)));
        send(quad_near(TEX_SPARE, mip, pick(0, width - 1), height - 1, chance(50)));
        send(quad_near(TEX_SPARE, mip, width - 1, height - 1, chance(50)));
        send(quad_walk(TEX_SPARE, mip, 4 * width - 1 - pick(0, 1), pick(0, 4 * height - 1), 1));
        send(quad_walk(TEX_SPARE, mip, pick(0, 4 * width - 1), 4 * height - 1 - pick(0, 1), 1));
      end
    end
    foreach (texture_list[t]) begin
      for (int mip = 0; mip < int'(desc_of(texture_list[t]).levels); mip++) begin
        width = level_width(texture_list[t], mip);
        height = level_height(texture_list[t], mip);
        send(quad_near(texture_list[t], mip, width - 1, height - 1, 1'b0));
        send(quad_near(texture_list[t], mip, width - 1, 0, 1'b1));
        send(quad_near(texture_list[t], mip, 0, height - 1, 1'b1));
      end
    end
    drain("seams");
    check_status(5'b01000, 5'b11111, "after seams");

    // A truly illegal quad: zeros and ILLEGAL_QUAD
    send(quad_illegal(TEX_SPARE, 0, 3, 5, 2, 1'b0));
    drain("illegal quad");
    check_status(5'b01001, 5'b11111, "after illegal quad");
    reg_write(REG_STATUS, 32'h2);
    check_status(5'b01001, 5'b11111, "LEVEL_ERROR cleared alone");
    reg_write(REG_STATUS, 32'hFFFF_FFFC);
    check_status(5'b01001, 5'b11111, "read-only STATUS bits written");
    reg_write(REG_STATUS, 32'h1);
    check_status(5'b01000, 5'b11111, "ILLEGAL_QUAD cleared");
    expect_illegal = 1'b0;

    // Illegal quads of every shape, owners in every position
    for (int n = 0; n < 40; n++) begin
      send(quad_illegal(TEX_SPARE, 0, pick(0, 13), pick(0, 13), pick(0, 3), chance(50)));
      send(quad_near(TEX_SPARE, 0, pick(0, 15), pick(0, 15), 1'b1));
    end
    drain("illegal quads");
    check_status(5'b01001, 5'b11111, "after illegal quads");

    // Level beyond the descriptor's count
    send(quad_near(TEX_SHORT, 4, 0, 0, 1'b1));
    send(quad_near(TEX_SHORT, 7, 0, 0, 1'b0));
    drain("level error");
    check_status(5'b01011, 5'b11111, "after level error");
    reg_write(REG_STATUS, 32'h1);
    check_status(5'b01010, 5'b11111, "ILLEGAL_QUAD cleared alone");
    reg_write(REG_STATUS, 32'h2);
    check_status(5'b01000, 5'b11111, "LEVEL_ERROR cleared");
    expect_illegal = 1'b0;
    expect_level_error = 1'b0;

    // Mixed seams, illegal quads and ordinary ones
    credit_min = 0;
    credit_max = 4;
    for (int n = 0; n < 600; n++) begin
      int texture;
      texture = random_texture();
      width = level_width(texture, 0);
      height = level_height(texture, 0);
      case (pick(0, 4))
        0: send(quad_near(texture, 0, width - 1, pick(0, height - 1), chance(50)));
        1: send(quad_near(texture, 0, pick(0, width - 1), height - 1, chance(50)));
        2: send(quad_near(texture, 0, width - 1, height - 1, chance(50)));
        3: send(random_quad(texture));
        default: begin
          if (width >= 8) begin
            send(quad_illegal(texture, 0, pick(0, width - 3), pick(0, height - 3), pick(0, 3),
                              chance(50) && height >= 8));
          end else begin
            send(random_quad(texture));
          end
        end
      endcase
    end
    drain("mixed seams");
    check_status(status_now(), 5'b11111, "after mixed seams");
    $display("seams: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  // Every block of a texture at every level has its own address inside the texture's span.
  function automatic void check_address_map(descriptor_t desc);
    int seen [logic [39:0]];
    logic [39:0] total;
    total = level_base(desc, 16);
    for (int mip = 0; mip < 16; mip++) begin
      int width;
      int height;
      width = 1 << level_log(desc.width_log, mip);
      height = 1 << level_log(desc.height_log, mip);
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          logic [39:0] address;
          logic [39:0] offset;
          address = block_address(desc, 4'(mip), 10'(x), 10'(y));
          offset = (address - desc.base) >> 6;
          if (offset >= total) begin
            fail($sformatf("model: block (%0d, %0d) of level %0d lies outside its texture", x, y, mip));
          end
          if (seen.exists(address)) begin
            fail($sformatf("model: block (%0d, %0d) of level %0d shares address %h", x, y, mip,
                           address));
          end
          seen[address] = 1;
        end
      end
    end
  endfunction

  task automatic run_levels();
    descriptor_t desc;
    int shapes [8][2];
    power_up();
    define_textures();

    // The model against the worked example
    desc.base = 40'h10_0000_0000;
    desc.width_log = 4;
    desc.height_log = 2;
    desc.levels = 5;
    if (block_address(desc, 4'd1, 10'd0, 10'd0) != desc.base + 40'd4096
        || block_address(desc, 4'd0, 10'd8, 10'd0) != desc.base + 40'd2048) begin
      fail("model: worked example of block addresses");
    end
    shapes = '{'{4, 2}, '{2, 4}, '{5, 0}, '{0, 5}, '{3, 3}, '{6, 1}, '{1, 6}, '{0, 0}};
    foreach (shapes[s]) begin
      desc.width_log = 4'(shapes[s][0]);
      desc.height_log = 4'(shapes[s][1]);
      check_address_map(desc);
    end

    // Non-square textures, every level visited block by block
    for (int s = 0; s < 8; s++) begin
      int texture;
      texture = 20 + s;
      define_texture(texture, {8'(pick(0, 255)), 26'(next_random()), 6'b0}, shapes[s][0],
                     shapes[s][1], 1 + ((shapes[s][0] > shapes[s][1]) ? shapes[s][0] : shapes[s][1]));
      for (int mip = 0; mip <= 6; mip++) begin
        int width;
        int height;
        width = level_width(texture, mip);
        height = level_height(texture, mip);
        for (int y = 0; y < height; y += 2) begin
          for (int x = 0; x < width; x += 2) begin
            send(quad_near(texture, mip, x, y, 1'b0));
          end
        end
        send(quad_block(texture, mip, width - 1, height - 1));
      end
    end
    drain("non-square levels");

    // Larger textures at every level, with random positions
    u_l2.latency_min = 5;
    u_l2.latency_max = 30;
    foreach (texture_list[t]) begin
      int levels;
      levels = int'(desc_of(texture_list[t]).levels);
      for (int mip = 0; mip < levels; mip++) begin
        for (int n = 0; n < 12; n++) begin
          send(quad_near(texture_list[t], mip, pick(0, level_width(texture_list[t], mip) - 1),
                         pick(0, level_height(texture_list[t], mip) - 1), chance(50)));
        end
      end
    end
    drain("every level");
    check_status(status_now(), 5'b11111, "after levels");

    // Texture rows that end at the top of the address space wrap around it
    define_texture(TEX_SPARE, 40'hFF_FFFF_FF00, 3, 3, 4);
    invalidate();
    for (int y = 0; y < 8; y += 2) begin
      for (int x = 0; x < 8; x += 2) begin
        send(quad_near(TEX_SPARE, 0, x, y, 1'b0));
      end
    end
    drain("address wrap");
    $display("levels: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  // Blocks of the given sets, mixed with other quads, so that each set keeps changing its block
  task automatic sole_way_traffic(logic [3:0] banks, int sets [4], int count);
    quad_t blocks [$];
    for (int b = 0; b < 4; b++) begin
      if (banks[b]) begin
        for (int k = 0; k < 3; k++) begin
          blocks.push_back(block_quad_in(TEX_MAIN, b, sets[b], k));
        end
      end
    end
    for (int n = 0; n < count; n++) begin
      if (chance(70)) begin
        quad_t quad;
        quad = blocks[pick(0, blocks.size() - 1)];
        send(quad_block(TEX_MAIN, 0, int'(quad.u[11:2]), int'(quad.v[11:2])));
      end else begin
        send(random_quad(TEX_MAIN));
      end
    end
    drain("sets with one way left");
  endtask

  task automatic run_mbist();
    int set_three;
    int sole [4];
    int texel;
    int kept;

    // Three ways of one set in banks 0 to 2, all four of one set in bank 3. One deleted row
    // has two bits of one texel stuck, which parity cannot see.
    set_three = pick(0, 15);
    for (int b = 0; b < 3; b++) begin
      sole[b] = (set_three + 1 + 5 * b) % 16;
    end
    sole[3] = set_three;
    texel = pick(0, 7);
    void'(add_fault(0, "data0", 4 * sole[0] + 0, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(0, "data1", 4 * sole[0] + 1, pick(0, 255), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(0, "parity", 4 * sole[0] + 2, pick(0, 15), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(1, "data1", 4 * sole[1] + 0, 32 * texel + 3, tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(1, "data1", 4 * sole[1] + 0, 32 * texel + 9, tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(1, "data0", 4 * sole[1] + 1, -1, tex_fault_pkg::FAULT_DEAD));
    void'(add_fault(1, "parity", 4 * sole[1] + 2, pick(0, 27), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(2, "parity", 4 * sole[2] + 0, -1, tex_fault_pkg::FAULT_DEAD));
    void'(add_fault(2, "data0", 4 * sole[2] + 1, pick(0, 255), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(2, "data1", 4 * sole[2] + 2, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(3, "data0", 4 * set_three + 0, pick(0, 255), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(3, "data1", 4 * set_three + 1, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(3, "parity", 4 * set_three + 2, pick(0, 27), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(3, "data0", 4 * set_three + 3, -1, tex_fault_pkg::FAULT_DEAD));
    kept = tex_fault_pkg::fault_count;
    void'(add_fault(1, "queue0", pick(0, 63), pick(0, 63), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(-1, "desc1", pick(0, 127), pick(0, 63), tex_fault_pkg::FAULT_STUCK1));
    power_up();
    strict_requests = 1'b0;

    // The queue and descriptor faults would break functional operation, so they go.
    tex_fault_pkg::fault_count = kept;
    define_textures();

    // Functional traffic avoids the deleted lines
    u_l2.latency_min = 5;
    u_l2.latency_max = 40;
    credit_min = 0;
    credit_max = 3;
    for (int n = 0; n < 800; n++) begin
      send(quad_block(TEX_MAIN, 0, pick(0, 63), pick(0, 63)));
      if (chance(50)) begin
        send(random_quad(TEX_MAIN));
      end
    end
    drain("traffic over deleted lines");
    sole_way_traffic(4'b0111, sole, 150);
    for (int b = 0; b < 3; b++) begin
      check_bank_counts(b, 0, 0, "traffic over deleted lines");
    end

    // Every quad that reads the always-refetch way takes its block from L2
    for (int n = 0; n < 6; n++) begin
      quad_t quad;
      logic [39:0] address;
      int earlier;
      quad = block_quad_in(TEX_MAIN, 3, set_three, n % 3);
      address = quad_address(quad, 3);
      earlier = requests_of(address);
      send(quad);
      drain("always-refetch way");
      if (requests_of(address) <= earlier) begin
        fail("a quad read the always-refetch way without a fetch from L2");
      end
    end
    begin
      int parity;
      int refetch;
      read_bank_counts(3, parity, refetch);
      if (refetch < 6) begin
        fail($sformatf("always-refetch way counted %0d refetches", refetch));
      end
    end
    check_bist_registers("after functional traffic");

    // A core reset with mbist_en low keeps the memory test's deletions
    pulse_core_reset(min_core_reset());
    clocks(10);
    if (mbist_done !== 1'b0) begin
      fail("mbist_done high after a reset without a memory test");
    end
    check_after_core_reset("reset after memory test");
    for (int n = 0; n < 400; n++) begin
      send(quad_block(TEX_MAIN, 0, pick(0, 63), pick(0, 63)));
    end
    drain("traffic after reset");
    sole_way_traffic(4'b0111, sole, 100);
    for (int b = 0; b < 3; b++) begin
      check_bank_counts(b, 0, 0, "traffic after reset");
    end

    // A second memory test: a whole SRAM of bank 0 fails, so every set there is always-refetch,
    // bank 3 keeps one way of a set, and single fourth ways go in banks 1 and 2.
    tex_fault_pkg::clear_faults();
    set_three = (set_three + 7) % 16;
    sole[3] = set_three;
    void'(add_fault(0, "data1", -1, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(3, "parity", 4 * set_three + 0, -1, tex_fault_pkg::FAULT_DEAD));
    void'(add_fault(3, "data0", 4 * set_three + 1, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(3, "data1", 4 * set_three + 2, pick(0, 255), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(1, "data0", 4 * pick(0, 15) + 3, pick(0, 255), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(2, "parity", 4 * pick(0, 15) + 3, pick(0, 27), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(2, "data1", 4 * pick(0, 15) + 1, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
    kept = tex_fault_pkg::fault_count;
    void'(add_fault(2, "queue1", pick(0, 63), pick(0, 63), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(3, "queue0", pick(0, 63), pick(0, 63), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(-1, "desc0", pick(0, 127), pick(0, 63), tex_fault_pkg::FAULT_STUCK0));
    memory_test(1'b0, 1'b0);
    tex_fault_pkg::fault_count = kept;
    define_textures();
    for (int n = 0; n < 150; n++) begin
      send(random_quad(TEX_MAIN));
    end
    drain("bank without lines");
    sole_way_traffic(4'b1000, sole, 60);
    check_bist_registers("bank without lines");

    // A third memory test: way 3 fails in every set of bank 0, and in one set
    // all four ways fail, so way 3 is deleted everywhere but there, where it
    // is always-refetch. The flips in banks 0 to 2 show only at the fifth read
    // of their row, which March C- makes in its closing up r0 element. Rows 0
    // and 63 are where the elements turn.
    tex_fault_pkg::clear_faults();
    set_three = pick(1, 14);
    void'(tex_fault_pkg::add_fault_rows(0, "data1", 3, 4, pick(0, 255), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(0, "data0", 4 * set_three + 0, pick(0, 255), tex_fault_pkg::FAULT_STUCK0));
    void'(add_fault(0, "parity", 4 * set_three + 1, pick(0, 27), tex_fault_pkg::FAULT_STUCK1));
    void'(add_fault(0, "data0", 4 * set_three + 2, -1, tex_fault_pkg::FAULT_DEAD));
    void'(tex_fault_pkg::add_late_flip(0, "parity", 0, pick(0, 15), 4));
    void'(tex_fault_pkg::add_late_flip(1, "data0", 63, pick(0, 255), 4));
    void'(tex_fault_pkg::add_late_flip(2, "data1", pick(1, 62), -1, 4));
    memory_test(1'b0, 1'b0);
    define_textures();
    for (int n = 0; n < 300; n++) begin
      send(random_quad(TEX_MAIN));
    end
    drain("way 3 lost in bank 0");
    check_bist_registers("way 3 lost in bank 0");
    for (int b = 0; b < 4; b++) begin
      int parity;
      int refetch;
      read_bank_counts(b, parity, refetch);
      if (parity != 0 || (b != 0 && refetch != 0)) begin
        fail($sformatf("way 3 lost in bank 0: bank %0d counted %0d errors and %0d refetches", b,
                       parity, refetch));
      end
    end

    // A clean memory test clears every deletion. Its reset falls in a stream of
    // hits, with quads between their halves, and the test must start clean.
    tex_fault_pkg::clear_faults();
    warm_region(TEX_MAIN, 8 * pick(0, 6), 8 * pick(0, 6));
    begin
      int target;
      target = returned + pick(20, 60);
      for (int n = 0; n < 200; n++) begin
        send(region_quad());
      end
      while (returned < target) begin
        clocks(1);
      end
      clocks(pick(0, 1));
    end
    send_queue.delete();
    memory_test(1'b0, 1'b0);
    define_textures();
    strict_requests = 1'b1;
    check_full_rate(TEX_MAIN, 8, 8, "after clean memory test");
    $display("mbist: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    int outcome;
    logic [11:0] named [$];
    power_up();
    define_textures();
    u_ahb.idle_addresses = {REG_DESC + 12'(16 * TEX_MAIN), REG_DESC + 12'(16 * TEX_MAIN + 8),
                            REG_DESC + 12'(16 * TEX_LARGE + 4), REG_STATUS, REG_CONTROL};

    // Every named register, and some that are not named
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    check_status(5'b01000, 5'b11111, "start");
    check_bist_registers("start");
    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, 0, 0, "start");
    end
    send(quad_illegal(TEX_MAIN, 0, 20, 20, 0, 1'b1));
    drain("illegal quad");
    named = {12'h00C, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h07C, 12'h080, 12'h100, 12'h200,
             12'h400, 12'h7FC};
    foreach (named[n]) begin
      check_reg(named[n], 32'h0, 32'hFFFF_FFFF, "unnamed register");
      reg_write(named[n], 32'hFFFF_FFFF);
      check_reg(named[n], 32'h0, 32'hFFFF_FFFF, "unnamed register after a write");
    end
    check_status(5'b01001, 5'b11111, "after writes to unnamed registers");
    check_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after writes to unnamed registers");
    reg_write(REG_STATUS, 32'h1);
    expect_illegal = 1'b0;
    for (int n = 0; n < 16; n++) begin
      check_reg(REG_DESC + 12'(pick(0, 511) * 4), 32'h0, 32'hFFFF_FFFF, "descriptor read");
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    for (int b = 0; b < 4; b++) begin
      reg_write(REG_BANK_ERRORS + 12'(4 * b), 32'hFFFF_FFFF);
      reg_write(REG_BANK_DELETED + 12'(8 * b), 32'hFFFF_FFFF);
      reg_write(REG_BANK_DELETED + 12'(8 * b + 4), 32'hFFFF_FFFF);
      reg_write(REG_BANK_SETS + 12'(4 * b), 32'hFFFF_FFFF);
      reg_write(REG_BANK_BIST + 12'(4 * b), 32'h0);
    end
    reg_write(REG_TOP_BIST, 32'h0);
    check_bist_registers("after writes to read-only registers");
    for (int b = 0; b < 4; b++) begin
      check_bank_counts(b, 0, 0, "after writes to read-only registers");
    end
    reg_write(REG_CONTROL, 32'h0);
    check_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after writing 0");

    // Transfers that must be refused, and must not take effect
    send(quad_illegal(TEX_MAIN, 0, 4, 4, 1, 1'b0));
    drain("illegal quad");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      bus(1'b1, REG_STATUS, 32'h3, 3'(size), 0, data, outcome);
      bus(1'b0, REG_ID, 32'h0, 3'(size), 1, data, outcome);
      bus(1'b1, REG_DESC + 12'(16 * TEX_MAIN), 32'h0, 3'(size), 0, data, outcome);
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus(1'b1, REG_STATUS + 12'(offset), 32'h3, 3'b010, 0, data, outcome);
      bus(1'b0, REG_ID + 12'(offset), 32'h0, 3'b010, 0, data, outcome);
      bus(1'b1, REG_DESC + 12'(16 * TEX_MAIN + offset), 32'h0, 3'b010, 0, data, outcome);
      bus(1'b1, REG_CONTROL + 12'(offset), 32'h1, 3'b010, 0, data, outcome);
    end
    check_status(5'b01001, 5'b11111, "after refused writes");
    check_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after refused writes");
    random_traffic(100, 0);
    drain("traffic after refused writes");

    // Back-to-back transfers, bursts and another slave's transfers on the same bus
    for (int round = 0; round < 40; round++) begin
      int seqs [$];
      logic [31:0] expected [$];
      logic [11:0] start;
      start = (round % 2 == 0) ? REG_BANK_ERRORS : REG_BANK_BIST;
      for (int n = 0; n < 4; n++) begin
        if (chance(30)) begin
          u_ahb.post_other(chance(50), REG_DESC + 12'(16 * TEX_MAIN), pick(0, 3), pick(0, 1));
        end
        seqs.push_back(u_ahb.post_own(1'b0, start + 12'(4 * n), next_random(), 3'b010,
                                      n == 0 ? 2'b10 : 2'b11, chance(50) ? 0 : pick(0, 2)));
        expected.push_back((round % 2 == 0) ? 32'h0 : {26'b0, bist_bank_fail[n][4:0], 1'b1});
      end
      seqs.push_back(u_ahb.post_own(1'b0, REG_ID, 0, 3'b010, 2'b10, 0));
      expected.push_back(ID_VALUE);
      foreach (seqs[n]) begin
        bit error;
        bit aborted;
        int waits;
        logic [3:0] taken;
        logic [3:0] whole;
        u_ahb.wait_seq(seqs[n], data, error, aborted, waits, taken, whole);
        judge(1'b0, 12'h0, 32'h0, 3'b010, data, error, aborted, waits, taken, whole, outcome);
        if (outcome != BUS_OK || data != expected[n]) begin
          fail($sformatf("pipelined read %0d returned %h (outcome %0d), expected %h", n, data,
                         outcome, expected[n]));
        end
      end
    end

    // ILLEGAL_QUAD clears
    reg_write(REG_STATUS, 32'h1);
    expect_illegal = 1'b0;
    check_status(5'b01000, 5'b11111, "ILLEGAL_QUAD cleared");

    // A new descriptor takes effect for quads after the write and the invalidate
    for (int round = 0; round < 3; round++) begin
      random_traffic(100, 0);
      drain("before descriptor change");
      define_texture(TEX_MAIN, {8'(pick(0, 255)), 26'(next_random()), 6'b0}, 6, 6, 7);
      invalidate();
      for (int n = 0; n < 150; n++) begin
        send(random_quad(TEX_MAIN));
      end
      drain("after descriptor change");
    end

    // Invalidate with misses outstanding. In the last round the misses fill
    // every tracker and miss queue, so the write finds a quad waiting at the
    // north edge for request credits and the next one offered.
    for (int round = 0; round < 3; round++) begin
      int start;
      warm_region(TEX_MAIN, 8 * pick(0, 6), 8 * pick(0, 6));
      u_l2.frozen = 1'b1;
      for (int n = 0; n < ((round == 2) ? 24 : 3); n++) begin
        send(quad_near(TEX_LARGE, 0, pick(0, 255), pick(0, 255), 1'b1));
      end
      clocks(60);
      if (round < 2 && (driving || send_queue.size() > 0)) begin
        fail("misses were not accepted while L2 held its fills");
      end
      if (round == 2 && !driving) begin
        fail("every quad was accepted while L2 held 24 quads of misses");
      end
      pause_quads = 1'b1;
      reg_write(REG_CONTROL, 32'h1);
      epoch_pending = 1'b1;
      start = accepted;
      pause_quads = 1'b0;
      send(region_quad());
      clocks(2);
      for (int n = 0; n < 20; n++) begin
        if (quad_ready !== 1'b0) begin
          fail("quad_ready high while an invalidate waits for fills");
        end
        clocks(1);
      end
      check_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL while invalidating");
      reg_write(REG_CONTROL, 32'h0);
      check_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after writing 0 while invalidating");
      if (accepted != start) begin
        fail("quad accepted while an invalidate waits for fills");
      end
      u_l2.frozen = 1'b0;
      do begin
        reg_read(REG_CONTROL, data);
      end while (data[0]);
      for (int n = 0; n < 200; n++) begin
        send(region_quad());
      end
      drain("after invalidate");
    end

    // Invalidates written while the data side works through a queue of hits. The
    // write reaches the core on a fixed phase of fclk, and the stream starts on
    // either phase, so over the rounds it finds a quad between its two halves.
    for (int round = 0; round < 8; round++) begin
      warm_region(TEX_MAIN, 8 * pick(0, 6), 8 * pick(0, 6));
      @(posedge fclk);
      clocks(round % 4);
      for (int n = 0; n < 100; n++) begin
        send(region_quad());
      end
      clocks(pick(50, 80));
      if (scoreboard.size() < 20) begin
        fail("invalidate between halves: the queue of hits ran dry before the write");
      end
      invalidate();
      for (int n = 0; n < 40; n++) begin
        send(region_quad());
      end
      drain("invalidate between halves");
    end

    // Invalidates among ordinary traffic
    credit_max = 5;
    u_l2.ready_percent = 80;
    fork
      feed_random(1500, 20, 5);
      begin
        for (int n = 0; n < 6; n++) begin
          clocks(pick(100, 500));
          invalidate();
        end
      end
      begin
        for (int n = 0; n < 60; n++) begin
          logic [31:0] value;
          fclocks(pick(5, 30));
          reg_read(REG_BANK_BIST + 12'(4 * pick(0, 3)), value);
          if (value[0] != 1'b1) begin
            fail("BANK_BIST lost its done bit");
          end
          reg_read(REG_ID, value);
          if (value != ID_VALUE) begin
            fail("ID read during traffic");
          end
        end
      end
    join
    drain("invalidates in traffic");
    check_status(status_now(), 5'b11111, "end");
    $display("ahb: %0d quads, %0d L2 requests, %0d transfers, %0d clocks", returned, requests_seen,
             u_ahb.transfers_done, cycle);
  endtask

  // Quads and an AHB access at the first edge after a reset ends
  task automatic access_after_release(string what);
    logic [31:0] data;
    int outcome;
    descriptor_t desc;
    desc.base = {8'(pick(0, 255)), 26'(next_random()), 6'b0};
    desc.width_log = 4'(pick(1, 5));
    desc.height_log = 4'(pick(1, 5));
    desc.levels = 4'd1;
    bus(1'b1, REG_DESC + 12'(16 * TEX_SPARE), descriptor_word(desc, 0), 3'b010, 0, data, outcome);
    bus(1'b1, REG_DESC + 12'(16 * TEX_SPARE + 4), descriptor_word(desc, 1), 3'b010, 0, data, outcome);
    bus(1'b1, REG_DESC + 12'(16 * TEX_SPARE + 8), descriptor_word(desc, 2), 3'b010, 0, data, outcome);
    bus(1'b1, REG_DESC + 12'(16 * TEX_SPARE + 12), 32'h0, 3'b010, 0, data, outcome);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    check_reg(REG_TOP_BIST, {31'b0, bist_results}, 32'h1, {what, ": TOP_BIST done"});
    check_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ": CONTROL"});
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID again"});
  endtask

  task automatic use_spare(string what);
    if (!desc_usable(TEX_SPARE)) begin
      define_texture(TEX_SPARE, {8'(pick(0, 255)), 26'(next_random()), 6'b0}, 3, 3, 4);
    end
    invalidate();
    for (int n = 0; n < 8; n++) begin
      send(quad_near(TEX_SPARE, 0, pick(0, level_width(TEX_SPARE, 0) - 1),
                     pick(0, level_height(TEX_SPARE, 0) - 1), 1'b1));
    end
    drain(what);
  endtask

  task automatic run_reset();
    power_up();
    define_textures();

    // Descriptors are not reset, descriptor 0 included
    define_texture(0, 40'h0B_0000_0000, 3, 3, 4);
    texture_list.push_back(0);
    define_texture(TEX_SPARE, 40'h22_0000_0000, 3, 3, 4);
    u_l2.latency_min = 20;
    u_l2.latency_max = 120;
    u_l2.ready_percent = 70;
    credit_min = 0;
    credit_max = 10;

    // rst_n alone in mid-traffic, and quads offered on the first edge after it ends
    for (int round = 0; round < 4; round++) begin
      random_traffic(400, 2);
      clocks(pick(100, 600));
      @(posedge clk);
      #(real'(pick(1, 9)) * 0.1 * period_ns);
      pulse_core_reset(min_core_reset() + ((round % 2 == 0) ? 0.0 : real'(pick(1, 40))));
      random_traffic(20, 0);
      drain("first quads after rst_n");
      check_after_core_reset("rst_n in mid-traffic");
      random_traffic(200, 0);
      drain("after rst_n");
    end

    // Credit pulses in reset are ignored, and eight credits are restored
    reset_credit_noise = 1'b1;
    pulse_core_reset(min_core_reset() + 5.0);
    reset_credit_noise = 1'b0;
    hold_credits = 1'b1;
    for (int n = 0; n < 12; n++) begin
      send(quad_block(TEX_MAIN, 0, 3, 3));
    end
    clocks(300);
    if (scoreboard.size() != 4 || received != 8) begin
      fail($sformatf("with credits held, %0d quads reached the filter after a reset", received));
    end
    hold_credits = 1'b0;
    drain("credits after reset");

    // frst_n alone in a stream of hits: quads keep flowing
    for (int round = 0; round < 4; round++) begin
      int earlier;
      warm_region(TEX_MAIN, 8 * pick(0, 6), 8 * pick(0, 6));
      send(quad_illegal(TEX_MAIN, 0, region_x + pick(0, 5), region_y + 1, pick(0, 3), 1'b0));
      for (int n = 0; n < 300; n++) begin
        send(region_quad());
      end
      random_traffic(100, 0);
      earlier = returned;
      while (returned - earlier < 20) begin
        clocks(1);
      end
      @(posedge fclk);
      #(real'(pick(1, 19)) * 0.1);
      earlier = returned;
      pulse_fabric_reset(min_core_reset() + ((round % 2 == 0) ? 0.0 : real'(pick(1, 40))));
      if (returned - earlier < 4) begin
        fail($sformatf("%0d quads returned while frst_n was asserted", returned - earlier));
      end
      access_after_release("after frst_n");
      drain("after frst_n");
      check_status(status_now(), 5'b11111, "after frst_n");
      use_spare("spare texture after frst_n");
    end

    // Both resets, in either order and together, at their minimum lengths
    for (int round = 0; round < 6; round++) begin
      random_traffic(200, 0);
      clocks(pick(30, 200));
      case (round % 3)
        0: fork
             pulse_core_reset(min_core_reset());
             pulse_fabric_reset(min_core_reset());
           join
        1: fork
             pulse_core_reset(min_core_reset());
             begin
               #(real'(pick(1, 12)));
               pulse_fabric_reset(min_core_reset());
             end
           join
        default: fork
             pulse_fabric_reset(min_core_reset());
             begin
               #(real'(pick(1, 12)));
               pulse_core_reset(min_core_reset());
             end
           join
      endcase
      access_after_release("after both resets");
      clocks(10);
      check_after_core_reset("after both resets");
      if (round == 5) begin
        rst_n = 1'b0;
        frst_n = 1'b0;
        core_reset_expectations();
        bist_results = 1'b0;
        send_queue.delete();
        clocks(4);
        test_mode = 1'b1;
        clocks(6);
        test_mode = 1'b0;
        #(min_core_reset());
        frst_n = 1'b1;
        rst_n = 1'b1;
        clocks(10);
        check_after_core_reset("after resets under test_mode");
      end
      use_spare("spare texture after both resets");
      random_traffic(100, 0);
      drain("after both resets");
    end

    // rst_n alone under test_mode. Both internal resets follow their pins, so
    // the fabric sees the core in reset at once and refuses the access.
    begin
      logic [31:0] data;
      int outcome;
      rst_n = 1'b0;
      core_reset_expectations();
      bist_results = 1'b0;
      send_queue.delete();
      test_mode = 1'b1;
      clocks(12);
      bus(1'b0, REG_ID, 32'h0, 3'b010, 0, data, outcome);
      if (outcome != BUS_ERROR) begin
        fail($sformatf("read under test_mode with rst_n asserted ended with outcome %0d", outcome));
      end
      #(min_core_reset());
      rst_n = 1'b1;
      clocks(8);
      test_mode = 1'b0;
      clocks(10);
      access_after_release("after rst_n under test_mode");
      check_after_core_reset("after rst_n under test_mode");
      use_spare("spare texture after rst_n under test_mode");
    end
    $display("reset: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  // Each reset asserted in each fclk cycle of an access
  task automatic run_crossing();
    power_up();
    define_textures();
    define_texture(TEX_SPARE, 40'h33_0000_0000, 3, 3, 4);
    u_l2.latency_min = 5;
    u_l2.latency_max = 30;
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 8; offset++) begin
        int seq;
        logic [31:0] data;
        bit error;
        bit aborted;
        int waits;
        logic [3:0] taken;
        logic [3:0] whole;
        int outcome;
        bit write;
        logic [11:0] address;
        logic [31:0] wdata;
        random_traffic(60, 0);
        clocks(pick(10, 40));
        write = offset % 2 == 1;
        address = write ? REG_DESC + 12'(16 * TEX_SPARE + 4 * pick(0, 2)) : REG_ID;
        wdata = next_random();
        if (address[3:2] == 2'd2) begin
          wdata = {20'b0, 4'd4, 4'd3, 4'd3};
        end else if (address[3:2] == 2'd1) begin
          wdata = {24'b0, wdata[7:0]};
        end
        @(posedge fclk);
        seq = u_ahb.post_own(write, address, wdata, 3'b010, 2'b10, 0);
        repeat (offset + 1) @(posedge fclk);
        #(real'(pick(1, 19)) * 0.1);
        if (which == 0) begin
          pulse_core_reset(min_core_reset());
        end else begin
          pulse_fabric_reset(min_core_reset());
        end
        u_ahb.wait_seq(seq, data, error, aborted, waits, taken, whole);
        judge(write, address, wdata, 3'b010, data, error, aborted, waits, taken, whole, outcome);
        if (!write && outcome == BUS_OK && data != ID_VALUE) begin
          fail($sformatf("read interrupted by a reset returned %h", data));
        end
        access_after_release(which == 0 ? "crossing after rst_n" : "crossing after frst_n");
        if (which == 0) begin
          clocks(10);
          check_after_core_reset("crossing after rst_n");
        end
        use_spare("spare texture after a crossing reset");
      end
    end

    // Core reset while an access waits on the core, with the fabric idle otherwise
    for (int n = 0; n < 6; n++) begin
      int seq;
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      logic [3:0] taken;
      logic [3:0] whole;
      int outcome;
      rst_n = 1'b0;
      core_reset_expectations();
      fclocks(pick(0, 9));
      seq = u_ahb.post_own(1'b0, REG_ID, 0, 3'b010, 2'b10, 0);
      #(min_core_reset());
      rst_n = 1'b1;
      u_ahb.wait_seq(seq, data, error, aborted, waits, taken, whole);
      judge(1'b0, REG_ID, 32'h0, 3'b010, data, error, aborted, waits, taken, whole, outcome);
      if (outcome == BUS_OK && data != ID_VALUE) begin
        fail($sformatf("read during rst_n returned %h", data));
      end
      fclocks(12);
      check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a read during rst_n");
    end
    random_traffic(300, 0);
    drain("end of crossing run");
    $display("crossing: %0d quads, %0d transfers, %0d AHB errors, %0d clocks", returned,
             u_ahb.transfers_done, bus_errors, cycle);
  endtask

  // From whatever state the flops and memories power up in, with the shortest resets
  task automatic run_random_start();
    shortest_resets = 1'b1;
    power_up();
    define_textures();
    credit_max = 6;
    u_l2.ready_percent = 80;
    random_traffic(400, 2);
    clocks(pick(50, 300));
    fork
      pulse_core_reset(min_core_reset());
      pulse_fabric_reset(min_core_reset());
    join
    access_after_release("after both resets");
    random_traffic(300, 0);
    drain("after both resets");
    check_after_core_reset("after both resets");
    $display("random_start: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  // Everything at once, at random
  task automatic run_mixed();
    power_up();
    define_textures();
    strict_requests = 1'b0;
    clear_counts();
    u_l2.latency_min = 5;
    u_l2.latency_max = 150;
    u_l2.ready_percent = 75;
    u_l2.gap_percent = 10;
    credit_min = 0;
    credit_max = 8;
    gap_percent = 10;
    u_ahb.idle_addresses = {REG_DESC + 12'(16 * TEX_LARGE), REG_DESC + 12'(16 * TEX_HUGE + 4),
                            REG_STATUS};
    fork
      feed_random(5000, 24, 3);
      begin
        for (int n = 0; n < 30; n++) begin
          int index;
          clocks(pick(50, 300));
          flips_spent += compact_faults();
          if (tex_fault_pkg::fault_count < 8) begin
            flip_next_read(pick(0, 3), index);
          end
        end
      end
      begin
        for (int n = 0; n < 4; n++) begin
          clocks(pick(500, 2000));
          invalidate();
        end
      end
      begin
        for (int n = 0; n < 80; n++) begin
          logic [31:0] value;
          fclocks(pick(5, 40));
          reg_read(REG_BANK_ERRORS + 12'(4 * pick(0, 3)), value);
          reg_read(REG_STATUS, value);
          if (value[3] != 1'b1 || value[4] != 1'b0) begin
            fail($sformatf("STATUS %h during traffic", value));
          end
        end
      end
    join
    drain("mixed traffic");
    begin
      int total;
      int parity;
      int refetch;
      total = 0;
      for (int b = 0; b < 4; b++) begin
        read_bank_counts(b, parity, refetch);
        total += parity;
      end
      flips_spent += compact_faults();
      if (total == 0 || total > flips_spent) begin
        fail($sformatf("%0d parity errors counted for %0d flips read", total, flips_spent));
      end
    end
    check_status(status_now(), 5'b11011, "end");
    $display("mixed: %0d quads, %0d L2 requests, %0d clocks", returned, requests_seen, cycle);
  endtask

  // One process per run, so that each compiles to a function of its own
  task automatic pass();
    clocks(20);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #0.01;
    if (test_name != "workload" && test_name != "miss" && test_name != "parity"
        && test_name != "delete" && test_name != "seams" && test_name != "levels"
        && test_name != "mbist" && test_name != "ahb" && test_name != "reset"
        && test_name != "crossing" && test_name != "mixed" && test_name != "random_start") begin
      fail({"unknown test ", test_name});
    end
  end

  initial begin
    #0.01;
    if (test_name == "workload") begin
      run_workload();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "miss") begin
      run_miss();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "parity") begin
      run_parity();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "delete") begin
      run_delete();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "seams") begin
      run_seams();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "levels") begin
      run_levels();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "mbist") begin
      run_mbist();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "ahb") begin
      run_ahb();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset") begin
      run_reset();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "crossing") begin
      run_crossing();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "random_start") begin
      run_random_start();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "mixed") begin
      run_mixed();
      pass();
    end
  end

endmodule
