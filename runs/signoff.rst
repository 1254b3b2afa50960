Sign-off runs before routing
============================

bench-1: ``signoff run --only lock,design,bench`` on both levels passed, with
the bank tested where it stands in the top's bench (all four instances):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   figures: bench_hit_latency_clocks=9 bench_hit_quads_per_kclock=1000 bench_mbist_clocks=1286

early-1: ``signoff run --early`` passed sdc, constrained, exceptions and the
tap rule on the placed bank, and sdc, constrained and exceptions on the
synthesized top (64 scan outputs have no driver yet, which only an early run
allows). The first early run of the bank failed sdc because the bank's port
budgets were in its SDC but not in signoff/tex_bank.toml; adding them there
fixed it. The first early run of the top failed because the bank's abstract
had no typical Liberty view; the flow now writes one.

Not run yet: coverage, mutants, gate-level simulation, equivalence,
structure, crossings and every layout, timing and deck check, which need the
routed databases.

Bank sign-off, bank-5
---------------------

``signoff run signoff/tex_bank.toml`` with every check in every mode on the
routed bank of bank-5 (commit 250d767) ended SIGNOFF FAIL. Passed: lock,
design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, lvs, corners, parasitics, clocks,
sdc, constrained, exceptions. Not applicable: antenna (the kit has no
antenna rules), frozen, rebuilt, levels, goals, faults. Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - gatesim
     - every run from all ones
     - an assertion of the top's memory test engine fired before the reset
       had reached it (the bank is run inside the top's RTL)
   * - ir
     - 2.03% on VDD and VSS (at most 1%), 14.2 mV at the parity SRAM
     - the bank's grid, fed only at its M6 pins, is too sparse near the
       parity SRAM
   * - drc
     - 34 of rule V1.S.3 (V1 corner-to-corner spacing)
     - vias placed by the router; 13,901 markers of rules that stock blocks
       also break are not judged, and the deck ran on 37 of 182 windows
   * - slack
     - setup -18.7 ps at SS, 7 of 11,784 endpoints
     - ``u_readout.stage_bypass`` to ``out_texel``: the refetch bypass
       select into the crossbar output
   * - electrical
     - 34 pins over the 320 ps slew limit at SS (64 at FF)
     - long nets left after the post-route repair
   * - record
     - no row in runs/signoff.csv
     - no run with ``--record`` yet

The gatesim cause was fixed: each reset synchronizer now holds all-zero and
all-one power-up states in reset, and the bench turns the design's
assertions on only once both resets have been low for 8 clocks. The others
stay open and are listed in signoff/pending.

bank-6's sign-off run passed ir (0.74%) and drc (0 markers) as well, and
gatesim after the reset change; clock skew read 62 ps and port skew 34 ps.
It failed slack (hold -21.1 ps at SS, -13.8 ps at FF on up to 432 of 11,784
endpoints), electrical (4 pins up to 323.2 ps against 320 ps) and record,
which are the rows of signoff/pending.

Sign-off of bank-8
------------------

``signoff run signoff/tex_bank.toml -j 4`` on the routed bank of run
bank-8 (commit 5e98048 and later, flow unchanged for the bank):

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 30 pins over; worst _48953_/A1 0.3637 ns (at most 0.32)
   FAIL  slack        54 of 55 items passed
         fail pending/*: nothing fails under the pending row tex_bank:slack: remove the row
   OPEN  record       0 of 1 items passed
   figures: ... setup_slack_ns=0.024118 hold_slack_ns=0.011705 timed_endpoints=37152 ...
   SIGNOFF FAIL tex_bank (not signed off): 25 passed; failed: slack; open: electrical, record

Every timing check passes: setup +24.1 ps and hold +11.7 ps over all
corners and modes. The hold misses of bank-6 are gone with the SDC read
again on the global routes, so the pending row for slack was removed. The
electrical miss is one net's loads (runs/bank.rst, bank-8); DRC, IR drop,
equivalence, gate-level simulation, crossings, routing and the other
checks pass.

The same database was signed off again with ``--record``
(``signoff run signoff/tex_bank.toml -j 10 --record``), which wrote the
bank's figures to runs/signoff.csv:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   OPEN  electrical   10 of 19 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row tex_bank:record: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tex_bank (not signed off): 26 passed; failed: record; open: electrical

The pending row for the record was then removed; the electrical row is
the bank's one open item.

After the threshold-voltage ECO (runs/bank.rst), the bank was signed off
once more with ``--record``:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 27 pins over; worst _48953_/A1 0.3549 ns (at most 0.32)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tex_bank (not signed off): 26 passed; open: electrical

Every check passes but the electrical one, which stands in
signoff/pending; the recorded figures did not change.

Sign-off of bank-10: SIGNOFF PASS
----------------------------------

bank-10 (runs/bank.rst) limits every net in the flow to 24 loads. Its
sign-off (``signoff run signoff/tex_bank.toml --record``, first on a
clone of commit 9dc4d54 in its own build folder, where the lock check had
no lock to compare with):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   figures: ... cell_area_um2=5160.2 wire_length_um=3.095e+05 power_mw=39.286 period_ns=1
            setup_slack_ns=0.02287 hold_slack_ns=0.008394 timed_endpoints=37152 ...
   SIGNOFF PASS tex_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Run again in the repository on the same database
(``signoff run signoff/tex_bank.toml --record -j 8``), with the lock
compared:

.. code-block:: text

   SIGNOFF PASS tex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank is signed off. Its row in signoff/pending is gone, and its
figures in runs/signoff.csv are this run's.

First sign-off of the top, top-17
---------------------------------

``signoff run signoff/tex_l1.toml --record -j 10`` on the dirty first pass
of run top-17 (runs/top.rst), three times:

1. SIGNOFF FAIL, 19 passed. Besides the layout's misses, structure failed
   on the six zero offset bits of ``l2_req_addr`` and on ``ahb_htrans[0]``,
   which the slave does not read, both as specified; crossings failed on
   the register crossing, which had no entries, and on ``scan_in``, which a
   false path in the SDC had made an asynchronous input; and LVS and DRC
   found the bank drawn otherwise than its library, since the flow had
   merged the copy of bank-8's layout from before its SLVT swap.
   signoff/tex_l1.toml now lists the crossing's two synchronizers and its
   held words (scheme ``qualified``) and allows the two port cases with
   their reasons; ``scan_in`` keeps its budget.
2. SIGNOFF FAIL, 21 passed: structure and crossings passed. The GDS,
   merged again on the bank's final layout from a DEF written without the
   routing obstructions' deletion, lacked 35,866 wires of the database; it
   was written again as the flow's final step writes it.
3. With the misses in signoff/pending:

.. code-block:: text

   PASS  lock, size, structure, equiv, crossings, design, placement, grid, bench,
         parasitics, corners, power, gatesim, coverage, macros, rtl, exceptions,
         constrained, sdc, mutants, goals (21)
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 3575 pins over; worst u_back.texel_data[511]$_DFF_P_/SE 53.5 ns (at most 0.32)
   OPEN  slack        39 of 54 items passed
         fail setup/func/SS: -0.36367 ns, u_miss/u_fill.fill_data[12]$_DFFE_PP_/QN to u_bank3/fill_data[12]; 226 of 7599 endpoints miss
         fail hold/func/SS: -0.06002 ns, scan_in[77] to u_front.input_u[4]$_DFFE_PP_/SI; 8 of 7593 endpoints miss
         fail hold/func/FF: -0.077125 ns, u_back.texel_data[216]$_DFF_P_/QN to u_back.texel_data[215]$_DFF_P_/SI; 196 of 7593 endpoints miss
   OPEN  clocks       15 of 24 items passed
         fail port_skew/func/SS/clk: 0.15018 ns (at most 0.05); 484 of 1042 port registers over
   OPEN  ir           fail drop/VDD: 2.4587 % (at most 2); fail drop/VSS: 4.439 % (at most 2)
   OPEN  lvs          fail shorts: 190 shorts
   OPEN  routing, drc (the dirty routes' spacing, cut and bend markers)
   OPEN  levels       tex_bank's report then said OPEN (bank-8)
   figures: synth_cells=14271 die_area_um2=89233 cell_area_um2=2973.8 wire_length_um=6.8358e+05
            power_mw=189.28 setup_slack_ns=-0.36367 hold_slack_ns=-0.077125 timed_endpoints=24645 ...
   SIGNOFF OPEN tex_l1 (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels

The function checks pass on the top's final netlist: equivalence with the
RTL (scan_en and test_mode low), the bench on the netlists, coverage,
mutants, crossings and structure. Every layout and timing miss is the
dirty pass's and stands in signoff/pending with its cause. Once bank-10
signed off, the top's levels check passes (``--only levels``), and its
pending row was removed.

tex_l1, run top-21
------------------

``signoff run signoff/tex_l1.toml --record -j 12`` on top-21's final
database (the dirty pass of runs/top.rst), with signoff/pending holding the
rows expected from the flow's report:

.. code-block:: text

   PASS  lock, size, structure, equiv, design, crossings, bench, grid, coverage, placement,
         gatesim, parasitics, corners, power, rtl, constrained, exceptions, sdc, mutants,
         goals, levels (21)
   FAIL  macros       fail lef/tex_bank: 1 differences from the LEF that the layout was made with: the obstructions on M6
   OPEN  slack        fail setup/func/SS: -0.24506 ns, u_miss/u_fill.fill_data[81]$_DFFE_PP_/QN to u_bank1/fill_data[81]; 161 of 7599 endpoints miss
                      fail hold/func/FF: -0.039944 ns, u_bank3/out_texel[376] to u_back.texel_data[376]$_DFF_P_/D; 191 of 7593 endpoints miss
   OPEN  electrical   fail slew/func/SS: 614 pins over; worst texel_column_buffer_173/A 1.125 ns (at most 0.32)
   OPEN  clocks       fail port_skew/func/SS/clk: 0.06837 ns (at most 0.05); 80 of 1043 port registers over
                      fail slew/func/TT: 67.212 ps (at most 60), u_back.texel_data[319]$_DFF_P_/CLK
   OPEN  ir           fail drop/VDD: 2.4583 % (at most 2), 17.2 mV at u_bank2; fail drop/VSS: 2.5661 %, 18 mV at u_bank3
   OPEN  routing      48 M6 shorts and a few spacing markers; fail shorts: 26 shorts
   OPEN  lvs          26 shorts
   OPEN  drc          fail rule/V1.S.3: 49 markers
   SIGNOFF FAIL tex_l1 (not signed off): 21 passed; failed: macros; open: routing, ir, drc, lvs, slack, clocks, electrical

Against top-17's run the clock port skew fell from 150 to 68 ps (80 port
registers over, against 484), the slew misses from 3,575 to 614 pins (the
scan enable is buffered; what is left are the texel column buffers'
inputs, driven along the strips by the pair gates), the LVS shorts from
190 to 26, DRC to one rule, and the VSS drop from 4.44% to 2.57% (the top
row's rail, now kept free of cells). The run failed on ``macros``: the
top's flow reads the bank's abstract without its M6 obstruction, and
sign-off compares the layout's abstract with the bank's own. That miss is
the flow's, not the tool's: the obstruction is to be put back into the
database's abstract once global routing is done. It stands in
signoff/pending now, with the DRC row; ``signoff run --only macros`` with
the new rows is recorded below. runs/signoff.csv holds this run's figures.

With the ``macros`` and ``drc`` rows in signoff/pending, ``signoff run
signoff/tex_l1.toml --only macros`` on the same database:

.. code-block:: text

   OPEN  macros       10 of 11 items passed
   SIGNOFF PARTIAL tex_l1 (not signed off): 0 passed; open: macros

The full run was not repeated with the new rows.

Sign-off of bank-11
-------------------

``signoff run signoff/tex_bank.toml -j 8 --record`` on bank-11's routed
and ECO'd database (commit 89fd495 and later; the flow's files for the
bank unchanged since): ``SIGNOFF PASS tex_bank: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. Among its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, every mode
     - +23.3 ps
   * - Hold, fast corner
     - +14.9 ps
   * - Static IR drop
     - 0.744% (5.2 mV), limit 1%
   * - Port skew, clock skew
     - 33.5 ps, 63.4 ps
   * - Router markers, DRC
     - 0, 0 (12,994 markers of rules that stock blocks break too are not judged)
   * - Die area
     - 15,073 um2, ceiling 16,300
   * - Power on the bench workload
     - 37.4 mW, 29.4 of it the SRAMs' (an estimate, typical-only SRAM views)

The SRAM paths' slack rests on the kit's typical-only views and is an
estimate.

Sign-off of top-22
------------------

``signoff run signoff/tex_l1.toml -j 8 --record`` on top-22's final
database with bank-11's views (commit of this record; signoff/pending
emptied of the top's rows for the run): ``SIGNOFF FAIL tex_l1 (not signed
off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - top-21 (16 slots)
     - top-22 (8 slots)
   * - ir
     - 2.46% VDD, 2.57% VSS, failed
     - 1.51% (10.6 mV), passes
   * - macros
     - failed (abstract without M6)
     - passes
   * - slack
     - setup -245.1 ps, hold -39.9 ps
     - setup -74.2 ps (L2 request register), hold -31.2 ps
   * - electrical
     - 614 slew pins
     - 121 slew pins, worst 568 ps at the texel merge gates' column input
   * - clocks
     - port skew 68.4 ps
     - port skew 90.7 ps (north strip inputs late)
   * - routing
     - M6 shorts
     - 106 markers, at the west banks' outer edge and the south pins
   * - lvs, drc
     - 26 shorts, 49 V1.S.3
     - bank cell differs (GDS merged before the bank's LVT round); 57
       V1.S.3, 4 M5.S.1, 2 M4.AUX.3

The other 23 checks pass, among them equivalence with the RTL, the bench
and 24 gate-level runs on the netlists, coverage, mutants, crossings,
structure, placement, the grid, power (179.7 mW with each bank at its own
run's 37.4 mW) and the goals. Each failing check stands in
signoff/pending with its figure and cause. The LVS and cell-difference
misses are the run's own: the top merged a copy of bank-11's GDS taken
before the bank's threshold-voltage round, and a GDS written from the
bank's final views removes them.

The top's GDS was then written again from bank-11's final views (``make
do-gds`` of the flow with ``BANK_VIEWS`` on the bank's results), and
``signoff run signoff/tex_l1.toml --only lvs`` traced it: ``OPEN lvs 6 of
7 items passed``, with 7 shorts, VDD to VSS among them, all from the
capped route's remaining markers. DRC was not run again on that GDS.
