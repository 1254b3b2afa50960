`timescale 1ns / 1ps

// Reference model of the texture L1 as seen at its ports
package tex_ref_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5458_4C31;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BANK_ERRORS = 12'h010;
  localparam logic [11:0] REG_BANK_DELETED = 12'h020;
  localparam logic [11:0] REG_BANK_SETS = 12'h040;
  localparam logic [11:0] REG_BANK_BIST = 12'h050;
  localparam logic [11:0] REG_TOP_BIST = 12'h060;
  localparam logic [11:0] REG_DESC = 12'h800;

  typedef struct packed {
    logic [39:0] base;
    logic [3:0] width_log;
    logic [3:0] height_log;
    logic [3:0] levels;
  } descriptor_t;

  // Bank and set hashing

  function automatic logic [1:0] fold2(logic [6:0] texture, logic [3:0] mip);
    return texture[1:0] ^ texture[3:2] ^ texture[5:4] ^ {1'b0, texture[6]} ^ mip[1:0] ^ mip[3:2];
  endfunction

  function automatic logic [1:0] bank_of(logic [6:0] texture, logic [3:0] mip,
                                         logic [9:0] bx, logic [9:0] by);
    return {by[0], bx[0]} ^ fold2(texture, mip);
  endfunction

  function automatic logic [24:0] tag_of(logic [6:0] texture, logic [3:0] mip,
                                         logic [9:0] bx, logic [9:0] by);
    return {texture, mip, bx[9:3], by[9:3]};
  endfunction

  function automatic logic [3:0] fold4(logic [24:0] tag);
    return tag[3:0] ^ tag[7:4] ^ tag[11:8] ^ tag[15:12] ^ tag[19:16] ^ tag[23:20]
           ^ {3'b000, tag[24]};
  endfunction

  function automatic logic [3:0] set_of(logic [6:0] texture, logic [3:0] mip,
                                        logic [9:0] bx, logic [9:0] by);
    return {by[2], bx[2], by[1], bx[1]} ^ fold4(tag_of(texture, mip, bx, by));
  endfunction

  // Level sizes and block addresses

  function automatic int level_log(logic [3:0] size_log, int mip);
    return (int'(size_log) > mip) ? int'(size_log) - mip : 0;
  endfunction

  function automatic logic [39:0] level_base(descriptor_t desc, int mip);
    /*verilator no_inline_task*/
    logic [39:0] sum;
    sum = '0;
    for (int j = 0; j < mip; j++) begin
      sum = sum + (40'd1 << (level_log(desc.width_log, j) + level_log(desc.height_log, j)));
    end
    return sum;
  endfunction

  function automatic logic [39:0] block_index(int width_log, int height_log,
                                              logic [9:0] bx, logic [9:0] by);
    /*verilator no_inline_task*/
    logic [39:0] index;
    int shorter;
    index = '0;
    shorter = (width_log < height_log) ? width_log : height_log;
    for (int i = 0; i < shorter; i++) begin
      index[2 * i] = bx[i];
      index[2 * i + 1] = by[i];
    end
    for (int i = 0; i < width_log - shorter; i++) begin
      index[2 * shorter + i] = bx[shorter + i];
    end
    for (int i = 0; i < height_log - shorter; i++) begin
      index[2 * shorter + i] = by[shorter + i];
    end
    return index;
  endfunction

  function automatic logic [39:0] block_address(descriptor_t desc, logic [3:0] mip,
                                                logic [9:0] bx, logic [9:0] by);
    /*verilator no_inline_task*/
    logic [39:0] blocks;
    blocks = level_base(desc, int'(mip))
             + block_index(level_log(desc.width_log, int'(mip)),
                           level_log(desc.height_log, int'(mip)), bx, by);
    return {desc.base[39:6], 6'b0} + {blocks[33:0], 6'b0};
  endfunction

  // Descriptor words as software writes them
  function automatic logic [31:0] descriptor_word(descriptor_t desc, int word);
    /*verilator no_inline_task*/
    case (word)
      0: return {desc.base[31:6], 6'b0};
      1: return {24'b0, desc.base[39:32]};
      2: return {20'b0, desc.levels, desc.height_log, desc.width_log};
      default: return 32'b0;
    endcase
  endfunction

  // L2 contents: every texel is a hash of its block address and position
  function automatic logic [31:0] texel_value(logic [39:0] address, int position);
    /*verilator no_inline_task*/
    logic [63:0] mix;
    mix = {26'b0, address[39:6], position[3:0]} ^ 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 33);
    mix = mix * 64'hFF51_AFD7_ED55_8CCD;
    mix = mix ^ (mix >> 33);
    mix = mix * 64'hC4CE_B9FE_1A85_EC53;
    mix = mix ^ (mix >> 33);
    return mix[31:0];
  endfunction

  function automatic logic [255:0] fill_beat(logic [39:0] address, int beat);
    /*verilator no_inline_task*/
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32 * k +: 32] = texel_value(address, 8 * beat + k);
    end
    return data;
  endfunction

  // Bit t is the even parity bit of texel t
  function automatic logic [15:0] block_parity(logic [39:0] address);
    /*verilator no_inline_task*/
    logic [15:0] parity;
    for (int t = 0; t < 16; t++) begin
      parity[t] = ^texel_value(address, t);
    end
    return parity;
  endfunction

  // Replacement in a 4-way set
  // The pseudo-LRU tree of a set starts at zero after rst_n. Bit 0 names the
  // pair to replace next (1 for ways 2 and 3), bits 1 and 2 the way inside
  // pair 0-1 and pair 2-3. A pointer to a way that cannot be taken gives way
  // to the other side.

  function automatic int plru_victim(logic [2:0] tree, logic [3:0] free);
    logic right;
    logic odd;
    right = (free[3:2] != 2'b00) && (tree[0] || free[1:0] == 2'b00);
    odd = right ? free[3] && (tree[2] || !free[2]) : free[1] && (tree[1] || !free[0]);
    return 2 * int'(right) + int'(odd);
  endfunction

  // A hit or an allocation points the tree away from the way it used.
  function automatic logic [2:0] plru_touch(logic [2:0] tree, int way);
    logic [2:0] next;
    next = tree;
    next[0] = way < 2;
    if (way < 2) begin
      next[1] = way == 0;
    end else begin
      next[2] = way == 2;
    end
    return next;
  endfunction

  // Quad geometry

  function automatic logic [11:0] texel_u(logic [95:0] quad_u, int i);
    return quad_u[24 * (i / 4) + 12 * (i % 2) +: 12];
  endfunction

  function automatic logic [11:0] texel_v(logic [95:0] quad_v, int i);
    return quad_v[24 * (i / 4) + 12 * ((i / 2) % 2) +: 12];
  endfunction

  typedef struct packed {
    logic [511:0] texels;
    logic [15:0] legal;
    logic illegal;
    logic level_error;
    logic [3:0] bank_used;
    logic [3:0][39:0] address;
    logic [3:0][9:0] block_x;
    logic [3:0][9:0] block_y;
    logic [3:0][3:0] set;
  } quad_result_t;

  // Expected result of a quad: owners per bank, legality, block addresses and texels
  function automatic quad_result_t expect_quad(descriptor_t desc, logic [6:0] texture,
                                               logic [3:0] mip, logic [95:0] quad_u,
                                               logic [95:0] quad_v);
    /*verilator no_inline_task*/
    quad_result_t result;
    int owner [4];
    result.texels = '0;
    result.legal = '0;
    result.illegal = 1'b0;
    result.level_error = (mip >= desc.levels);
    result.bank_used = '0;
    for (int b = 0; b < 4; b++) begin
      owner[b] = -1;
      result.address[b] = '0;
      result.block_x[b] = '0;
      result.block_y[b] = '0;
      result.set[b] = '0;
    end

    for (int i = 0; i < 16; i++) begin
      logic [11:0] u;
      logic [11:0] v;
      logic [9:0] bx;
      logic [9:0] by;
      int bank;
      int position;
      u = texel_u(quad_u, i);
      v = texel_v(quad_v, i);
      bx = u[11:2];
      by = v[11:2];
      bank = int'(bank_of(texture, mip, bx, by));
      position = 4 * int'(v[1:0]) + int'(u[1:0]);
      if (owner[bank] < 0) begin
        owner[bank] = i;
        result.bank_used[bank] = 1'b1;
        result.block_x[bank] = bx;
        result.block_y[bank] = by;
        result.address[bank] = block_address(desc, mip, bx, by);
        result.set[bank] = set_of(texture, mip, bx, by);
      end
      if (bx == result.block_x[bank] && by == result.block_y[bank]) begin
        result.legal[i] = 1'b1;
        result.texels[32 * i +: 32] = texel_value(result.address[bank], position);
      end else begin
        result.illegal = 1'b1;
      end
    end
    return result;
  endfunction

  // Stimulus: random numbers and quads of given shapes

  typedef struct packed {
    logic [6:0] texture;
    logic [3:0] mip;
    logic [95:0] u;
    logic [95:0] v;
  } quad_t;

  function automatic int unsigned random_next(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic int random_range(inout longint unsigned state, input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_next(state) % (high - low + 1));
  endfunction

  function automatic int level_blocks_x(descriptor_t desc, int mip);
    return 1 << level_log(desc.width_log, mip);
  endfunction

  function automatic int level_blocks_y(descriptor_t desc, int mip);
    return 1 << level_log(desc.height_log, mip);
  endfunction

  function automatic logic [11:0] wrap(int texel, int size);
    return 12'(((texel % size) + size) % size);
  endfunction

  // Texels spread over the 2 x 2 blocks from (bx, by), wrapped at the level's edges
  function automatic quad_t shape_near(inout longint unsigned state, input descriptor_t desc,
                                       int texture, int mip, int bx, int by, bit bilinear);
    /*verilator no_inline_task*/
    quad_t quad;
    int width;
    int height;
    width = 4 * level_blocks_x(desc, mip);
    height = 4 * level_blocks_y(desc, mip);
    quad.texture = 7'(texture);
    quad.mip = 4'(mip);
    for (int f = 0; f < 4; f++) begin
      int column;
      int row;
      column = 4 * bx + random_range(state, 0, bilinear ? 6 : 7);
      row = 4 * by + random_range(state, 0, bilinear ? 6 : 7);
      for (int c = 0; c < 2; c++) begin
        quad.u[24 * f + 12 * c +: 12] = wrap(bilinear ? column + c : 4 * bx + random_range(state, 0, 7),
                                             width);
      end
      for (int r = 0; r < 2; r++) begin
        quad.v[24 * f + 12 * r +: 12] = wrap(bilinear ? row + r : 4 * by + random_range(state, 0, 7),
                                             height);
      end
    end
    return quad;
  endfunction

  // All 16 texels of one block, footprints in a random order
  function automatic quad_t shape_block(inout longint unsigned state, input int texture, input int mip,
                                        int bx, int by);
    /*verilator no_inline_task*/
    quad_t quad;
    int order [4];
    int swap_columns;
    int swap_rows;
    for (int f = 0; f < 4; f++) begin
      order[f] = f;
    end
    for (int f = 3; f > 0; f--) begin
      int other;
      int keep;
      other = random_range(state, 0, f);
      keep = order[f];
      order[f] = order[other];
      order[other] = keep;
    end
    swap_columns = random_range(state, 0, 1);
    swap_rows = random_range(state, 0, 1);
    quad.texture = 7'(texture);
    quad.mip = 4'(mip);
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 2; c++) begin
        quad.u[24 * f + 12 * c +: 12] = 12'(4 * bx + 2 * (order[f] % 2) + (c ^ swap_columns));
      end
      for (int r = 0; r < 2; r++) begin
        quad.v[24 * f + 12 * r +: 12] = 12'(4 * by + 2 * (order[f] / 2) + (r ^ swap_rows));
      end
    end
    return quad;
  endfunction

  // Rows 0 and 1 of blocks (bx, by) and (bx + 1, by)
  function automatic quad_t shape_pair(descriptor_t desc, int texture, int mip, int bx, int by);
    /*verilator no_inline_task*/
    quad_t quad;
    int width;
    width = 4 * level_blocks_x(desc, mip);
    quad.texture = 7'(texture);
    quad.mip = 4'(mip);
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 2; c++) begin
        quad.u[24 * f + 12 * c +: 12] = wrap(4 * bx + 2 * f + c, width);
      end
      for (int r = 0; r < 2; r++) begin
        quad.v[24 * f + 12 * r +: 12] = 12'(4 * by + r);
      end
    end
    return quad;
  endfunction

  // The same two blocks, but footprints 0 and 2 straddle their boundary, so
  // that both blocks have texels in both halves of the quad (0 to 7, 8 to 15)
  function automatic quad_t shape_pair_across(descriptor_t desc, int texture, int mip, int bx,
                                              int by);
    /*verilator no_inline_task*/
    quad_t quad;
    int width;
    width = 4 * level_blocks_x(desc, mip);
    quad = shape_pair(desc, texture, mip, bx, by);
    for (int f = 0; f < 4; f += 2) begin
      for (int c = 0; c < 2; c++) begin
        quad.u[24 * f + 12 * c +: 12] = wrap(4 * bx + 3 + c, width);
      end
    end
    return quad;
  endfunction

  // Bit h is set when half h of the quad (texels 8h to 8h + 7) reads a texel
  // of the bank whose parity bit is one, which a parity row of zeros contradicts
  function automatic logic [1:0] odd_halves(descriptor_t desc, quad_t quad, int bank);
    /*verilator no_inline_task*/
    quad_result_t result;
    logic [1:0] halves;
    result = expect_quad(desc, quad.texture, quad.mip, quad.u, quad.v);
    halves = '0;
    for (int i = 0; i < 16; i++) begin
      logic [11:0] u;
      logic [11:0] v;
      u = texel_u(quad.u, i);
      v = texel_v(quad.v, i);
      if (result.legal[i] && int'(bank_of(quad.texture, quad.mip, u[11:2], v[11:2])) == bank
          && ^result.texels[32 * i +: 32]) begin
        halves[i / 8] = 1'b1;
      end
    end
    return halves;
  endfunction

  // A block quad with one footprint moved two blocks away, into the same bank
  function automatic quad_t shape_illegal(inout longint unsigned state, input int texture, input int mip,
                                          int bx, int by, int odd, bit vertical);
    /*verilator no_inline_task*/
    quad_t quad;
    quad = shape_block(state, texture, mip, bx, by);
    for (int c = 0; c < 2; c++) begin
      quad.u[24 * odd + 12 * c +: 12] = 12'(4 * (bx + (vertical ? 0 : 2)) + random_range(state, 0, 3));
    end
    for (int r = 0; r < 2; r++) begin
      quad.v[24 * odd + 12 * r +: 12] = 12'(4 * (by + (vertical ? 2 : 0)) + random_range(state, 0, 3));
    end
    return quad;
  endfunction

  // A 2 x 2 group of pixels sampling bilinear footprints step texels apart
  function automatic quad_t shape_walk(descriptor_t desc, int texture, int mip, int u, int v,
                                       int step);
    /*verilator no_inline_task*/
    quad_t quad;
    int width;
    int height;
    width = 4 * level_blocks_x(desc, mip);
    height = 4 * level_blocks_y(desc, mip);
    quad.texture = 7'(texture);
    quad.mip = 4'(mip);
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 2; c++) begin
        quad.u[24 * f + 12 * c +: 12] = wrap(u + step * (f % 2) + c, width);
      end
      for (int r = 0; r < 2; r++) begin
        quad.v[24 * f + 12 * r +: 12] = wrap(v + step * (f / 2) + r, height);
      end
    end
    return quad;
  endfunction

  // The skip-th block of level 0 that falls in a given bank and set
  function automatic bit find_block(descriptor_t desc, int texture, int bank, int set, int skip,
                                    output int bx, output int by);
    /*verilator no_inline_task*/
    int width;
    int height;
    int found;
    width = level_blocks_x(desc, 0);
    height = level_blocks_y(desc, 0);
    found = 0;
    bx = 0;
    by = 0;
    for (int y = 0; y < height && y < 256; y++) begin
      for (int x = 0; x < width && x < 256; x++) begin
        if (int'(bank_of(7'(texture), 4'd0, 10'(x), 10'(y))) == bank
            && int'(set_of(7'(texture), 4'd0, 10'(x), 10'(y))) == set) begin
          if (found == skip) begin
            bx = x;
            by = y;
            return 1'b1;
          end
          found++;
        end
      end
    end
    return 1'b0;
  endfunction

endpackage
