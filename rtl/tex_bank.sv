// Bank partition of the texture L1: 64 lines of 64-byte blocks in 16 sets of
// 4 ways, with the request queue that keeps the four banks in step. A request
// is looked up in the clock after it arrives and queued, the top advances the
// queue heads of all banks together, and each read loads its slots' texels on
// the edge after the one that samples the advance. Misses go to the top and
// come back as fills, and parity errors are repaired through a refetch.
module tex_bank
  import tex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      req_valid,
  input  logic                      req_block,
  input  logic [6:0]                req_texture,
  input  logic [3:0]                req_mip,
  input  logic [8:0]                req_bx,
  input  logic [8:0]                req_by,
  input  logic [QUAD_TEXELS-1:0]    req_slot_valid,
  input  logic [4*QUAD_TEXELS-1:0]  req_slot_sel,
  output logic                      req_credit,

  output logic                      miss_valid,
  output logic                      miss_refetch,
  output logic [5:0]                miss_line,
  output logic [TAG_BITS-1:0]       miss_tag,
  input  logic                      miss_credit,

  output logic                      head_ready,
  output logic                      next_ready,
  input  logic                      advance,
  input  logic                      advance_half,
  input  logic                      rewind,
  input  logic                      rewind_refetch,
  input  logic                      retire,

  output logic [32*TEXEL_SLOTS-1:0] out_texel,
  output logic                      out_error,

  input  logic                      fill_valid,
  input  logic                      fill_beat,
  input  logic                      fill_refetch,
  input  logic [5:0]                fill_line,
  input  logic [255:0]              fill_data,

  input  logic                      inval,
  output logic                      idle,

  input  logic [2:0]                stat_addr,
  output logic [31:0]               stat_data,

  input  logic                      mbist_en,
  output logic                      mbist_done,
  output logic                      mbist_fail,

  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]    scan_out
);

  // Reset
  // The top's reset is registered at the pin before it fans out, so that the
  // top's path ends here and not deep in the reset tree.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input buffer
  logic                     request_valid;
  logic                     request_block;
  logic [TAG_BITS-1:0]      request_tag;
  logic [3:0]               request_set;
  logic [SETS-1:0]          request_select;
  logic                     request_load;
  logic [TAG_BITS-1:0]      next_tag;
  logic [QUAD_TEXELS-1:0]   request_slot_valid;
  logic [4*QUAD_TEXELS-1:0] request_slot_sel;
  logic                     input_empty;
  logic                     complete;

  tex_bank_input u_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_block       (req_block),
    .req_texture     (req_texture),
    .req_mip         (req_mip),
    .req_bx          (req_bx),
    .req_by          (req_by),
    .req_slot_valid  (req_slot_valid),
    .req_slot_sel    (req_slot_sel),
    .req_credit      (req_credit),
    .head_valid      (request_valid),
    .head_block      (request_block),
    .head_tag        (request_tag),
    .head_set        (request_set),
    .head_select     (request_select),
    .head_load       (request_load),
    .next_tag        (next_tag),
    .head_slot_valid (request_slot_valid),
    .head_slot_sel   (request_slot_sel),
    .pop             (complete),
    .empty           (input_empty)
  );

  // Lookup and line states
  logic [5:0]       entry_line;
  logic             queue_full;
  logic             queue_empty;
  logic             write_enable;
  logic [5:0]       write_line;
  logic             retire_valid;
  logic [5:0]       retire_line;
  logic             capture_valid;
  logic [5:0]       capture_line;
  logic [TAG_BITS-1:0] capture_tag;
  logic             capture_forced;
  logic             count_refetch;
  logic             count_parity;
  logic [LINES-1:0] bist_deleted;
  logic [SETS-1:0]  always_refetch;
  logic [LINES-1:0] pending;
  logic [LINES-1:0] deleted;
  logic [SETS-1:0]  exhausted;

  assign count_refetch = rewind && rewind_refetch && capture_valid;
  assign count_parity = count_refetch && !capture_forced;

  tex_bank_lookup u_lookup (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_block  (request_block),
    .request_tag    (request_tag),
    .request_set    (request_set),
    .request_select (request_select),
    .request_load   (request_load),
    .next_tag       (next_tag),
    .queue_full     (queue_full),
    .complete       (complete),
    .entry_line     (entry_line),
    .miss_valid     (miss_valid),
    .miss_refetch   (miss_refetch),
    .miss_line      (miss_line),
    .miss_tag       (miss_tag),
    .miss_credit    (miss_credit),
    .fill_done      (write_enable),
    .fill_line      (write_line),
    .retire_valid   (retire_valid),
    .retire_line    (retire_line),
    .refetch_req    (count_refetch),
    .parity_refetch (count_parity),
    .error_line     (capture_line),
    .error_tag      (capture_tag),
    .inval          (inval),
    .bist_deleted   (bist_deleted),
    .pending        (pending),
    .deleted        (deleted),
    .exhausted      (exhausted)
  );

  // Queue
  logic                     refetch_awaited;
  logic                     queue_wen;
  logic [5:0]               queue_waddr;
  logic [127:0]             queue_wdata;
  logic                     queue_ren;
  logic [5:0]               queue_raddr;
  logic [63:0]              queue0_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              queue1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     head_valid;
  logic                     head_line_valid;
  logic [5:0]               head_line;
  logic [QUAD_TEXELS-1:0]   head_slot_valid;
  logic [4*QUAD_TEXELS-1:0] head_slot_sel;
  logic [TAG_BITS-1:0]      head_tag;

  tex_bank_queue u_queue_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .complete         (complete),
    .entry_line_valid (request_block),
    .entry_line       (entry_line),
    .entry_slot_valid (request_slot_valid),
    .entry_slot_sel   (request_slot_sel),
    .entry_tag        (request_tag),
    .full             (queue_full),
    .empty            (queue_empty),
    .file_wen         (queue_wen),
    .file_waddr       (queue_waddr),
    .file_wdata       (queue_wdata),
    .file_ren         (queue_ren),
    .file_raddr       (queue_raddr),
    .file_rdata       ({queue1_rdata[47:0], queue0_rdata}),
    .advance          (advance),
    .advance_half     (advance_half),
    .rewind           (rewind),
    .retire           (retire),
    .pending          (pending),
    .refetch_awaited  (refetch_awaited),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .head_valid       (head_valid),
    .head_line_valid  (head_line_valid),
    .head_line        (head_line),
    .head_slot_valid  (head_slot_valid),
    .head_slot_sel    (head_slot_sel),
    .head_tag         (head_tag),
    .retire_valid     (retire_valid),
    .retire_line      (retire_line)
  );

  // Fill and refetch registers
  logic [255:0] write_low;
  logic [255:0] write_high;
  logic [15:0]  write_parity;
  logic         refetch_held;
  logic [5:0]   refetch_line;
  logic [511:0] refetch_data;

  tex_bank_fill u_fill (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_beat       (fill_beat),
    .fill_refetch    (fill_refetch),
    .fill_line       (fill_line),
    .fill_data       (fill_data),
    .rewind          (rewind),
    .rewind_refetch  (rewind_refetch),
    .retire          (retire),
    .deleted         (deleted),
    .write_enable    (write_enable),
    .write_line      (write_line),
    .write_low       (write_low),
    .write_high      (write_high),
    .write_parity    (write_parity),
    .refetch_awaited (refetch_awaited),
    .refetch_held    (refetch_held),
    .refetch_line    (refetch_line),
    .refetch_data    (refetch_data)
  );

  // Read side
  logic         read_enable;
  logic [255:0] data0_rdata;
  logic [255:0] data1_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]  parity_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  tex_bank_readout u_readout (
    .clk             (clk),
    .rst_n           (reset_n),
    .advance         (advance),
    .advance_half    (advance_half),
    .rewind          (rewind),
    .head_valid      (head_valid),
    .head_line_valid (head_line_valid),
    .head_line       (head_line),
    .head_slot_valid (head_slot_valid),
    .head_slot_sel   (head_slot_sel),
    .head_tag        (head_tag),
    .read_enable     (read_enable),
    .deleted         (deleted),
    .always_refetch  (always_refetch),
    .refetch_held    (refetch_held),
    .refetch_line    (refetch_line),
    .refetch_data    (refetch_data),
    .sram_data       ({data1_rdata, data0_rdata}),
    .sram_parity     (parity_rdata[15:0]),
    .out_texel       (out_texel),
    .out_error       (out_error),
    .capture_valid   (capture_valid),
    .capture_line    (capture_line),
    .capture_tag     (capture_tag),
    .capture_forced  (capture_forced)
  );

  // Memory test
  logic       bist_active;
  logic       bist_we;
  logic       bist_re;
  logic [5:0] bist_addr;
  logic       bist_wbit;
  logic       bist_check;
  logic       bist_expect;
  logic       data0_mismatch;
  logic       data1_mismatch;
  logic       parity_mismatch;
  logic       queue0_mismatch;
  logic       queue1_mismatch;
  logic [4:0] mbist_fails;

  tex_bank_bist u_bist (
    .clk             (clk),
    .rst_n           (reset_n),
    .mbist_en        (mbist_en),
    .bist_active     (bist_active),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_wbit       (bist_wbit),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .data0_mismatch  (data0_mismatch),
    .data1_mismatch  (data1_mismatch),
    .parity_mismatch (parity_mismatch),
    .queue0_mismatch (queue0_mismatch),
    .queue1_mismatch (queue1_mismatch),
    .bist_deleted    (bist_deleted),
    .always_refetch  (always_refetch),
    .fail            (mbist_fails),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // Data and parity SRAMs
  // A fill write and a read never share an edge, because the top holds
  // advance low before every write edge.
  logic       sram_ce;
  logic [5:0] sram_addr;

  assign sram_ce = write_enable || read_enable;
  assign sram_addr = write_enable ? write_line : head_line;

  tex_sram_64x256 u_data0 (
    .clk           (clk),
    .ce            (sram_ce),
    .we            (write_enable),
    .addr          (sram_addr),
    .wdata         (write_low),
    .rdata         (data0_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (data0_mismatch)
  );

  tex_sram_64x256 u_data1 (
    .clk           (clk),
    .ce            (sram_ce),
    .we            (write_enable),
    .addr          (sram_addr),
    .wdata         (write_high),
    .rdata         (data1_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (data1_mismatch)
  );

  tex_sram_64x28 u_parity (
    .clk           (clk),
    .ce            (sram_ce),
    .we            (write_enable),
    .addr          (sram_addr),
    .wdata         ({12'd0, write_parity}),
    .rdata         (parity_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (parity_mismatch)
  );

  // Queue register files, entry bits 63:0 and 127:64
  tex_rf_64x64 u_queue0 (
    .clk           (clk),
    .wen           (queue_wen),
    .waddr         (queue_waddr),
    .wdata         (queue_wdata[63:0]),
    .ren           (queue_ren),
    .raddr         (queue_raddr),
    .rdata         (queue0_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (queue0_mismatch)
  );

  tex_rf_64x64 u_queue1 (
    .clk           (clk),
    .wen           (queue_wen),
    .waddr         (queue_waddr),
    .wdata         (queue_wdata[127:64]),
    .ren           (queue_ren),
    .raddr         (queue_raddr),
    .rdata         (queue1_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (queue1_mismatch)
  );

  // Status
  tex_bank_status u_status (
    .clk            (clk),
    .rst_n          (reset_n),
    .count_refetch  (count_refetch),
    .count_parity   (count_parity),
    .deleted        (deleted),
    .exhausted      (exhausted),
    .always_refetch (always_refetch),
    .mbist_done     (mbist_done),
    .mbist_fails    (mbist_fails),
    .stat_addr      (stat_addr),
    .stat_data      (stat_data)
  );

  // Idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= input_empty && !req_valid && queue_empty && !(|pending) && !refetch_awaited && !refetch_held;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // The checks start once a reset has reached this logic, because from a
  // random power-up state it may run for a clock or two before the reset.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(write_enable && read_enable));

endmodule
