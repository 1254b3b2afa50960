// March C- engine for the SRAMs of a bank or of the top.
// After a reset released with mbist_en high we run the six March C- elements
// over every row, one operation per clock, on all collars at once. Each read's
// expected value and row follow one clock later on check, expect_bit and
// check_addr, when the wrappers' read data is there to compare. active stays
// high through that last compare, then done rises and holds until reset.
module tex_mbist #(
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_en,
  output logic                 active,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 we,
  output logic                 re,
  output logic                 wbit,
  output logic                 check,
  output logic                 expect_bit,
  output logic [ADDR_BITS-1:0] check_addr,
  output logic                 done
);

  localparam logic [ADDR_BITS-1:0] FIRST_ROW = '0;
  localparam logic [ADDR_BITS-1:0] LAST_ROW = '1;
  localparam logic [ADDR_BITS-1:0] ONE_ROW = {{(ADDR_BITS-1){1'b0}}, 1'b1};

  // March elements, in order
  localparam logic [2:0] W0_UP = 3'd0;
  localparam logic [2:0] R0W1_UP = 3'd1;
  localparam logic [2:0] R1W0_UP = 3'd2;
  localparam logic [2:0] R0W1_DOWN = 3'd3;
  localparam logic [2:0] R1W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;

  logic [2:0] element;
  logic [2:0] next_element;
  logic down;
  logic next_down;
  logic row_done;
  logic element_done;

  // Sequencing
  assign down = (element == R0W1_DOWN) || (element == R1W0_DOWN);
  assign next_element = element + 3'd1;
  assign next_down = (next_element == R0W1_DOWN) || (next_element == R1W0_DOWN);

  // A row is finished by its write, except in the read-only last element.
  assign row_done = we || (element == R0_UP);
  assign element_done = row_done && (addr == (down ? FIRST_ROW : LAST_ROW));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      element <= W0_UP;
      addr <= FIRST_ROW;
      we <= 1'b0;
      re <= 1'b0;
    end else if (!active) begin
      if (mbist_en && !done) begin
        active <= 1'b1;
        we <= 1'b1;
      end
    end else if (element == DRAIN) begin
      active <= 1'b0;
      done <= 1'b1;
    end else if (element_done) begin
      element <= next_element;
      addr <= next_down ? LAST_ROW : FIRST_ROW;
      we <= 1'b0;
      re <= (next_element != DRAIN);
    end else if (row_done) begin
      addr <= down ? addr - ONE_ROW : addr + ONE_ROW;
      we <= (element == W0_UP);
      re <= (element != W0_UP);
    end else begin
      we <= 1'b1;
      re <= 1'b0;
    end
  end

  // Background is 1 in the odd elements
  assign wbit = element[0];

  // Compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= re;
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= ~element[0];
    check_addr <= addr;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(we && re));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(active && done));

endmodule
