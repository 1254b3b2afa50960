// Control and status registers, descriptor writes and the invalidate sequencer
//
// The crossing hands us one access at a time as a single-clock pulse with the
// address and write data held stable. Writes take effect on that edge. Reads
// latch a select and drive stat_addr to the banks, and the answer is ready two
// clocks after the pulse, when the banks' status word has arrived.
module tex_csr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_en,

  input  logic             access,
  input  logic             access_write,
  input  logic [11:2]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      result_data,
  output logic             result_error,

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

  localparam logic [31:0] ID_VALUE = 32'h5458_4C31;

  typedef enum logic [2:0] {
    READ_ZERO,
    READ_ID,
    READ_CONTROL,
    READ_STATUS,
    READ_BANK,
    READ_TOP_BIST
  } read_select_t;

  // address decode
  logic hit_id;
  logic hit_control;
  logic hit_status;
  logic hit_errors;
  logic hit_deleted;
  logic hit_sets;
  logic hit_bist;
  logic hit_top_bist;
  logic hit_desc;

  assign hit_id = (access_addr == 10'h000);
  assign hit_control = (access_addr == 10'h001);
  assign hit_status = (access_addr == 10'h002);
  assign hit_errors = (access_addr[11:4] == 8'h01);
  assign hit_deleted = (access_addr[11:5] == 7'h01);
  assign hit_sets = (access_addr[11:4] == 8'h04);
  assign hit_bist = (access_addr[11:4] == 8'h05);
  assign hit_top_bist = (access_addr == 10'h018);
  assign hit_desc = access_addr[11];

  logic read;
  logic write;

  assign read = access && !access_write;
  assign write = access && access_write;

  // read path
  read_select_t read_select;
  logic         bank_read;
  logic [2:0]   stat_word;
  logic [1:0]   access_bank;

  assign bank_read = hit_errors || hit_deleted || hit_sets || hit_bist;

  always_comb begin
    stat_word = 3'd2;
    access_bank = access_addr[3:2];
    if (hit_errors) begin
      stat_word = 3'd3;
    end else if (hit_deleted) begin
      stat_word = {2'b00, access_addr[2]};
      access_bank = access_addr[4:3];
    end else if (hit_bist) begin
      stat_word = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_addr <= 3'd0;
    end else if (read && (bank_read || hit_status)) begin
      stat_addr <= stat_word;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      stat_bank <= access_bank;
      result_error <= access_write && hit_desc && mbist_en;
      if (access_write) begin
        read_select <= READ_ZERO;
      end else if (hit_id) begin
        read_select <= READ_ID;
      end else if (hit_control) begin
        read_select <= READ_CONTROL;
      end else if (hit_status) begin
        read_select <= READ_STATUS;
      end else if (bank_read) begin
        read_select <= READ_BANK;
      end else if (hit_top_bist) begin
        read_select <= READ_TOP_BIST;
      end else begin
        read_select <= READ_ZERO;
      end
    end
  end

  // STATUS sticky bits, set wins over clear
  logic illegal_quad_seen;
  logic level_error_seen;
  logic status_clear;

  assign status_clear = write && hit_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      illegal_quad_seen <= 1'b0;
      level_error_seen <= 1'b0;
    end else begin
      illegal_quad_seen <= illegal_quad || (illegal_quad_seen && !(status_clear && access_wdata[0]));
      level_error_seen <= level_error || (level_error_seen && !(status_clear && access_wdata[1]));
    end
  end

  // answer mux; EXHAUSTED comes from word 2 of every bank, read for STATUS
  logic invalidating;

  always_comb begin
    case (read_select)
      READ_ID:       result_data = ID_VALUE;
      READ_CONTROL:  result_data = {31'd0, invalidating};
      READ_STATUS:   result_data = {27'd0, mbist_fail, mbist_done, stat_exhausted, level_error_seen, illegal_quad_seen};
      READ_BANK:     result_data = stat_data;
      READ_TOP_BIST: result_data = {29'd0, top_bist_fail, top_bist_done};
      default:       result_data = '0;
    endcase
  end

  // descriptor writes
  logic desc_write;

  assign desc_write = write && hit_desc && !mbist_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wen <= 1'b0;
    end else begin
      desc_wen <= desc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_write) begin
      desc_waddr <= access_addr[10:4];
      desc_wword <= access_addr[3:2];
      desc_wdata <= access_wdata;
    end
  end

  // invalidate sequencer
  //
  // The idle flags of the front, back, miss path and banks are registered at
  // different depths, so a quad handed from one unit to the next can leave
  // every flag high for a cycle or two. We clear the valid bits only after
  // eight idle cycles in a row with admission stopped.
  logic       invalidate_start;
  logic       all_idle;
  logic [2:0] idle_count;
  logic       drained;

  assign invalidate_start = write && hit_control && access_wdata[0];
  assign drained = invalidating && all_idle && (idle_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
      idle_count <= 3'd0;
      invalidating <= 1'b0;
      bank_inval <= 1'b0;
    end else begin
      all_idle <= front_idle && back_idle && miss_idle && (&bank_idle);
      bank_inval <= drained;

      if (invalidate_start || !invalidating || !all_idle) begin
        idle_count <= 3'd0;
      end else if (idle_count != 3'd7) begin
        idle_count <= idle_count + 3'd1;
      end

      if (invalidate_start) begin
        invalidating <= 1'b1;
      end else if (drained) begin
        invalidating <= 1'b0;
      end
    end
  end

  assign admit_stop = invalidating;

endmodule
