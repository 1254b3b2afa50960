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
