// Miss FIFO and refetch slot of one bank
module tex_miss_queue
  import tex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                miss_valid,
  input  logic                miss_refetch,
  input  logic [5:0]          miss_line,
  input  logic [TAG_BITS-1:0] miss_tag,
  output logic                miss_credit,

  output logic                head_valid,
  output logic [5:0]          head_line,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                pop_miss,

  output logic                slot_valid,
  output logic [5:0]          slot_line,
  output logic [TAG_BITS-1:0] slot_tag,
  input  logic                pop_refetch
);

  logic [MISS_CREDITS-1:0][5:0]          entry_line;
  logic [MISS_CREDITS-1:0][TAG_BITS-1:0] entry_tag;
  logic [1:0]                            write_ptr;
  logic [1:0]                            read_ptr;
  logic [2:0]                            count;
  logic                                  miss_push;
  logic                                  refetch_push;

  // A refetch arrives on the miss port and goes to the refetch slot. It
  // takes no miss credit.
  assign miss_push = miss_valid && !miss_refetch;
  assign refetch_push = miss_valid && miss_refetch;

  // miss FIFO
  always_ff @(posedge clk) begin
    if (miss_push) begin
      entry_line[write_ptr] <= miss_line;
      entry_tag[write_ptr] <= miss_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (miss_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop_miss) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(miss_push) - 3'(pop_miss);
    end
  end

  assign head_valid = count != 3'd0;
  assign head_line = entry_line[read_ptr];
  assign head_tag = entry_tag[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credit <= 1'b0;
    end else begin
      miss_credit <= pop_miss;
    end
  end

  // refetch slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (refetch_push) begin
      slot_valid <= 1'b1;
    end else if (pop_refetch) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refetch_push) begin
      slot_line <= miss_line;
      slot_tag <= miss_tag;
    end
  end

  // the bank's miss credits and single refetch keep both stores from overflowing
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(miss_push && count == 3'(MISS_CREDITS)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(refetch_push && slot_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop_miss && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop_refetch && !slot_valid));

endmodule
