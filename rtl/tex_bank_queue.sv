// Queue of looked-up requests, kept in two register files, and the head and
// next registers that hold its two oldest unread entries. Every entry is
// written to the files one clock after its lookup. The head pair loads one
// entry per clock, from a register file read issued a clock earlier or
// straight from the lookup result, so back-to-back hits advance every clock.
// With fewer slots than texels an entry is read in halves, and only the last
// half moves the head on. A rewind returns the read pointer to the oldest
// unreleased entry.
module tex_bank_queue
  import tex_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     complete,
  input  logic                     entry_line_valid,
  input  logic [5:0]               entry_line,
  input  logic [QUAD_TEXELS-1:0]   entry_slot_valid,
  input  logic [4*QUAD_TEXELS-1:0] entry_slot_sel,
  input  logic [TAG_BITS-1:0]      entry_tag,
  output logic                     full,
  output logic                     empty,

  output logic                     file_wen,
  output logic [5:0]               file_waddr,
  output logic [127:0]             file_wdata,
  output logic                     file_ren,
  output logic [5:0]               file_raddr,
  input  logic [111:0]             file_rdata,

  input  logic                     advance,
  input  logic                     advance_half,
  input  logic                     rewind,
  input  logic                     retire,
  input  logic [LINES-1:0]         pending,
  input  logic                     refetch_awaited,
  output logic                     head_ready,
  output logic                     next_ready,

  output logic                     head_valid,
  output logic                     head_line_valid,
  output logic [5:0]               head_line,
  output logic [QUAD_TEXELS-1:0]   head_slot_valid,
  output logic [4*QUAD_TEXELS-1:0] head_slot_sel,
  output logic [TAG_BITS-1:0]      head_tag,

  output logic                     retire_valid,
  output logic [5:0]               retire_line
);

  // Pointers carry one bit above the 64 rows, so that full and empty differ.
  localparam int POINTER_BITS = 7;
  localparam int IN_FLIGHT = 4;

  // The tag rides along so that err_tag needs no read of the tag flops.
  typedef struct packed {
    logic [TAG_BITS-1:0]      tag;
    logic [QUAD_TEXELS-1:0]   slot_valid;
    logic [5:0]               line;
    logic                     line_valid;
    logic [4*QUAD_TEXELS-1:0] slot_sel;
  } entry_t;

  entry_t result;
  entry_t spill;
  entry_t head;
  entry_t next;
  entry_t stored;
  entry_t source;

  logic result_valid;
  logic spill_valid;
  logic stored_valid;
  logic next_valid;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] retire_pointer;
  logic [POINTER_BITS-1:0] load_pointer;
  logic [POINTER_BITS-1:0] used;
  logic [1:0]              read_slot;

  // Lookup result
  always_ff @(posedge clk) begin
    result.tag <= entry_tag;
    result.slot_valid <= entry_slot_valid;
    result.line <= entry_line;
    result.line_valid <= entry_line_valid;
    result.slot_sel <= entry_slot_sel;
  end

  // The result goes to the register files on the next edge, whatever else
  // takes it, because a rewind may read it again.
  assign file_wen = result_valid;
  assign file_waddr = write_pointer[5:0];
  assign file_wdata = {16'b0, result};
  assign stored = file_rdata;

  // Source of the next entry for the head pair
  // Exactly one source can hold the entry at load_pointer. The spill register
  // covers the clock in which that entry has just been written to the files,
  // where a read of the same row would still return the old contents.
  logic result_current;
  logic source_valid;

  assign result_current = result_valid && (load_pointer == write_pointer);
  assign source_valid = spill_valid || stored_valid || result_current;

  always_comb begin
    if (spill_valid) begin
      source = spill;
    end else if (stored_valid) begin
      source = stored;
    end else begin
      source = result;
    end
  end

  // Head pair
  logic shift;
  logic head_kept;
  logic head_from_next;
  logic head_filled;
  logic next_kept;
  logic take;

  assign shift = advance && head_valid && (HALVES == 1 || advance_half);
  assign head_kept = head_valid && !shift;
  assign head_from_next = shift && next_valid;
  assign head_filled = head_kept || head_from_next;
  assign next_kept = next_valid && !shift;
  assign take = source_valid && !(head_filled && next_kept);

  always_ff @(posedge clk) begin
    if (head_from_next) begin
      head <= next;
    end else if (!head_kept) begin
      head <= source;
    end
    if (!next_kept) begin
      next <= source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_filled || take;
      next_valid <= next_kept || (head_filled && take);
    end
  end

  // Pointers
  logic [POINTER_BITS-1:0] retire_next;
  logic [POINTER_BITS-1:0] load_next;
  logic [POINTER_BITS-1:0] write_next;
  logic                    read_next;

  assign retire_next = retire_pointer + POINTER_BITS'(retire);
  assign load_next = rewind ? retire_next : load_pointer + POINTER_BITS'(take);
  assign write_next = write_pointer + POINTER_BITS'(result_valid);
  assign read_next = (load_next != write_pointer) && (load_next != write_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      spill_valid <= 1'b0;
      stored_valid <= 1'b0;
      write_pointer <= '0;
      retire_pointer <= '0;
      load_pointer <= '0;
      read_slot <= '0;
      used <= '0;
    end else begin
      result_valid <= complete;
      spill_valid <= result_valid && (load_next == write_pointer);
      stored_valid <= read_next;
      write_pointer <= write_next;
      retire_pointer <= retire_next;
      load_pointer <= load_next;
      read_slot <= rewind ? retire_next[1:0] : read_slot + 2'(shift);
      used <= used + POINTER_BITS'(complete) - POINTER_BITS'(retire);
    end
  end

  always_ff @(posedge clk) begin
    spill <= result;
  end

  assign full = used == POINTER_BITS'(QUEUE_DEPTH);
  assign empty = used == '0;

  // Register file read, two entries ahead of the head
  // The files hold their read data, so a row that is already there is not
  // read again while the head pair waits.
  assign file_ren = read_next && !(stored_valid && !take && !rewind);
  assign file_raddr = load_next[5:0];

  // Lines of the entries read out and not yet released
  logic [IN_FLIGHT-1:0]      flight_valid;
  logic [IN_FLIGHT-1:0][5:0] flight_line;

  always_ff @(posedge clk) begin
    if (shift) begin
      flight_valid[read_slot] <= head.line_valid;
      flight_line[read_slot] <= head.line;
    end
  end

  assign retire_valid = retire && flight_valid[retire_pointer[1:0]];
  assign retire_line = flight_line[retire_pointer[1:0]];

  // Ready
  assign head_ready = head_valid && !(head.line_valid && pending[head.line]) && !refetch_awaited;
  assign next_ready = next_valid && !(next.line_valid && pending[next.line]) && !refetch_awaited;

  assign head_line_valid = head.line_valid;
  assign head_line = head.line;
  assign head_slot_valid = head.slot_valid;
  assign head_slot_sel = head.slot_sel;
  assign head_tag = head.tag;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(advance && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(retire && empty));

endmodule
