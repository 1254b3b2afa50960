// Quad input, steering and the per-bank request registers.
// A quad waits in the input register at the north edge until every bank holds
// a request credit, then all four banks get their request on the same edge,
// a null request for a bank that the quad does not touch. quad_ready depends
// only on flops and admit, so it meets the north edge port budget.
module tex_front (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             admit,

  input  logic             quad_valid,
  output logic             quad_ready,
  input  logic [6:0]       quad_texture,
  input  logic [3:0]       quad_mip,
  input  logic [95:0]      quad_u,
  input  logic [95:0]      quad_v,

  output logic [3:0]       bank_req_valid,
  output logic [3:0]       bank_req_block,
  output logic [3:0][6:0]  bank_req_texture,
  output logic [3:0][3:0]  bank_req_mip,
  output logic [3:0][8:0]  bank_req_bx,
  output logic [3:0][8:0]  bank_req_by,
  output logic [3:0][15:0] bank_req_slot_valid,
  output logic [3:0][63:0] bank_req_slot_sel,
  input  logic [3:0]       bank_req_credit,

  output logic             idle,
  output logic             illegal_quad
);

  localparam logic [2:0] CREDITS = 3'(tex_pkg::REQ_CREDITS);

  logic        input_valid;
  logic [6:0]  input_texture;
  logic [3:0]  input_mip;
  logic [95:0] input_u;
  logic [95:0] input_v;
  logic [3:0]  credit_ok;
  logic        send;

  assign send = input_valid && (&credit_ok);
  assign quad_ready = admit && (!input_valid || (&credit_ok));

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (quad_ready) begin
      input_valid <= quad_valid;
    end else if (send) begin
      input_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid && quad_ready) begin
      input_texture <= quad_texture;
      input_mip <= quad_mip;
      input_u <= quad_u;
      input_v <= quad_v;
    end
  end

  // Request credits
  logic [3:0][2:0] credit_count;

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

  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic [2:0] count_next;

    always_comb begin
      case ({send, bank_req_credit[b]})
        2'b10: count_next = credit_count[b] - 3'd1;
        2'b01: count_next = credit_count[b] + 3'd1;
        default: count_next = credit_count[b];
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[b] <= CREDITS;
        credit_ok[b] <= 1'b1;
      end else begin
        credit_count[b] <= count_next;
        credit_ok[b] <= count_next != 3'd0;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credit_count[b] <= CREDITS);
  end

  // Steering
  logic [3:0]       steer_block;
  logic [3:0][8:0]  steer_bx;
  logic [3:0][8:0]  steer_by;
  logic [3:0][15:0] steer_slot_valid;
  logic [63:0]      steer_slot_sel;

  tex_steer u_steer (
    .texture    (input_texture),
    .mip        (input_mip),
    .u          (input_u),
    .v          (input_v),
    .bank_block (steer_block),
    .bank_bx    (steer_bx),
    .bank_by    (steer_by),
    .slot_valid (steer_slot_valid),
    .slot_sel   (steer_slot_sel)
  );

  // Request registers, one copy per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid <= 4'b0;
    end else begin
      bank_req_valid <= {4{send}};
    end
  end

  // The fields reload every clock and are used only with bank_req_valid.
  for (genvar b = 0; b < 4; b++) begin : g_request
    always_ff @(posedge clk) begin
      bank_req_block[b] <= steer_block[b];
      bank_req_texture[b] <= input_texture;
      bank_req_mip[b] <= input_mip;
      bank_req_bx[b] <= steer_bx[b];
      bank_req_by[b] <= steer_by[b];
      bank_req_slot_valid[b] <= steer_slot_valid[b];
      bank_req_slot_sel[b] <= steer_slot_sel;
    end
  end

  // Illegal quad, one clock after its requests
  logic [15:0] texel_served;

  assign texel_served = bank_req_slot_valid[0] | bank_req_slot_valid[1] | bank_req_slot_valid[2] | bank_req_slot_valid[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      illegal_quad <= 1'b0;
    end else begin
      illegal_quad <= bank_req_valid[0] && !(&texel_served);
    end
  end

  assign idle = !input_valid && !(|bank_req_valid);

endmodule
