// Advance scheduler, filter credits, squash and the texel output.
// We advance all four banks together when each one's head, or its next entry
// while a last half is in flight, is ready and a filter credit is free. With
// 8 slots a quad is advanced in two halves on two clocks, and the second half
// follows the first whatever admission and credits say. When an advanced half
// reaches the bank outputs, the banks are ORed into its half of the texel
// register. A bank error there withholds the quad, squashes the younger one,
// rewinds every bank and names the failing banks, which then send their
// refetches.
module tex_back
  import tex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              run,

  input  logic [3:0]                        head_ready,
  input  logic [3:0]                        next_ready,
  output logic                              advance,
  output logic                              advance_half,
  output logic                              rewind,
  output logic [3:0]                        rewind_refetch,
  output logic                              retire,

  input  logic [3:0][32*TEXEL_SLOTS-1:0]    bank_out_texel,
  input  logic [3:0]                        bank_out_error,

  input  logic                              fill_block,

  input  logic                              texel_credit,
  output logic                              texel_valid,
  output logic [511:0]                      texel_data,

  output logic                              idle
);

  localparam logic [3:0] CREDITS = 4'(FILTER_CREDITS);
  localparam int SLOT_BITS = 32 * TEXEL_SLOTS;

  logic [3:0] credit_count;
  logic       credit_returned;
  logic       half;
  logic       read_stage;
  logic       read_half;
  logic       output_stage;
  logic       output_half;
  logic       error;
  logic       banks_ready;
  logic       advance_next;

  // A half is the first of its quad, or the last
  function automatic logic first_half(input logic value);
    first_half = (HALVES == 1) || !value;
  endfunction

  function automatic logic last_half(input logic value);
    last_half = (HALVES == 1) || value;
  endfunction

  // Advance decision
  // half is set while a quad's second half is due. Its head stays in every
  // bank until then, so head_ready still holds for it.
  assign error = output_stage && (|bank_out_error);
  assign banks_ready = (advance && !half) ? (&next_ready) : (&head_ready);
  assign advance_next = !fill_block && !rewind && !error && banks_ready
                        && (half || (run && (credit_count != 4'd0)));

  // Halves in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      advance_half <= 1'b0;
      half <= 1'b0;
      read_stage <= 1'b0;
      output_stage <= 1'b0;
    end else begin
      advance <= advance_next;
      advance_half <= half;
      if (error) begin
        half <= 1'b0;
      end else if (advance_next) begin
        half <= (HALVES > 1) && !half;
      end
      read_stage <= advance && !error;
      output_stage <= read_stage && !error;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= advance_half;
    output_half <= read_half;
  end

  // Filter credits
  // texel_credit is registered at the south edge before it is counted. A
  // quad spends its credit with its first half. A squash gives back the
  // credits of the failing quad and of the one behind it, or every parity
  // error would lose credits for good.
  logic [3:0] credit_gain;
  logic [3:0] credit_base;

  assign credit_gain = error ? 4'd1 + 4'(read_stage && first_half(read_half))
                                    + 4'(advance && first_half(advance_half)) : 4'd0;
  assign credit_base = credit_count + 4'(credit_returned) + credit_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
      credit_returned <= 1'b0;
    end else begin
      credit_count <= (advance_next && !half) ? credit_base - 4'd1 : credit_base;
      credit_returned <= texel_credit;
    end
  end

  // Output, retire and rewind
  // texel_valid sits at the south edge and retire goes to the banks, so
  // each has its own flop.
  logic quad_done;

  assign quad_done = output_stage && !error && last_half(output_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      texel_valid <= 1'b0;
      retire <= 1'b0;
      rewind <= 1'b0;
      rewind_refetch <= 4'b0;
    end else begin
      texel_valid <= quad_done;
      retire <= quad_done;
      rewind <= error;
      rewind_refetch <= {4{error}} & bank_out_error;
    end
  end

  logic [SLOT_BITS-1:0] merged;

  assign merged = bank_out_texel[0] | bank_out_texel[1] | bank_out_texel[2] | bank_out_texel[3];

  if (HALVES == 1) begin : g_whole
    always_ff @(posedge clk) begin
      texel_data <= merged;
    end
  end else begin : g_halves
    // The low half must wait for the high one, so only a first half loads it.
    always_ff @(posedge clk) begin
      if (output_stage && !output_half) begin
        texel_data[SLOT_BITS-1:0] <= merged;
      end
      texel_data[511:SLOT_BITS] <= merged;
    end
  end

  assign idle = !advance && !half && !read_stage && !output_stage && !rewind && !retire;

  // Credits held, quads in flight and the returned credit never exceed the
  // total. A quad whose first half has left the pipeline and whose second
  // has not counts through low_held.
  logic low_held;

  always_ff @(posedge clk) begin
    if (!rst_n || error) begin
      low_held <= 1'b0;
    end else if (output_stage) begin
      low_held <= (HALVES > 1) && first_half(output_half);
    end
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    5'(credit_count) + 5'(advance && first_half(advance_half)) + 5'(read_stage && first_half(read_half))
    + 5'(output_stage && first_half(output_half)) + 5'(low_held) + 5'(credit_returned) <= 5'(CREDITS));

endmodule
