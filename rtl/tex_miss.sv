// Miss path of the texture L1. Each bank's misses wait in its own FIFO, and a
// refetch, which the bank sends on the same port, waits in its refetch slot. The issue logic gives every entry a
// tracker, reads its descriptor, forms the block address and sends it to L2
// with the tracker as its ID. Fill beats return through the tracker to the
// bank that owns it on the fill bus.
module tex_miss
  import tex_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           run,

  input  logic [BANKS-1:0]               bank_miss_valid,
  input  logic [BANKS-1:0]               bank_miss_refetch,
  input  logic [BANKS-1:0][5:0]          bank_miss_line,
  input  logic [BANKS-1:0][TAG_BITS-1:0] bank_miss_tag,
  output logic [BANKS-1:0]               bank_miss_credit,

  output logic                           desc_ren,
  output logic [6:0]                     desc_raddr,
  input  logic [127:0]                   desc_rdata,

  output logic                           l2_req_valid,
  input  logic                           l2_req_ready,
  output logic [39:0]                    l2_req_addr,
  output logic [3:0]                     l2_req_id,

  input  logic                           l2_fill_valid,
  input  logic [3:0]                     l2_fill_id,
  input  logic [255:0]                   l2_fill_data,

  output logic [BANKS-1:0]               fill_valid,
  output logic                           fill_beat,
  output logic                           fill_refetch,
  output logic [5:0]                     fill_line,
  output logic [255:0]                   fill_data,
  output logic                           east_beat,
  output logic                           east_refetch,
  output logic [5:0]                     east_line,
  output logic [255:0]                   east_data,
  output logic                           fill_block,

  output logic                           idle,
  output logic                           level_error
);

  logic [BANKS-1:0]               head_valid;
  logic [BANKS-1:0][5:0]          head_line;
  logic [BANKS-1:0][TAG_BITS-1:0] head_tag;
  logic [BANKS-1:0]               pop_miss;
  logic [BANKS-1:0]               slot_valid;
  logic [BANKS-1:0][5:0]          slot_line;
  logic [BANKS-1:0][TAG_BITS-1:0] slot_tag;
  logic [BANKS-1:0]               pop_refetch;

  logic                           free_any;
  logic [3:0]                     free_id;
  logic                           busy_any;
  logic                           alloc;
  logic [1:0]                     alloc_bank;
  logic [5:0]                     alloc_line;
  logic                           alloc_refetch;

  logic                           key_valid;
  logic [3:0]                     key_id;
  logic [3:0]                     key_mip;
  logic [9:0]                     key_bx;
  logic [9:0]                     key_by;
  logic                           result_valid;
  logic [3:0]                     result_id;
  logic [33:0]                    result_block;

  logic [3:0]                     lookup_id;
  logic                           lookup_take;
  logic                           lookup_busy;
  logic [1:0]                     lookup_bank;
  logic [5:0]                     lookup_line;
  logic                           lookup_refetch;
  logic                           lookup_beat;

  // per-bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    tex_miss_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .miss_valid   (bank_miss_valid[b]),
      .miss_refetch (bank_miss_refetch[b]),
      .miss_line    (bank_miss_line[b]),
      .miss_tag     (bank_miss_tag[b]),
      .miss_credit  (bank_miss_credit[b]),
      .head_valid   (head_valid[b]),
      .head_line    (head_line[b]),
      .head_tag     (head_tag[b]),
      .pop_miss     (pop_miss[b]),
      .slot_valid   (slot_valid[b]),
      .slot_line    (slot_line[b]),
      .slot_tag     (slot_tag[b]),
      .pop_refetch  (pop_refetch[b])
    );
  end

  // issue and L2 request
  tex_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .head_valid    (head_valid),
    .head_line     (head_line),
    .head_tag      (head_tag),
    .pop_miss      (pop_miss),
    .slot_valid    (slot_valid),
    .slot_line     (slot_line),
    .slot_tag      (slot_tag),
    .pop_refetch   (pop_refetch),
    .free_any      (free_any),
    .free_id       (free_id),
    .alloc         (alloc),
    .alloc_bank    (alloc_bank),
    .alloc_line    (alloc_line),
    .alloc_refetch (alloc_refetch),
    .desc_ren      (desc_ren),
    .desc_raddr    (desc_raddr),
    .key_valid     (key_valid),
    .key_id        (key_id),
    .key_mip       (key_mip),
    .key_bx        (key_bx),
    .key_by        (key_by),
    .result_valid  (result_valid),
    .result_id     (result_id),
    .result_block  (result_block),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id)
  );

  // address forming
  tex_addr u_addr (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_valid    (key_valid),
    .key_id       (key_id),
    .key_mip      (key_mip),
    .key_bx       (key_bx),
    .key_by       (key_by),
    .desc_rdata   (desc_rdata),
    .result_valid (result_valid),
    .result_id    (result_id),
    .result_block (result_block),
    .level_error  (level_error)
  );

  // trackers
  tex_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc          (alloc),
    .alloc_bank     (alloc_bank),
    .alloc_line     (alloc_line),
    .alloc_refetch  (alloc_refetch),
    .free_any       (free_any),
    .free_id        (free_id),
    .busy_any       (busy_any),
    .lookup_id      (lookup_id),
    .lookup_take    (lookup_take),
    .lookup_busy    (lookup_busy),
    .lookup_bank    (lookup_bank),
    .lookup_line    (lookup_line),
    .lookup_refetch (lookup_refetch),
    .lookup_beat    (lookup_beat)
  );

  // fill path
  logic fill_busy;

  tex_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .lookup_id      (lookup_id),
    .lookup_take    (lookup_take),
    .lookup_busy    (lookup_busy),
    .lookup_bank    (lookup_bank),
    .lookup_line    (lookup_line),
    .lookup_refetch (lookup_refetch),
    .lookup_beat    (lookup_beat),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_refetch   (fill_refetch),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .east_beat      (east_beat),
    .east_refetch   (east_refetch),
    .east_line      (east_line),
    .east_data      (east_data),
    .fill_block     (fill_block),
    .busy           (fill_busy)
  );

  // Every entry in the issue path and every beat in the west edge register
  // holds a busy tracker, so only the queues, the trackers and the fill bus
  // need to be seen.
  assign idle = !(|head_valid) && !(|slot_valid) && !busy_any && !fill_busy;

endmodule
