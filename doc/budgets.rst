Budgets of the texture L1
=========================

The texture L1 is timed and powered in two levels. Each bank port has a
share of the cycle outside the bank, fixed by where the top's flop for it
stands, and the top's ports have the shares that the cluster gives them.
The static drop is split between the two levels in the same way, and a
third of the bank's M6 tracks is kept for the cluster's wiring. This page
collects each budget as the constraints use it and, where a run has
measured it, the figure and its run (runs/README.rst).

The build has 8 texel slots. Its bank is run bank-11 (signed off) and its
top run top-22 (not signed off); rows that name bank-10, top-17 or top-21
give the 16-slot build's figures for comparison.

Bank ports
----------

The bank's budgets are the time outside the bank, counted from the mean
clock arrival at the bank's registers, for the worst of the four
placements (doc/spec.rst, Boundary timing). constraints/tex_bank.sdc
applies them in ``func`` and ``mbist``, and signoff/tex_bank.toml holds the
same figures for sign-off. Every minimum is 0 ps. In ``shift`` every port
has 2,000 ps of a 10 ns period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ps)
     - Flop at the top
   * - ``req_*``, ``advance``, ``advance_half``, ``rewind``,
       ``rewind_refetch``, ``retire``
     - in
     - 250
     - request and advance registers at the centre
   * - ``req_credit``
     - out
     - 300
     - credit counters of the front end
   * - ``head_ready``, ``next_ready``
     - out
     - 350
     - advance flop, through an AND of four banks
   * - ``fill_*``
     - in
     - 450
     - fill registers in the west strip, and for the east banks the
       stage at their pins
   * - ``out_texel``, ``out_error``, ``miss_*``, ``idle``, ``stat_data``,
       ``mbist_done``, ``mbist_fail``
     - out
     - 450
     - texel register in the south strip, miss queue and registers in the
       west strip
   * - ``miss_credit``, ``inval``, ``stat_addr``, ``mbist_en``
     - in
     - 350
     - west strip
   * - ``rst_n``
     - in
     - 600
     - reset synchronizer in the west strip
   * - ``scan_en``, ``scan_in``
     - in
     - 400
     - top-level scan ports
   * - ``scan_out``
     - out
     - 400
     - top-level scan ports

Every input is driven by a BUFx4 and every output loads 10 fF. The reset
budget was 350 ps until the bank started registering ``rst_n`` at its pin.
With 350 ps, top-21 read -161.5 ps from the core reset synchronizer to
``u_bank1/rst_n`` at global route, so the wire from the west strip now has
most of the cycle. ``advance_half`` is new with the 8-slot bank and has no
measured figure yet.

.. list-table:: Bank timing against its budgets
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup, all corners and modes
     - +22.9 ps
     - bank-10 sign-off
   * - Hold, all corners and modes
     - +8.4 ps
     - bank-10 sign-off
   * - Port register skew at SS (limit 50 ps)
     - 48.1 ps
     - bank-10 sign-off
   * - Setup, hold and port register skew with 8 slots and the 600 ps
       reset budget
     - +23.3 ps, +14.9 ps, 33.5 ps
     - bank-11 sign-off

Top ports against the specification
-----------------------------------

signoff/tex_l1.limits.toml gives the specification's limits on the top's
ports, and constraints/tex_l1.sdc uses exactly those figures, counted from
the mean arrival of each port's clock. Every minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Limit (ns)
     - SDC (ps)
   * - ``l2_*``
     - ``clk``
     - 0.55 in and out
     - 550
   * - ``ahb_*``
     - ``fclk``
     - 1.0 in and out
     - 1,000
   * - ``quad_*``, ``texel_*``
     - ``clk``
     - 0.4 in and out
     - 400
   * - ``rst_n``, ``mbist_*``, ``test_mode``, ``scan_en``, ``scan_in``
     - ``clk`` (``scan_in[78:79]`` on ``fclk``)
     - 0.4
     - 400
   * - ``frst_n``
     - ``fclk``
     - 0.4
     - 400
   * - ``scan_out``
     - ``clk`` (``scan_out[78:79]`` on ``fclk``)
     - 0.4
     - false path in ``func`` and ``mbist``
   * - every port in ``shift``
     - both at 100 MHz
     - 2.0
     - 2,000

``scan_out`` is a false path outside ``shift``, because it shows a
functional flop that nothing reads while ``scan_en`` is low. Each reset pin
also reaches the other clock domain's synchronizer. The SDC bounds ``rst_n``
into ``fclk`` by the fabric period (2,000 ps) and ``frst_n`` into ``clk``
by the core period (1,000 ps), without clock latency.

.. list-table:: Top timing against its budgets
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup, SS, ``func``
     - -245.1 ps (fill bus to ``u_bank1``), open
     - top-21 sign-off
   * - Hold, FF, ``func``
     - -39.9 ps (south strip texel registers), open
     - top-21 sign-off
   * - Port register skew at SS (limit 50 ps)
     - 68.4 ps, open
     - top-21 sign-off
   * - Flat timing of both levels, ``func``
     - -253.8 ps setup at SS, -56.6 ps hold at FF
     - flat-3
   * - Setup and hold at SS, hold at FF, 8 slots
     - -74.2 ps (L2 request register), -5.7 ps, -31.2 ps, open
     - top-22 sign-off
   * - Port register skew at SS, 8 slots
     - 90.7 ps, open
     - top-22 sign-off
   * - Flat timing of both levels, ``func``, 8 slots
     - -52.3 ps setup at SS, -31.2 ps hold at FF
     - flat-4

Clock at the bank clock pins
----------------------------

The top hangs each bank on its own tree so that the bank's clock pin
leads the top's registers that talk to it by the bank's own insertion
delay at the fast corner. The bank's registers then see the clock at the
same time as the top's, and the bank budgets above hold as written. The
lead is ``TEX_BANK_CLOCK_LATENCY`` in flow/tex_l1/config.mk, 206 ps, taken
from bank-8. The rebuild must set it from the new bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Bank insertion delay, mean over its 5,497 registers
     - 377.4 ps at SS, 202.3 ps at FF
     - bank-10 (flow report)
   * - Bank insertion delay, mean over its port registers
     - 352.3 ps at SS, 248.4 ps at TT, 189.1 ps at FF
     - bank-10 sign-off
   * - Lead wanted at FF
     - 206 ps
     - bank-8
   * - ``u_bank3`` lead at FF after its delay buffer
     - 211.5 ps
     - top-21, after the tree
   * - Arrival at the four bank clock pins, SS
     - 147.1 to 183.4 ps against 167.1 ps wanted, a spread of 36.3 ps
       (37.3 ps at FF) against 20 ps
     - targets-2, on top-17
   * - Lead wanted at FF, 8 slots
     - 204 ps
     - bank-11
   * - Arrival at the four bank clock pins, 8 slots, SS
     - up to 296.6 ps (``u_bank3``) against 228.4 ps wanted, a spread of
       88.2 ps (64.2 ps at FF) against 20 ps, open
     - targets-3, on top-22

IR drop
-------

The specification allows 3% of VDD static drop at any cell. The drops of
the two levels add, so the bank gets 1% (signoff/tex_bank.limits.toml) and
the top 2% (signoff/tex_l1.limits.toml). The analysis draws each SRAM's
current at the figures of doc/spec.rst (3 mW for a 64x256, 1.5 mW for a
64x64, 0.8 mW for the 64x28, 2 mW for a 128x64), which are assumptions, so
every drop figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Bank
     - 1%
     - 0.745% (5.22 mV, at ``u_parity``)
     - 0.730% (5.11 mV, at ``u_parity``)
     - bank-10 sign-off
   * - Top
     - 2%
     - 2.46% (17.2 mV, at ``u_bank2``), open
     - 2.57% (18 mV, at ``u_bank3``), open
     - top-21 sign-off
   * - Bank, 8 slots
     - 1%
     - 0.744% (5.2 mV)
     - 
     - bank-11 sign-off
   * - Top, 8 slots
     - 2%
     - 1.51% (10.6 mV), the worse net
     - 
     - top-22 sign-off

Added at a bank, the drops of bank-11 and top-22 come to about 2.3%,
within the block's 3%. top-21's 2.57% came from the banks' M6 pin run to
the analysis's load node at each bank's centre, and the top's grid now has
an M7 pair there (ir-21).

Reserved M6 tracks
------------------

M6 runs east-west on tracks 0.016 + 0.064 *k* um above a bank's lower
edge. In every period of 90 tracks (5.76 um), tracks 30 to 60 belong to
the cluster, which is a band from 1.920 to 3.872 um above the period's
start, wire widths included. The bank is 21 periods high, so it holds 21
bands, and they map onto themselves in the mirrored placements. The top
extends each bank row's bands across the west strip and the vertical
channel (flow/tex_l1/floorplan.tcl), so a cluster wire can cross the
whole block. That makes 42 bands across the block, a third of M6 over
each bank row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Signal wiring in the bank's bands
     - none (21 bands)
     - bank-10 (flow report, and ``make check-targets``, targets-2)
   * - Signal wiring in the top's bands
     - 10,430 wire points of 1,482 nets, open (dirty routes)
     - top-21 (flow report)
   * - Signal wiring in the bank's bands, 8 slots
     - none (21 bands)
     - bank-11 (flow report, ``make check-targets``, targets-3)
   * - Signal wiring in the top's bands, 8 slots
     - 9,451 wire points of 1,301 nets by the flow's count, open (capped
       route)
     - top-22 (flow report)

The flow's count for the top measures bands from the die's lower edge,
while the top's bands follow the bank rows (whose lower edges are 12.27
and 144.75 um above the die's, not a whole number of periods), so the
top-21 figure may not count the same bands. The hand-off abstracts close
M6 over their whole area (doc/integration.rst).
