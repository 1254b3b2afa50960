// Fabric half of the register crossing
module tex_xing_fabric (
  input  logic        fclk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_write,
  input  logic [11:2] start_addr,
  input  logic [31:0] start_wdata,
  output logic        answered,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_toggle
);

  logic answer_seen;

  tex_sync #(.WIDTH(1)) u_answer_sync (
    .clk (fclk),
    .d   (answer_toggle),
    .q   (answer_seen)
  );

  assign answered = (answer_seen == request_toggle);

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  // held request, read by clk logic only after the toggle has crossed
  always_ff @(posedge fclk) begin
    if (start) begin
      request_write <= start_write;
      request_addr <= start_addr;
    end
    if (start && start_write) begin
      request_wdata <= start_wdata;
    end
  end

  // The checks start once a reset has reached this logic, because from a
  // random power-up state it may run for a clock or two before the reset.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge fclk) disable iff (!rst_n || !reset_seen) !(start && !answered));

endmodule
