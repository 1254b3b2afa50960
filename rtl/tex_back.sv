// Advance scheduler, filter credits, squash and the texel output.
// We advance all four banks together when each one's head, or its next entry
// while an advance is already in flight, is ready and a filter credit is free.
// When an advanced quad reaches the bank outputs, they are ORed into the
// texel register. A bank error there withholds the quad, squashes the two
// younger ones, rewinds every bank and names the failing banks, which then
// send their refetches.
module tex_back (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,

  input  logic [3:0]        head_ready,
  input  logic [3:0]        next_ready,
  output logic              advance,
  output logic              rewind,
  output logic [3:0]        rewind_refetch,
  output logic              retire,

  input  logic [3:0][511:0] bank_out_texel,
  input  logic [3:0]        bank_out_error,

  input  logic              fill_block,

  input  logic              texel_credit,
  output logic              texel_valid,
  output logic [511:0]      texel_data,

  output logic              idle
);

  localparam logic [3:0] CREDITS = 4'(tex_pkg::FILTER_CREDITS);

  logic [3:0] credit_count;
  logic       credit_returned;
  logic       read_stage;
  logic       output_stage;
  logic       error;
  logic       banks_ready;
  logic       advance_next;

  // Advance decision
  assign error = output_stage && (|bank_out_error);
  assign banks_ready = advance ? (&next_ready) : (&head_ready);
  assign advance_next = run && (credit_count != 4'd0) && !fill_block && !rewind && !error && banks_ready;

  // Advances in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      read_stage <= 1'b0;
      output_stage <= 1'b0;
    end else begin
      advance <= advance_next;
      read_stage <= advance && !error;
      output_stage <= read_stage && !error;
    end
  end

  // Filter credits
  // texel_credit is registered at the south edge before it is counted. A
  // squash gives back the credits of the failing quad and of the quads it
  // squashes, or every parity error would lose credits for good.
  logic [3:0] credit_gain;
  logic [3:0] credit_base;

  assign credit_gain = error ? 4'd1 + 4'(read_stage) + 4'(advance) : 4'd0;
  assign credit_base = credit_count + 4'(credit_returned) + credit_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
      credit_returned <= 1'b0;
    end else begin
      credit_count <= advance_next ? credit_base - 4'd1 : credit_base;
      credit_returned <= texel_credit;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    5'(credit_count) + 5'(advance) + 5'(read_stage) + 5'(output_stage) + 5'(credit_returned) <= 5'(CREDITS));

  // Output, retire and rewind
  // texel_valid sits at the south edge and retire goes to the banks, so
  // each has its own flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      texel_valid <= 1'b0;
      retire <= 1'b0;
      rewind <= 1'b0;
      rewind_refetch <= 4'b0;
    end else begin
      texel_valid <= output_stage && !error;
      retire <= output_stage && !error;
      rewind <= error;
      rewind_refetch <= {4{error}} & bank_out_error;
    end
  end

  always_ff @(posedge clk) begin
    texel_data <= bank_out_texel[0] | bank_out_texel[1] | bank_out_texel[2] | bank_out_texel[3];
  end

  assign idle = !advance && !read_stage && !output_stage && !rewind && !retire;

endmodule
