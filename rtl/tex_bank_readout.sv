// Read side of the bank: the SRAM read of the head entry on the advance edge,
// then the crossbar, the parity check and the output registers one clock
// later. With 8 slots each advance reads one half of the quad's texels,
// chosen by advance_half. The refetch register replaces the SRAM data of its own line. We keep
// the first error since the last rewind, line and tag, for the refetch that
// the bank sends on its miss port after the rewind.
module tex_bank_readout
  import tex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      advance,
  input  logic                      advance_half,
  input  logic                      rewind,
  input  logic                      head_valid,
  input  logic                      head_line_valid,
  input  logic [5:0]                head_line,
  input  logic [QUAD_TEXELS-1:0]    head_slot_valid,
  input  logic [4*QUAD_TEXELS-1:0]  head_slot_sel,
  input  logic [TAG_BITS-1:0]       head_tag,
  output logic                      read_enable,

  input  logic [LINES-1:0]          deleted,
  input  logic [SETS-1:0]           always_refetch,
  input  logic                      refetch_held,
  input  logic [5:0]                refetch_line,
  input  logic [511:0]              refetch_data,

  input  logic [511:0]              sram_data,
  input  logic [15:0]               sram_parity,

  output logic [32*TEXEL_SLOTS-1:0] out_texel,
  output logic                      out_error,

  output logic                      capture_valid,
  output logic [5:0]                capture_line,
  output logic [TAG_BITS-1:0]       capture_tag,
  output logic                      capture_forced
);

  localparam int BLOCK_TEXELS = 16;

  // Advance edge
  logic                    read_live;
  logic                    bypass;
  logic                    forced;
  logic                    check;
  logic [BLOCK_TEXELS-1:0] used;

  assign read_enable = advance && head_valid && head_line_valid;
  assign read_live = advance && head_valid && !rewind;
  assign bypass = refetch_held && (head_line == refetch_line);
  assign forced = deleted[head_line] || ((head_line[1:0] == 2'd3) && always_refetch[head_line[5:2]]);
  assign check = read_live && head_line_valid && !bypass;

  // Selects of the half being read
  logic                     half;
  logic [TEXEL_SLOTS-1:0]   half_valid;
  logic [4*TEXEL_SLOTS-1:0] half_sel;

  assign half = (HALVES > 1) && advance_half;
  assign half_valid = head_slot_valid[TEXEL_SLOTS * half +: TEXEL_SLOTS];
  assign half_sel = head_slot_sel[4 * TEXEL_SLOTS * half +: 4 * TEXEL_SLOTS];

  // Slot selects, decoded
  // Each valid slot gets a one-hot select of its texel, and an invalid slot
  // none, which makes its output zero. Both halves check the parity of every
  // texel that the quad uses, so that a quad failing in two banks, one in
  // each half, fails in both at once and is replayed once.
  logic [TEXEL_SLOTS-1:0][BLOCK_TEXELS-1:0] pick;

  always_comb begin
    for (int i = 0; i < TEXEL_SLOTS; i++) begin
      pick[i] = half_valid[i] ? (BLOCK_TEXELS'(1) << half_sel[4*i +: 4]) : '0;
    end
    used = '0;
    for (int i = 0; i < QUAD_TEXELS; i++) begin
      used = used | (head_slot_valid[i] ? (BLOCK_TEXELS'(1) << head_slot_sel[4*i +: 4]) : '0);
    end
  end

  logic [TEXEL_SLOTS-1:0][BLOCK_TEXELS-1:0] stage_pick;
  logic [5:0]                               stage_line;
  logic [TAG_BITS-1:0]                      stage_tag;
  logic                                     stage_bypass;
  logic [BLOCK_TEXELS-1:0]                  stage_used;
  logic                                     stage_forced;

  // The stage reloads every clock. Only the check enables wait for an advance.
  always_ff @(posedge clk) begin
    stage_pick <= pick;
    stage_line <= head_line;
    stage_tag <= head_tag;
    stage_bypass <= bypass;
    stage_used <= check ? used : '0;
    stage_forced <= check && forced;
  end

  // Crossbar
  logic [BLOCK_TEXELS-1:0][31:0]  texel;
  logic [TEXEL_SLOTS-1:0][31:0]   slot_texel;

  assign texel = stage_bypass ? refetch_data : sram_data;

  always_comb begin
    for (int i = 0; i < TEXEL_SLOTS; i++) begin
      slot_texel[i] = '0;
      for (int t = 0; t < BLOCK_TEXELS; t++) begin
        slot_texel[i] = slot_texel[i] | (texel[t] & {32{stage_pick[i][t]}});
      end
    end
  end

  // Parity, in parallel with the crossbar
  logic [BLOCK_TEXELS-1:0] mismatch;
  logic                    error;

  for (genvar t = 0; t < BLOCK_TEXELS; t++) begin : g_parity
    assign mismatch[t] = (^sram_data[32*t +: 32]) != sram_parity[t];
  end

  assign error = (|(mismatch & stage_used)) || stage_forced;

  // Outputs
  always_ff @(posedge clk) begin
    out_texel <= slot_texel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_error <= 1'b0;
    end else begin
      out_error <= error;
    end
  end

  // First error since the last rewind
  // Reads issued before a rewind are squashed and must not be captured, which
  // is why check already excludes an advance on the rewind edge.
  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      capture_valid <= 1'b0;
    end else if (!capture_valid) begin
      capture_valid <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (!capture_valid) begin
      capture_line <= stage_line;
      capture_tag <= stage_tag;
      capture_forced <= stage_forced;
    end
  end

endmodule
