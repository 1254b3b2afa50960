Top placement
=============

top-1 placed ``tex_l1`` with the bank's abstract from bank-1 (written at its
placed stage). Its worst path at the slow corner was -264.1 ps, from the
``scan_en`` input into a bank's abstract:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
                 -242.9  727.1   macro clock tree delay
                 -443.1  284.0   library setup time
                         -264.1  slack (VIOLATED)

The flow's own SDC mode leaves ``scan_en`` free, so the path exists only in
the flow: in ``func`` and ``mbist`` the sign-off SDC holds ``scan_en`` at 0,
and in ``shift`` the period is 10 ns. The fix is to time the flow in the
modes that sign-off uses. The global route of top-1 did not converge (extra
iterations past 20 of 30) and was stopped; the floorplan was then reworked.
The top is not yet placed within 5% of the period and its channels are not
yet shown free of overflow, so both stay open.

top-2 timed the flow in the sign-off modes, split each texel OR into a north
pair and a south OR3 so that 2,048 bank outputs do not all run down the
vertical channel, moved the banks' scan pins to their north and south edges
and lowered the router's adjustment on M4 to M7 to 0.15. Placed timing came
to -44.7 ps (TNS -700 ps) at the slow corner in func and mbist, within 5% of
the period, with hold at -130 ps before any clock tree. Global route still
overflowed (73,804 after three iterations of the latest placement).

.. list-table:: Channel track budget, top-2 (three-iteration route)
   :header-rows: 1

   * - Arm
     - Layers
     - Tracks
     - Usable after straps and adjustment
     - Peak demand
   * - vertical, north
     - M3, M5, M7
     - 763
     - 584
     - 628
   * - vertical, south
     - M3, M5, M7
     - 763
     - 584
     - 631
   * - horizontal, west
     - M2, M4, M6
     - 716
     - 568
     - 532
   * - horizontal, east
     - M2, M4, M6
     - 716
     - 568
     - 484

The cause is twofold. About 85% of the overflowing gcells are nets that the
placer spread to both sides of a bank row, which the router then takes
across the bank's closed M1 to M6. And the vertical channel carries the 512
merged texels plus the 124 ``err_line`` and ``err_tag`` wires of the four
banks, about 630 wires against 584 usable tracks. The fixes for the next
run: report a refetch through the bank's own miss port, so that the error
tags need no wires to the back end and the back end none to the miss path;
read the four banks' status words through one multiplexer at the centre;
and fence the west-strip units so the placer cannot spread them across a
bank row. The top is therefore not yet accepted: its channels are not free of
overflow.

top-3 took the changes of finding R17: a failing bank sends its refetch on
its own miss port (no ``err_line`` and ``err_tag`` wires to the centre and
no refetch wires from the back end to the miss path), the four status words
meet in one multiplexer at the centre, and the miss path and descriptor
table are fenced into the west strip (they keep their hierarchy in
synthesis so that every cell is found by name). The banks came from the
resized outline (134.4 x 121.0 um), so the die shrank to 320.9 x 274.1 um,
and the scan chains were stitched after global placement (14 chains of 196
clk flops and 2 of 49 fclk flops). The fence needed two more steps: new
repair buffers of a fenced unit, and any cell placed across the fence's
edge, join its group before each detailed placement, and the placement
improver that follows legalization is off, since it moved fenced cells out.

Placed timing at the slow corner after setup repair, in the flow's combined
mode:

.. code-block:: text

   worst slack max -44.26
   tns max -345.84

which is within 5% of the period. A three-iteration global route of the
placed top still overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              698573        175317           25.10%             7 /  1 / 11918
   M3              769763        255505           33.19%             1 /  8 / 41823
   M5              570919        123234           21.59%             1 /  6 /  8115
   Total          3295583        779339           23.65%            21 / 20 / 66295

The full route of 30 iterations did not converge and ended at 77,675
(M2 20,510, M3 50,897), worse than after three. Sorted by region (the
router's congestion report of the three-iteration route, first 80,000
lines), most
of the overflow lies in gcells over the banks whose capacity is zero on the
layer used, and the rest in the vertical channel and the west arm of the
horizontal channel:

.. list-table:: Overflow by region, top-3, three iterations
   :header-rows: 1

   * - Region
     - Overflow
   * - over a bank, vertical layers (capacity 0)
     - 12,324
   * - over a bank, horizontal layers (capacity 0)
     - 11,176
   * - horizontal channel, west arm
     - 1,747
   * - vertical channel, north arm
     - 1,582
   * - vertical channel, south arm
     - 1,233
   * - north strip
     - 655

The nets over the banks are spill from the channels. The largest group is
the 512 buffered ``texel_north`` nets from the north pair's OR2 down to the
OR3 of the south pair, which fill each arm of the vertical channel (512
wires against about 584 usable tracks on M3, M5 and M7), so every other
vertical net of the arm has to go round. The next are repeaters of long
nets between the west strip and the vertical channel, which cross a bank row
in a straight line and must be taken round through the horizontal channel.
The err_line and err_tag wires that top-2 carried are gone, but the texels
alone leave the arm too little room.

top-4 tried the front end fenced into the horizontal channel around the
centre, to take its steering logic out of the north arm. The three-iteration
overflow rose to 92,388 and placed slack fell to -106.8 ps (the input
register then sat 130 um from its north-edge pins), so the fence was
dropped.

The top floorplan is therefore still not accepted. What remains for R17 is
a vertical channel with room beside the 512 merged texels: either the texel
pins spread over more of the bank's inner edge and more layers, so that the
merge gates and their wires do not crowd one stretch of the channel, or
a merge that sends fewer than 512 wires down each arm.

top-5 to top-8: the merged texels leave the vertical channel
-----------------------------------------------------------

All four runs placed the top on the bank's global-route abstract (the
bank's pins of the run named) and judged the floorplan by a
three-iteration global route of the placed top; the overflow figures
below are that route's totals.

top-5 put the banks' texel pins at the north end of the east edge (bank-7)
and sent each merged bit through a strip to a column of its own over the
banks on M7. Its global route overflowed by 211,488, nearly all of it on
M3 over the banks: the router had routed the columns straight through the
banks on M3. It had given M7 no capacity over the banks either. A route
with the banks removed gave M7 2,156,730 tracks of resource against
570,876 with them, and one with M8 in the router's range gave M7
1,248,522: the global router closes the top routing layer over a hardened
block whose obstructions reach the layer below. With M8 in its range at no
capacity (no route guide landed on M8), the same placement overflowed by
14,615.

top-6 kept that setting. With all 512 merged bits leaving at the channel's
outer ends, the ends overflowed (25,585 in all, 4,905 of it vertical in
the channel), since 512 wires and the pair gates' pin access fill a 12 um
arm's 590 tracks.

bank-8 spread the texel pins over the northern 74 um of the edge. top-7
sent the 256 bits nearest the crossing through the horizontal channel and
256 through the strips: the vertical channel was clear (18 overflow), and
the horizontal channel, which also carries the fill bus and the miss
wires, overflowed (12,118 in all). top-8 sends 128 through the horizontal
channel, with their columns next to the vertical channel, and 384 through
the strips:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        740376   184779      24.96%       5 /  0 / 1353
   M3        888576   217630      24.49%       0 /  7 / 92
   M4        706072   166198      23.54%       6 /  1 / 698
   M5        741568   124126      16.74%       0 /  3 / 23
   M6        408062   101586      24.89%       5 /  0 / 1388
   M7       1008367   189527      18.80%       1 /  2 / 20

3,574 in all after three iterations, against 66,295 for top-3. What is
left lies in the horizontal channel next to the crossing (fill-bus
repeaters, miss tags and the banks' status words) and its spill over the
banks. Placed slack in the flow's combined mode was -111.5 ps, on the
bank's inputs, whose setup on the global-route abstract of the bank has
no clock tree in it; it is read again on the routed bank's views.

top-9: a first pass past placement, stopped in global routing
--------------------------------------------------------------

top-9 took the floorplan of top-8 through the flow on bank-8's final
views (LEF, and Liberty written one corner a session), with the gate
before detailed routing opened for a first, dirty pass
(``TEX_ROUTE_ALLOW_OVERFLOW=1`` and floors of -1,000 ps on the command
line). The clock tree was built with the banks and the descriptor
register files hung on it afterwards; the banks came 167 to 185 ps ahead
of the top's registers that feed them at the fast corner, against the
206 ps asked:

.. code-block:: text

   tex_l1 4_cts_tree: slow insertion mean 491.7 min 102.4 max 660.6 ps over 2850 registers
   tex_l1 4_cts_tree: slow setup skew 475.1 ps
   tex_l1 4_cts: slow WNS -158.5 TNS -796.1 hold 38.8 ps
   tex_l1 4_cts: fast WNS -76.1 TNS -76.1 hold 15.8 ps
   tex_l1 4_cts: hold buffers 3534, 257.6 um2 (9.08% of cell area); clock buffers 389

The worst setup paths after the tree, in the flow's combined mode, are a
scan output port (-158.5 ps, ``scan_out[65]``, whose last flop stands far
from its west-edge pin), the fabric clock's reset synchronizer from the
core domain (-68.3 ps) and the miss path's request register (-37 ps).
The tree's insertion spreads over 558 ps at the slow corner, since the
registers lie in three strips and two channels around the banks.

Global routing after the tree did not converge: the congestion reports
of the router's first 30 iterations gave 1,654 to 3,328 overflowing gcells
(2,700 to 7,365 overflow), and a second round with the clock nets'
non-default rules dropped was no better after 15 iterations. The run was
stopped there. The top therefore has no routed database, GDS or
sign-off run yet.

top-10: the dirty pass of top-9 taken on, stopped in global routing
--------------------------------------------------------------------

top-10 took top-9's clock tree into global routing again with ten
overflow iterations, no repair after global routing
(``SKIP_INCREMENTAL_REPAIR=1``) and the gate opened
(``TEX_ROUTE_ALLOW_OVERFLOW=1``). The router ended at 3,780 overflow, and
the flow's incremental route after power recovery, which takes no
``-allow_congestion``, stopped the stage (GRT-0116). A second attempt, with
a wrapper that gave the incremental routes ``-allow_congestion``, ended at
6,644 overflow and stopped when the antenna repair had invalidated the
routes (EST-0005). The wrapper was not kept, and the old floorplan was
given up for top-11 onwards.

top-11 to top-15: the fill bus leaves the horizontal channel
-------------------------------------------------------------

top-9's congestion reports put most of the overflow at and beside the
crossing of the channels: 256 of the nets there were fill-bus bits, each
a buffer in the west arm driving the four banks' pins, which for banks 1
and 3 lie at the channel's east end (review R22). The runs below placed
the top on bank-8's final views (placement in its own build folder, four
threads) and judged it by a three-iteration global route of the placed
design, as top-5 to top-8 were:

.. list-table::
   :header-rows: 1

   * - Run
     - Fill bus to the east banks
     - Overflow
     - Where
   * - top-8
     - along the horizontal channel (reference)
     - 3,574
     - horizontal channel at the crossing, spill over the banks
   * - top-11
     - all 264 bits through the strips, columns at the pins
     - 8,466
     - M7 over the banks (4,391: columns 0.192 um apart beside the texel
       columns), north strip (1,262)
   * - top-12
     - a third along the channel, a third through each strip, columns
       spread
     - 2,613
     - whole M7 columns where a fill column met a supply strap (211 a
       column), north strip (400), west end of the channel (187)
   * - top-13
     - three in eight of the strip bits north, five south; columns clear
       of the supply straps
     - 2,040
     - drop columns at the east pins: the router ran the strip wire to the
       pins' x and climbed there
   * - top-14
     - a land buffer in the channel under each drop column
     - 1,863
     - two gcell columns with four columns in three tracks
   * - top-15
     - each fill column in a gcell of its own choosing, at most three
       columns a gcell with the texel columns, clear of the straps
     - 2,204
     - three long nets straight across a bank (west strip to the
       vertical channel, and a top scan chain's end), 1,100 in all; north
       strip (207); west end of the channel (166)

The router gives a gcell (0.57 um) over a bank three M7 tracks, about 5.3
a micron, and none or two where an M7 supply strap crosses it; the
columns are placed by that count (flow/tex_l1/fill_bus.tcl). From top-12
on the crossing and the east arm of the horizontal channel are clear; what
is left after three iterations is mostly single nets that the first
iterations lay straight across a bank, which later iterations move, the
north strip where the merged texels and the fill bits run side by side,
and the west end of the channel, where the fill bus and the miss wires
leave the west strip. Placed slack on these runs was -69 to -102 ps at
global route (the L2 request register behind ``l2_req_ready``, whose
input budget leaves 450 ps, and a top scan chain's end far from its
port); top-16 takes top-15's floorplan through the whole flow.

top-16: the fill bus through the strips, placed within 5% and through the tree
---------------------------------------------------------------------------------

top-16 took top-15's floorplan through the flow on bank-8's final views
(``BANK_VIEWS`` set to a copy of them, ten threads), with the scan ports
false outside shift (constraints/tex_l1.sdc). Placed slack, read by
``report_modes.tcl`` on the placed database (placement parasitics, ideal
clocks):

.. code-block:: text

   tex_l1 3_place func: slow WNS 4.8 TNS 0.0 hold 14.4 ps; fast WNS 152.0 TNS 0.0 hold 3.4 ps;
   tex_l1 3_place mbist: slow WNS 4.8 TNS 0.0 hold 14.4 ps; fast WNS 152.0 TNS 0.0 hold 3.4 ps;
   tex_l1 3_place shift: slow WNS 5416.8 TNS 0.0 hold 14.4 ps; fast WNS 5601.4 TNS 0.0 hold 3.4 ps;

The clock tree:

.. code-block:: text

   tex_l1 4_cts: slow WNS -46.2 TNS -169.2 hold 33.4 ps
   tex_l1 4_cts: fast WNS 135.1 TNS 0.0 hold 20.0 ps
   tex_l1 4_cts: slow insertion mean 493.0 min 103.6 max 614.9 ps over 2850 registers
   tex_l1 4_cts: macro u_bank0 lead slow 310.8 fast 166.4 ps
   tex_l1 4_cts: 22641 cells, 2973.6 um2; SLVT 232 (1.0% of cells)
   tex_l1 4_cts: hold buffers 3690, 269.0 um2 (9.05% of cell area); clock buffers 390

The 30-iteration global route of the placed design (``make l1-grt``)
ended at 2,897 overflow, 2,209 of it on M6, and with -890 ps of slack on
its detoured routes:

.. code-block:: text

   M2              807154        250899           31.08%             2 /  1 / 73
   M3              888576        310589           34.95%             0 /  2 / 83
   M4              706072        203642           28.84%             3 /  0 / 364
   M5              741568        191098           25.77%             1 /  2 / 72
   M6              408062        109241           26.77%             3 /  0 / 2209
   M7             1008367        171150           16.97%             1 /  2 / 96
   Total          4559799       1236619           27.12%            10 /  7 / 2897

2,048 of the overflowing gcells hold one wire each on a layer that the
bank closes, within 6 um of a bank's edge, most of them along the
vertical channel: the channel's horizontal tracks (M2, M4 and the two
thirds of M6 that the reserved bands leave) are taken by the texel pins'
hops to their pair gates, and nets that cross the channel spill over the
edges. The vertical channel also overflows vertically in its south arm
(121), where the south pairs' results run to the south strip. The global
route after the tree did not converge either: two rounds of 30
iterations (the second with the clock's non-default rule dropped) gave
1,334 to 5,183 overflowing gcells, and the run was stopped for top-17.

top-17: a first, dirty pass to GDS
----------------------------------

top-17 took top-16's clock tree on to GDS with the congested routes kept
(``make l1-final TEX_ROUTE_ALLOW_OVERFLOW=1`` with ten overflow iterations,
flow/lib/global_route_dirty.tcl, no repair after global routing, floors of
-1,000 ps) and detailed routing cut at two optimization iterations
(``DETAILED_ROUTE_END_ITERATION=2``; a first attempt at 15 iterations,
at about 13 minutes an iteration, was stopped):

.. code-block:: text

   global route:  Total 4559799 1197791 26.27% 17 / 13 / 5184  (3,958 overflowing gcells)
   tex_l1 5_1_grt: slow WNS -421.7 TNS -17498.6 hold -75.8 ps
   detailed route: 22,339 violations after the first pass, 7,907 after the second
   tex_l1 6_final_func: slow WNS -196.9 TNS -10965.0 hold -31.6 ps
   tex_l1 6_final_func: fast WNS 19.3 TNS 0.0 hold -77.1 ps
   tex_l1 6_final_func: slew, capacitance and fanout violators: 3431
   tex_l1 6_final_func: hold buffers 3690, 269.0 um2 (9.05% of cell area); clock buffers 390
   tex_l1 6_final_func: utilization 77.2% (cells, taps and macros over the core)
   tex_l1 6_final_func: reserved M6 tracks: 48 bands, 12136 wire points of 1384 signal nets inside
   tex_l1 6_final_func: router markers 8020

The fill bus's buffers and their nets had been given the same names,
which made the written netlist illegal (sign-off's equivalence check:
``Failed to detect width for identifier \fill_land_8``). fill_bus.tcl now
names the nets apart; for top-17 the 704 nets were renamed on the final
database by a one-off script, which also wrote the netlist and the
parasitics again, and the GDS was merged again on the bank's final layout
(the flow had merged the copy of bank-8's layout from before its SLVT
swap). The result is the top's first GDS; it is not a routed design: its
routes break the reserved M6 tracks and thousands of spacing rules, and
its scan enable is unbuffered (held at a constant in the flow's mode,
which the SDC now leaves free).

top-17's final layout picture was replaced by top-21's (below).

top-18: M7 over the banks gets its tracks back
----------------------------------------------

The congestion reports of top-16 put 2,400 of the 2,897 overflowing
gcells over the banks, each a horizontal wire in a gcell with no
horizontal capacity: texel and fill columns whose pins lie on one
straight M7 line had been routed down the vertical channel and across the
banks' edges. The router's resource table showed why. M7, which has the
most tracks of any layer, came out with fewer than M8:

.. code-block:: text

   Layer     Direction    Resources (top-16)
   M6        Horizontal       471112
   M7        Vertical        1248522
   M8        Horizontal      1650554

Zero-iteration global routes of top-16's placement (a few seconds each)
gave M7 1,425,275 tracks with the M7 straps removed, 2,156,730 with the
banks removed, and 2,156,730 with the banks in place but the M6
obstruction taken out of their abstract and the same area closed on M6
by an obstruction of the top's own. The router thus cuts the layer above
a block's obstruction to about 42% of its tracks over the block. The
top's flow now reads a copy of the bank's LEF without its M6 obstruction
(flow/lib/top_abstract.py) and the floorplan closes M6 over each bank; the
hand-off LEF and sign-off keep the bank's own abstract.

A 30-iteration global route of top-16's placement in that setting (no
timing, four threads) overflowed in 322 gcells after ten iterations and 22
after twenty, against 3,278 after ten with the bank's own abstract.

top-18 took the committed flow from synthesis on bank-10's views (ten
threads). The scan stitch first stopped on 188 flops of the south strip
whose scan enable came through more than 16 buffers (scan_en is now free
in the flow's mode and placement buffers it along the strip); it follows
64 now. Figures:

.. code-block:: text

   tex_l1 4_cts: slow WNS -28.3 TNS -719.3 hold 26.4 ps
   tex_l1 4_cts: fast WNS 127.5 TNS 0.0 hold 20.0 ps
   tex_l1 4_cts: slow insertion mean 490.2 min 101.8 max 599.8 ps over 2850 registers
   tex_l1 4_cts: hold buffers 3631, 264.7 um2 (8.82% of cell area); clock buffers 382

   global route (30 iterations, after the tree):
   M4              706072        172004           24.36%             2 /  0 / 36
   M6              399549         96405           24.13%             1 /  0 / 48
   M7             1896263        361159           19.05%             1 /  0 /  4
   Total          5439206       1145278           21.06%             6 /  1 / 92

The 88 overflowing gcells left lie at the west banks' texel pins (the
gcell that holds four pins of a row and one other wire) and in the north
strip; the vertical channel and the banks' interiors are clear.

The stage then stopped being useful: after repair_design the flow's
incremental route (``global_route -end_incremental``), which takes none of
GLOBAL_ROUTE_ARGS, ran the router's default iterations against those
gcells for 25 minutes without an end, and top-18 was stopped there for
top-21. flow/tex_l1/grt_pre.tcl now gives that call five iterations and
keeps what is left, as the first route does.

top-19 and top-20: balancing the core clock
-------------------------------------------

top-18's tree, read at the slow corner on its placement parasitics, had
the strips' registers late, and they are most of the port registers:

.. code-block:: text

   region         registers   min    median   max   (ps)
   west strip     1,895       448    487      550   (fclk's 94 at 104)
   channels       328         461    481      541
   south strip    422         503    558      611
   north strip    205         527    587      615

Their leaf nets run along the 12 um strips, and the wire to each leaf
buffer and the leaf net itself took about 55 ps more than in the west
strip. Smaller sink clusters (diameter 20 um, ten sinks) moved the north
strip to 547 to 570 ps and the south strip to 477 to 586 ps, no cure.

flow/tex_l1/clock_balance.tcl delays the early parts of the tree after it
is built. Its first form put BUFx4 buffers ahead of each early leaf
buffer: on top-16's placement every register came within 566 to 599 ps,
but top-19 took 1,370 buffers (one leaf stood at 650 ps and all were
brought to it) and top-20, aimed at the 98th percentile, 1,062; both
raised the hold buffers from 8.82% to over 10% of cell area, since
neighbouring registers now had different buffers on their clock paths.
The second form puts each buffer as high in the tree as the whole branch
below it is early. On top-16's placement it took 84 buffers, and every
register of ``clk`` came within 557 to 591 ps; in top-20 130 buffers.
Top-20's hold buffers stayed at 10.35% after the tree: bank 3 had been hung
on a tap that left it 40 ps ahead of its wanted lead at the fast corner
(206 ps), and its texel registers took 150 more hold buffers. top-21 adds
delay buffers ahead of such a bank (flow/tex_l1/post_cts.tcl).

top-20 also showed that the bound on ``rst_n`` into the fabric domain's
synchronizer counts the core clock's mean latency through the port's input
delay, which ``-ignore_clock_latency`` does not remove; with the balanced
tree (mean 630 ps) it failed by 178 ps. It is now bounded by the fabric
period (constraints/tex_l1.sdc), the interval at which that synchronizer
samples it.

top-19 and top-20 also kept the top row free of cells under the north
edge's M5 pins (flow/tex_l1/top_row.tcl): in top-17 the grid had no via
stack on that row's outer VSS rail between x = 105 and 165 um, and its
cells dropped 31 mV (4.44%).

top-21: balanced tree, banks at their lead
------------------------------------------

top-21 is top-20 with the banks' lead corrected after they are hung
(flow/tex_l1/post_cts.tcl: bank 3, hung on the tree's root, still stood
40 ps early, and got one delay buffer). It ran from top-20's placement
on bank-10's views, ten threads up to global routing. After the tree:

.. code-block:: text

   clock balance: 308 register groups of clk, means 408.7 to 650.1 ps, target 596.8 ps
   clock balance: 130 buffers, group means 577.6 to 612.0 ps, 0 still early
   macro clocks: u_bank3 lead 211.5 ps at fast, 206.0 wanted
   tex_l1 4_cts: slow WNS -28.7 TNS -144.8 hold 22.9 ps
   tex_l1 4_cts: fast WNS 139.3 TNS 0.0 hold 19.6 ps
   tex_l1 4_cts: slow insertion mean 629.1 min 105.6 max 683.0 ps over 2850 registers
   tex_l1 4_cts: hold buffers 3675, 267.9 um2 (8.91% of cell area); clock buffers 387

The global route after the tree ended at 98 overflowing gcells, as top-18,
at the west banks' texel pins and in the north strip:

.. code-block:: text

   M4              706072        170731           24.18%             1 /  0 / 28
   M6              399549         92708           23.20%             2 /  0 / 65
   M7             1896263        370812           19.55%             1 /  0 /  3
   Total          5439198       1156804           21.27%             5 /  0 / 98

Repair after global routing left setup at -161.5 ps on ``u_bank1/rst_n``:
the reset synchronizer of the core clock stands in the west strip, by the
``rst_n`` pin, and its output reaches the north-east bank's reset pin at
the centre through three buffers and about 150 um of wire, against the
bank's 350 ps input budget (+13.8 ps on placement parasitics). In its first
attempt the hold repair that follows ran 460 passes on texel registers of
the south strip (worst -46.4 ps at ``u_back.texel_data[378]``), whose merge
path is fixed cells, without changing its worst slack or total; the flow
now caps it at 150 passes (flow/tex_l1/grt_pre.tcl).

The stage was run three times:

1. The flow's own global-route stage (``make l1-final
   TEX_ROUTE_SETUP_FLOOR=-1000 TEX_ROUTE_HOLD_FLOOR=-1000``): setup repair
   took 25 minutes, and the hold repair after it ran 460 iterations on the
   south strip's texel registers (worst -46.4 ps at
   ``u_back.texel_data[378]``, total -1,106 ps) without changing either.
   It was stopped. A cap of 150 passes (``repair_timing -max_passes``) did
   not stop the same loop in a second attempt; the hook now caps it at 150
   iterations, not yet tried.
2. With ``SKIP_INCREMENTAL_REPAIR=1`` the stage stopped after its
   incremental route: ``[ERROR EST-0005] Run global_route before
   estimating parasitics for global routing``. The incremental route went
   through the hook of flow/tex_l1/grt_pre.tcl that gives it five
   iterations; whether the hook causes the error is not established.
3. The dirty pass (``TEX_ROUTE_ALLOW_OVERFLOW=1``,
   ``DETAILED_ROUTE_END_ITERATION=20``, 14 threads), which keeps the
   routes of the first global route (98 overflowing gcells) and repairs
   nothing after them:

.. code-block:: text

   tex_l1 5_1_grt: slow WNS -233.6 TNS -13449.5 hold 6.2 ps
   tex_l1 5_1_grt: fast WNS 67.3 TNS 0.0 hold -58.6 ps
   tex_l1 5_1_grt: slow insertion mean 661.9 min 108.3 max 728.6 ps over 2850 registers
   detailed route, violations after each iteration:
   10,502  2,441  1,723  459  423  418  418  418  418  355  298  269  229 ...  152  144

   ... 133 after the 19th, 58 after the 20th (the cap)

Detailed routing converges, unlike top-17's (22,339 after the first pass,
7,907 after the second). Of the 355 markers after the tenth iteration,
210 were M6 shorts, where the global route had left wires on M6 in the
gcells of the west banks' texel pins, which the top closes on M6. The
flow's final report (``make l1-final``, same command):

.. code-block:: text

   tex_l1 6_final_func: slow WNS -245.1 TNS -12911.0 hold -3.6 ps
   tex_l1 6_final_func: fast WNS 20.8 TNS 0.0 hold -39.9 ps
   tex_l1 6_final_func: slew, capacitance and fanout violators: 619
   tex_l1 6_final_func: slow insertion mean 623.2 min 92.1 max 716.2 ps over 2850 registers
   tex_l1 6_final_func: hold buffers 3675, 267.9 um2 (8.91% of cell area); clock buffers 387
   tex_l1 6_final_func: utilization 77.3% (cells, taps and macros over the core)
   tex_l1 6_final_func: router markers 58

.. image:: img/tex_l1_route.png
   :width: 60%

top-21's final layout (flow/lib/picture.py on its final DEF, M7 shown):
the texel and fill columns over the banks take M7 among the supply straps
without the detours of top-17. Its sign-off run is in runs/signoff.rst.

ir-21: static drop of the top, cause and grid change
----------------------------------------------------

top-21's sign-off read 2.46% on VDD and 2.57% on VSS against 2%, at a
bank's centre node. The analysis was repeated in OpenROAD on top-21's
final database with sign-off's resistances and loads, and gave the same
figures (17.21 mV at ``u_bank2`` on VDD, 17.96 mV at ``u_bank3`` on VSS).
Each bank's power (39.29 mW, bank-10's own run, 56.1 mA) is hung on one
node, linked to the middle of each of its M6 pins, and for every
full-width pin that middle is the bank's centre column. On top-21's grid
the nearest V6 arrays stand 3.2 to 7.6 um of 0.288 um pin away from it.
The loss over a bank, VDD of ``u_bank2``:

.. list-table::
   :header-rows: 1

   * - Path
     - mV
     - Share
   * - M6 pin, from V6 to the pin's middle
     - 10.64
     - 63%
   * - M7
     - 2.44
     - 15%
   * - M8
     - 2.24
     - 13%
   * - V6
     - 1.16
     - 7%
   * - V7 and V8
     - 0.35
     - 2%

About 240 V6 arrays of six cuts a net land on each bank, and 65% of its
current passes the 40 on the two M7 columns beside the centre, so more
cuts would not help. The grid (flow/tex_l1/pdn.tcl) now has an M7 pair
centred on each bank column, M8 at 10.8 um instead of 21.6 um, and M5
pairs of their own over the descriptor register files, whose 10.7 mA each
rose through a single M5 strap. Rebuilt on top-21's database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-21
     - 2.46%
     - 2.57%
   * - M7 centre pair only
     - 2.40%
     - 2.37%
   * - M8 at 10.8 um only
     - 1.94%
     - 2.01%
   * - all three changes
     - 1.49%
     - 1.59%

These figures are OpenROAD's on scratch databases that keep top-21's
signal routes, which now cross the new straps; sign-off's own figure waits
for a top run on the new grid. Current density was not judged, and DRC was
not run on the new grid.

top-22: the 8-slot top
----------------------

top-22 builds the top for the 8-slot bank on bank-11's views, before the
bank's LVT round (a copy of its views; the round changed eight cells
inside the bank only): die 301.212 x 278.1 um, the 256 merged texel bits
with both ``texel_data`` pins of a bit under its column, the east fill
stage's 264 flops fixed beside the east banks' fill pins, the grid of
ir-21, and the bank's M6 obstruction restored into the master after
global routing (commit 89fd495 and later). Its floorplan and placement:

.. code-block:: text

   floorplan: 256 texel bits merged through columns over the banks, each loading two output flops
   fill bus: 88 bits along the horizontal channel, 66 through the north strip, 110 through the south strip, 704 buffers and east stage flops and 176 inverters fixed
   texel columns: 1024 texel cells, 792 fill buffers and flops and 264 inverters fixed, 37 moved off tap cells
   worst slack max -1.68
   clock balance: 330 register groups of clk, means 439.8 to 615.3 ps, target 591.5 ps
   clock balance: 124 buffers, group means 571.8 to 611.6 ps, 0 still early
   tex_l1 4_cts: slow WNS -58.4 TNS -1541.4 hold 21.9 ps
   tex_l1 4_cts: fast WNS 108.2 TNS 0.0 hold 18.7 ps

An earlier placement of the same floorplan with the channel bits' east
stage flops left to the placer put most of them by the west banks' fill
pins, 843 ps short of the east pins at global route (187 failing fill
endpoints); fixed beside the east pins, none failed and the global route
overflow fell from 25 to 8 gcells (placement, early bank views).

The global route after the tree (30 iterations) left 129 overflow on 105
gcells: at the west banks' outer edge (x 30 to 50 um, a column that the
bank covers by 45%, capacity 0, one wire each from cells at the west
strip's edge) and at the east banks' texel pins (x 170 to 180 um). Repair
after it took setup from -89.2 to -83.9 ps, on ``u_miss/u_issue``'s L2
request register from ``l2_req_ready`` (a 550 ps port budget and a
capture clock 80 ps early), and ended its hold pass at 127 buffers, where
top-21's had run without end. The stage then stopped:

.. code-block:: text

   Repair antennas...
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The kit has no antenna rules and no diode cell; the flow's antenna repair
after a congested route leaves no routes behind, which is also what
stopped top-21's stage with repair skipped. The top's flow now skips
antenna repair (SKIP_ANTENNA_REPAIR), and the global route was run again
with it.

The second global route, with antenna repair skipped, ran the same route
(129 overflow on 105 gcells) and repair, and passed the stage's end; the
route gate then refused it on timing:

.. code-block:: text

   tex_l1 5_1_grt: slow WNS -83.7 TNS -2562.5 hold 1.9 ps
   tex_l1 5_1_grt: fast WNS 100.0 TNS 0.0 hold -9.6 ps
   tex_l1 5_1_grt: slow insertion mean 679.5 min 110.0 max 798.5 ps over 3120 registers
   tex_l1 5_1_grt: 23558 cells, 3132.3 um2; SLVT 318 (1.3% of cells)
   tex_l1 5_1_grt: hold buffers 4066, 296.4 um2 (9.46% of cell area); clock buffers 412
   route gate: setup -83.7 ps (floor -20), hold -9.6 ps (floor -5) at global route

Every setup miss is the L2 request register (``u_miss/u_issue``'s
``request_block`` and ``l2_req_id``, 62 endpoints), whose load select
comes from ``l2_req_ready``: 550 ps of the cycle are the port's, counted
from the mean clock arrival at the top's registers, and the register's own
clock arrives about 80 ps before that mean. The clock balance aims every
register group at the 98th percentile of the groups' means less 20 ps
(591.5 ps), and the strips' late registers pull the mean itself later
(679.5 ps on the global routes), so the balanced west strip stands early
against the reference of its port budgets. The hold miss is one
scan-enable path into ``u_regs.u_csr`` at the fast corner. The fill bus,
the core reset and the texel registers, top-21's misses, no longer show.

To measure the rest of the 8-slot top, the global-route database that the
gate wrote (5_1_grt-timing.odb, the bank's M6 obstruction restored into it
by the same script as grt_post.tcl) goes on to detailed routing capped at
20 iterations, as top-21 did: a pass for figures, not for sign-off.

Detailed routing of that database, capped at 20 iterations (14 threads,
80 minutes), violations after each iteration:

.. code-block:: text

   10,572  2,430  1,847  817  675  650  610  589  588  487
   448  390  367  297  274  255  244  269  220  210  104 (after the last)

It converges about as top-21's route did (58 markers after its twentieth
iteration), and the cap stopped it with 104 markers.

The final database (``make l1-final`` stages on it, 14 threads):

.. code-block:: text

   tex_l1 6_final_func: slow WNS -70.0 TNS -2132.8 hold -5.7 ps
   tex_l1 6_final_func: fast WNS 98.8 TNS 0.0 hold -31.2 ps
   tex_l1 6_final_func: slew, capacitance and fanout violators: 121
   tex_l1 6_final_func: slow insertion mean 621.9 min 94.5 max 734.3 ps over 3120 registers
   tex_l1 6_final_func: fast insertion mean 356.8 min 49.5 max 429.3 ps over 3120 registers
   tex_l1 6_final_func: hold buffers 4066, 296.4 um2 (9.46% of cell area); clock buffers 412
   tex_l1 6_final_func: utilization 76.8% (cells, taps and macros over the core)
   tex_l1 6_final_func: router markers 104

.. list-table::
   :header-rows: 1

   * - Figure
     - top-21 (16 slots, dirty pass)
     - top-22 (8 slots, repaired, capped route)
   * - Setup, slow corner
     - -245.1 ps
     - -70.0 ps
   * - Hold, slow and fast corner
     - -3.6, -39.9 ps
     - -5.7, -31.2 ps
   * - Slew, capacitance and fanout violators
     - 619
     - 121
   * - Router markers after 20 iterations
     - 58
     - 104
   * - Hold buffers
     - 8.91%
     - 9.46%

.. image:: img/tex_l1_route.png
   :width: 60%

top-22's final layout (flow/lib/picture.py on its final DEF, M7 shown):
the four banks with the vertical and horizontal channels between them,
the descriptor register files in the west strip, and the texel and fill
columns over the banks among the M7 supply straps, with the new pair on
each bank column's centre.

top-23 to top-25: the channel mouth, the slew columns and the tree
------------------------------------------------------------------

Three faults of top-22 were taken apart before another routed pass.

**Slew.** An outer texel column was one BUFx6f driving 275 um of M7 over
both bank rows, and 121 merge inputs missed the 320 ps limit (568 ps at
the slow corner). Each outer column now has a BUFx6f repeater fixed where
it crosses the horizontal channel, in two rows between the channel's east
stage flops and the north fill stage (floorplan.tcl); 192 cells more, and
texel_columns.tcl and texel_hold.tcl count 1,216 texel cells.

**The west mouth.** top-22's 66 M6 shorts lay at the west banks' outer
edge. The global routes showed why: a net such as ``bank_miss_line[11]``
left the west strip, crossed the bank's edge on M4 and M6 (capacity 0
there, since M6 is closed over the bank), rose to M7 over the bank, came
back down into the channel and ran east. The channel's west mouth was full,
and the detour over a closed edge cost the router less. Global routes of
top-22's placement (6 minutes each, 4_cts database):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflowing gcells
   * - top-22's settings
     - 75
   * - M7 closed 4.4 um along the west banks' outer edge
     - 48 (6 nets, all crossing the band)
   * - M3 and M5 adjustments lowered
     - 90
   * - ``-grid_origin`` 90 to 400 DBU
     - 75 in every case (the option has no effect; a gcell grid made
       before the route is replaced by the router's own)

top-23 then placed the design with the repeaters, the M7 band (the west
fill feed columns moved east of it, which the floorplan now checks) and
the new clock order below. Its first global route left 34 overflowing
gcells. A copy with the horizontal channel one M6 period wider (17.248 um,
die 283.86 um tall) left 1, but the requirements allow channels of at most
12 um, so that copy (top-23w) and top-24, built on it, only measured the
timing. On top-23's placement (with the tree of ctsexp-1 below), lower
adjustments on the horizontal layers decided it:

.. list-table::
   :header-rows: 1

   * - Layer adjustments (M2, M3, M4, M5, M6, M7)
     - Overflowing gcells
   * - 0.20, 0.15, 0.10, 0.05, 0.10, 0.05 (top-22)
     - 17 (two nets over the west banks' edge; the L2 pins)
   * - 0.10, 0.15, 0.05, 0.05, 0.05, 0.05
     - 2 (four ``l2_fill_data`` pins beside ``u_desc0``, 2 um from the edge)
   * - 0.05, 0.05, 0, 0, 0, 0
     - 0

The second row is the top's setting now, and the register files stand
5 um from the west edge instead of 2.

**The tree.** top-22 hung the banks after the balance, on taps high in the
tree, with their buffers beside the banks; the wires to the banks loaded
those taps, and on placement parasitics of its 4_cts database the
channels' registers came 90 ps after the west strip's (736.1 against
642.8 ps, slow corner). post_cts.tcl now hangs the macros first, balances,
chooses each macro's tap again and balances once more; each macro's
buffer stands at its tap's driver, so the long wire hangs on the buffer;
the band is 12 ps instead of 20. Even balanced, the L2 request register
missed setup: signoff's port budgets count from a register at the mean
arrival, and with the 5% derates an input path loses about a tenth of the
clock path below the common point. The tree is now LVT BUFx12.

.. list-table::
   :header-rows: 1

   * - Run (after the tree, slow corner)
     - Insertion mean
     - WNS
     - TNS
   * - top-23: RVT tree, macro buffers beside the macros
     - 704.8 ps
     - -69.9 ps
     - -1,269.5 ps
   * - ctsexp-1: top-23's placement, LVT tree, buffers at the taps
     - 506.5 ps
     - -48.9 ps
     - -696.8 ps
   * - top-24: as ctsexp-1 with the 17.248 um channel
     - 500.0 ps
     - -46.1 ps
     - -220.0 ps
   * - top-25: as ctsexp-1 with the new adjustments and register files
     - 496.5 ps
     - +0.1 ps
     - 0

Two fences were tried for the L2 request register's 114 flops beside the
request pins (one inside the west strip's fence, then one cut out of it);
the global placer diverged in both (GPL-0305), and the idea was dropped.
A west strip fence of 90 um instead of 150 um gave the same slack after
the tree as top-25 (0.0 ps), so it was not taken either.

top-25's global route (12 threads) left 18 overflowing gcells, every one
at the east banks' texel pins, where three pins on every sixth M4 track
meet in a gcell that the bank covers by 18% (capacity 2, usage 3), or
where such a net enters the pins' gcell column a few gcells away.
Detailed routing reached the same pins clean in top-22. The route gate
(grt_post.tcl) now lets through a gcell whose every source net has a bank
pin in its column and which is over by no more than those pins, lists
each one, and stops on any other overflow; on the trial report of
top-23's placement (17 gcells) it stops. It also lets hold misses of up
to 30 ps through, since the routes move hold by 20 ps and more (from -9.6
to -31.2 ps in top-22); the ECO round meant to mend hold on the routes is
not part of the build (below).

.. code-block:: text

   route gate: all 18 overflowing gcells are block pin access
   tex_l1 5_1_grt: slow WNS -19.2 TNS -217.8 hold -17.7 ps
   tex_l1 5_1_grt: fast WNS 149.8 TNS 0.0 hold -16.7 ps
   tex_l1 5_1_grt: slow insertion mean 521.2 min 95.3 max 633.1 ps over 3120 registers
   tex_l1 5_1_grt: hold buffers 4167, 303.8 um2 (9.71% of cell area); clock buffers 408

The setup misses are the MBIST select into ``u_desc0``'s register file and
the hold misses its read data into ``u_miss/u_addr``: the register files'
leads came out at 200.8 ps (``u_desc0``) and 288.7 ps (``u_desc1``) at the
slow corner against 56.5 and 142.9 ps at the fast one, where the tap is
chosen, with their buffers at the taps. The L2 request register meets
setup.

top-25's detailed route (14 threads, 64 iterations, 01:24 to 02:00)
ended with 3 markers, against top-22's 104 after its capped 20:

.. code-block:: text

   9555  2097  1432  583  487  443  439  413  404  297  277  250  200
   168   150   137   120  149  116  113  14   14   7    ...  4    3

The last three are an M4 spacing between ``fill_data[20]`` and bank 2's
edge at the west mouth, and an M6 short of ``bank_out_texel[440]`` into
bank 1's closed M6 at its texel pins. The final database:

.. code-block:: text

   tex_l1 6_final_func: slow WNS -56.9 TNS -1621.5 hold 7.2 ps
   tex_l1 6_final_func: fast WNS 150.9 TNS 0.0 hold -24.2 ps
   tex_l1 6_final_func: slow insertion mean 479.0 min 82.3 max 624.3 ps over 3120 registers
   tex_l1 6_final_func: slew, capacitance and fanout violators: 68
   tex_l1 6_final_func: hold buffers 4167, 303.8 um2 (9.71% of cell area); clock buffers 408
   tex_l1 6_final_func: router markers 3

The setup misses run from the north strip's input registers
(``u_front.input_v``) to the bank request registers at the centre, whose
launching clock came out late on the routes again (the slowest register
624 ps against a mean of 479); the hold misses are port inputs into the
same strip and its scan path. The slew violators fell from 121 to 68.
The report's count of signal wires in reserved M6 bands places the bands
from the die's origin, as for the bank; the top's bands run from each bank
row and are obstructions, so that figure does not apply at the top.

**A fault of the new tree stage.** Sign-off of this database (run from a
copy of its files) failed equivalence on the register files' clock pins:
post_cts.tcl's second choice of taps searched every clock tree and hung
both register files on ``fclk``, which also failed the gate-level runs
(an assertion in bank 2's queue control, from the wrong descriptor reads)
and left 976 unlisted crossings. The tap search now takes the core
clock's tree only (flow/tex_l1/macro_taps.tcl), and the ECO round moves
any macro buffer found off that tree to the core clock's tap nearest its
lead, judged on the routed parasitics; in top-25 it moved both register
files, to within 5.4 and 2.0 ps of their 50 ps lead at the fast corner
on those parasitics (its result is below).
Since the tree stage's script changed after top-25's tree was built, the
ECO round and the final steps after it were run by flow/flow.mk's recipes
by hand, without make's stamps; a clean build runs the corrected tree
stage instead. A timing session of that first sign-off run was stopped by
mistake, so its timing checks did not run; its layout checks did: LVS
passes (nothing left under its pending row), routing has the three
markers above, placement, grid and macros pass.

.. image:: img/tex_l1_route_top25.png
   :width: 60%

top-25's final layout before its ECO round (flow/lib/picture.py on its
final DEF, M7 shown).

**top-25's ECO round** (flow/tex_l1/eco.tcl, run by flow/flow.mk's
recipes by hand, 9 threads, 02:22 to 03:16) moved both register files'
buffers to ``clknet_2_2_0_clk``, judged on the routed parasitics, which
have none for the moved nets; repair_design then inserted 33 buffers on
wire-load estimates (EST-0027), repair_timing mended setup to +0.042 ps
and hold to +5.2 ps on those figures, 258 cells changed and 1,330 nets
were routed again (6,658 violations after the first pass, 3 after the
sixth and at the end). The final report of the result:

.. code-block:: text

   tex_l1 6_final_func: slow WNS -845.4 TNS -70005.4 hold -596.5 ps
   tex_l1 6_final_func: fast WNS -375.5 TNS -8867.2 hold -737.6 ps
   tex_l1 6_final_func: slew, capacitance and fanout violators: 96
   tex_l1 6_final_func: hold buffers 4264, 310.9 um2 (9.91% of cell area); clock buffers 408
   tex_l1 6_final_func: router markers 3

The register files' clock arrives about 700 ps after their input
registers (hold -731 ps into ``u_desc0``), since the stub from the new
tap, near the centre, to the west strip had no parasitics when the tap
was chosen; and a repeater that repair_design placed on a wire-load
estimate drives 91 fF with a 583 ps slew on the routes (setup -325.5 ps,
``u_xing_fabric.request_addr`` to ``u_csr.stat_addr``). The round is
therefore not part of the top's build: sign-off, flat timing, the
targets and the hand-off read the top's final database again. The fix
for the register files is the corrected tree stage of a new run; an ECO
round needs parasitics for the nets it makes (an estimate after global
routing of the changed nets) before it repairs.

ctsexp-2 ran the corrected tree stage on top-25's placement (tree only,
6 threads): both register files hang on the core clock's tree
(``clknet_0_clk`` and ``net6179``), the banks' leads at the fast corner are
202.1 to 213.0 ps against 204, and after the tree's repair setup is
+0.9 ps and hold +23.2 ps (SS) and +19.1 ps (FF). The register files'
leads are still poor (8.8 and -16.8 ps at the fast corner against 50),
since the taps near them are few and high in the tree; the hold repair
covers them.
