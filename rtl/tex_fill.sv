// L2 fill beats to the fill bus
// Beats for the east banks are registered once more half way along the bus.
module tex_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic [255:0] l2_fill_data,

  output logic [3:0]   lookup_id,
  output logic         lookup_take,
  input  logic         lookup_busy,
  input  logic [1:0]   lookup_bank,
  input  logic [5:0]   lookup_line,
  input  logic         lookup_refetch,
  input  logic         lookup_beat,

  output logic [3:0]   fill_valid,
  output logic         fill_beat,
  output logic         fill_refetch,
  output logic [5:0]   fill_line,
  output logic [255:0] fill_data,
  output logic         east_beat,
  output logic         east_refetch,
  output logic [5:0]   east_line,
  output logic [255:0] east_data,
  output logic         fill_block,
  output logic         busy
);

  localparam logic [3:0] EAST = 4'b1010;

  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [255:0] beat_data;

  // west edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= l2_fill_id;
    beat_data <= l2_fill_data;
  end

  // A beat for an idle tracker is an L2 protocol error. It is dropped so that
  // no bank writes a line from a stale tracker entry.
  assign lookup_id = beat_id;
  assign lookup_take = beat_valid && lookup_busy;

  // fill bus
  // It loads only with a beat, so the bus wires toggle only with fills. The
  // east stage copies it on every clock and so toggles only when it does.
  // Its flops stand where the bus lands at the east banks' pins, and a load
  // enable would have to reach all of them there.
  logic [3:0] bus_valid;
  logic [3:0] east_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      fill_beat <= 1'b0;
    end else begin
      bus_valid <= lookup_take ? 4'b0001 << lookup_bank : 4'b0000;
      if (lookup_take) begin
        fill_beat <= lookup_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      fill_refetch <= lookup_refetch;
      fill_line <= lookup_line;
      fill_data <= beat_data;
    end
  end

  // east stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
    end else begin
      east_valid <= bus_valid & EAST;
    end
  end

  always_ff @(posedge clk) begin
    east_beat <= fill_beat;
    east_refetch <= fill_refetch;
    east_line <= fill_line;
    east_data <= fill_data;
  end

  // A bank writes its line on the clock after its second beat, and no bank
  // may read in that clock.
  assign fill_valid = (bus_valid & ~EAST) | east_valid;
  assign fill_block = ((|(bus_valid & ~EAST)) && fill_beat) || ((|east_valid) && east_beat);
  assign busy = (|bus_valid) || (|east_valid);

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(beat_valid && !lookup_busy));

endmodule
