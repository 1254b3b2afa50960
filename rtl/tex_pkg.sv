// Texture L1 sizes and address hashing
package tex_pkg;

  localparam int QUAD_TEXELS = 16;
  localparam int TEXEL_SLOTS = 8;
  localparam int HALVES = QUAD_TEXELS / TEXEL_SLOTS;
  localparam int BANKS = 4;
  localparam int LINES = 64;
  localparam int SETS = 16;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 25;
  localparam int QUEUE_DEPTH = 64;
  localparam int REQ_CREDITS = 4;
  localparam int MISS_CREDITS = 4;
  localparam int FILTER_CREDITS = 8;
  localparam int TRACKERS = 16;
  localparam int BANK_CHAINS = 16;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS;

  // bank fold of texture and mip
  function automatic logic [1:0] fold2(input logic [6:0] texture, input logic [3:0] mip);
    fold2 = texture[1:0] ^ texture[3:2] ^ texture[5:4] ^ {1'b0, texture[6]} ^ mip[1:0] ^ mip[3:2];
  endfunction

  function automatic logic [1:0] bank_of(input logic [6:0] texture, input logic [3:0] mip,
                                         input logic bx0, input logic by0);
    bank_of = {by0, bx0} ^ fold2(texture, mip);
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [6:0] texture, input logic [3:0] mip,
                                                 input logic [9:3] bx, input logic [9:3] by);
    tag_of = {texture, mip, bx, by};
  endfunction

  // set fold of the tag
  function automatic logic [3:0] fold4(input logic [TAG_BITS-1:0] tag);
    fold4 = tag[3:0] ^ tag[7:4] ^ tag[11:8] ^ tag[15:12] ^ tag[19:16] ^ tag[23:20] ^ {3'b000, tag[24]};
  endfunction

  function automatic logic [3:0] set_of(input logic [TAG_BITS-1:0] tag,
                                        input logic [2:1] bx, input logic [2:1] by);
    set_of = {by[2], bx[2], by[1], bx[1]} ^ fold4(tag);
  endfunction

  // Block key rebuilt from a bank, a set and a tag: {texture, mip, bx[9:0], by[9:0]}
  function automatic logic [30:0] key_of(input logic [1:0] bank, input logic [3:0] set,
                                         input logic [TAG_BITS-1:0] tag);
    logic [6:0] texture;
    logic [3:0] mip;
    logic [3:0] morton;
    logic [1:0] low;
    texture = tag[24:18];
    mip = tag[17:14];
    morton = set ^ fold4(tag);
    low = bank ^ fold2(texture, mip);
    key_of = {texture, mip, tag[13:7], morton[2], morton[0], low[0],
              tag[6:0], morton[3], morton[1], low[1]};
  endfunction

endpackage
