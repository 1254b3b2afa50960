// Texture L1: four banks behind a shared front end, miss path and register block.
// Quads enter at the north edge, texels leave at the south edge, L2 and AHB-Lite
// sit on the west edge. The banks run in step and are advanced together.
module tex_l1
  import tex_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [6:0]   quad_texture,
  input  logic [3:0]   quad_mip,
  input  logic [95:0]  quad_u,
  input  logic [95:0]  quad_v,

  output logic         texel_valid,
  output logic [511:0] texel_data,
  input  logic         texel_credit,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_addr,
  output logic [3:0]   l2_req_id,
  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic [255:0] l2_fill_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers
  logic rst_n_c;
  logic frst_n_f;
  logic core_rst_n_f;
  logic fab_rst_n_c;

  tex_reset_sync u_rst_core (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_c)
  );

  tex_reset_sync u_rst_fabric (
    .clk       (fclk),
    .rst_pin_n (frst_n),
    .test_mode (test_mode),
    .rst_n_out (frst_n_f)
  );

  tex_reset_sync u_rst_core_in_fabric (
    .clk       (fclk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_f)
  );

  tex_reset_sync u_rst_fabric_in_core (
    .clk       (clk),
    .rst_pin_n (frst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n_c)
  );

  // memory test select and run state
  logic mbist_q;
  logic run;
  logic admit;
  logic admit_stop;

  always_ff @(posedge clk) begin
    mbist_q <= mbist_en;
  end

  assign run = rst_n_c && !mbist_q;
  assign admit = run && !admit_stop;

  // bank-facing signals
  logic [BANKS-1:0]             bank_req_valid;
  logic [BANKS-1:0]             bank_req_block;
  logic [BANKS-1:0][6:0]        bank_req_texture;
  logic [BANKS-1:0][3:0]        bank_req_mip;
  logic [BANKS-1:0][8:0]        bank_req_bx;
  logic [BANKS-1:0][8:0]        bank_req_by;
  logic [BANKS-1:0][QUAD_TEXELS-1:0]   bank_req_slot_valid;
  logic [BANKS-1:0][4*QUAD_TEXELS-1:0] bank_req_slot_sel;
  logic [BANKS-1:0]             bank_req_credit;
  logic [BANKS-1:0]             bank_miss_valid;
  logic [BANKS-1:0]             bank_miss_refetch;
  logic [BANKS-1:0][5:0]        bank_miss_line;
  logic [BANKS-1:0][TAG_BITS-1:0] bank_miss_tag;
  logic [BANKS-1:0]             bank_miss_credit;
  logic [BANKS-1:0]             head_ready;
  logic [BANKS-1:0]             next_ready;
  logic                         advance;
  logic                         advance_half;
  logic                         rewind;
  logic [BANKS-1:0]             rewind_refetch;
  logic                         retire;
  logic [BANKS-1:0][32*TEXEL_SLOTS-1:0] bank_out_texel;
  logic [BANKS-1:0]             bank_out_error;
  logic [BANKS-1:0]             fill_valid;
  logic                         fill_beat;
  logic                         fill_refetch;
  logic [5:0]                   fill_line;
  logic [255:0]                 fill_data;
  logic                         east_beat;
  logic                         east_refetch;
  logic [5:0]                   east_line;
  logic [255:0]                 east_data;
  logic                         fill_block;
  logic                         bank_inval;
  logic [BANKS-1:0]             bank_idle;
  logic [2:0]                   stat_addr;
  logic [BANKS-1:0][31:0]       bank_stat_data;
  logic [1:0]                   stat_bank;
  logic [31:0]                  stat_data;
  logic                         stat_exhausted;
  logic [BANKS-1:0]             bank_mbist_done;
  logic [BANKS-1:0]             bank_mbist_fail;

  // descriptor table ports
  logic         desc_wen;
  logic [6:0]   desc_waddr;
  logic [1:0]   desc_wword;
  logic [31:0]  desc_wdata;
  logic         desc_ren;
  logic [6:0]   desc_raddr;
  logic [127:0] desc_rdata;
  logic         top_bist_done;
  logic [1:0]   top_bist_fail;

  // status
  logic front_idle;
  logic back_idle;
  logic miss_idle;
  logic illegal_quad;
  logic level_error;

  tex_front u_front (
    .clk                 (clk),
    .rst_n               (rst_n_c),
    .admit               (admit),
    .quad_valid          (quad_valid),
    .quad_ready          (quad_ready),
    .quad_texture        (quad_texture),
    .quad_mip            (quad_mip),
    .quad_u              (quad_u),
    .quad_v              (quad_v),
    .bank_req_valid      (bank_req_valid),
    .bank_req_block      (bank_req_block),
    .bank_req_texture    (bank_req_texture),
    .bank_req_mip        (bank_req_mip),
    .bank_req_bx         (bank_req_bx),
    .bank_req_by         (bank_req_by),
    .bank_req_slot_valid (bank_req_slot_valid),
    .bank_req_slot_sel   (bank_req_slot_sel),
    .bank_req_credit     (bank_req_credit),
    .idle                (front_idle),
    .illegal_quad        (illegal_quad)
  );

  tex_back u_back (
    .clk            (clk),
    .rst_n          (rst_n_c),
    .run            (run),
    .head_ready     (head_ready),
    .next_ready     (next_ready),
    .advance        (advance),
    .advance_half   (advance_half),
    .rewind         (rewind),
    .rewind_refetch (rewind_refetch),
    .retire         (retire),
    .bank_out_texel (bank_out_texel),
    .bank_out_error (bank_out_error),
    .fill_block     (fill_block),
    .texel_credit   (texel_credit),
    .texel_valid    (texel_valid),
    .texel_data     (texel_data),
    .idle           (back_idle)
  );

  tex_miss u_miss (
    .clk              (clk),
    .rst_n            (rst_n_c),
    .run              (run),
    .bank_miss_valid  (bank_miss_valid),
    .bank_miss_refetch (bank_miss_refetch),
    .bank_miss_line   (bank_miss_line),
    .bank_miss_tag    (bank_miss_tag),
    .bank_miss_credit (bank_miss_credit),
    .desc_ren         (desc_ren),
    .desc_raddr       (desc_raddr),
    .desc_rdata       (desc_rdata),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .fill_valid       (fill_valid),
    .fill_beat        (fill_beat),
    .fill_refetch     (fill_refetch),
    .fill_line        (fill_line),
    .fill_data        (fill_data),
    .east_beat        (east_beat),
    .east_refetch     (east_refetch),
    .east_line        (east_line),
    .east_data        (east_data),
    .fill_block       (fill_block),
    .idle             (miss_idle),
    .level_error      (level_error)
  );

  tex_desc u_desc (
    .clk        (clk),
    .rst_n      (rst_n_c),
    .mbist_en   (mbist_q),
    .wen        (desc_wen),
    .waddr      (desc_waddr),
    .wword      (desc_wword),
    .wdata      (desc_wdata),
    .ren        (desc_ren),
    .raddr      (desc_raddr),
    .rdata      (desc_rdata),
    .mbist_done (top_bist_done),
    .mbist_fail (top_bist_fail)
  );

  // memory test results of every engine
  always_ff @(posedge clk) begin
    if (!rst_n_c) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= top_bist_done && (&bank_mbist_done);
      mbist_fail <= (|top_bist_fail) || (|bank_mbist_fail);
    end
  end

  tex_regs u_regs (
    .fclk           (fclk),
    .frst_n_f       (frst_n_f),
    .core_rst_n_f   (core_rst_n_f),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .clk            (clk),
    .rst_n          (rst_n_c),
    .fab_rst_n_c    (fab_rst_n_c),
    .mbist_en       (mbist_q),
    .desc_wen       (desc_wen),
    .desc_waddr     (desc_waddr),
    .desc_wword     (desc_wword),
    .desc_wdata     (desc_wdata),
    .admit_stop     (admit_stop),
    .bank_inval     (bank_inval),
    .front_idle     (front_idle),
    .back_idle      (back_idle),
    .miss_idle      (miss_idle),
    .bank_idle      (bank_idle),
    .illegal_quad   (illegal_quad),
    .level_error    (level_error),
    .stat_addr      (stat_addr),
    .stat_bank      (stat_bank),
    .stat_data      (stat_data),
    .stat_exhausted (stat_exhausted),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .top_bist_done  (top_bist_done),
    .top_bist_fail  (top_bist_fail)
  );

  tex_status_select u_status_select (
    .stat_bank      (stat_bank),
    .bank_stat_data (bank_stat_data),
    .stat_data      (stat_data),
    .stat_exhausted (stat_exhausted)
  );

  // the four banks; each placement mirrors the same abstract
  tex_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n_c),
    .req_valid      (bank_req_valid[0]),
    .req_block      (bank_req_block[0]),
    .req_texture    (bank_req_texture[0]),
    .req_mip        (bank_req_mip[0]),
    .req_bx         (bank_req_bx[0]),
    .req_by         (bank_req_by[0]),
    .req_slot_valid (bank_req_slot_valid[0]),
    .req_slot_sel   (bank_req_slot_sel[0]),
    .req_credit     (bank_req_credit[0]),
    .miss_valid     (bank_miss_valid[0]),
    .miss_refetch   (bank_miss_refetch[0]),
    .miss_line      (bank_miss_line[0]),
    .miss_tag       (bank_miss_tag[0]),
    .miss_credit    (bank_miss_credit[0]),
    .head_ready     (head_ready[0]),
    .next_ready     (next_ready[0]),
    .advance        (advance),
    .advance_half   (advance_half),
    .rewind         (rewind),
    .rewind_refetch (rewind_refetch[0]),
    .retire         (retire),
    .out_texel      (bank_out_texel[0]),
    .out_error      (bank_out_error[0]),
    .fill_valid     (fill_valid[0]),
    .fill_beat      (fill_beat),
    .fill_refetch   (fill_refetch),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .inval          (bank_inval),
    .idle           (bank_idle[0]),
    .stat_addr      (stat_addr),
    .stat_data      (bank_stat_data[0]),
    .mbist_en       (mbist_q),
    .mbist_done     (bank_mbist_done[0]),
    .mbist_fail     (bank_mbist_fail[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  tex_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n_c),
    .req_valid      (bank_req_valid[1]),
    .req_block      (bank_req_block[1]),
    .req_texture    (bank_req_texture[1]),
    .req_mip        (bank_req_mip[1]),
    .req_bx         (bank_req_bx[1]),
    .req_by         (bank_req_by[1]),
    .req_slot_valid (bank_req_slot_valid[1]),
    .req_slot_sel   (bank_req_slot_sel[1]),
    .req_credit     (bank_req_credit[1]),
    .miss_valid     (bank_miss_valid[1]),
    .miss_refetch   (bank_miss_refetch[1]),
    .miss_line      (bank_miss_line[1]),
    .miss_tag       (bank_miss_tag[1]),
    .miss_credit    (bank_miss_credit[1]),
    .head_ready     (head_ready[1]),
    .next_ready     (next_ready[1]),
    .advance        (advance),
    .advance_half   (advance_half),
    .rewind         (rewind),
    .rewind_refetch (rewind_refetch[1]),
    .retire         (retire),
    .out_texel      (bank_out_texel[1]),
    .out_error      (bank_out_error[1]),
    .fill_valid     (fill_valid[1]),
    .fill_beat      (east_beat),
    .fill_refetch   (east_refetch),
    .fill_line      (east_line),
    .fill_data      (east_data),
    .inval          (bank_inval),
    .idle           (bank_idle[1]),
    .stat_addr      (stat_addr),
    .stat_data      (bank_stat_data[1]),
    .mbist_en       (mbist_q),
    .mbist_done     (bank_mbist_done[1]),
    .mbist_fail     (bank_mbist_fail[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  tex_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n_c),
    .req_valid      (bank_req_valid[2]),
    .req_block      (bank_req_block[2]),
    .req_texture    (bank_req_texture[2]),
    .req_mip        (bank_req_mip[2]),
    .req_bx         (bank_req_bx[2]),
    .req_by         (bank_req_by[2]),
    .req_slot_valid (bank_req_slot_valid[2]),
    .req_slot_sel   (bank_req_slot_sel[2]),
    .req_credit     (bank_req_credit[2]),
    .miss_valid     (bank_miss_valid[2]),
    .miss_refetch   (bank_miss_refetch[2]),
    .miss_line      (bank_miss_line[2]),
    .miss_tag       (bank_miss_tag[2]),
    .miss_credit    (bank_miss_credit[2]),
    .head_ready     (head_ready[2]),
    .next_ready     (next_ready[2]),
    .advance        (advance),
    .advance_half   (advance_half),
    .rewind         (rewind),
    .rewind_refetch (rewind_refetch[2]),
    .retire         (retire),
    .out_texel      (bank_out_texel[2]),
    .out_error      (bank_out_error[2]),
    .fill_valid     (fill_valid[2]),
    .fill_beat      (fill_beat),
    .fill_refetch   (fill_refetch),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .inval          (bank_inval),
    .idle           (bank_idle[2]),
    .stat_addr      (stat_addr),
    .stat_data      (bank_stat_data[2]),
    .mbist_en       (mbist_q),
    .mbist_done     (bank_mbist_done[2]),
    .mbist_fail     (bank_mbist_fail[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  tex_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n_c),
    .req_valid      (bank_req_valid[3]),
    .req_block      (bank_req_block[3]),
    .req_texture    (bank_req_texture[3]),
    .req_mip        (bank_req_mip[3]),
    .req_bx         (bank_req_bx[3]),
    .req_by         (bank_req_by[3]),
    .req_slot_valid (bank_req_slot_valid[3]),
    .req_slot_sel   (bank_req_slot_sel[3]),
    .req_credit     (bank_req_credit[3]),
    .miss_valid     (bank_miss_valid[3]),
    .miss_refetch   (bank_miss_refetch[3]),
    .miss_line      (bank_miss_line[3]),
    .miss_tag       (bank_miss_tag[3]),
    .miss_credit    (bank_miss_credit[3]),
    .head_ready     (head_ready[3]),
    .next_ready     (next_ready[3]),
    .advance        (advance),
    .advance_half   (advance_half),
    .rewind         (rewind),
    .rewind_refetch (rewind_refetch[3]),
    .retire         (retire),
    .out_texel      (bank_out_texel[3]),
    .out_error      (bank_out_error[3]),
    .fill_valid     (fill_valid[3]),
    .fill_beat      (east_beat),
    .fill_refetch   (east_refetch),
    .fill_line      (east_line),
    .fill_data      (east_data),
    .inval          (bank_inval),
    .idle           (bank_idle[3]),
    .stat_addr      (stat_addr),
    .stat_data      (bank_stat_data[3]),
    .mbist_en       (mbist_q),
    .mbist_done     (bank_mbist_done[3]),
    .mbist_fail     (bank_mbist_fail[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  // top chains are stitched after placement
  assign scan_out[BANKS*BANK_CHAINS +: TOP_CHAINS] = '0;

endmodule
