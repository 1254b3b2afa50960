Interface of the texture L1
===========================

The texture L1 (``tex_l1``) sits between a shader cluster's texture address
unit and its filter. It accepts up to one quad per clock, returns the quad's
16 RGBA8 texels in order (one quad per two clocks on hits), fetches missing 64-byte blocks from L2, and is
configured over AHB-Lite on the fabric clock. This document gives everything
that can be seen at the ports and registers of ``tex_l1`` and at the ports of
the bank partition ``tex_bank``. Timing figures are in core clocks (``clk``)
unless they say otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port except ``ahb_*`` is sampled and driven
       on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. Resets the ``clk``
       domain. The L2 and the filter must be reset with it.
   * - ``fclk``
     - in
     - Fabric clock, 500 MHz, asynchronous to ``clk``. Clocks ``ahb_*``.
   * - ``frst_n``
     - in
     - Fabric reset, active low, asynchronous at the pin. Resets the ``fclk``
       domain.

Each reset pin passes a two-flop synchronizer in its own domain, so it takes
effect two to three edges after the pin falls and is released two to three
edges after it rises. Logic behind the synchronizers takes reset
synchronously. Each reset also reaches the other domain through a second
synchronizer, where it resets only the register crossing (see `Register
crossing`_).

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``fclk`` cycles
     - core synchronizer and one clock of synchronous reset; the copy in
       ``fclk`` must pass its synchronizer and clear the fabric half of the
       crossing, and an AHB access waiting on the core must be answered
   * - ``frst_n``
     - 8 ``fclk`` cycles and 16 ``clk`` cycles
     - fabric synchronizer and AHB state; the copy in ``clk`` must clear the
       core half of the crossing and drop an access in progress

Both resets may be asserted in any order and overlap in any way. A reset
shorter than its minimum leaves its own domain and the crossing undefined,
outputs included, until a full-length reset of that domain ends.

``quad_ready`` falls two to three ``clk`` edges after ``rst_n`` falls, and
``texel_valid``, ``l2_req_valid`` and ``mbist_done`` one edge later; they
stay low until the synchronizer releases. A quad accepted before
``quad_ready`` falls is discarded with the reset. While ``rst_n`` is
asserted, or its synchronizer has not yet released, ``texel_credit`` and
``l2_fill_valid`` are ignored, and every AHB-Lite access gets an ERROR
response and is not performed. ``quad_ready`` rises no later than the
fourth ``clk`` edge after ``rst_n`` rises, unless ``mbist_en`` is high. An
``rst_n`` pulse in mid-traffic discards every quad, miss and fill in
flight, clears the line tags and states (but not the BIST delete bits, see
`Memory test`_), the error counters and status bits, and restores 8 filter
credits. Descriptors are held in SRAM and are not cleared by any reset.

While ``frst_n`` is asserted, and until its synchronizer has released (two
to three ``fclk`` edges after the pin rises), the AHB-Lite slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and takes no transfer. The
fabric that drives AHB-Lite is reset with ``frst_n``, so it starts no
transfer before the third ``fclk`` edge after the pin rises; the slave takes
transfers from that edge on. This holds when ``frst_n`` is released
synchronously to ``fclk``; after an asynchronous release the fabric starts
no transfer before the fourth ``fclk`` edge. The core side drops the
crossing in progress (its access is either fully performed or not at all) and
goes on serving quads.

``test_mode`` high connects both internal resets straight to their pins, so
that a tester controls them during scan. It must be low in functional and
memory-test operation.

Address unit interface (north edge)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``quad_valid``
     - in
     - 1
     - A quad is offered.
   * - ``quad_ready``
     - out
     - 1
     - The cache accepts the quad on this edge if ``quad_valid`` is high.
   * - ``quad_texture``
     - in
     - 7
     - Texture ID, index into the descriptor table.
   * - ``quad_mip``
     - in
     - 4
     - Mip level.
   * - ``quad_u``
     - in
     - 96
     - Texel columns. Footprint *f* (0 to 3), column *c* (0, 1) is
       ``quad_u[24f+12c +: 12]``.
   * - ``quad_v``
     - in
     - 96
     - Texel rows. Footprint *f*, row *r* (0, 1) is ``quad_v[24f+12r +: 12]``.

This is a valid/ready interface: the quad is accepted on a rising edge where
both are high. ``quad_valid`` and the fields must be held while ``quad_valid``
is high and ``quad_ready`` low. ``quad_ready`` is low during reset, during
memory test, while an invalidate drains the cache, and when the banks' input
buffers are full.

The quad's 16 texels are numbered *i* = 4 *f* + 2 *r* + *c*: texel *i* has
column ``u = quad_u[24f+12c +: 12]`` and row ``v = quad_v[24f+12r +: 12]``.
Coordinates are already wrapped or clamped to the level by the address unit.

Blocks, banks and legality
~~~~~~~~~~~~~~~~~~~~~~~~~~

A texel at (u, v) lies in block (bx, by) = (u >> 2, v >> 2), at position
t = 4 (v mod 4) + (u mod 4) inside the block. With ``T`` the texture ID and
``M`` the mip level:

.. code-block:: text

   fold2(T, M)      = T[1:0] ^ T[3:2] ^ T[5:4] ^ {1'b0, T[6]} ^ M[1:0] ^ M[3:2]
   bank             = {by[0], bx[0]} ^ fold2(T, M)
   tag              = {T[6:0], M[3:0], bx[9:3], by[9:3]}            (25 bits)
   fold4(tag)       = tag[3:0] ^ tag[7:4] ^ tag[11:8] ^ tag[15:12]
                      ^ tag[19:16] ^ tag[23:20] ^ {3'b0, tag[24]}
   set              = {by[2], bx[2], by[1], bx[1]} ^ fold4(tag)

The address unit keeps a quad's texels in one 2 x 2 neighborhood of blocks,
counted modulo the level's size, so the four blocks of a quad always fall in
four different banks. The cache checks only what the banks need. For each
bank, the *owner* is the lowest-numbered texel steered to that bank. A texel
whose block differs from its owner's block is illegal: it is returned as zero,
and the sticky status bit ``ILLEGAL_QUAD`` is set. Every other texel of the
quad is returned normally. A seam of a repeating texture (blocks 15 and 0 of a
16-block level) is legal, because the two blocks have different ``bx[0]`` and
so go to different banks.

Filter interface (south edge)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``texel_valid``
     - out
     - 1
     - One quad's texels are on ``texel_data`` in this cycle.
   * - ``texel_data``
     - out
     - 512
     - Texel *i* of the quad in ``[32i +: 32]``, RGBA8 as stored in L2.
   * - ``texel_credit``
     - in
     - 1
     - The filter has consumed one quad and returns its credit.

Both outputs come straight from flops. Quads are returned in the order they
were accepted, each exactly once, with ``texel_valid`` high for one clock.
The cache holds 8 credits after reset and spends one for each quad that it
sends, so at most 8 quads are outstanding at the filter. ``texel_credit`` may
be high in any cycle, once for each quad received. A credit pulse during
reset is ignored.

Without contention a quad accepted on edge *n* has ``texel_valid`` high after
edge *n* + 9, and the filter captures it on edge *n* + 10, so the hit latency
is 10 clocks. Each bank reads a quad in two halves on consecutive clocks
(texels 0 to 7, then 8 to 15), so back-to-back hits are returned at one quad
per two clocks. ``quad_ready`` can stay high for longer bursts, because the
banks' queues take up to 64 quads ahead of the data, and it falls once they
and the input buffers are full. In a long run of hits it is then high on
about every second clock.

L2 interface (west edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``l2_req_valid``
     - out
     - 1
     - A block request is offered.
   * - ``l2_req_ready``
     - in
     - 1
     - L2 takes the request on this edge.
   * - ``l2_req_addr``
     - out
     - 40
     - Byte address of the 64-byte block; bits 5:0 are zero.
   * - ``l2_req_id``
     - out
     - 4
     - Tracker that owns the request.
   * - ``l2_fill_valid``
     - in
     - 1
     - A fill beat is on ``l2_fill_data``.
   * - ``l2_fill_id``
     - in
     - 4
     - Tracker of the beat.
   * - ``l2_fill_data``
     - in
     - 256
     - Half of the block. The first beat carries bytes 0 to 31.

A request is held stable while ``l2_req_valid`` is high and ``l2_req_ready``
low. An ID is not reused until both beats of its fill have arrived. L2
returns each fill as two beats on consecutive clocks, low half first, and the
beats of two fills never interleave. Fills may return in any order. The cache
accepts a beat in every cycle, so there is no back-pressure on fills. The
first beat may come as early as the edge after the one on which L2 takes the
request. A beat for an ID that has no outstanding request is a protocol error of the L2.

Block format
~~~~~~~~~~~~

A block holds the 4 x 4 texels of one block position. Texel *t* = 4 *row* +
*column* lies in bytes 4 *t* to 4 *t* + 3, so the first beat holds rows 0 and
1 (texel *k* in ``l2_fill_data[32k +: 32]``) and the second holds rows 2 and 3.

Block addresses
~~~~~~~~~~~~~~~

A descriptor gives the texture's base address ``B`` (40 bits, 64-byte
aligned) and the base-2 logarithms ``A`` and ``C`` of its width and height at
level 0, in blocks (0 to 10 each). At level *j* the level measures 2^a_j x
2^c_j blocks, with a_j = max(A - j, 0) and c_j = max(C - j, 0). Level *m*
starts after every finer level:

.. code-block:: text

   level_base(m) = sum over j = 0 .. m-1 of 2^(a_j + c_j)      (in blocks)

Inside level *m*, with k = min(a_m, c_m), the block index interleaves the low
*k* bits of bx and by, bx first, and puts the remaining bits of the longer
side above them:

.. code-block:: text

   idx[2i]     = bx[i],  idx[2i+1] = by[i]          for i < k
   idx[2k + i] = bx[k + i]                          for i < a_m - k   (a_m > c_m)
   idx[2k + i] = by[k + i]                          for i < c_m - k   (c_m > a_m)

   address = B + 64 * (level_base(m) + idx)         (modulo 2^40)

For example, a 64 x 16 texel texture (A = 4, C = 2) has level 0 at blocks 0
to 63 and level 1 (8 x 2 blocks) at blocks 64 to 79, so level 1 block (0, 0)
is at B + 4,096 and level 0 block (8, 0) at B + 64 * 32 = B + 2,048.

A miss address is formed when the miss is sent to L2, from the descriptor as
it is then. A mip level at or beyond the descriptor's level count sets the
sticky status bit ``LEVEL_ERROR`` when a miss or refetch forms its address
(a hit does not), and the address is formed all the same.

AHB-Lite interface (west edge, ``fclk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ or SEQ.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 3'b010 (32 bits).
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave ends its data phase.
   * - ``ahb_hresp``
     - out
     - 1
     - OKAY (0) or ERROR (1).
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Every access to a register or descriptor crosses
to the core clock and back, so its data phase has wait states (typically four
to six ``fclk`` cycles). An ERROR response takes two cycles, as AHB-Lite
requires, and the access is not performed. A transfer gets ERROR when
``ahb_hsize`` is not a word or ``ahb_haddr[1:0]`` is not zero, when the core
is in reset (``rst_n`` asserted or not yet released, as seen in ``fclk``),
and for a descriptor write while ``mbist_en`` is high. Addresses that the map
below does not name read as zero and ignore writes, with OKAY.

If ``rst_n`` is asserted while an access is waiting on the core, the access
ends with ERROR, unless the core had already answered it before its reset
took effect, in which case it ends OKAY with the answer. A descriptor write that ends this way may or may not have
been performed, so software writes its descriptors again after a core reset.
A register write that ends this way has no lasting effect, because the reset
clears the registers.

Register crossing
~~~~~~~~~~~~~~~~~

The fabric side holds the address, direction and write data of one access
stable and toggles a request bit. The core side synchronizes the toggle,
performs the access, stores the read data and toggles an acknowledge bit, which
the fabric side synchronizes before it ends the data phase. Only one access is
in flight. The two halves of the crossing are reset by either reset, each
reset being synchronized into the other domain, so both toggles return to
zero together and no access is repeated or invented after a reset of either
domain.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5458_4C31.
   * - 0x004
     - ``CONTROL``
     - RW
     - Bit 0 ``INVALIDATE``: writing 1 starts an invalidate; reads 1 until it
       has finished. Writing 0, or 1 while one runs, has no effect.
   * - 0x008
     - ``STATUS``
     - RW1C
     - Bit 0 ``ILLEGAL_QUAD`` and bit 1 ``LEVEL_ERROR``, sticky, cleared by
       writing 1; a new event in the clock of the clear keeps the bit set.
       A read that starts after a quad's texels have been returned shows
       its ``ILLEGAL_QUAD``, and one that starts after L2 has taken a
       miss's request shows its ``LEVEL_ERROR``. Read only: bit 2
       ``EXHAUSTED`` (some set of some bank is exhausted), bit 3
       ``MBIST_DONE``, bit 4 ``MBIST_FAIL``.
   * - 0x010 + 4b
     - ``BANK_ERRORS[b]``
     - RO
     - Bank *b* (0 to 3): bits 15:0 parity errors, bits 31:16 refetches.
       Both saturate at 0xFFFF.
   * - 0x020 + 8b
     - ``BANK_DELETED_LO[b]``
     - RO
     - Bank *b*: bit *n* set when line *n* (0 to 31) is deleted.
   * - 0x024 + 8b
     - ``BANK_DELETED_HI[b]``
     - RO
     - Bank *b*: bit *n* set when line 32 + *n* is deleted.
   * - 0x040 + 4b
     - ``BANK_SETS[b]``
     - RO
     - Bank *b*: bits 15:0 set-exhausted bits, bits 31:16 always-refetch
       bits, one per set.
   * - 0x050 + 4b
     - ``BANK_BIST[b]``
     - RO
     - Bank *b*: bit 0 done, bits 5:1 fail of data 0, data 1, parity,
       queue 0 and queue 1.
   * - 0x060
     - ``TOP_BIST``
     - RO
     - Bit 0 done, bits 2:1 fail of descriptor 0 and descriptor 1.
   * - 0x800 + 16n + 4w
     - ``DESC[n].W[w]``
     - WO
     - Descriptor *n* (0 to 127), word *w* (0 to 3). Reads return zero.

Bits of a register that the map does not name read as zero and ignore
writes. The error counters, status bits and bank state are cleared by
``rst_n``.
Line *n* of a bank is way ``n mod 4`` of set ``n / 4``.

.. list-table:: Descriptor words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:6
     - Base address bits 31:6 (bits 5:0 are ignored).
   * - 1
     - 7:0
     - Base address bits 39:32.
   * - 2
     - 3:0
     - ``A``, log2 of the level-0 width in blocks (0 to 10).
   * - 2
     - 7:4
     - ``C``, log2 of the level-0 height in blocks (0 to 10).
   * - 2
     - 11:8
     - Level count.
   * - 3
     - 31:0
     - Reserved, write zero.

Other bits are reserved and written as zero. Values of ``A`` or ``C`` above
10 are reserved. Each word is written into its half of a 64-bit row by a
write mask. A miss issued between the writes of one descriptor's words uses
the words as they are then, so software rewrites a descriptor only while no
quad in flight uses its texture.

Memory test and scan
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mbist_en``
     - in
     - 1
     - Selects the memory test.
   * - ``mbist_done``
     - out
     - 1
     - Every BIST engine has finished.
   * - ``mbist_fail``
     - out
     - 1
     - Some SRAM failed; valid while ``mbist_done`` is high.
   * - ``test_mode``
     - in
     - 1
     - Internal resets follow their pins (scan).
   * - ``scan_en``
     - in
     - 1
     - Scan shift; also enables every clock gate.
   * - ``scan_in``
     - in
     - 80
     - Chain inputs: bank *b* chain *c* at bit 16 *b* + *c*, top chain *k*
       at bit 64 + *k* (chains 14 and 15 on ``fclk``).
   * - ``scan_out``
     - out
     - 80
     - Chain outputs, numbered as ``scan_in``.

Memory test
~~~~~~~~~~~

``mbist_en`` may rise only while ``rst_n`` is asserted, and may fall only
while ``rst_n`` is asserted or after ``mbist_done`` has risen. A change at any
other time leaves the cache undefined until the next ``rst_n``. While
``rst_n`` is asserted, ``mbist_en`` must stay high for at least 8 ``clk``
cycles, so that the banks, whose reset comes a few clocks after the pin's,
see it together with their reset. A reset with
``mbist_en`` high clears the BIST delete bits. If ``mbist_en`` also falls
before ``rst_n`` is released, no test runs and every line starts in service,
which is the power-up sequence for a part that skips the test. When ``rst_n`` is released with
``mbist_en`` high, every BIST engine runs March C- on all 22 SRAMs in
parallel. ``mbist_done`` rises within 2,000 clocks of the release and stays
high, with ``mbist_fail``, until the next ``rst_n``. While ``mbist_en`` is
high, ``quad_ready``, ``texel_valid`` and ``l2_req_valid`` stay low and
AHB-Lite register accesses work. The test leaves every SRAM at zero, the
descriptor table included, so descriptors are written after ``mbist_en``
falls. ``quad_ready`` rises within two clocks of ``mbist_en`` falling, or
once an invalidate written during the test has finished.

A reset released with ``mbist_en`` low runs no test: ``mbist_done``,
``mbist_fail`` and the done and fail bits of ``STATUS``, ``BANK_BIST`` and
``TOP_BIST`` read 0, and only the BIST delete bits keep what the last test
found.

``mbist_fail`` is set by any failure. Failing data and parity rows are
repaired by deleting their lines (``BANK_DELETED``), but a failing queue or
descriptor SRAM cannot be repaired, and ``BANK_BIST`` and ``TOP_BIST`` tell
the two apart.

A data or parity SRAM row that fails sets the BIST delete bit of its line.
If all four ways of a set fail, ways 0 to 2 are deleted and way 3 is marked
always-refetch, so every quad that reads it takes the block from L2 (see
`Parity errors and line delete`_). When ``mbist_en`` falls after
``mbist_done``, functional operation starts without another reset, and the
BIST delete bits stay in force through later resets with ``mbist_en`` low,
until the next memory test. After power-up either a memory test runs, or
``mbist_en`` is pulsed while ``rst_n`` is held, because the BIST delete bits
are not reset: without either, any line may start deleted or always-refetch,
and the cache still returns correct texels, but more slowly.

Parity errors and line delete
-----------------------------

Every texel in a bank carries an even parity bit. When a quad reads a texel
whose parity does not match, or reads a line that is deleted or
always-refetch, the quad's texels are withheld and the quad behind it
is squashed. The filter credits of both are returned. The block of every bank
that failed is fetched again from L2, the failing quad is replayed with the
refetched blocks, and the quads behind it follow in order. The filter sees
only correct texels, in order, and never a withheld or squashed quad.

The first parity error on a line writes the refetched block back into the
SRAM and marks the line erred. A second error on an erred line deletes the
line: its tag is invalidated and it is never allocated again until the next
``rst_n``. The last usable way of a set is never deleted. A repeat error
there, which would otherwise delete it, sets the set's exhausted bit, and the
line stays in service, refetching on each error. Deleted lines, always-refetch sets, exhausted sets and the error
counts are readable in the registers above.

``BANK_ERRORS`` counts once per failing bank per replay. The refetch count
rises for every failure, and the parity count only for a parity mismatch,
not for a read of a deleted or always-refetch line. Failures of squashed
quads are not counted, because those quads are read again.

Invalidate
----------

Writing 1 to ``CONTROL.INVALIDATE`` stops admission (``quad_ready`` falls
within two clocks of the write being performed). Quads already accepted are
returned, and every miss outstanding is completed. Once everything has
drained, every valid bit is cleared (deleted, erred and BIST delete bits
stay, and so do the pseudo-LRU bits), ``CONTROL.INVALIDATE`` reads 0 and
admission resumes. A quad accepted after the write has completed on AHB-Lite sees only blocks fetched after the
invalidate.

Ordering rules
--------------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB-Lite write of a descriptor and a quad on that texture
     - A quad accepted after the write has completed on AHB-Lite forms its
       miss addresses from the new descriptor. A quad in flight during the
       write may use either. Cached blocks are not affected: software
       invalidates after rewriting a descriptor that has cached blocks.
   * - Lookup that hits a line whose fill is outstanding
     - The quad waits in order for the fill and gets the filled block. No
       second request is sent.
   * - Lookup to a set whose usable ways are all referenced
     - The lookup, and every later quad in that bank, waits until a way is
       released. Other banks go on looking up. Nothing is lost or reordered.
   * - Fill write and ``advance`` in one bank
     - The fill write goes first. The advance of every bank waits one clock.
   * - Refetch and ordinary fill to one bank
     - Both are written in arrival order through the bank's fill register.
       The refetched block is also kept in the bank's refetch register,
       which ordinary fills do not touch, until the failing quad has been
       returned.
   * - Two or more banks erring on one quad
     - Every failing bank's block is refetched, and the quad is replayed once
       all of them have arrived. Each bank keeps its refetched block until the
       quad has been returned without error.
   * - Invalidate with misses outstanding
     - The misses complete and their quads are returned before the valid
       bits are cleared.
   * - ``rst_n`` alone
     - See `Clocks and resets`_. AHB-Lite accesses get ERROR until the core
       is out of reset.
   * - ``frst_n`` alone
     - Quads are served throughout. The crossing in progress is dropped.
   * - Both resets together
     - Each domain behaves as for its own reset. The crossing restarts
       empty once both are released.
   * - ``mbist_en`` changes
     - See `Memory test`_.
   * - Two quads on the same block
     - Each is served. The second hits, or waits on the first's fill.

Bank partition ``tex_bank``
---------------------------

Each bank holds 64 lines (16 sets of 4 ways) of one quarter of the address
space. The top sends every quad to all four banks in order, as a request that
names a block or as a null request. All banks keep their queues in step, so
the top advances them together. Every output of the bank comes from a flop,
except ``head_ready`` and ``next_ready``. Every input is driven by a flop of
the top. The bank's reset ``rst_n`` is already synchronized by the top. The
bank registers it once more at the pin before it fans out, so the bank
enters and leaves reset one clock after the top's own logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; synchronous reset, active low.
   * - ``req_valid``
     - in
     - 1
     - A request enters the bank's input buffer.
   * - ``req_block``
     - in
     - 1
     - The quad has a block in this bank; low for a null request.
   * - ``req_texture``, ``req_mip``
     - in
     - 7, 4
     - Texture and mip level.
   * - ``req_bx``, ``req_by``
     - in
     - 9, 9
     - Bits 9:1 of the block position.
   * - ``req_slot_valid``
     - in
     - 16
     - Texel *i* of the quad lies in this bank's block.
   * - ``req_slot_sel``
     - in
     - 64
     - Texel *i*'s position *t* in the block, ``[4i +: 4]``.
   * - ``req_credit``
     - out
     - 1
     - One request has left the input buffer. The top starts with 4
       credits per bank.
   * - ``miss_valid``
     - out
     - 1
     - A lookup missed and allocated a line, or, with ``miss_refetch``, the
       bank asks for a refetch.
   * - ``miss_refetch``
     - out
     - 1
     - With ``miss_valid``: a refetch of the line that failed the oldest
       quad. It takes no miss credit.
   * - ``miss_line``, ``miss_tag``
     - out
     - 6, 25
     - The allocated (or failed) line and the block's tag.
   * - ``miss_credit``
     - in
     - 1
     - The top has taken one miss from its queue. The bank starts with 4
       miss credits and does not complete a missing lookup without one.
   * - ``head_ready``
     - out
     - 1
     - The oldest unread entry can be read (null, or its line filled), and no
       refetch is awaited.
   * - ``next_ready``
     - out
     - 1
     - The same for the entry after it.
   * - ``advance``
     - in
     - 1
     - Read one half of the oldest unread entry on this edge.
   * - ``advance_half``
     - in
     - 1
     - With ``advance``: 0 reads texels 0 to 7 of the entry's quad, 1 reads
       texels 8 to 15 and moves on to the next entry.
   * - ``rewind``
     - in
     - 1
     - Squash: return the read pointer to the oldest unreleased entry.
   * - ``rewind_refetch``
     - in
     - 1
     - With ``rewind``: this bank failed the oldest quad; await a refetch.
   * - ``retire``
     - in
     - 1
     - The oldest unreleased quad has been returned; release its entry.
   * - ``out_texel``
     - out
     - 256
     - Texel *i* + 8 *h* of the quad in ``[32i +: 32]`` for the half *h*
       read, zero where the texel is not in this bank, loaded on the edge
       after the one that samples ``advance`` high.
   * - ``out_error``
     - out
     - 1
     - With ``out_texel``: parity error, or a deleted or always-refetch line.
   * - ``fill_valid``
     - in
     - 1
     - A fill beat for this bank is on the fill bus.
   * - ``fill_beat``
     - in
     - 1
     - 0 for the low half, 1 for the high half.
   * - ``fill_refetch``
     - in
     - 1
     - The fill answers a refetch.
   * - ``fill_line``
     - in
     - 6
     - The line that the fill is for.
   * - ``fill_data``
     - in
     - 256
     - The beat, texels 0 to 7 or 8 to 15.
   * - ``inval``
     - in
     - 1
     - Clear every valid bit (only while ``idle``).
   * - ``idle``
     - out
     - 1
     - Input buffer and queue empty, no line pending, no refetch awaited.
   * - ``stat_addr``
     - in
     - 3
     - Status word to read.
   * - ``stat_data``
     - out
     - 32
     - The word, one clock after ``stat_addr``.
   * - ``mbist_en``
     - in
     - 1
     - Memory test, as at the top.
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - This bank's engine has finished; some SRAM failed.
   * - ``scan_en``
     - in
     - 1
     - Scan shift and clock-gate test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains.

Bank timing
~~~~~~~~~~~

A request loaded on edge E1 of the top reaches the bank's request register
on E2, is looked up on E3 and written to the queue on E4. A hit whose line is
filled makes ``head_ready`` (or ``next_ready``) high after E4. The top's
``advance`` flop, set on E5 with ``advance_half`` low, makes the bank sample
its SRAMs on E6 and load texels 0 to 7 into ``out_texel`` on E7. The top
sets ``advance`` again with ``advance_half`` high on the next edge that
allows an advance (E6 without contention), and the bank reads the same
entry again for texels 8 to 15 and moves its head on. Between the two
halves the head does not change, so ``head_ready`` stays high. The top
never leaves a quad half read: it sends the second half even when
admission has stopped or no filter credit is free, and waits only for a
fill write. An error cancels a pending second half, and the replay starts
again with the first half. A fill beat with ``fill_beat`` = 1 seen on edge *t*
completes the fill register, and the bank writes the line on edge *t* + 1,
so the top holds ``advance`` low in the cycle before that edge. The write
clears the line's pending bit.

A ``rewind`` is sampled two edges after the failing half's ``out_error``
was loaded, and a ``retire`` never arrives on the same edge. An error in
either half fails the whole quad, and the replay starts again at its first
half. ``retire`` comes once per quad, after its second half. The top holds
``advance`` low in the clock of the error and in the clock of ``rewind``.
After a rewind the bank keeps ``head_ready`` low until its head register
has been reloaded from the queue, and ``next_ready`` low until its next
register has, which takes at least two clocks, and the lines of the entries read since the last ``retire`` are
dropped from its release FIFO.

A bank that sees ``rewind`` with ``rewind_refetch`` sends the refetch of the
failed line on its miss port on the next edge, with ``miss_refetch`` high.
No miss is sent on that edge, since a missing lookup in the clock before it
stalls for one clock. The top puts the refetch in the bank's refetch slot,
which is free because a bank has at most one refetch outstanding.

A refetch fill loads the bank's refetch register on the write edge. The bank
then reads that block in place of the SRAM for every entry that names its
line, without a parity check, until the next ``retire``. The write-back
into the SRAM happens only if the line is not deleted.

.. list-table:: Bank status words
   :header-rows: 1

   * - ``stat_addr``
     - Word
   * - 0
     - Deleted lines 31:0.
   * - 1
     - Deleted lines 63:32.
   * - 2
     - Bits 15:0 exhausted sets, bits 31:16 always-refetch sets.
   * - 3
     - Bits 15:0 parity errors, bits 31:16 refetches (saturating).
   * - 4
     - Bit 0 BIST done, bits 5:1 fail of data 0, data 1, parity, queue 0,
       queue 1.
   * - 5 to 7
     - Zero.
