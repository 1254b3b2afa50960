`timescale 1ns / 1ps

// Four-state reset check of tex_l1: no control output is unknown once both resets have ended
module tex_l1_xcheck_tb;

  localparam int RESET_CLOCKS = 16;
  localparam int RESET_FABRIC_CLOCKS = 8;
  localparam int REPORTED = 20;
  localparam logic [31:0] ID_VALUE = 32'h5458_4C31;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic fclk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #1.0 fclk = ~fclk;
  end

  // Inputs, every one known from time zero
  logic         rst_n = 1'b0;
  logic         frst_n = 1'b0;
  logic         quad_valid = 1'b0;
  logic [6:0]   quad_texture = '0;
  logic [3:0]   quad_mip = '0;
  logic [95:0]  quad_u = '0;
  logic [95:0]  quad_v = '0;
  logic         texel_credit = 1'b0;
  logic         l2_req_ready = 1'b1;
  logic         l2_fill_valid = 1'b0;
  logic [3:0]   l2_fill_id = '0;
  logic [255:0] l2_fill_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_data_phase = 1'b0;
  logic         mbist_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;

  wire          quad_ready;
  wire          texel_valid;
  wire [511:0]  texel_data;
  wire          l2_req_valid;
  wire [39:0]   l2_req_addr;
  wire [3:0]    l2_req_id;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire          mbist_done;
  wire          mbist_fail;
  wire [79:0]   scan_out;

  // The bus carries this slave alone, so HREADY is its own HREADYOUT in its
  // data phase and high otherwise.
  wire          ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  tex_l1 dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_texture  (quad_texture),
    .quad_mip      (quad_mip),
    .quad_u        (quad_u),
    .quad_v        (quad_v),
    .texel_valid   (texel_valid),
    .texel_data    (texel_data),
    .texel_credit  (texel_credit),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Findings
  int unknowns = 0;
  int errors = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  int texel_checks = 0;
  int request_checks = 0;
  int read_checks = 0;
  bit checking = 1'b0;

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORTED) begin
      $display("XCHECK unknown %s = %s at %0t", name, value, $realtime);
    end
  endfunction

  function automatic void error(string reason);
    errors++;
    $display("XCHECK error %s at %0t", reason, $realtime);
  endfunction

  // Core outputs, mid-cycle, once both resets have been released
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(quad_ready)) unknown("quad_ready", $sformatf("%b", quad_ready));
      if ($isunknown(texel_valid)) unknown("texel_valid", $sformatf("%b", texel_valid));
      if ($isunknown(l2_req_valid)) unknown("l2_req_valid", $sformatf("%b", l2_req_valid));
      if ($isunknown(mbist_done)) unknown("mbist_done", $sformatf("%b", mbist_done));
      if ($isunknown(mbist_fail)) unknown("mbist_fail", $sformatf("%b", mbist_fail));
      if (texel_valid === 1'b1) begin
        texel_checks++;
        if ($isunknown(texel_data)) unknown("texel_data", $sformatf("%h", texel_data));
      end
      if (l2_req_valid === 1'b1) begin
        request_checks++;
        if ($isunknown(l2_req_addr)) unknown("l2_req_addr", $sformatf("%h", l2_req_addr));
        if ($isunknown(l2_req_id)) unknown("l2_req_id", $sformatf("%b", l2_req_id));
      end
    end
  end

  // Fabric outputs, mid-cycle
  always @(negedge fclk) begin
    if (checking) begin
      fabric_checks++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // AHB-Lite master on the falling edge of fclk, so that every input is
  // stable at the rising edge that samples it
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response);
    int waits;
    @(negedge fclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(negedge fclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    ahb_data_phase = 1'b1;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 64) begin
      waits++;
      @(negedge fclk);
    end
    if (ahb_hreadyout !== 1'b1) begin
      error($sformatf("AHB-Lite access to 0x%03h not ended after %0d wait states", address, waits));
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    ahb_data_phase = 1'b0;
    ahb_hwdata = 32'h0;
  endtask

  task automatic read_register(input logic [11:0] address, input string name);
    logic [31:0] data;
    logic response;
    ahb_access(1'b0, address, 32'h0, data, response);
    read_checks++;
    if (response !== 1'b0) begin
      error($sformatf("read of %s at 0x%03h answered %b", name, address, response));
    end else if ($isunknown(data)) begin
      unknown($sformatf("ahb_hrdata (%s)", name), $sformatf("%h", data));
    end else begin
      $display("XCHECK read %s = 0x%08h", name, data);
      if (address == 12'h000 && data !== ID_VALUE) begin
        error($sformatf("ID reads 0x%08h", data));
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    ahb_access(1'b1, address, data, ignored, response);
    if (response !== 1'b0) begin
      error($sformatf("write to 0x%03h answered %b", address, response));
    end
  endtask

  // L2: takes every request and answers it ten clocks later with two beats
  logic [3:0] pending_id [$];
  logic [39:0] pending_addr [$];
  int requests = 0;
  int fills = 0;
  always @(negedge clk) begin
    if (checking && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      pending_id.push_back(l2_req_id);
      pending_addr.push_back(l2_req_addr);
      requests++;
    end
  end

  function automatic logic [255:0] beat_data(logic [39:0] address, bit high);
    logic [255:0] data;
    for (int texel = 0; texel < 8; texel++) begin
      data[32*texel +: 32] = {address[21:6], 8'(texel + (high ? 8 : 0)), 8'h5A};
    end
    return data;
  endfunction

  initial begin
    logic [3:0] id;
    logic [39:0] address;
    forever begin
      @(negedge clk);
      if (pending_id.size() > 0) begin
        id = pending_id.pop_front();
        address = pending_addr.pop_front();
        repeat (10) @(negedge clk);
        l2_fill_valid = 1'b1;
        l2_fill_id = id;
        l2_fill_data = beat_data(address, 1'b0);
        @(negedge clk);
        l2_fill_data = beat_data(address, 1'b1);
        @(negedge clk);
        l2_fill_valid = 1'b0;
        l2_fill_id = '0;
        l2_fill_data = '0;
        fills++;
      end
    end
  end

  // Filter: returns the credit of each quad one clock after it, and
  // compares the quad with the blocks that L2 sent
  int quads_returned = 0;
  always @(negedge clk) begin
    texel_credit = 1'b0;
    if (checking && texel_valid === 1'b1) begin
      quads_returned++;
      texel_credit = 1'b1;
      for (int texel = 0; texel < 16; texel++) begin
        if (texel_data[32*texel +: 32] !== expected_texel(texel)) begin
          error($sformatf("texel %0d reads %h, L2 sent %h", texel, texel_data[32*texel +: 32],
            expected_texel(texel)));
        end
      end
    end
  end

  // Texel i of the quad below lies at column 3 + (i mod 2), row 3 + (i / 2 mod 2).
  function automatic logic [31:0] expected_texel(int texel);
    int u;
    int v;
    int block;
    u = 3 + texel % 2;
    v = 3 + (texel / 2) % 2;
    block = (u / 4) + 2 * (v / 4);
    return {16'(32'h400 + block), 8'(4 * (v % 4) + u % 4), 8'h5A};
  endfunction

  // One quad whose four footprints cover texels (3, 3) to (4, 4), so blocks
  // (0, 0), (1, 0), (0, 1) and (1, 1) fall in four different banks
  task automatic send_quad;
    int waits;
    @(negedge clk);
    quad_texture = 7'd0;
    quad_mip = 4'd0;
    for (int footprint = 0; footprint < 4; footprint++) begin
      quad_u[24*footprint +: 24] = {12'd4, 12'd3};
      quad_v[24*footprint +: 24] = {12'd4, 12'd3};
    end
    quad_valid = 1'b1;
    waits = 0;
    while (quad_ready !== 1'b1 && waits < 100) begin
      waits++;
      @(negedge clk);
    end
    if (quad_ready !== 1'b1) begin
      error("quad_ready did not rise");
    end
    @(negedge clk);
    quad_valid = 1'b0;
    quad_u = '0;
    quad_v = '0;
  endtask

  initial begin
    int waits;
    string skip;

    // A bench that never asserts one of the resets shows that the check fails.
    if (!$value$plusargs("skip_reset=%s", skip)) begin
      skip = "";
    end
    if (skip == "core") begin
      rst_n = 1'b1;
    end
    if (skip == "fabric") begin
      frst_n = 1'b1;
    end

    // Power-up: both resets, with mbist_en pulsed inside the core reset so
    // that the BIST delete bits are cleared and no memory test runs. The
    // delete bits have no reset, so +keep_delete_bits leaves them unknown.
    fork
      begin
        repeat (2) @(negedge clk);
        mbist_en = !$test$plusargs("keep_delete_bits");
        repeat (8) @(negedge clk);
        mbist_en = 1'b0;
      end
      begin
        repeat (RESET_FABRIC_CLOCKS) @(posedge fclk);
      end
      repeat (RESET_CLOCKS) @(posedge clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    frst_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK resets released at %0t", $realtime);

    // Idle
    repeat (40) @(negedge clk);

    // Registers
    read_register(12'h000, "ID");
    read_register(12'h004, "CONTROL");
    read_register(12'h008, "STATUS");
    for (int bank = 0; bank < 4; bank++) begin
      read_register(12'h010 + 12'(4 * bank), $sformatf("BANK_ERRORS[%0d]", bank));
      read_register(12'h020 + 12'(8 * bank), $sformatf("BANK_DELETED_LO[%0d]", bank));
      read_register(12'h024 + 12'(8 * bank), $sformatf("BANK_DELETED_HI[%0d]", bank));
      read_register(12'h040 + 12'(4 * bank), $sformatf("BANK_SETS[%0d]", bank));
      read_register(12'h050 + 12'(4 * bank), $sformatf("BANK_BIST[%0d]", bank));
    end
    read_register(12'h060, "TOP_BIST");

    // Descriptor 0: base 0x1_0000, 4 x 4 blocks, one level
    write_register(12'h800, 32'h0001_0000);
    write_register(12'h804, 32'h0000_0000);
    write_register(12'h808, 32'h0000_0122);
    write_register(12'h80C, 32'h0000_0000);

    // One quad through four misses
    send_quad();
    waits = 0;
    while (quads_returned == 0 && waits < 400) begin
      waits++;
      @(negedge clk);
    end
    if (quads_returned == 0) begin
      error($sformatf("quad not returned (%0d requests, %0d fills)", requests, fills));
    end
    repeat (20) @(negedge clk);
    read_register(12'h008, "STATUS");

    // Verdict
    $display("XCHECK checked %0d core and %0d fabric cycles, %0d register reads, %0d texel and %0d request cycles",
      core_checks, fabric_checks, read_checks, texel_checks, request_checks);
    if (unknowns > 0 || errors > 0) begin
      $display("XCHECK FAIL: %0d unknown values, %0d errors", unknowns, errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // A bench that hangs never prints its verdict.
  initial begin
    #20000;
    $display("XCHECK FAIL: time limit of 20 us reached");
    $finish;
  end

endmodule
