Texture L1 specification
========================

The texture L1 is a 16 KB read-only cache between a shader cluster's texture
address unit and its filter. Each cycle it can accept one quad (four bilinear
footprints, 16 texels), look up the up to four 64-byte blocks that the quad
touches in four banks at once, and return the quad's 16 RGBA8 texels in
order. Misses go to L2 through 16 trackers. Every GPU carries 128 copies, one
per shader cluster, which is why leakage and area matter as much as speed.

The block is built in ASAP7 as two levels: the bank partition ``tex_bank``,
hardened once and placed four times as ``u_bank0`` to ``u_bank3``, and the top
``tex_l1``. Everything visible at the ports and registers, including the
hash, the address formula and the ordering rules, is in the interface
document (doc/interface.rst). This document explains how the design works and
derives its main sizes and margins. The design review table is in
doc/design_review.rst.

Overview
--------

A quad enters at the north edge and is steered into one request per bank. A
bank looks its block up in one clock (hash, tag read of four ways, compare
and victim choice) and writes an entry into its tag-to-data queue, so lookups
run up to 64 quads ahead of the data. The data side reads each entry's line
from two data SRAMs, picks the quad's texels with a crossbar and checks
parity. The crossbar has 8 slots, so each entry is read twice, once for
texels 0 to 7 and once for texels 8 to 15. The top advances the four banks
together, merges their outputs and assembles the two halves, which leave at
the south edge one quad per two clocks on hits.

A miss allocates a line and marks it pending. The bank reports it with the
line's tag, the top rebuilds the block key, reads the descriptor, forms the
L2 address and sends the request. The fill comes back in two 256-bit beats,
which cross the top on one fill bus to the bank, where they are assembled and
written in one clock. Quads queued behind the miss wait for the pending bit
to clear, and quads in other banks are not held up until the data side needs
them.

Parity errors are caught on the data side. The failing quad is withheld, the
younger quads behind it are squashed, every failing bank's block is fetched
again, and the quad is replayed with the refetched blocks. Lines that fail
twice, and rows that fail the memory test, are deleted, following "RAS
strategy for IBM S/390 G5 and G6" (section Error recovery, Memory DRAM and
cache-line sparing), which deletes failing L1 and L2 cache lines and keeps
the machine running with a negligible loss of capacity.

Hit pipeline
------------

Edges are counted from E0, the edge on which the quad is accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register loaded
   * - E0
     - top
     - input register, north edge
   * - E1
     - top
     - per-bank request registers near the centre
   * - E2
     - bank
     - request register, the head of the bank's 4-entry input buffer
   * - E3
     - bank
     - lookup result; tags, line states, reference counts and pseudo-LRU
       bits updated
   * - E4
     - bank
     - queue write; head or next register too when nothing older waits
   * - E5
     - top
     - ``advance`` of the first half: every bank's head (or next, while a
       second half is in flight) is ready, no fill write is due and a filter
       credit is free
   * - E6
     - top, bank
     - ``advance`` of the second half; data and parity SRAMs sample the
       head's line for the first half
   * - E7
     - bank
     - SRAMs sample the line again for the second half; crossbar output and
       parity check of the first half (the bank's output register)
   * - E8
     - top, bank
     - merged texels 0 to 7 into the low half of the texel register, south
       edge; bank output of the second half
   * - E9
     - top
     - merged texels 8 to 15 into the high half, and ``texel_valid``

The filter captures the texels on E10, so the hit latency is 10 clocks
against the limit of 11. The spare clock is a reserve for a wire stage that
the layout may call for. None is used so far. Every signal between the top and a
bank leaves a flop on one side and ends in a flop within the next cycle. The
only combinational bank outputs are ``head_ready`` and ``next_ready``, which
run from the head and next registers through the lines' pending bits to the
top's ``advance`` flop.

The advance condition also requires that no bank shows an error at E7 and
that no rewind is in flight. Three halves are in flight at most (E6 to E8
in the table), so the squash covers at most one younger quad.

The second half needs no filter credit and does not look at admission. Once
the first half of a quad has advanced, the top advances the second on the
next clock that has no fill write and no error or rewind, so no bank is
ever left with a half-read entry when the cache stops for an invalidate,
and ``idle`` stays low in between. A quad spends its filter credit with its
first half and the texel register's low half is written only by a first
half, so the high half and ``texel_valid`` of quad *q* are loaded on the
same edge, and the low half of quad *q* + 1 at the earliest one edge later.

Each bank starts with 4 request credits. A credit spent when the top loads
its E1 register on edge *n* comes back as ``req_credit`` after the lookup on
*n* + 2 and is counted on *n* + 3, so three credits are in use at one quad
per clock and the fourth is margin. Lookups run at one quad per clock while
the queues have room, so a burst of up to 64 quads is accepted at full rate
even though the data side returns one quad per two clocks. ``quad_ready`` is formed from the credit
flops through a few gates, so it does not add a clock to that loop.

Back-to-back hits advance on every clock because each bank keeps its two
oldest unread entries in the head and next registers, both of which can be
loaded straight from the lookup result. While the top's ``advance`` flop is
set for a second half, the head is being consumed, so the top looks at
``next_ready`` instead of ``head_ready`` for the following clock. After a
first half the head stays, and the top looks at ``head_ready``.

E6 to E7 is the bank's tightest stage: the derated SRAM read (218 ps plus 10%),
the refetch bypass, the 16-to-1 crossbar and the parity check. The half's
selects are chosen on the advance edge, ahead of the SRAM read. The parity of
all 16 texels is computed in parallel with the crossbar and masked by the
texels that the quad uses, so the check adds only an OR tree.

Bank
----

A bank holds 64 lines in 16 sets of 4 ways. Line *n* is way *n* mod 4 of set
*n* / 4 and sits in row *n* of each SRAM.

.. list-table:: Line state (flops)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - tag
     - 25
     - {texture, mip, bx[9:3], by[9:3]}; with the bank and set it rebuilds the
       block key
   * - valid
     - 1
     - the tag is in use
   * - pending
     - 1
     - allocated, fill outstanding
   * - erred
     - 1
     - one parity error seen since ``rst_n``
   * - deleted
     - 1
     - deleted after a repeat error, until ``rst_n``
   * - reference count
     - 7
     - queue entries that name the line, from the queue write to their
       release
   * - BIST fail
     - 1
     - the row failed the last memory test; not reset by ``rst_n``

Each set also has three pseudo-LRU bits and an exhausted bit. The 64 tag registers, the input
buffer entries, the fill register halves and the refetch register are behind
clock gates (70 in all), whose test enable is ``scan_en``.

Lookup
~~~~~~

A request that hits a valid line, pending or not, is queued and increments
the line's reference count. Each set's three pseudo-LRU bits form a tree:
bit 0 names the pair to replace next (1 for ways 2 and 3), bits 1 and 2 the
way inside pair 0-1 and pair 2-3. A hit or an allocation points every bit on
its way's path away from it, and ``rst_n`` clears all three, so the first
victim of a set is way 0. A pointer to a way that is not free is overridden
by the free way beside it, and a pointer to a pair with no free way by the
other pair. A miss takes the pseudo-LRU way among those that
are usable (not deleted and not BIST-deleted), not pending and not
referenced, sets its tag, marks it valid and pending and reports the miss.
The lookup stalls, and every later request of the bank waits behind it, when
no way is free, when the bank holds no miss credit, or when the queue holds
64 unreleased entries. A stall needs nothing from the front to resume: the
data side releases entries as quads leave the pipeline, and the top returns
miss credits as it takes misses from its queue. A null request, for a quad
that has no block in the bank, is queued as an entry with no line, so that
every bank holds one entry per quad and the banks stay in step.

Queue and data side
~~~~~~~~~~~~~~~~~~~

The queue has 64 entries of 128 bits in two 64x64 register files. An entry
holds the line, a line-valid bit, the valid bit and 4-bit select of each of
the quad's 16 texels and the line's tag (112 bits, the rest zero). The tag rides with the entry so that
an error report needs no 64-to-1 tag multiplexer. Every entry is written into the register files at E4, even
when it also goes straight into the head or next register, so that a rewind
can read it again. The bank keeps three pointers: write, read (the head) and
release (the oldest entry whose quad has not yet been returned). The register
files are read two entries ahead of the head to refill the head and next
registers.

On each ``advance`` the bank reads the head's line from both 64x256 data
SRAMs (texel rows 0 and 1 in ``u_data0``, rows 2 and 3 in ``u_data1``) and
the 64x28 parity SRAM. ``advance_half`` picks which half of the entry's
selects drive the crossbar, and only the second half moves next into head.
The crossbar gives each of the 8 slots any of the block's 16 texels. Slot *i*
carries output texel *i* in the first half and *i* + 8 in the second, so the
top merges the banks with an OR. The line is read twice, which costs one SRAM
read per half but needs no 512-bit holding register. Each read checks the
parity of every texel that the quad uses, in either half, so a stored error
fails the quad in its first half, and a quad with errors in two banks fails
in both together and is replayed once. The lines of entries that have been read
but not released are kept in a small FIFO (at most four are in flight), so
that ``retire`` can decrement the right reference count without a register
file read.

Fill and refetch registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill register holds 512 bits. The two beats of a fill load its halves on
consecutive clocks, and on the next clock the bank writes the line (both data
SRAMs and the 16 parity bits) and clears pending. The top guarantees that no
``advance`` reads the SRAMs in that clock. The next fill may load its first
beat on the edge of the write.

The refetch register (512 bits and a line) is loaded only by refetch fills,
on their write clock. It is never touched by ordinary fills, so a bank can
serve a replay while other fills to the same bank go on. It is held until the
failing quad has been returned without an error in any bank.

Misses and fills
----------------

Each bank holds 4 miss credits and the top has a 4-entry miss FIFO for each
bank, 16 entries in all, plus one refetch slot per bank. The bank spends a
credit when it reports a miss, and the top returns it when the entry leaves
its FIFO for the issue path. Admission of quads is therefore not limited by a
worst-case count: a bank that runs out of credits stalls its own lookups, and
only on a miss. Once its 4-entry input buffer is full, ``quad_ready`` falls
for every bank, because quads enter all banks together. This replaces an admission rule that had to count the worst case
of every quad between E0 and E3 and could not give one quad per clock (see
the design review table).

The issue path takes refetch slots first and the miss FIFOs round robin, and
an entry enters it only when a tracker is free. It rebuilds the block key
from the bank, the set and the tag, reads the descriptor, forms the address
over three clocks and presents the request on flops at the west edge. The
descriptor read port belongs to the issue path alone, so a refetch never
waits on the quad pipeline. Because the address is formed when the miss is
issued, a quad accepted after a descriptor write has completed always uses
the new descriptor.

Fill beats are registered at the west edge and passed one clock later onto
the 256-bit fill bus, which runs along the horizontal channel to the fill
pins of the west banks. For the east banks the bus is registered once
more where it lands beside their fill pins, at the east end of the
horizontal channel, because a single cycle from the west strip to the
east banks' fill registers did not fit (setup -245 ps on that bus, run
top-21). The east banks therefore see each beat one clock later. Fill latency is not on the hit
path, so the extra clock costs only miss latency. A bank writes its line on
the clock after its second beat arrives, and the top blocks ``advance`` in
that clock in every bank, so fills have priority over reads. The bus loads
only with a beat, and the east stage copies it on every clock, so its wires
toggle only when the bus does.

Parity errors, replay and line delete
-------------------------------------

The parity SRAM holds one even parity bit for each texel, in bits 15:0; bits
27:16 are written as zero and never read. A quad fails at E7 in a bank when a
texel that either of its halves uses has a parity mismatch, or when its line
is deleted or always-refetch and the bank's refetch register does not hold
it. An error in the first half fails the quad as well as one in the second:
the low half already in the texel register is dropped with it, and the
replay reads both halves again.

When any bank fails the quad in E7, the top:

- withholds the quad's texels (``texel_valid`` stays low),
- squashes the younger quad that may have advanced behind it (at most one,
  with its halves),
- returns the filter credits of the failing quad and of the squashed ones, so
  that the replay can take new ones,
- rewinds every bank to the oldest unreleased entry, which is the failing
  quad's, and tells each failing bank to await a refetch,
- and each failing bank sends the refetch of its failed line on its own miss
  port on the next clock, which the top puts into that bank's refetch slot.

A missing lookup in the bank's clock of the refetch stalls for that clock, so
the refetch never waits for the lookup (finding R5). Sending the refetch from
the bank keeps the failed line's tag off the vertical channel: the tag never
travels to the back end at the centre and back to the miss path in the west.

A failing bank keeps ``head_ready`` low until its refetch register is loaded.
The replayed quad then takes that bank's texels from the refetch register,
ahead of the crossbar and without a parity check, so a hard fault cannot fail
it again. A quad that fails in two banks refetches both blocks, and a bank
that already holds its refetched block keeps it while another bank's replay
fails, which bounds the replay at one round per failing bank.

Credits follow one rule: credits held, quads advanced and not yet returned or
squashed, and quads at the filter always add up to 8. Without the return of
the failing quad's own credit every error would lose one, and the cache
would stop after eight errors.

The line's state changes on the rewind. A first parity error marks the line
erred and writes the refetched block back. A second one deletes it: the
valid bit is cleared, the deleted bit is set and the tag bits are kept, so
that later entries that still name the line can rebuild its key for their
own refetch. Deleted lines are never allocated again until ``rst_n``. The
last usable way of a set is never deleted. An error there sets the set's
exhausted bit and the line stays in service, refetching on each error.

Memory test and delete bits
---------------------------

March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) takes 10
operations per row, one per clock. The bank's engine runs its five SRAMs (64
rows each) in 640 clocks, and the top's runs the two 128-row descriptor
files in 1,280, so ``mbist_done`` rises after about 1,290 clocks, within the
limit of 2,000. Each SRAM sits behind a wrapper with a single 2:1 multiplexer
on each input pin.

A failing data or parity row sets the BIST fail bit of its line. These bits
are not reset by ``rst_n``: they are cleared only when a memory test starts,
so a functional reset never puts a failing row back into service. If all four
ways of a set fail, ways 0 to 2 are deleted and way 3 stays in service as
always-refetch: every read of it is served from L2 through the refetch path,
because a row that stores nothing can still match its parity for about half
of its texels. After power-up the memory test must run once. Until then the
fail bits are random, and the cache stays correct, only slower.

Resets and the register crossing
--------------------------------

There are no asynchronous reset flops. Each reset pin passes a two-flop
synchronizer in its own domain and a second one in the other domain, and all
logic takes reset synchronously. Each bank registers the core reset once
more at its pin before the reset fans out inside it, because a single cycle
from the synchronizer in the west strip through the bank's reset tree did
not fit (-161.5 ps to ``u_bank1``, run top-21 at global route). The banks therefore enter and
leave reset one clock after the top's own logic. That is harmless in both
directions: the top sends nothing to a bank until a quad has been accepted,
at least two clocks after its own release, and a bank in reset for one
more clock sees only the top's reset values. ``test_mode`` bypasses the synchronizers so
that a tester controls the resets during scan. Each synchronizer carries the
pin twice, once inverted, and its output leaves reset only when both copies
have, so a power-up state of all zeros or all ones holds the logic in reset
until the pin's reset has passed. From any other power-up state the logic
may run for up to two clocks before the reset reaches it, which the minimum
reset length covers.

The minimum lengths in the interface document follow from the longest chain
that a reset must clear. For ``rst_n``: up to three ``clk`` edges to pass
its synchronizer, one edge through the reset flop at each bank's pin and
one edge of synchronous reset (5 ns), and in ``fclk``
up to three edges of the second synchronizer, one edge to reset the fabric
half of the crossing and two more for the two-cycle ERROR that ends a
waiting AHB-Lite access (6 ``fclk`` cycles, 12 ns). The minimum of 16 ns (16
``clk`` cycles and 8 ``fclk`` cycles) covers this with a third to spare. The
same count holds for ``frst_n`` with the roles exchanged.

The register crossing is a toggle handshake with the access held stable in
``fclk`` flops while the core side reads it, and the answer held stable in
``clk`` flops while the fabric side reads it. Both halves are reset by either
reset, so both toggles restart at zero together: neither a repeated nor an
invented access is possible after a reset of one domain. An access that finds
the core in reset gets ERROR and is never performed later.

Floorplan
---------

Bank
~~~~

The bank's macros take 3,668 um2 (two 64x256 at 1,556 um2, the 64x28 at 88 and
two 64x64 at 234). The plan estimated its cells at about 3,100 um2, which at
52% utilization gives a core of (3,668 + 3,100) / 0.52 = 13,000 um2, about 114
um square. The synthesized bank is larger. At 8 slots it has 25,235
cells, 3,546 um2 of them outside the macros. The 16-slot bank grew by 16%
from synthesis to placement (4,094 to 4,766 um2, run bank-10), which gives
7,796 um2 of placed cells and macros at 8 slots, so the core is 7,796 /
0.52 = 14,990 um2, laid out as 124.5 x 120.4 um (die 124.578 x 120.992 um,
aspect 1.03, within the limit of 1.3). The placed bank came to 7,830 um2,
52.2% of the core (run bank-11). Its height is 21 periods of 90 M6 tracks, so the reserved M6 bands (tracks 30 to
60 of each period, a third) map onto themselves when the bank is mirrored. In R0 the two data SRAMs stand one
above the other along the west edge with their pin edges facing east and
their read-data pins meeting at mid-height. The crossbar lies against those
pins and the output stage runs from it to the texel pins at the north end of
the east edge, so no texel wire crosses a macro. The fill register sits near the
south edge, by the fill pins, and feeds the write-data pins at the outer ends
of the SRAMs. The lookup, tags, queue and parity SRAM lie in the east and
south parts, near the request and fill pins. Request, ready, credit and clock
pins sit near the south-east corner, which faces the centre of the top.

Top
~~~

The top places the banks in a 2 x 2 array with 12 um channels: bank 0 R0 at
north-west, bank 1 MY at north-east, bank 2 MX at south-west and bank 3 R180
at south-east, so that one abstract serves all four and every bank's pins
face the centre. A strip along the west edge holds the L2 and AHB-Lite logic,
the miss FIFOs, the trackers and the descriptor register files. Thin strips
along the north and south edges hold the input and output registers.

Over the banks the top uses only M7, which runs north-south, so every
east-west top wire runs in the horizontal channel or in a strip. The vertical
channel carries the clock trunk and the wires between the centre and the
strips. The quad's 204 bits reach the centre on M7 over bank 0 and step into
the horizontal channel there.

The merged texels do not run along the vertical channel. A channel arm of
11.9 um offers 763 tracks on M3, M5 and M7, about 590 after the supply
straps and the router's reserve, and the 512 texel wires of a 16-slot merge
inside the channel left the arm's other nets too little room (runs top-2
and top-3). The banks' 256 texel pins therefore cover the northern 79 um of
the bank's east edge in R0, with the request pins below them. Each
east-edge pin stands on an M4 track whose centre keeps 0.083 um from every
supply rail of the top (every 0.27 um) in both bank rows, so that the
rails' via stacks in the vertical channel, which reach 0.023 um from the
rail, leave its track and one M4 pitch beside it free; and no 0.57 um
routing cell of the top holds more than two of them, since a cell that the
bank half covers routes two (top-21's last overflow sat in cells that held
four). The heights follow from the banks' two rows in the top (bottom edges
at 144.768 um in R0 and 12.28 um in MX) and hold only there. Each bit is merged in three OR2
gates: one for the north pair and one for the south pair, fixed in the
vertical channel beside their pins, and a final one. A bit then leaves the
channel at one end, according to where its pins lie:

- the outer set (bits 64 to 255), whose pins lie near the channel's outer
  ends: the north pair's result rises into the north strip and runs along
  it to the bit's column, where a buffer drives a straight M7 wire over the
  north bank row to a repeater in the horizontal channel, and the repeater
  drives it on over the south bank row to the final OR2 in the south
  strip, at the same column; the south pair's result runs along the south
  strip to it;
- the inner set (bits 0 to 63), whose pins lie near the crossing: both
  pairs' results meet in the final OR2 in the crossing, whose result runs
  along the horizontal channel to the bit's column, where a buffer drives
  M7 over the south bank row.

The outer end of each arm thus carries 192 merged wires and the horizontal
channel 32 on each side of the crossing, beside the fill bus and the miss
wires. Half of each set's columns lie over the west banks and half over
the east banks: the inner set's 0.5 um apart next to the vertical channel,
the outer set's beyond them, 0.58 um apart in the west (clear of the
quad's and the west banks' scan wires over bank 0, and of the closed M7
band along the west banks' outer edge) and 0.9 um apart in the east. Each merged bit loads two output flops, ``texel_data[i]`` through the
low half's load enable and ``texel_data[i + 256]``, and both pins stand
under the bit's column, two M5 tracks apart; the placer puts the flops
beside them (3.5 um from their pins on average in the first placement). A
column's wire over one bank row is up to 140 um of M7 (12.5 ohm and
0.15 fF a micron), which a BUFx6f drives within the slew limit. In run
top-22 one BUFx6f drove both rows, 275 um, and 121 merge inputs missed
the 320 ps slew limit (568 ps at the slow corner), so each outer column
now has its repeater where it crosses the horizontal channel. No cell can
stand over the banks, so the flow keeps the columns and the wires along
the strips as drawn and does not buffer them. The soft placement blockage over each arm, but for
the 44 um next to the crossing, keeps other logic out of the channel's
ends. The path from the bank's output register to the top's texel
register stays within the bank's 450 ps output budget.

The global router takes the top routing layer over a hardened block
whose obstructions reach the layer below as closed, and so gave M7 no
capacity over the banks (run top-5). The top's global routing therefore
runs with M8 in its range at no capacity, and the signal range returns to
M2 to M7 before the routes are written (flow/tex_l1/setup.tcl); no route
guide lies on M8, and detailed routing stays at M7 and below.

The router also cuts the layer above a block's obstruction. With the
bank's abstract closing M6 it left M7 over a bank 42% of its tracks, about
five a micron, and the texel and fill columns detoured into the vertical
channel and over the banks' edges, which is where runs top-9 to top-17
overflowed. The top's flow therefore reads a copy of the abstract without
its M6 obstruction (written by flow/lib/top_abstract.py into the top's
build folder), and the floorplan closes M6 over each bank with
an obstruction of the top's own. M7 then keeps its tracks over the banks
(run top-18). The hand-off abstract and sign-off keep the bank's own LEF.

The horizontal channel's west mouth, where the fill bus, the miss wires
and the L2 request pass from the west strip, is the top's tightest
place. In run top-22 the global router found it full and took nets from
the west strip across the west banks' outer edge, where M6 is closed, up
to M7 over the bank and back down into the channel; detailed routing left
66 M6 shorts there. Two changes clear it. M7 is closed in a 4.4 um band
along the west banks' outer edge, which no texel or fill column uses, so
that no route can rise there, and the horizontal layers keep more of
their tracks for the router (M2 gives up 10%, M4 and M6 5%;
flow/tex_l1/setup.tcl). On top-23's placement the first global route then
left 2 overflowing gcells instead of 17, both at the L2 pins beside a
descriptor register file, which now stands 5 um from the west edge
instead of 2. A channel one M6 period wider (17.2 um) cleared the mouth
as well, but channels may take at most 12 um.

The fill bus (264 bits with its line and beat) reaches the west banks'
fill pins from the west strip along the horizontal channel. The east
banks' fill pins face each other near the channel's east end, where the
bus is registered again (Misses and fills), and the stage's 264 flops
stand there, fixed beside the pins, each driving both east banks' pins of
its bit through its output inverter (ASAP7's flops give only QN). Left to
the placer, the flops of the bits that run along the channel went to the
west banks' pins, and their paths to the east pins missed by 843 ps at
global route. A bus running on to the east end crossed the whole channel
and its crossing, where the horizontal channel overflowed in runs top-8
and top-9, so a third of the bits still do and the others are buffered
three times, by cells fixed in place, and reach the east stage through a
strip (flow/tex_l1/fill_bus.tcl):

- a feed buffer in the horizontal channel at the edge of bank 0 (66 bits)
  or bank 2 (110 bits) drives an M7 column over that bank into the north
  or south strip;
- a turn buffer there drives the wire along the strip;
- a drop buffer in the strip over the east banks' outer 78 um drives an M7
  column over bank 1 or bank 3 down to the bit's east stage flop in the
  channel.

The fill columns stand in the gaps between the texel columns or where no
other column is, at most three columns to a 0.57 um gcell with the texel
columns, and at least 0.6 um from a supply strap. They were laid out when
the router still gave M7 over a bank three tracks a gcell (run top-11),
and leave the rest of M7 to other wires. The strip wires are up to 270 um
long on M4 and M6, driven by a BUFx12f. The path from the west fill
register to the east stage has a whole cycle, and the path from the stage
to the east banks is a few microns, within the bank's 450 ps fill-bus
budget.

The four banks' status words meet in one 32-bit multiplexer at the centre,
so only the selected word and the exhausted flag cross the horizontal channel
to the register block in the west strip.

A third of every bank's M6 tracks is left free for the cluster's wiring over
the banks. The same tracks are blocked for the top's routing across the west
strip and the vertical channel, in line in all four placements, so the
cluster's east-west wires can run across the whole block without meeting top
wiring.

Boundary timing
~~~~~~~~~~~~~~~

Every bank input comes from a flop of the top near the centre and every bank
output ends in a flop of the top within the next cycle. The bank's port
budgets, counted from the mean clock arrival at its registers and taken for
the worst of the four placements, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the bank
     - Reason
   * - requests, ``advance``, ``advance_half``, ``rewind``,
       ``rewind_refetch``, ``retire``
     - 250 ps input
     - flop at the centre, short wire to the inner corner
   * - ``req_credit``
     - 300 ps output
     - wire to the front end's credit counters
   * - ``head_ready``, ``next_ready``
     - 350 ps output
     - AND of four banks and a few gates into the advance flop
   * - fill bus
     - 450 ps input
     - west banks: flop in the west strip, wire along the horizontal
       channel; east banks: the east stage beside the pins
   * - texels, errors, misses, status, memory-test results
     - 450 ps output
     - texels: merge through a strip and a column over the banks to the
       south strip; the rest to the centre or the west strip
   * - ``miss_credit``, ``inval``, ``stat_addr``, ``mbist_en``
     - 350 ps input
     - flops in the west strip
   * - ``rst_n``
     - 600 ps input
     - synchronizer in the west strip, registered at the bank's pin
   * - scan
     - 400 ps
     - top-level scan ports

The figures are in constraints/tex_bank.sdc and signoff/tex_bank.toml.

Clocks and power
----------------

The core clock enters at the north edge, runs down the vertical channel to
the centre and branches to the four bank clock pins, which lie at the same
distance from it. The top's registers that face bank ports are balanced
against the banks' insertion delay. SRAM clock pins are clocked about 50 ps
ahead of their input registers, so the SRAMs' 50 ps hold is met by skew
rather than by buffers.

The tree builder balances the top's registers only coarsely. Its leaf nets
in the north and south strips run along the strips, and those registers,
which are most of the port registers, came about 100 ps after the rest
(run top-18), while sign-off wants every port register within 50 ps of
the mean. It also hangs branches far from their drivers: the north strip's
registers hung on the west strip's branch through the south strip and
over two banks, 560 um of clock wire, and came 120 ps after every other
group on the global routes (run top-28). A tree buffer more than 100 um
from its driver therefore moves first to the core clock's tap nearest it,
if that tap is at least 50 um nearer, arrives no later and is not below
the buffer (flow/tex_l1/macro_taps.tcl). After the tree, the early branches of the core clock therefore
get BUFx4 buffers, each as high in the tree as the whole branch below it is
early, until the mean arrival of every group of registers on one net is at
the slow corner within 24 ps of the 98th percentile of the groups
(flow/tex_l1/clock_balance.tcl). A buffer high in the tree is shared by
the registers below it, so hold between neighbours gains no uncommon
clock path; buffers at each leaf took 1,100 more hold buffers (run
top-20).

The macros go on the tree before that balance, each on the tap of the
core clock's tree that comes closest to its wanted lead, with its buffer
at the tap's driver so that the long wire to the macro hangs on the buffer
and not on the register tree. The register files take a tap within 40 um
of their clock pins: taps at the die's centre left 150 um stubs to the
west strip and, on the global routes, their clock 200 ps late (run
top-26).
After the balance each macro's tap is chosen again, the registers are
balanced once more, and a bank left more than 10 ps early gets delay
buffers ahead of its clock buffer (flow/tex_l1/post_cts.tcl). In run
top-22 the banks were hung after the balance, beside their clock pins,
and the wires' load on taps high in the tree left the channels' registers
90 ps after the west strip's.

The balance holds on placement parasitics, which see each clock net as
its Steiner tree. After the first global route, a clock net with one load
whose route is more than twice the distance between its pins and longer
than 80 um gets a buffer of the tree's cell halfway along its route
(flow/tex_l1/clock_detours.tcl), before the flow's repair on those
parasitics.

The port budgets count from the mean clock arrival, and the 5% derates
act on both the launching and the capturing clock below their common
point, so an input path loses about a tenth of the insertion delay. The
tree is therefore built of LVT BUFx12 cells: with RVT the insertion delay
at the slow corner was 700 ps, and the L2 request register, which
``l2_req_ready`` loads in the cycle's last 450 ps, missed setup by 70 ps
after the tree (run top-23); with LVT buffers it was 500 ps.

The banks' grid uses M1 rails with M5 and M6 straps, the M5 straps also
crossing the SRAMs' M4 supply pins. The top's mesh on M8 and M9 reaches the
banks' M6 power pins and the top's rows through via stacks. The 3% static
drop limit is shared as 1% in the bank and 2% at the top, because the drops
of the two levels add. The grid puts no via stack on the top row's outer
rail under the M5 pins of the north edge, so that row is kept free of
cells there (flow/tex_l1/top_row.tcl); in run top-17 its cells drew their
current along the rail from 30 um away and dropped 31 mV. For the analysis each 64x256 draws 3 mW, each 128x64
2 mW, each 64x64 1.5 mW and the 64x28 0.8 mW.

Size
----

``TEXEL_SLOTS`` sets the crossbar's width, and the requirement accepts 8 to
16. The build takes the setting whose synthesized total comes nearest the
requirement's estimate of about 112,000 cells. Both settings were
synthesized from the same RTL with the flow's synthesis (flat, as the flow
runs it, with the banks as black boxes at the top):

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Setting
     - Bank
     - Top without banks
     - Block (four banks)
   * - 16 slots, one clock a quad
     - 29,423
     - 15,427
     - 133,119
   * - 8 slots, two clocks a quad (the build)
     - 25,235
     - 15,701
     - 116,641

At 8 slots the crossbar, its select stage and the bank's output register
are half as wide, which saves 4,188 cells a bank. The top gains 274 for the
half-wide merge into two halves of the output register. The block is 4%
over the estimate, and no logic was added or removed to move the count.

The measured count of each unit comes from a synthesis of the 8-slot build
that keeps every module, so its totals are 8% (bank) and 11% (top) above
the flat ones, where logic is shared across module boundaries.

.. list-table:: Cells by unit, 8 slots, hierarchical synthesis
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
   * - Bank: crossbar and output
     - ``u_readout``
     - 7,060
   * - Bank: tags, lookup and reference counts
     - ``u_lookup``
     - 10,623
   * - Bank: queue, data-side control, fill and refetch registers
     - ``u_queue_control``, ``u_fill``
     - 5,272
   * - Bank: BIST and collars
     - ``u_bist`` and the five SRAM wrappers
     - 2,191
   * - Bank: input buffer, status and clock gates
     - ``u_input``, ``u_status``, the rest
     - 2,042
   * - Top: input, steering, descriptor and addresses
     - ``u_front``, ``u_addr``, ``u_desc``
     - 5,346
   * - Top: miss queues, trackers, issue and fill bus
     - ``u_miss`` without ``u_addr``
     - 8,136
   * - Top: merge, output, scheduler and replay
     - ``u_back``, the rest
     - 2,018
   * - Top: AHB-Lite, crossing, registers, synchronizers and BIST
     - ``u_regs``, ``u_status_select``, the reset synchronizers,
       ``u_desc``'s engine and wrappers
     - 1,962

The plan had estimated 24,000 cells a bank and 16,000 at the top. The
lookup is the unit that grew most against its plan (7,000): its 64 tag
registers are clock-gated 25-bit registers with their compare and victim
logic in one cycle.

Protocol models
---------------

Two Murphi models (model/, run by ``make model``) check the protocol before
and beside the RTL: tex_msg.m follows the messages (lookup, miss, tracker,
fill, refetch, release, delete) and tex_pipe.m the bank and scheduler clock
by clock, both with 2 banks of one 2-way set and 2 trackers. They check that
no referenced line is replaced, that each quad gets its own blocks in order,
that credits are conserved, and freedom from deadlock. They settled three
rules that the design follows:

- A queue row read on the edge it is written returns old data, so the bank
  forwards the lookup result into its read data in that case.
- An error registered on the edge of a rewind belongs to a squashed quad and
  is dropped.
- A refetch register is freed only by ``retire``. Freeing it at a rewind lets
  two banks with faulty lines replay one quad for ever.

With a refetch that waits for a stalled lookup, the pipeline model
deadlocks as finding R5 describes. The pipeline model sends a refetch from
the back end on the rewind edge. The design now sends it from the bank's miss
port one clock later, with priority over the lookup's misses; the model has
not been changed to follow that path. The models leave out the descriptor,
invalidate, counters, the BIST run, resets and the crossbar's texel
positions, and use smaller buffers than the hardware (model/README.rst).
The pipeline model reads each entry in two halves, with the credit, squash
and idle rules of `Hit pipeline`_, and checks that the two halves that reach
the filter come from one entry and that no entry is left half read when
the cache goes idle.
