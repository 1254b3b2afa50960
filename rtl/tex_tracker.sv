// Miss trackers, one per L2 request ID
module tex_tracker
  import tex_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       alloc,
  input  logic [1:0] alloc_bank,
  input  logic [5:0] alloc_line,
  input  logic       alloc_refetch,
  output logic       free_any,
  output logic [3:0] free_id,
  output logic       busy_any,

  input  logic [3:0] lookup_id,
  input  logic       lookup_take,
  output logic       lookup_busy,
  output logic [1:0] lookup_bank,
  output logic [5:0] lookup_line,
  output logic       lookup_refetch,
  output logic       lookup_beat
);

  logic [TRACKERS-1:0]      busy;
  logic [TRACKERS-1:0]      beat;
  logic [TRACKERS-1:0]      refetch;
  logic [TRACKERS-1:0][1:0] bank;
  logic [TRACKERS-1:0][5:0] line;

  // lowest free tracker
  always_comb begin
    free_id = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (!busy[t]) begin
        free_id = 4'(t);
      end
    end
  end

  assign free_any = !(&busy);
  assign busy_any = |busy;

  // allocate and retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      beat <= '0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (lookup_take && lookup_id == 4'(t)) begin
          beat[t] <= !beat[t];
          busy[t] <= !beat[t];
        end
        if (alloc && free_id == 4'(t)) begin
          busy[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (alloc && free_id == 4'(t)) begin
        bank[t] <= alloc_bank;
        line[t] <= alloc_line;
        refetch[t] <= alloc_refetch;
      end
    end
  end

  // fill lookup
  assign lookup_busy = busy[lookup_id];
  assign lookup_bank = bank[lookup_id];
  assign lookup_line = line[lookup_id];
  assign lookup_refetch = refetch[lookup_id];
  assign lookup_beat = beat[lookup_id];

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(alloc && !free_any));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(lookup_take && !lookup_busy));

endmodule
