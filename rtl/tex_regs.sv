// Register block: AHB-Lite slave on fclk, register crossing, core registers
//
// Each AHB access is held in fclk flops and handed to the core by a toggle,
// and the core answers with a toggle of its own. Either reset clears both
// halves of the crossing, each reset reaching the other domain through its
// own synchronizer, so both toggles restart at zero and nothing is replayed.
module tex_regs (
  input  logic             fclk,
  input  logic             frst_n_f,
  input  logic             core_rst_n_f,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             fab_rst_n_c,
  input  logic             mbist_en,

  output logic             desc_wen,
  output logic [6:0]       desc_waddr,
  output logic [1:0]       desc_wword,
  output logic [31:0]      desc_wdata,

  output logic             admit_stop,
  output logic             bank_inval,
  input  logic             front_idle,
  input  logic             back_idle,
  input  logic             miss_idle,
  input  logic [3:0]       bank_idle,

  input  logic             illegal_quad,
  input  logic             level_error,

  output logic [2:0]       stat_addr,
  output logic [1:0]       stat_bank,
  input  logic [31:0]      stat_data,
  input  logic             stat_exhausted,

  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic             top_bist_done,
  input  logic [1:0]       top_bist_fail
);

  // crossing resets
  logic fabric_xing_rst_n;
  logic core_xing_rst_n;

  assign fabric_xing_rst_n = frst_n_f && core_rst_n_f;
  assign core_xing_rst_n = rst_n && fab_rst_n_c;

  // fclk side
  logic        start;
  logic        start_write;
  logic [11:2] start_addr;
  logic [31:0] start_wdata;
  logic        answered;

  logic        request_toggle;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;

  logic        answer_toggle;
  logic        answer_error;
  logic [31:0] answer_data;

  tex_ahb_slave u_ahb (
    .fclk          (fclk),
    .rst_n         (frst_n_f),
    .core_up       (core_rst_n_f),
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
    .start         (start),
    .start_write   (start_write),
    .start_addr    (start_addr),
    .start_wdata   (start_wdata),
    .answered      (answered),
    .answer_error  (answer_error),
    .answer_data   (answer_data)
  );

  tex_xing_fabric u_xing_fabric (
    .fclk           (fclk),
    .rst_n          (fabric_xing_rst_n),
    .start          (start),
    .start_write    (start_write),
    .start_addr     (start_addr),
    .start_wdata    (start_wdata),
    .answered       (answered),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_toggle  (answer_toggle)
  );

  // clk side
  logic        access;
  logic [31:0] result_data;
  logic        result_error;

  tex_xing_core u_xing_core (
    .clk            (clk),
    .rst_n          (core_xing_rst_n),
    .request_toggle (request_toggle),
    .access         (access),
    .result_data    (result_data),
    .result_error   (result_error),
    .answer_toggle  (answer_toggle),
    .answer_error   (answer_error),
    .answer_data    (answer_data)
  );

  tex_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_en       (mbist_en),
    .access         (access),
    .access_write   (request_write),
    .access_addr    (request_addr),
    .access_wdata   (request_wdata),
    .result_data    (result_data),
    .result_error   (result_error),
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

endmodule
