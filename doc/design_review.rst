Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each finding below has a failing case,
its severity, the fix that the design carries and the test or run that
covers it. Later changes to the architecture went through the same review
and are listed after the first round. Bench runs are named by their
plusargs (``+test=NAME``) in tb/tex_l1_tb.sv.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quads q0 and q1 hit back to back. With one head register, q1's
       lookup result arrives while the head still holds q0, so q1 goes
       through the register file and advances two clocks late: hits run at
       one quad per two clocks.
     - high
     - Head and next registers, both loadable from the lookup result, with
       ``head_ready`` and ``next_ready``; the top looks at ``next_ready``
       while its ``advance`` flop is set.
     - ``workload`` (hit rate and latency figures)
   * - R2
     - A 64 x 16 texture: a plain Morton index puts level 0 block (8, 0) and
       level 1 block (0, 0) at the same address, so one returns the other's
       texels.
     - high
     - Interleave only the low min(a, c) bits, put the longer side's bits
       above, and start each level after all finer levels.
     - ``levels`` (every level of square and non-square textures against the
       reference model, and no two blocks of a texture sharing an address)
   * - R3
     - At the seam of a repeating 64-texel level, columns 63 and 0 fall in
       blocks 15 and 0, which are not neighbours, so seam quads were flagged
       and half their texels returned as zero.
     - medium
     - A quad is legal when the texels steered to each bank share one block.
     - ``seams`` (horizontal, vertical and corner seams, and one truly
       illegal quad)
   * - R4
     - Entries that took the bypass into the head were never written to the
       register files, so a rewind read rows never written.
     - high
     - Every entry is written at E4; the bypass only loads a copy.
     - ``parity`` (an error in the middle of a back-to-back hit stream)
   * - R5
     - With three ways of a set deleted, a later lookup stalls waiting for
       the last way while the quad that holds it needs a refetch, which
       waited for an admission cycle to read the descriptor.
     - high
     - The descriptor read port belongs to the miss issue path alone, and
       each bank has its own refetch slot, so a refetch waits on nothing in
       the quad pipeline.
     - ``delete`` (a last usable way erring while a later lookup to its set
       is stalled) and the pipeline model (model/tex_pipe.m)
   * - R6
     - Banks 0 and 1 err on one quad; an ordinary fill to bank 0 overwrites
       bank 0's refetched block while the quad waits for bank 1, and the
       replay returns the wrong block without an error.
     - high
     - A refetch register in each bank, loaded only by refetch fills and
       held until the failing quad has been returned.
     - ``parity`` (two banks erring with fills to the same banks between
       the refetches)
   * - R7
     - The withheld quad and the squashed ones took filter credits that were
       never returned, so hits lost full rate after one error and the cache
       stopped after a few.
     - high
     - The credits of the failing and the squashed quads are returned at the
       squash.
     - ``parity`` (repeated errors on one line, hit rate measured afterwards)
   * - R8
     - ``rst_n`` alone cleared the core's request toggle while the fabric's
       stayed at 1, so the last AHB-Lite access was performed again;
       ``frst_n`` alone gave a ghost access.
     - high
     - Both halves of the crossing are reset by either reset, each
       synchronized into the other domain; the minimum reset lengths cover
       both synchronizers and the end of an access.
     - ``reset`` and ``crossing`` (each reset alone after odd and even
       numbers of accesses, in each cycle of a crossing, and an access right
       after each reset)
   * - R9
     - The 512-bit fill bus, its controls and the misses needed about 550
       east-west wires in the 12 um horizontal channel against about 530
       usable tracks.
     - high
     - Fills cross the top as two 256-bit beats into the bank's fill
       register; the quad reaches the centre on M7 over bank 0; each channel
       arm has a track budget.
     - global routing of the top, with no channel overflow (runs/)
   * - R10
     - With the data SRAMs side by side, the 528 texel outputs had to cross a
       macro on M6, which has too few tracks after the reserved third and
       the power straps.
     - high
     - The data SRAMs stand one above the other along the west edge with
       their read-data pins meeting at mid-height; crossbar and output stage
       form one column to the east-edge pins.
     - global routing of the bank, with the congestion map (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Every parity replay takes a new filter credit while the failing
       quad's own credit is never returned, because the filter never sees
       the quad. One credit is lost per error, and after eight errors since
       reset the cache hangs. A last usable way that refetches on every
       read gets there quickly.
     - high
     - The failing quad's credit is returned with the squashed quads'
       credits, and the replay takes a new one. Credits held, in flight and
       at the filter always add up to 8.
     - ``parity`` (more than eight errors since reset, hit rate afterwards)
       and the pipeline model
   * - R12
     - A quad reads hard-faulted lines in banks 0 and 1. Refetching one
       block at a time, and freeing a bank's refetch register when the quad
       leaves E7, lets the two banks fail by turns for ever.
     - high
     - Every failing bank's block is refetched, and each bank holds its
       refetch register until the quad has been returned without an error
       in any bank.
     - ``parity`` (hard faults in two banks on one quad) and the pipeline
       model
   * - R13
     - The plan's admission rule counted the worst case of the quads between
       E0 and E3 against 15 free miss-queue entries. Counting the quad being
       admitted allows at most 750 quads per 1,000 clocks even when all hit;
       not counting it lets 16 misses take the refetch entry.
     - high
     - No admission rule. Each bank holds 4 miss credits and stalls only its
       own missing lookups when it has none; the top has 4 miss entries per
       bank plus one refetch slot per bank.
     - ``workload`` (hit rate 1,000 quads per 1,000 clocks at 16 slots,
       500 at 8, where the data side sets the rate) and ``miss`` (full
       trackers and miss queues)
   * - R14
     - BIST deletes a row with two stuck bits of one texel. A later ``rst_n``
       with ``mbist_en`` low cleared the delete bits, the line was allocated
       again, and the two wrong bits passed even parity.
     - high
     - The BIST fail bits are flops that ``rst_n`` does not clear; a memory
       test clears and rewrites them, and one must run after power-up.
     - ``mbist`` (reset with ``mbist_en`` low after a test, then traffic on
       the failed set)
   * - R15
     - All four ways of a set fail BIST; the fourth stays in service and
       refetches only on a parity error. A row that stores nothing returns
       zeros, which pass even parity for about half of the texels.
     - high
     - A BIST-failed way that must stay in service is always-refetch: every
       read of it is served from L2 through the refetch register.
     - ``mbist`` (a set with all four ways failing)
   * - R16
     - The M6 tracks kept free over the banks end at the west strip and the
       vertical channel, where the top routes on M1 to M7, so the cluster
       cannot use them across the block.
     - medium
     - The same M6 tracks are routing blockages for the top across the west
       strip and the vertical channel, aligned in all four placements and
       deducted from the track budgets.
     - the top floorplan (flow/tex_l1/floorplan.tcl, reserved M6 bands),
       global routing of the top (run top-21) and the targets check of the
       reserved M6 third

Review of the changed plan
--------------------------

The plan was reviewed again after the input buffers, miss credits, late
address forming and per-bank refetch slots were added. Findings that changed
the design or its documents:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The west arm of the horizontal channel and the vertical channel carry
       the fill bus, four banks' misses, error tags and status words, about
       670 east-west wires in the west arm; the vertical channel needs about
       630 tracks against 584 usable.
     - high
     - Refetches go through the bank's miss port (no error-tag wires), bank
       status is read through one multiplexer at the centre, and the miss
       path and descriptor table are fenced into the west strip. The 512
       merged texels, which filled each arm of the vertical channel in
       top-3, no longer run along it: each bit leaves the channel at the
       end nearer its pins, through a strip or the horizontal channel, to a
       column of its own over the banks on M7 (specification, Floorplan,
       Top).
     - global routing of the top (runs/top.rst, top-3 overflowed; top-5
       to top-8 with the texel columns); bench runs parity and delete for
       the refetch path
   * - R18
     - Without a stated rule, an ``advance`` could be sampled on the edge of
       a ``rewind`` with stale head registers, reading a younger quad ahead
       of the replay.
     - medium
     - ``advance`` is held low in the clock of the error and of ``rewind``;
       ``retire`` never meets ``rewind`` on one edge (interface, Bank
       timing).
     - ``parity`` (errors in a back-to-back stream) and the pipeline model
   * - R19
     - The queue row that the next register needs can be written on the
       edge it is read; the register file then returns the old row and the
       bank reads a wrong line without an error.
     - medium
     - The bank forwards the lookup result when the read row is the row
       being written.
     - the pipeline model (counterexample before the rule) and ``workload``
   * - R20
     - The BIST fail bits are not reset, so a four-state simulation sees X
       victims after a plain reset.
     - medium
     - A pulse of ``mbist_en`` during ``rst_n`` clears them without a test;
       the interface gives both power-up sequences.
     - ``random_start``; the four-state simulation of both netlists
       (``make xcheck``, run xcheck-1)
   * - R21
     - Four request credits might not cover the credit loop if
       ``quad_ready`` came from a flop.
     - low
     - ``quad_ready`` is formed from the credit flops through a few gates;
       three credits are in use at full rate.
     - ``workload`` (1,000 quads per 1,000 clocks at 16 slots; at 8 slots
       the first 64 quads of a hit stream accepted on consecutive clocks)
   * - R22
     - The fill bus runs the whole horizontal channel to reach the east
       banks' fill pins at its east end, and meets the texels, misses,
       status words and requests at the crossing; the top's global route
       overflowed there after the clock tree (run top-9).
     - high
     - Two thirds of the fill bits reach the east banks through the north
       and south strips and M7 columns over the banks, by fixed buffers
       (specification, Floorplan, Top); the rest stay in the channel.
     - global routing of the top (runs/top.rst, top-11 onwards); the
       fill-bus budget in the top's timing runs

Two-clock quad
--------------

The data side was changed to 8 texel slots, so that each quad is read in
two halves (Specification, Size). The changed pipeline was reviewed
against the requirements and the changed specification in the same way,
by working concrete cases by edge; each case below was a failing one
against the text or RTL of that time. The pipeline model checks the new
rules as well (model/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The parity check of a half was masked by that half's texels only. A
       stored error in texel 12 then shows with the second half, and the
       text that holds ``advance`` on "an error at E7" lets a first half
       advance on the rewind's edge: two younger quads squashed and three
       credits due.
     - medium
     - Both reads check every texel that the quad uses, so a stored error
       fails the quad in its first half; ``advance`` waits on an error of
       either half.
     - ``parity`` (errors in the first half, the second half and both)
   * - R24
     - A quad with a stored error in bank 0 (first half) and bank 2 (second
       half): bank 2's error arrives in the rewind clock and is dropped, so
       only bank 0 is refetched and the quad is replayed twice (seen in the
       bench on the first RTL, ``parity`` seed 3, clock 10431).
     - low
     - As R23: both banks fail together with the first half.
     - ``parity`` (two banks, one in each half)
   * - R25
     - Text of the 16-slot pipeline: "the two quads behind it are squashed",
       a build of 16 slots, 1,000 quads per 1,000 clocks; a bench written
       from it fails a correct design.
     - medium
     - Interface, specification and review rows brought to one squashed
       quad, 10 clocks and 500 quads per 1,000 clocks.
     - ``workload`` (latency exactly 10, exactly 500 hits in 1,000 clocks)
   * - R26
     - A second half that "waits" for a rewind: the quad ahead fails while
       a second half is pending, and a top that still sends it after the
       rewind reads texels 8 to 15 of the replayed entry and pairs them
       with a stale low half.
     - low
     - An error cancels a pending second half, and the replay starts with
       a first half (interface, Bank timing).
     - ``parity`` and the pipeline model (a second half always follows its
       own first half)
   * - R27
     - The reset reached each bank through a flop beside it and again
       through the bank's own register at its pin, two clocks after the
       top, which left no margin for a quad accepted on the first clock.
     - medium
     - One register only, at the bank's pin; the banks leave reset one
       clock after the top and see a request at the earliest two clocks
       later.
     - ``reset`` and ``random_start``
   * - R28
     - A pulse of ``mbist_en`` in the first clocks of ``rst_n`` ends before
       the banks take their reset, so their BIST delete bits keep their
       power-up values.
     - medium
     - ``mbist_en`` must stay high for 8 ``clk`` cycles within ``rst_n``
       (interface, Memory test).
     - ``mbist`` (reset in mid-traffic, test starting clean)
   * - R29
     - The squash's credit return of one read per quad (the failing quad
       plus every advance in flight) counts the failing quad's own second
       half as a quad, so every error would create a credit.
     - medium
     - A quad's credit is taken and returned with its first half only.
     - the pipeline model (credits), ``parity`` (credit stop at 8 after
       each error)
   * - R30
     - Each of the 256 merged texel bits now loads two output flops,
       ``texel_data[i]`` and ``texel_data[i + 256]``, which the 512-bit
       column plan placed in different columns.
     - low
     - Both pins and flops of a bit stand under its column (Floorplan,
       Top).
     - the top's floorplan check of the merged bits

Implementation findings
-----------------------

Findings from the top's physical runs that changed the flow or its
checks, read from each run's files (runs/top.rst names the run). Rows I1
to I8 come from top-32 and later, rows I9 to I12 from earlier runs. Row
I7 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The top's wire from each bank's clock buffer at its tap reached
       ``u_bank1/clk`` with a 298 ps slew. The bank's timing view has no
       input-slew axis, so the top timed the bank's clock-to-output arc as
       at a sharp edge, and flat timing came 72.6 ps worse than the top
       alone on the bank's paths into the credit count (flat-6, -44.1 ps).
     - high
     - A buffer 1 um outside each bank's clock pin and repeaters at most
       50 um apart on its clock wire (post_cts.tcl).
     - flat-7 (flat within 0.4 ps of the top alone)
   * - I2
     - About 100 nets a bank climbed from the east banks' M4 pins through
       M5 and M6 to M7 over the bank, through layers that the bank closes;
       detailed routing left five of them shorted (top-32).
     - high
     - M7 closed over 1.4 um inside each bank's pin edge (post_pdn.tcl);
       the route gate refuses any global guide on M2 to M6 wholly inside a
       bank that is not pin access (flow/lib/closed_guides.tcl).
     - top-33 (LVS clean; gate fails on top-32's guides, passes on top-33's)
   * - I3
     - A clock leaf stood 92 um behind a long-wire repeater that stood 93 um
       from its tree buffer; neither step passed the 100 um at which a
       branch is hung on a nearer tap, and the port skew was 63.3 ps
       against 50 (top-32).
     - medium
     - The branch's distance counts through such repeaters, and tree
       buffers left without loads are removed (macro_taps.tcl,
       post_cts.tcl).
     - top-33 sign-off (clocks pass, port skew 37.8 ps)
   * - I4
     - The bank's view gave its input pins no ``max_transition``, so the
       top never buffered a wire into a bank for slew and sign-off never
       judged one: ``u_bank3/miss_credit`` at 902.9 ps on top-32's routed
       parasitics, unflagged.
     - high
     - views.tcl writes the cells' own 320 ps limit on each input pin of a
       block's view, at every corner.
     - top-34's global-route estimate (no bank input pin over 320 ps;
       top-33: 15)
   * - I5
     - The fence step joined every cell named under a fenced unit, so it
       pulled 313 repair buffers of ``u_miss`` from where repair had put
       them back into the west strip, and the east banks' miss outputs
       drove the die's width: 15 of top-33's 18 slew pins. Leaving every
       such cell out instead put 196 more nets across the strip's edge,
       and the global route overflowed there (top-34, first attempt).
     - high
     - A cell inserted by the flow joins its unit's fence by name only when
       all its nets stay inside the fence (flow/lib/fence_members.tcl).
     - top-34 (610 nets across the edge against top-33's 605; global
       route without overflow); top-35 sign-off (3 slew pins, against 18
       in top-33)
   * - I6
     - The router writes its congestion report only when overflow is
       left, and the route gate read whatever report stood: top-33's gate
       counted top-32's 6 gcells, and top-34's second attempt, routed with
       none, was stopped by its first attempt's 16.
     - medium
     - Old reports are removed before the first route, and the gate takes
       the total overflow from the router's own table
       (flow/lib/grt_overflow.tcl); no figure, or a figure that the report
       contradicts, fails the gate.
     - top-34 (gate passes on the router's 0); a text without the table is
       refused
   * - I7
     - Detailed routing ends with spacing violations of vias at the west
       banks' edges (top-31, top-33, top-34, and 3 in top-35): a VIA45 on
       the M5 track 84 nm from a west edge leaves its M4 pad 61 nm from
       the bank's obstruction, where the kit asks 72 nm beside wide metal,
       and a VIA23 on the first M2 track above bank 2's north edge leaves
       its M3 pad 13 nm from it, where 18 nm are needed.
     - high
     - Open. Blockages on the via's cut layer over those tracks
       (edge_vias.tcl, top-35) did not keep the router off them where the
       edges are crowded; the rule's first form also counted from the
       outline where the bank's obstruction stops 279 nm short of it, and
       left the middle of each west edge open for the supply pins (both
       corrected, not yet run). Fewer nets along the west banks' west
       edges is the next step.
     - sign-off routing check (open)
   * - I8
     - The banks' clock pins stood 40.4 ps apart at the slow corner and
       22.7 ps at the fast one, against the specification's 20 ps: the tree
       stage delayed a bank only when its lead exceeded the bank's own
       insertion, not against the other banks (targets-6; top-34's tree
       stage 40.2 and 23.6).
     - medium
     - The tree stage delays the earliest bank one buffer at a time until
       both corners stand within 10 ps, and takes back a delay that widens
       the spread (post_cts.tcl).
     - targets-7 (3.3 ps at SS, 3.8 ps at FF on top-35's routes)
   * - I9
     - The global router closes the top routing layer over a hardened
       block whose obstructions reach the layer below: with the bank's M6
       obstruction, M7 over the banks got 1,248,522 tracks of resource
       against 2,156,730 without the banks, and the texel columns were
       routed across the banks on M3 (top-5, top-16).
     - high
     - The top's flow reads the bank's abstract without its M6 obstruction
       (flow/lib/top_abstract.py) and closes M6 over each bank itself
       (floorplan.tcl); global routing runs with M8 in range at no
       capacity and writes no guide there (setup.tcl). Hand-off and
       sign-off keep the bank's own abstract.
     - top-16 trial route (322 overflowing gcells after ten iterations,
       3,278 before); every global route since
   * - I10
     - Nets from the west strip crossed the west banks' outer edge on M4
       and M6, where M6 is closed, rose to M7 over the bank and came back
       into the horizontal channel; detailed routing left 66 M6 shorts
       there (top-22).
     - high
     - M7 closed for 4.4 um inside the west banks' outer edge
       (floorplan.tcl).
     - top-22 trial routes (75 to 48 overflowing gcells, 6 nets across
       the band)
   * - I11
     - With M1 rails only, the grid's V1 cuts kept a 2 nm M2 cap and
       signal V1 cuts beside them broke the deck's V1 corner spacing
       (top-25, 54 markers); whole M2 rails took one M2 track a row
       (863,465 against 989,305 resources) and the channel's west mouth
       no longer routed (top-29).
     - high
     - Each M2 rail is cut back to a pad under each via stack, 0.1 um
       beyond its M2-M3 via (post_pdn.tcl).
     - top-30 and later (rows' M2 tracks free between the stacks)
   * - I12
     - After repair, the flow's incremental global route, which takes none
       of GLOBAL_ROUTE_ARGS, ran the router's default iterations for
       25 minutes without an end (top-18), and hold repair ran 460
       iterations on texel registers that it could not mend (top-21).
     - medium
     - The incremental route gets five iterations and keeps what is left;
       setup is repaired first, then hold with at most 150 iterations
       (grt_pre.tcl).
     - every global route since top-22 (top-35: repair in 96 seconds)
