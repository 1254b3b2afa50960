Coverage, scan and reset checks
===============================

cov-1: ``make coverage`` built the bench with Verilator line coverage and
ran the 12 runs of designs/tex_l1.json. Lines and branches are counted from
Verilator's point types (every if/else, ``?:`` and case arm is a branch), and
the four banks merge into one set of points.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - tex_bank
     - 297 of 297 (one waived)
     - 150 of 150 (one waived)
   * - tex_l1
     - 469 of 469
     - 230 of 230

The waiver is the default arm of the bank's status word select: the top
asks only for words 0 to 4 (tb/coverage_waivers.txt). 100% means that every
arm was taken somewhere, not condition or toggle coverage.

The bank's mutants went from 25 of 30 to 30 of 30 (19 of 20 in control
logic) after three tests were added: the miss run predicts every L2 request
from a model of each set's pseudo-LRU tree, the parity run walks every line
through two errors and checks ``BANK_DELETED`` bit for bit, and the mbist
run adds a row fault on way 3 of every set and flips that only the last
read element of March C- finds. The top's went to 30 of 30 and 19 of 20.
Two control mutants survive. In the bank, ``next_ready`` ignoring an
awaited refetch cannot be seen from the top, since the top reads
``next_ready`` only while its advance flop is set, which needs every
``head_ready`` high and so no refetch awaited. In the top, loading the AHB
write word on every ``fclk`` edge shows only when a reset cuts a write, and
a descriptor's value cannot be read back, so the bench does not see it.

scan-1: ``make scan-shift`` shifted a seeded pattern through every chain in
Icarus with the kit's cell models, for the longest chain plus 96 clocks, and
compared each ``scan_out`` with the chain's length and inversion from the
scan map. The bank (database of the flow's stitch after global placement)
passed 16 of 16 chains in 36 s, and the top with the bank's netlist in all
four banks passed 80 of 80 in 3 min 49 s on the databases of the previous
top run. A chain rewired by hand, a map with a wrong length and a missing
netlist were refused (``make scan-shift-bad``), and so were a 300-flop bound,
a wrong domain split and a wrong first port (``make scan-stitch-bad``). The
SRAM and register-file macros are stubs in this simulation, since they are
in no chain.

scan-2: the same shift on the routed bank: ``make scan-shift-bank
SCAN_BANK_DB=build/flow/tex_bank/results/asap7/tex_bank/base/6_final.odb``
wrote the netlist of bank-8's final database (after its SLVT swap) and
shifted every chain: ``scan shift: PASS, 16 chains shift as mapped``
(lengths 343 and 344). The top's routed shift waits for a routed top.

xcheck-1: ``make xcheck`` ran the synthesized netlists of both levels in
Icarus from an all-X start, with both resets held for exactly 16 ``clk`` and
8 ``fclk`` edges and ``mbist_en`` pulsed in reset, then 25 register reads
and one quad through its misses. No control output was unknown in any of
541 ``clk`` and 271 ``fclk`` cycles. With ``rst_n`` never asserted the same
bench found 4,889 unknown values (``make xcheck-bad``). Without the
``mbist_en`` pulse the delete bits stay unknown, as the interface allows,
and then so do reads of ``BANK_DELETED``.
