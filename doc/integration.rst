Integrating the texture L1
==========================

The texture L1 (``tex_l1``) is one hard block in ASAP7 that runs at 1.0 GHz
on the core clock ``clk`` and 500 MHz on the fabric clock ``fclk``. Inside
it, the bank partition ``tex_bank`` is placed four times (``u_bank0`` to
``u_bank3``) around a top that holds the front end, the miss path, the
descriptor table and the registers. The cluster sees only ``tex_l1``: its
GDS contains the banks' layout, and its views contain their timing. This
page says what the cluster needs to place, power, clock, reset and test
the block. Its ports and registers are described in doc/interface.rst, and
its budgets in doc/budgets.rst.

Run numbers name the records in runs/README.rst. Figures come from the
8-slot build: the bank of run bank-11, which is signed off, and the top of
run top-22, which has reached global routing. Where a figure waits for a
routed and signed-off top, the tables say so.

Deliverables
------------

``make handoff`` writes the views of both levels from their final routed
databases into ``build/handoff/tex_l1`` and ``build/handoff/tex_bank``,
and checks the timing views (``build/handoff/checks.txt``). The cluster
needs the top's set. The bank's set is there for hierarchical timing and
for review.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tex_l1.gds``
     - layout, with the banks' layout merged in
   * - ``tex_l1.lef``
     - abstract (``write_abstract_lef``): pins, supply pins and obstructions
   * - ``tex_l1_slow.lib``, ``tex_l1_typical.lib``, ``tex_l1_fast.lib``
     - timing models, each written in a session with only its corner loaded
   * - ``tex_l1.v``
     - gate-level netlist, the banks as ``tex_bank`` cells
   * - ``tex_l1_slow.spef`` and the others
     - parasitics; the kit has one extraction model, so the three are one
       extraction under three names
   * - ``tex_l1_func.sdc``, ``tex_l1_mbist.sdc``, ``tex_l1_shift.sdc``
     - constraints of each mode, written out in full
   * - runs/scan_map.csv
     - every scan chain of the block (``make scan-map``)
   * - runs/bist_map.csv
     - every SRAM with its BIST engine and registers (``make bist-map``)

The SDC files give each port budget relative to one register's clock pin
(``-reference_pin``), which is how the block counts its budgets from the
mean clock arrival, so they are read with the block's netlist.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 301.212 x 278.1 um (flow/tex_l1/config.mk)
   * - Bank outline
     - 124.578 x 120.992 um (flow/tex_bank/config.mk)

The pins sit on three edges, none on the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - ``quad_*``, ``quad_ready``; ``scan_in`` and ``scan_out`` of chains 0
       to 31 (banks 0 and 1)
   * - north
     - M7
     - ``clk``
   * - south
     - M5
     - ``texel_data``, ``texel_valid``, ``texel_credit``; ``scan_in`` and
       ``scan_out`` of chains 32 to 63 (banks 2 and 3)
   * - west
     - M4
     - ``l2_*``, ``ahb_*``, ``fclk``, ``frst_n``, ``rst_n``, ``mbist_*``,
       ``test_mode``, ``scan_en``; ``scan_in`` and ``scan_out`` of chains 64
       to 79

Each ``texel_data`` pin stands under its bit's column over the banks, so
the 512 south pins spread over nearly the whole south edge, the two pins
of a merged bit (``texel_data[i]`` and ``[i + 256]``) side by side. The
exact positions are in the LEF.

The abstract closes every layer from M1 to M9 over the whole outline.
Nothing of the cluster can be routed over the block in this view, and that
includes the reserved M6 tracks below.

Power
-----

The block's grid is a mesh of 1.6 um straps on M8 (east-west, 10.8 um
pitch) and M9 (north-south, 21.6 um pitch), with VDD and VSS 0.8 um apart.
The supply pins are the M9 straps, over the full height of the block. The cluster connects its supply to these M9 straps and
nowhere else. Below the mesh, M7 straps reach the banks' M6 supply pins
and M6 and M5 straps feed the top's rows.

The static drop inside the block is budgeted at 3% of VDD with ideal
supplies at the M9 pins: 1% in a bank and 2% at the top. Any drop in the
cluster's grid comes on top of that. The top does not meet its share yet
(doc/budgets.rst).

Reserved M6 tracks
------------------

A third of M6 is left to the cluster for east-west wiring across the
block. M6 tracks lie 0.016 + 0.064 *k* um above each bank row's lower
edge, and in every period of 90 tracks (5.76 um) tracks 30 to 60 are
reserved, a band from 1.920 to 3.872 um above the period's start. Each
bank row holds 21 periods, and the top carries both rows' bands across the
west strip and the vertical channel, so 42 bands cross the whole width.

.. list-table::
   :header-rows: 1

   * - Bank row
     - Lower edge (top-22 floorplan)
   * - south (banks 2 and 3)
     - 12.27 um above the block's lower edge
   * - north (banks 0 and 1)
     - 144.75 um

The bank's own routing keeps out of its bands (bank-10). The top's routes
of top-21, a dirty pass, do not yet (doc/budgets.rst). Both abstracts
close M6 over their whole area, so the cluster's router needs an abstract
with the bands open before it can use them.

Clocks
------

``clk`` enters on M7 at the north edge (170.6 um from the west edge) and runs down the vertical channel to the banks and the strips.
``fclk`` enters on M4 at the west edge, by the AHB-Lite pins. The two are
asynchronous, and every crossing between them is synchronized inside the
block (doc/interface.rst).

The block counts its port budgets from the mean clock arrival at its
registers. The cluster therefore drives ``clk`` so that it reaches the
block's registers when it reaches the cluster's registers that face the
block, which means leading the block's pin by its insertion delay. The
timing models carry that delay on the clock pin, and timing with
propagated clocks sees it.

.. list-table::
   :header-rows: 1

   * - ``clk`` insertion delay, mean over the top's registers
     - top-22, global-route parasitics (an estimate)
   * - slow corner
     - 679.5 ps (110.0 to 798.5 ps)
   * - fast corner
     - 384.5 ps (56.8 to 453.2 ps)

Resets
------

Both resets are asynchronous at the pin, active low, and pass a two-flop
synchronizer in their own domain and another in the other domain, so a
reset takes effect two to three edges after the pin falls and is released
two to three edges after it rises. Each bank registers the core reset
once more at its pin, so the banks enter and leave reset one clock after
the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum assertion
   * - ``rst_n``
     - the ``clk`` domain: every quad, miss and fill in flight, line tags
       and states, error counters and status bits, filter credits (back to
       8), and the core half of the register crossing
     - 16 ``clk`` and 8 ``fclk`` cycles
   * - ``frst_n``
     - the ``fclk`` domain: the AHB-Lite slave and the fabric half of the
       crossing
     - 8 ``fclk`` and 16 ``clk`` cycles

Neither reset clears the BIST delete bits, nor the descriptors, which are
held in SRAM. The edges on which the outputs fall in a reset, the first
AHB-Lite transfer after ``frst_n`` and what a reset shorter than its
minimum leaves are given in doc/interface.rst (Clocks and resets).
``test_mode`` high connects both internal resets straight to
their pins for the tester, and must be low outside scan.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Clocks
   * - ``func``
     - ``mbist_en``, ``scan_en`` and ``test_mode`` low
     - ``clk`` 1.0 GHz, ``fclk`` 500 MHz
   * - ``mbist``
     - ``mbist_en`` high from within reset, ``scan_en`` and ``test_mode``
       low
     - as in ``func``
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high
     - both at 100 MHz

After power-up the block must run its memory test before it serves
quads. The BIST delete bits come up random and no reset clears them, so
without the test any line may start deleted or always-refetch: the cache
still returns correct texels, but more slowly. The sequence is:

1. Hold ``rst_n`` and ``frst_n`` low, with both clocks running.
2. Raise ``mbist_en`` while ``rst_n`` is low, and keep ``rst_n`` low for
   at least 8 more ``clk`` cycles, so that the banks, whose reset follows
   the pin by a few clocks, see both together.
3. Release the resets. Every engine runs March C- on all 22 SRAMs at once.
4. Wait for ``mbist_done``, which rises within 2,000 clocks of the release
   (1,286 in run bench-2).
5. Read ``mbist_fail``, or ``TOP_BIST`` and ``BANK_BIST`` over AHB-Lite. A
   failing data or parity row has deleted its line and the cache runs with
   it deleted. A failing queue or descriptor SRAM cannot be repaired.
6. Lower ``mbist_en``. ``quad_ready`` rises without another reset, as
   doc/interface.rst (Memory test) gives. Write the descriptors now, since
   the test leaves every SRAM at zero.

A part that skips the test still pulses ``mbist_en`` high while ``rst_n``
is held (again for at least 8 ``clk`` cycles) and lowers it before
releasing ``rst_n``. That clears the delete bits, and every line starts in
service. ``mbist_en`` may change at no other time.

For scan, the tester holds ``test_mode`` and ``scan_en`` high and shifts
the 80 chains of runs/scan_map.csv at 100 MHz. Chain *c* of bank *b* is
port bit 16 *b* + *c*, and the top's chain *k* is bit 64 + *k*. Chains 78
and 79 run on ``fclk``, all others on ``clk``. No chain is over 350 flops,
and the map gives each chain's length and whether it inverts.

Registers and memory test map
-----------------------------

The register map is in doc/interface.rst (Register map): ``BANK_BIST``
at 0x050 + 4 *b*, ``BANK_DELETED_LO`` and ``BANK_DELETED_HI`` at 0x020 +
8 *b* and 0x024 + 8 *b*, and ``TOP_BIST`` at 0x060. runs/bist_map.csv lists
the 22 SRAMs with their collars, engines, clocks, what a failing row does
and which register bit reports it.

Estimates
---------

- Every SRAM and register file has the kit's typical Liberty view only,
  used at every corner with a 10% derate, so any timing figure whose path
  passes one is an estimate. checks.txt marks those figures.
- The drop analysis draws each SRAM's current at an assumed power
  (doc/spec.rst, Clocks and power), so every drop figure is an estimate.

Open
----

- The top is not signed off. top-22, the first 8-slot top, misses setup
  by 83.7 ps at global route on the L2 request register and leaves 129
  global-route overflow (signoff/pending, runs/top.rst).
- Both abstracts close M6 over the whole block, so the reserved tracks
  are not yet open to the cluster in the LEF view.
- The timing models leave out the on-chip derates of the session that
  wrote them, and carry one delay table for each output arc, the late
  path's. Against the routed bank, the bank's view reads the setup and
  hold requirements of its inputs 11 to 39 ps short, and the earliest
  clock-to-output of ``head_ready`` up to 273 ps late, which hides hold
  at the level above. checks.txt gives the figures for both levels.
  Until the views carry them, flat timing of the block (flow/flat.mk) is
  the reference for the block's boundary.
- The typical-corner model of the top is not checked, since flat timing
  covers the slow and fast corners only.
- The top's routed figures (port skew, slew, drop, DRC, LVS) wait for a
  routed 8-slot top.
