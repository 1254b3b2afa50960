Runs
====

Each row is one run of the flow or of the sign-off tool on the commit named.
Slack is at the slow corner in ``func`` (``mbist`` was equal in every run
below), or in the flow's combined mode where the run says so (bank-4,
top-3, top-4). SRAM timing rests on the kit's typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - bank-1
     - tex_bank
     - global route
     - -41.2
     - -36,771
     - 14.7
     - 0
     - not run
     - 42,970 / 8,660 um2 (synthesis)
   * - bank-2
     - tex_bank
     - global route
     - +12.7 (placed +22.9)
     - 0
     - 17.1
     - 0
     - not run
     - 29,614 / 7,769 um2 (synthesis)
   * - bank-3
     - tex_bank
     - placement in CI on a clean clone, 134.3 x 120.4 um
     - +19.9
     - 0
     - not read
     - not run
     - not run
     - 51.8% utilization (floorplan check)
   * - top-1
     - tex_l1
     - placement
     - -264.1
     - -2,584
     - not read
     - not finished
     - not run
     - 14,367 (synthesis, banks as macros)
   * - top-2
     - tex_l1
     - global route, 3 iterations
     - -44.7 (placed)
     - -700
     - -130 (before the tree)
     - 73,804
     - not run
     - 17,482 placed, 2,425 um2
   * - bank-4
     - tex_bank
     - global route and views, RTL with the refetch on the miss port
     - +3.7 (placed +18.7)
     - 0
     - 6.1
     - 0
     - not run
     - 29,943 / 7,810 um2 (synthesis), 52% utilization
   * - top-3
     - tex_l1
     - global route, 30 iterations, not converged
     - -44.3 (placed)
     - -346
     - not read
     - 77,675 (66,295 after 3)
     - not run
     - 14,227 (synthesis), west strip fenced, scan stitched
   * - top-4
     - tex_l1
     - global route, 3 iterations (front end fenced at the centre, dropped)
     - -106.8 (placed)
     - -1,087
     - not read
     - 92,388
     - not run
     - 
   * - bank-5
     - tex_bank
     - clock tree, detailed route, fill, GDS
     - -18.7
     - -71.4
     - -5.2 (fast)
     - 0
     - 0 router markers
     - 33,167 cells, 5,011 um2, 54% utilization
   * - bank-6
     - tex_bank
     - M2 rails and per-macro M5 grids, repair margins; to GDS and sign-off
     - +8.9
     - 0
     - -21.1 (SS), -13.8 (FF)
     - 0
     - 0 (sign-off deck)
     - 54.6% utilization, hold buffers 4.1%, SLVT 1.0%
   * - bank-7
     - tex_bank
     - texel pins at the north end, SDC read again on the global routes; to GDS
     - +16.9
     - 0
     - +18.4 (SS), +8.2 (FF)
     - 0
     - 0 router markers
     - 54.6% utilization, hold buffers 4.25%, 50 slew violators (one net)
   * - top-5
     - tex_l1
     - placed on bank-7's abstract, texel columns; 3-iteration global route
     - 
     - 
     - 
     - 211,488 (M7 closed over the banks); 14,615 with M8 in the router's range
     - not run
     - 
   * - top-6
     - tex_l1
     - all merged texels through the strips; 3-iteration global route
     - -115.1 (placed)
     - -2,140
     - 
     - 25,585
     - not run
     - 
   * - bank-8
     - tex_bank
     - texel pins over the northern 74 um; to GDS and sign-off
     - +24.4 (sign-off +24.1)
     - 0
     - +33.2 (SS), +12.2 (FF); sign-off +11.7
     - 0
     - 0 (sign-off deck)
     - 54.6% utilization, hold buffers 4.59%, SLVT 0.7%, 30 slew violators (one net)
   * - top-7
     - tex_l1
     - 256 texel bits through the horizontal channel, 256 through the strips; 3-iteration global route
     - -129.7 (placed)
     - -7,685
     - 
     - 12,118
     - not run
     - 
   * - top-8
     - tex_l1
     - 128 through the horizontal channel, 384 through the strips; 3-iteration global route
     - -111.5 (placed, early bank abstract)
     - -4,040
     - 
     - 3,574
     - not run
     - 
   * - top-9
     - tex_l1
     - full flow on bank-8's final views, dirty pass; clock tree, global route stopped
     - -158.5 (after the tree)
     - -796
     - +38.8 (SS), +15.8 (FF)
     - 2,700 to 7,365, not converging
     - not run
     - hold buffers 9.08%, tree skew 475 ps (SS)
   * - top-10
     - tex_l1
     - top-9's tree, global route with 10 iterations, dirty pass; stopped
     - 
     - 
     - 
     - 3,780 and 6,644 (two attempts)
     - not run
     - incremental route after repair refuses congestion (GRT-0116)
   * - top-11
     - tex_l1
     - placement and 3-iteration global route, all fill bits through the strips
     - -310.9 (global route)
     - -3,457
     - not read
     - 8,466
     - not run
     - M7 over the banks and the north strip overflow
   * - top-12
     - tex_l1
     - as top-11, a third of the fill bits along the channel
     - -69.0 (global route)
     - -922
     - not read
     - 2,613
     - not run
     - crossing clear; columns meet the M7 supply straps
   * - top-13
     - tex_l1
     - as top-12, columns clear of the straps
     - -73.8 (global route)
     - -1,671
     - not read
     - 2,040
     - not run
     - 
   * - top-14
     - tex_l1
     - as top-13, land buffers under the drop columns
     - -333.0 (global route, a scan port)
     - 
     - not read
     - 1,863
     - not run
     - 
   * - top-15
     - tex_l1
     - as top-14, columns placed by the router's gcell count
     - -228.7 (global route, a scan port)
     - 
     - not read
     - 2,204
     - not run
     - floorplan taken into top-16
   * - top-16
     - tex_l1
     - full flow on bank-8's final views, fill bus through the strips; placement, clock tree; global route not converging, stopped
     - +4.8 placed (func and mbist); -46.2 after the tree
     - -169 (after the tree)
     - +33.4 (SS), +20.0 (FF), after the tree
     - 2,897 (placed, 30 iterations)
     - not run
     - 22,641 cells, 2,974 um2; hold buffers 9.05%; tree insertion 103.6 to 614.9 ps (SS)
   * - top-17
     - tex_l1
     - top-16's tree to GDS, dirty pass: congested routes kept, detailed route cut at 2 iterations; sign-off run
     - -196.9 (flow); sign-off -363.7
     - -10,965 (flow)
     - -31.6 (SS), -77.1 (FF)
     - 5,184 (10 iterations)
     - 7,907 router markers; sign-off drc, lvs (190 shorts) open
     - SIGNOFF OPEN tex_l1, 21 passed (function, equivalence, bench, gate-level, crossings); IR 2.46% / 4.44%
   * - bank-9
     - tex_bank
     - routing ECO on bank-8, whole block routed again; not kept
     - +25.1
     - 0
     - +34.3 (SS), +14.2 (FF)
     - 
     - 0 router markers
     - 19 slew violators on another select net; 228 wire points on the reserved M6 tracks
   * - bank-10
     - tex_bank
     - at most 24 loads a net in the flow; synthesis to GDS and sign-off
     - +22.9 (sign-off +22.9)
     - 0
     - +32.2 (SS), +11.4 (FF); sign-off +8.4
     - 0
     - 0 (sign-off deck)
     - SIGNOFF PASS tex_bank; 0 slew violators; 54.9% utilization, hold buffers 4.90%, SLVT 0.6%
   * - flat-2
     - both
     - flat timing, top-17 with bank-10, three modes, two corners
     - -452.9 (func, SS)
     - -112,924
     - -51.5 (SS), -77.1 (FF)
     - 
     - 
     - scan-3: 80 chains shift on the routed netlists
   * - top-18
     - tex_l1
     - synthesis to global route on bank-10's views, M6 closed over the banks by the top; stopped in the incremental route after repair
     - -28.3 (after the tree)
     - -719 (after the tree)
     - +26.4 (SS), +20.0 (FF), after the tree
     - 92 (30 iterations, after the tree)
     - not run
     - 22,753 cells, 3,001 um2; hold buffers 8.82%; tree insertion 101.8 to 599.8 ps (SS)
   * - top-19
     - tex_l1
     - as top-18, clock balance with buffers at each leaf, top row kept empty under the north pins; stopped after the tree
     - -178.2 (after the tree, rst_n bound)
     - -1,131
     - +23.8 (SS), +19.6 (FF)
     - not run
     - not run
     - 24,680 cells; 1,370 balance buffers; hold buffers 9.70%
   * - top-20
     - tex_l1
     - as top-19, balance by branch, rst_n bounded by the fabric period; stopped after the tree
     - -44.7 (after the tree)
     - -680
     - +21.5 (SS), +3.0 (FF)
     - not run
     - not run
     - 23,560 cells; 130 balance buffers; hold buffers 10.35%; bank 3 40 ps early
   * - top-21
     - tex_l1
     - as top-20, banks at their wanted lead; dirty pass to GDS (first global route kept, no repair after it, detailed route capped at 20 iterations)
     - -245.1 (flow); -233.6 at global route
     - -12,911 (flow)
     - -3.6 (SS), -39.9 (FF)
     - 98 (30 iterations, after the tree)
     - 58 router markers (10,502 after the first iteration)
     - 22,880 cells, 3,007 um2; hold buffers 8.91%; 130 balance buffers; 619 slew, capacitance and fanout violators
   * - flat-3
     - both
     - flat timing, top-21 with bank-10, three modes, two corners
     - -253.8 (func, SS)
     - -455,995
     - -49.5 (SS), -56.6 (FF)
     - 
     - 
     - 4,074 setup misses at SS against the top's 161 on the bank's views
   * - ci-13
     - both
     - CI on a clean clone of 0563117, 23 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-12, with the top's flow changes of top-21 (global-route hooks)
   * - ci-12
     - both
     - CI on a clean clone of d1051d2, 26 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - bench, mutants, coverage, bank placement and checks, scan shift, xcheck, bad-input cases
   * - ci-11
     - both
     - CI on a clean clone of ae61f34, 23 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - bank placed with the fanout limit; bench, mutants, coverage, checks and bad-input cases
   * - ci-10
     - both
     - CI on a clean clone of 3967a0a, 23 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-9
     - both
     - CI on a clean clone of commit fc53082, 24 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - bench, mutants, coverage, bank placement and checks, scan shift, xcheck, bad-input cases
   * - ci-8
     - both
     - CI on a clean clone of commit 8b90ab6, 26 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - bench, mutants, coverage, bank placement and checks, scan shift, xcheck, bad-input cases
   * - bench-2
     - both
     - signoff ``--only lock,design,bench`` on commit 2a0132f
     - 
     - 
     - 
     - 
     - 
     - 12 runs pass on each level; 9 clocks, 1,000 quads, MBIST 1,286
   * - cov-1
     - both
     - ``make coverage`` and signoff mutants, bench of commit 7e8d24e
     - 
     - 
     - 
     - 
     - 
     - lines and branches 100% both levels (one waiver); mutants 30/30 and 19/20 both levels
   * - scan-1
     - both
     - ``make scan-shift`` on placed databases
     - 
     - 
     - 
     - 
     - 
     - bank 16 of 16 chains, top with four banks 80 of 80 chains shift
   * - xcheck-1
     - tex_l1
     - ``make xcheck`` on the synthesized netlists
     - 
     - 
     - 
     - 
     - 
     - no control output unknown after both minimum resets
   * - gatesim-2
     - tex_bank
     - signoff ``--only gatesim`` on the bank-5 netlists, commit f03b497
     - 
     - 
     - 
     - 
     - 
     - 24 of 24 runs pass (synthesis and final, random and all-ones starts)
   * - ci-7
     - both
     - CI on a clean clone of commit f4186fe, 28 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - bench, mutants, coverage, bank placement and checks, scan shift, xcheck, bad-input cases
   * - ci-4
     - both
     - CI on a clean clone of commit ec3d033, 24 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - bench, mutants, coverage, bank placement and checks, scan shift, xcheck, bad-input cases
   * - ci-3
     - both
     - CI on a clean clone, 32 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - mutants: tex_l1 29/30 and 19/20, tex_bank 25/30 (open)
   * - bench-1
     - both
     - signoff ``--only lock,design,bench``
     - 
     - 
     - 
     - 
     - 
     - 12 runs pass on each level
   * - early-1
     - both
     - signoff ``--early``
     - 
     - 
     - 
     - 
     - 
     - PARTIAL with sdc, constrained, exceptions passed
   * - size-1
     - both
     - synthesis of the same RTL at 16 and at 8 texel slots (banks as black boxes at the top)
     - 
     - 
     - 
     - 
     - 
     - 8 slots: bank 25,235, top 15,701, block 116,641 cells; 16 slots: 29,423, 15,427, 133,119
   * - ir-21
     - tex_l1
     - static drop of top-21's database analysed in OpenROAD with sign-off's loads, and grids rebuilt on it
     - 
     - 
     - 
     - 
     - 
     - 2.46% / 2.57% reproduced; M7 pair on each bank centre, M8 at 10.8 um and register-file straps give 1.49% / 1.59%
   * - bank-11
     - tex_bank
     - 8 slots, 124.578 x 120.992 um; synthesis to GDS, LVT ECO of one path, views and sign-off
     - +23.3 (sign-off +23.3)
     - 0
     - +38.4 (SS), +14.9 (FF); sign-off +14.9
     - 0
     - 0 (sign-off deck)
     - SIGNOFF PASS tex_bank; 52.2% placed, 55.1% final; IR 0.744%; hold buffers 5.83%; SLVT 0.9%
   * - top-22
     - tex_l1
     - 8-slot top on bank-11's views, new floorplan and grid; global route with repair (129 overflow kept), detailed route capped at 20 iterations, GDS and sign-off
     - -70.0 (flow), -74.2 (sign-off); -83.7 at global route
     - -2,133 (flow)
     - -5.7 (SS), -31.2 (FF)
     - 129 on 105 gcells (30 iterations, after the tree)
     - 104 router markers (10,572 after the first iteration); sign-off 63 markers
     - SIGNOFF FAIL tex_l1, 23 checks pass (ir 1.51%, macros); 121 slew pins; port skew 90.7 ps; hold buffers 9.46%
   * - flat-4
     - both
     - flat timing, top-22 with bank-11, three modes, two corners
     - -52.3 (func, SS)
     - -1,934
     - -5.7 (SS), -31.2 (FF)
     - 
     - 
     - 113 setup misses at SS, all behind l2_req_ready; scan-5: 80 chains shift on the routed netlists; targets-3: 22 top misses (bank clock pins 88.2 ps apart)
   * - ci-14
     - both
     - CI on a clean clone of 89fd495 (8 slots, simulations and flow side by side), 11.5 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - bench, mutants and coverage on both levels, the bank placed and checked, early checks of both levels
   * - ci-15
     - both
     - CI on a clean clone of abd3a24 (after top-22's records), 12 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-14, with the hand-off maps' bad cases
   * - top-23
     - tex_l1
     - repeaters on the outer texel columns, M7 closed along the west banks' edge, macros hung before the balance; RVT tree; stopped after the first global route
     - -69.9 after the tree
     - -1,270
     - +20.7 (SS), +16.2 (FF)
     - 34 (first route)
     - not run
     - insertion 704.8 ps (SS); 1,216 texel cells fixed
   * - top-23w, top-24
     - tex_l1
     - top-23 with a 17.248 um horizontal channel (over the 12 um limit, timing only); top-24 adds the LVT tree with macro buffers at their taps; to global route and to the tree
     - -44.4 at global route (top-23w); -46.1 after the tree (top-24)
     - -220 (top-24, tree)
     - -5.4 (FF, top-23w)
     - 1 (top-23w, first route)
     - not run
     - insertion 592.6 ps (top-23w), 500.0 ps (top-24)
   * - ctsexp-1, grtexp-4
     - tex_l1
     - top-23's placement with the LVT tree (clock tree only), then global routes of it with three sets of layer adjustments
     - -48.9 after the tree
     - -697
     - +20.1 (SS)
     - 17, 2, 0 (runs/top.rst)
     - not run
     - insertion 506.5 ps
   * - top-25
     - tex_l1
     - as ctsexp-1 with M2 0.10, M4 and M6 0.05 and the register files 5 um from the west edge; global route with repair, detailed route (64 iterations), final
     - +0.1 after the tree, -19.2 at global route, -56.9 final
     - -1,622 (final)
     - +7.2 (SS), -24.2 (FF) final
     - 18, all at the east banks' texel pins (pin access)
     - 3 router markers
     - hold buffers 9.71%; 68 slew violators; insertion 479.0 ps (SS, final); register files hung on fclk
   * - top-25 sign-off (first)
     - tex_l1
     - sign-off of top-25's final files from a copy; one timing session stopped by mistake, so the timing checks did not run
     - not run
     - 
     - not run
     - 
     - 54 V1.S.3 (sampled windows), 3 routing markers; LVS passes
     - SIGNOFF FAIL tex_l1, 13 pass; equivalence, gate-level runs, crossings, power and drop fail on the register files' clock
   * - top-25 ECO
     - tex_l1
     - ECO round on top-25's routed database (register files moved to the core clock, repair, 1,330 nets routed again), by hand; not part of the build
     - -845.4 (final report)
     - -70,005
     - -596.5 (SS), -737.6 (FF)
     - 
     - 3 router markers
     - register files' clock about 700 ps late; 96 slew violators; hold buffers 9.91%
   * - ctsexp-2
     - tex_l1
     - top-25's placement, clock tree with the corrected tap search (tree only)
     - +0.9 after the tree
     - 0
     - +23.2 (SS), +19.1 (FF)
     - 
     - 
     - register files on the core clock's tree; bank leads 202.1 to 213.0 ps (FF, wanted 204)
   * - top-26
     - tex_l1
     - floorplan to global route, M2 followpin rails, corrected tap search, clock detour buffer; stopped in the global-route hold repair
     - +0.9 after the tree
     - 0
     - +23.2 (SS) after the tree; -214 at the register files on the routes
     - not read
     - not run
     - register files on taps at the die's centre (150 um stubs); hold buffers 7.23% after the tree
   * - top-27
     - tex_l1
     - tree stage again with register-file taps within 40 um, global route; stopped in the repair at -40.9 ps (gate floor -20)
     - -0.5 after the tree, -194.4 before the route repair
     - 
     - +20.6 (SS), +19.8 (FF) after the tree
     - not read
     - not run
     - register-file leads 62.0 and 59.2 ps FF (50 wanted); bank request path 177 ps apart in clock on the routes
   * - top-28
     - tex_l1
     - top-27's tree, global route with the balance on the routes; stopped (EST-0005, then a target of 669 ps over the north strip's groups at 685 ps)
     - 
     - 
     - 
     - not read
     - not run
     - groups' means 492.0 to 684.9 ps on the routes (SS)
   * - top-29
     - tex_l1
     - far tree branches re-hung (44 buffers), tree, global route with the detour buffer and repair
     - +1.4 after the tree, +0.1 at global route
     - 0
     - +29.2 (SS), +17.1 (FF) at global route
     - 28, all at the east banks' texel pins (pin access)
     - 
     - hold buffers 6.31%; groups' means 532.6 to 588.7 ps on the routes before repair; insertion 547.8 ps (SS)
   * - top-29 detailed route
     - tex_l1
     - detailed route of top-29's global route, stopped unconverged (stopped in its 18th iteration, 1,541 violations after the 17th)
     - 
     - 
     - 
     - 
     - 306 after 16 iterations, 1,541 after 17; most at the west mouth (M2 to M4) and the south edge (M5)
     - M2 resources 863,465 against 989,305 in top-25 (M2 rails)
   * - drtexp-1
     - tex_l1
     - diagnostic: top-29's global-route database with the M2 rails and the grid's M1 and M2 vias deleted, detailed route (not a valid grid)
     - 
     - 
     - 
     - 
     - 159 after 16 iterations (top-29: 306), 135 after 19 (top-25: 113); 78 at the west mouth after 10 (top-29: 290)
     - shows the M2 rails as the cause of the mouth's slow routing
   * - top-30
     - tex_l1
     - M2 rails cut back to pads under the via stacks (post_pdn.tcl), from the floorplan; tree and global route as top-29; detailed route stopped unconverged
     - +1.4 after the tree, +0.2 at global route
     - 0
     - +29.3 (SS), -3.4 (FF) at global route
     - 7, all at the east banks' texel pins (pin access)
     - detailed route: 132 after 16 iterations (top-29: 306), 28 after 20, 12 after 50; stopped in the 51st (no database)
     - hold buffers 6.57% at global route; iterations of 1 to 3 minutes to the 20th (top-29: up to 15), then stubborn-tile passes of up to 24 minutes and a 51st of over 50; the 12 left at the east banks' texel pin out_texel[8] (M6) and the west banks' west edge (M2 to M4)
   * - top-30c
     - tex_l1
     - diagnostic: top-30's global route, detailed route capped at 22 iterations, final steps; sign-off of slack, clocks, electrical, ir, power, grid, parasitics, corners and routing only
     - -43.0 (SS, sign-off)
     - 
     - -18.8 (FF, sign-off)
     - 
     - 19 (capped route)
     - port skew 124.0 ps (north strip's input registers); 83 slew pins (SS); IR 1.924% (VDD), 1.568% (VSS); power 30.6 mW (estimate)
   * - top-31
     - tex_l1
     - channel via stacks beside the bank pins left out, fence members spread (commit 6602639), from the floorplan; detailed route to the end
     - +0.1 at global route, -33.2 (SS, final report)
     - -320.9 (final report)
     - +29.3 (SS), +17.0 (FF) at global route; +23.3 (SS), +0.6 (FF) final report
     - 4, all at the east banks' texel pins (pin access)
     - detailed route converged: 6 after 20 iterations, 1 from the 22nd to the 64th (77 minutes); sign-off on the final files (partial runs): DRC passes (174 of 868 windows), LVS, equivalence, gate-level runs, crossings and SDC checks pass, routing 1 (``fill_data[5]`` at bank 2's west edge); setup -33.2 ps, port skew 57.0 ps (FF), 76 slew pins, IR 2.716% / 2.808%
     - hold buffers 6.59%; insertion 540.4 ps mean, 586.9 max (SS, final report); 76 slew, capacitance and fanout violators (final report)
   * - top-31 ECO
     - tex_l1
     - ECO round on top-31's routed database (flow/tex_l1/eco.tcl), four attempts, each changing the script; not completed, no database
     - +0.4 on the repair's estimate (from -33.2)
     - 
     - one hold buffer
     - 
     - last attempt: 15 violations from the 13th pass, stopped in the 17th
     - slew repair: 62 violations, 57 buffers; stops on GRT-0703 (incremental route), 1,019 M1 markers (clock nets' non-default rule), DRT-1231 (block pins without access point)
   * - flat-5
     - both
     - flat timing, top-31's final files (before the ECO round) with bank-11, three modes, two corners
     - -43.8 (func, SS)
     - -386.0
     - +28.5 (SS), +0.6 (FF)
     - 
     - 
     - 27 setup misses at SS: bank 0's queue control into the top's credit count (-43.8 ps), then the top's own front-end paths (-33.2 ps); no hold miss; shift met
   * - targets-4
     - both
     - ``make check-targets`` on bank-11 and top-31's final files (before the ECO round)
     - 
     - 
     - 
     - 
     - 
     - bank and top layout targets pass (top: SLVT 0.60%, hold buffers 6.62%, channels under 12 um, no M6 over the banks); clock part 15 failures: bank clock pins 44.2 ps apart (SS) against 20, six tree drivers without parasitics in the flow's SPEF
   * - bank-12
     - tex_bank
     - east-edge pins on heights clear of the top's rail stacks; floorplan to GDS, views and sign-off
     - +17.2 (sign-off +15.9)
     - 0
     - +27.4 (SS), +9.3 (FF); sign-off +9.7
     - 0
     - 0 (sign-off deck)
     - SIGNOFF PASS tex_bank; port skew 49.4 ps; IR 0.744%; hold buffers 5.42%; SLVT 0.8%
   * - top-32
     - tex_l1
     - top on bank-12's views: every channel stack kept, fill-bus middle buffers, repair margins, LVT clock balance; synthesis to final files (12 threads) and sign-off's timing and supply checks
     - -0.7 (sign-off -0.7); +30.2 at global route
     - -0.7
     - +22.7 (SS), +13.2 (FF); sign-off +13.2
     - 0 beyond 6 block pin access gcells
     - 21 after 64 iterations (M6 shorts, 5 nets at the east banks' edge); sign-off 18
     - IR 1.85% / 1.78% (passes); 20 slew pins; port skew 63.3 ps; hold buffers 6.18%
   * - top-32 sign-off
     - tex_l1
     - whole sign-off run (every check, -j 10) on copies of top-32's final files, before its ECO round
     - -0.7
     - 
     - +13.2 (FF)
     - 
     - 18 routing violations; DRC 0 in 174 of 868 windows; LVS 2 shorts
     - SIGNOFF FAIL tex_l1, 22 checks pass; failed lvs, levels (copy without the bank's run), record; open routing, slack, clocks, electrical
   * - top-32 ECO
     - tex_l1
     - ECO round on top-32's routed database (partial reroute): 19 buffers for 21 slew violations, one VT swap for setup; 864 nets routed again, 818 of them beside block pins
     - +5.0 est. (repair, from -0.7)
     - 
     - 
     - 
     - 26 from the 19th pass to the 39th; stopped in the 40th, no database
     - not part of the build
   * - flat-6
     - both
     - flat timing, top-32's final files with bank-12, three modes, two corners
     - -44.1 (51 endpoints, bank queue control to u_back.credit_count)
     - -1,267
     - +22.8 (SS), +1.4 (FF)
     - 
     - 
     - hold met in every mode
   * - grt-trial-33
     - tex_l1
     - diagnostic: the first global route of top-32's tree database with M7 closed over 1.4 um inside each bank's pin edge (4 threads)
     - 
     - 
     - 
     - 0 (top-32: 6 block pin access gcells)
     - 
     - no guide on M2 to M6 wholly inside a bank (top-32's routes: 546); decided the band in post_pdn.tcl
   * - top-33
     - tex_l1
     - M7 band along the banks' pin edges, guide gate, clock branches measured through long-wire repeaters, a buffer beside each bank's clock pin (commits 2c7daaa, 45549b4); floorplan to final files (12 threads)
     - -17.9 (sign-off -17.9); +25.3 at global route
     - -48.6 (final report)
     - +18.5 (SS), +10.5 (FF); sign-off +10.8
     - 0 (the router's table; the gate's 6 block pin access gcells were top-32's report, read stale)
     - 2 after 64 iterations (179 minutes; M3/M4 spacing at bank 2's edge by the west mouth); sign-off 2, no short
     - port skew 37.8 ps (passes); IR 1.47% / 1.61%; 18 slew pins; hold buffers 6.81%
   * - top-33 sign-off
     - tex_l1
     - whole sign-off run (every check, -j 10) on the machine's build folder with top-33's final files
     - -17.9
     - 
     - +10.8 (FF)
     - 
     - routing 2; DRC 0 in 174 of 868 windows; LVS clean
     - SIGNOFF FAIL tex_l1, 24 checks pass (clocks and ir among them); failed lvs and clocks only on stale pending rows (removed), record (power figure, recorded again); open routing, slack, electrical
   * - flat-7
     - both
     - flat timing, top-33's final files with bank-12, three modes, two corners
     - -18.3 (34 endpoints, the top's own paths)
     - -266.0
     - +18.5 (SS), +10.9 (FF)
     - 
     - 
     - the banks' queue control into the credit count meets; flat and top within 0.4 ps
   * - targets-6
     - both
     - ``make check-targets TARGETS_DEPS=`` on bank-12 and top-33's final files
     - 
     - 
     - 
     - 
     - 
     - bank and top layout targets pass (0 M6 shapes over the banks); clock part: bank clock pins 40.4 ps apart (SS), 22.7 (FF) against 20; no tree driver without parasitics
   * - top-33 ECO
     - tex_l1
     - ECO round on a copy of top-33's routed database (partial reroute, 4 threads): 19 buffers for 20 slew violations, 3 cells to LVT for setup; 550 nets routed again, 483 of them beside block pins
     - +1.1 est. (repair, from -17.9)
     - 
     - 
     - 
     - 7,044 after the 0th pass (30 minutes); stopped in the 1st, no database
     - not part of the build; the bank's eco_vt.tcl tried on the same copy stopped at once (15 of the 18 slew pins are driven straight from the east banks' miss outputs)
   * - top-33 VT trial
     - tex_l1
     - the setup part of flow/tex_bank/eco_vt.tcl (LVT swaps, no wire moved) as a trial on a copy of top-33's routed database, final steps, sign-off's slack, electrical, clocks, parasitics and corners checks
     - +5.6 (sign-off)
     - 0
     - +10.8 (FF, sign-off)
     - 
     - as top-33 (no wire moved)
     - 24 cells to LVT in 8 rounds; slack passes but for the pending row; clocks pass; 18 slew pins stay; not part of the build
   * - top-34 (first attempt)
     - tex_l1
     - the banks' input pins limited to 320 ps in their view, every inserted cell of a fenced unit left where repair put it, the top's VT stage (commit 53e7ea3); synthesis to global route (12 threads)
     - 
     - 
     - 
     - 16 gcells over at the west banks' outer edge (x 39.9 to 44.5 um)
     - 
     - 726 nets across the west strip's edge (top-33: 666); stopped at the route gate; decided the fence rule of f8df67b
   * - top-34 (second attempt)
     - tex_l1
     - fence rule of f8df67b (only inserted cells on nets that leave the fence stay out); placement to global route
     - 
     - 
     - 
     - 0 (router's table)
     - 
     - 610 nets across the edge; the gate read the first attempt's report (16 gcells) and stopped it; decided the gate's change in f8df67b
   * - top-34
     - tex_l1
     - commit f8df67b: from the global route (placement and tree of the second attempt), detailed route (12 threads)
     - +17.3 at global route
     - 0 at global route
     - +23.6 (SS), +17.9 (FF) at global route
     - 0 (router's table)
     - 2 from the 28th iteration on (bank 2's north-west corner, as top-31 and top-33); stopped in its 53rd iteration by the session's end, no routed database
     - hold buffers 6.71% at global route; bank clock pins 40.2 ps (SS) and 23.6 ps (FF) apart by the tree stage's estimate
   * - top-35
     - tex_l1
     - commits 0495e24 and d1855d4 (edge via blockages counted from the outline, the banks' clock pins balanced, detailed route capped at 30 passes): synthesis to final files and the VT stage (12 threads, on bank-12)
     - +5.8 (final report after the VT stage); +24.0 at global route
     - 0
     - +4.2 (SS), +3.1 (FF)
     - 0 (router's table)
     - 7 after 30 iterations (152 minutes): 3 metal spacing at the west banks' edges, 2 cut shorts of the same vias with the blockages, 2 against blockages at the north banks' north edge that the corrected rule (fb40d0e) no longer makes
     - VT stage: 7 cells to SLVT, 37 to LVT, 3 slew pins left; hold buffers 6.81%; 23,203 cells
   * - top-36
     - tex_l1
     - commit 487559f (edge via rule counted from each layer's obstruction, signal pins only in the pin margin; one delay procedure in the tree stage): synthesis to global route in a build folder of its own (8 threads, on bank-12's views)
     - +24.0 at global route
     - 0
     - +23.7 (SS), +14.9 (FF) at global route
     - 0 (router's table); no guide through a bank's closed layers
     - not routed
     - 248 edge via blockages; tree stage and global route as top-35's (same bank clock balance, 12.3 / 10.5 ps on the estimate)
   * - top-35 sign-off
     - tex_l1
     - whole sign-off run (every check, -j 10) on the machine's build folder with top-35's final files
     - +5.8 (slack passes but for the stale pending row, now removed)
     - 
     - 
     - 
     - routing 7 (above)
     - see runs/top.rst, top-35; open electrical (3 slew pins) and routing
   * - top-35 record
     - tex_l1
     - ``signoff run --only slack,record --record`` on top-35's final files, after the stale slack row was removed
     - +5.8
     - 
     - +2.9 (TT)
     - 
     - 
     - slack passes (54 of 54 items); setup and hold slack written to runs/signoff.csv
   * - flat-8
     - both
     - flat timing, top-35's final files with bank-12, three modes, two corners
     - -22.6 (33 endpoints, input ports l2_req_ready and others)
     - -364.7
     - +39.7 (SS), +3.1 (FF)
     - 
     - 
     - the input ports' budgets count from the mean clock arrival over every register of the flat netlist, the banks' among them (reference u_bank0's write_pointer[2] at 625.2 ps, against the top's mean of 553.8 ps); the top alone meets
   * - targets-7
     - both
     - ``make check-targets TARGETS_DEPS=`` on bank-12 and top-35's final files
     - 
     - 
     - 
     - 
     - 
     - all 0 failures; bank clock pins 3.3 ps apart (SS), 3.8 ps (FF) against 20
   * - bank-13
     - tex_bank
     - bank-12's flow rebuilt from an empty build folder (commit ba06bff, eight threads, synthesis to views), then the whole sign-off run (-j 10)
     - +17.2 (sign-off +15.9)
     - 0
     - +27.4 (SS), +9.3 (FF); sign-off +9.7
     - 0
     - 0 (sign-off deck)
     - SIGNOFF PASS tex_bank, 29 checks, with the limits that plan 24,000 cells; every figure as bank-12 (hold buffers 5.42%)
   * - size-2
     - both
     - ``signoff run --only lock,size`` on each level's synthesized netlist of commit ba06bff, with the locked limits that plan 24,000 bank and 16,000 top cells
     - 
     - 
     - 
     - 
     - 
     - lock and size pass at both levels: bank 23,677 cells buffers and ties aside (at most 36,000), 25,444 in all; top 13,988 (at most 24,000), 15,079 in all
   * - ci-33
     - both
     - CI on a clean clone of 46a5831 (the locked limits with 24,000 and 16,000 planned cells, the flat-timing pending row, interface text), machine otherwise idle, 16 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-32
     - both
     - CI on a clean clone of b8163b1 (the tree stage's delay procedure, records), machine otherwise idle, 11 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-31
     - both
     - CI on a clean clone of 98f6c4f (the corrected edge via rule, top-35's records), beside the top's placement stages, 14 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-30
     - both
     - CI on a clean clone of 0495e24 (the top's via blockages at the macros' edges, the banks' clock balance, the route cap), beside top-35's tree stage and global route at low priority, 16 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-29
     - both
     - CI on a clean clone of 4fa9862 (the route gate's overflow from the router's table, the fence rule, the view's input slew limit), beside top-34's detailed route at low priority, 22.8 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-28
     - both
     - CI on a clean clone of 53e7ea3 (the view's input slew limit, the top's VT stage), beside top-34's tree stage at low priority, 16.6 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-27
     - both
     - CI on a clean clone of 162641c (top-33's records, the tree stage's repeater fix), 17.8 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-26
     - both
     - CI on a clean clone of 45549b4 (the flow of top-33), beside top-33's detailed route at low priority, 15.1 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-25
     - both
     - CI on a clean clone of 8b4fdc7 (records of bank-12 and top-32), 13.8 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-24
     - both
     - CI on a clean clone of 524afac (the placement-stage global route without the unbuilt clock net), 16.0 minutes alongside a sign-off run, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-22
     - both
     - CI on a clean clone of c34bb55 (records of top-31), 12.3 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-23
     - both
     - CI on a clean clone of ab9990e (bank-12's pins), 11.4 minutes, **exit 2**: the bank's placement-stage global route stopped on GRT-0228 (an edge usage of 65535 in FastRoute's congestion iterations), deterministic at 4 and 8 threads; with the unbuilt clock net left out of that route it ends with no overflow (commit 524afac)
     - 
     - 
     - 
     - 
     - 
     - simulations passed; flow stopped
   * - ci-21
     - both
     - CI on a clean clone of 9e3a98c (records of top-31 and its ECO round), 12.6 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-19
     - both
     - CI on a clean clone of 5df3fa6 (M2 rail pads), 14.2 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-18
     - both
     - CI on a clean clone of ef5e8ba, 12.8 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-17
   * - ci-16
     - both
     - CI on a clean clone of 37482e3 (beside top-25's detailed route), 21 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-15
   * - ci-17
     - both
     - CI on a clean clone of 90b4412 (the top's ECO round out of the build), 15.5 minutes, exit 0
     - 
     - 
     - 
     - 
     - 
     - as ci-15

Records of the runs that decided something: `bank-1 to bank-12 <bank.rst>`_,
`top-1 to top-32 <top.rst>`_, `bench-1, early-1 and the bank's sign-off run
<signoff.rst>`_, `cov-1, scan-1 to scan-3, flat-1 to flat-6, targets-3, targets-4 and xcheck-1 <checks.rst>`_.

RTL freeze
----------

The RTL was frozen at commit ec3d033 and opened again for four changes,
each with the report or review that called for it: 8 texel slots, a quad
read in two halves, chosen by size (Specification, Size: 116,641 cells
against 133,119 at 16 slots); a register stage for the east banks' fill
bus (setup -245.1 ps, top-21); the core reset registered at each bank's
pin (-161.5 ps to ``u_bank1``, top-21 at global route); and the RTL's
assertions started only once a reset has reached their logic, so that the
bench no longer switches them off after a random power-up. The review of
the changed pipeline is rows R23 to R30 of the review table.

The RTL is frozen again at commit acc1846 (its last change to rtl/ is
a625c5f). At that commit the bench passes on both levels, twelve runs each,
with a hit latency of 10 clocks and exactly 500 hits in 1,000 clocks; both
mutant bars are met (tex_l1 and tex_bank: 30 of 30 over all modules, 19 of
20 in control logic); and coverage is 100% of lines and branches at both
levels with no waiver (``make coverage``). The two survivors are listed in
runs/checks.rst.

.. image:: img/tex_bank_place.png
   :width: 45%

.. image:: img/tex_bank_congestion.png
   :width: 45%

The pictures are of the placed and globally routed bank of bank-1.

.. image:: img/tex_l1_place.png
   :width: 45%

.. image:: img/tex_l1_congestion.png
   :width: 45%

The top of top-16, placed with the fill bus through the strips, and its
congestion after a 30-iteration global route of the placed design (2,897
overflow): the east arm of the horizontal channel is clear; the vertical
channel, the north strip beside it and the west end of the horizontal
channel stay over their tracks, and the spill runs over the banks' edges
on M6. Run top-3's pictures showed both channels overflowing along their
whole length.
