# Saguenay-TC texture L1

A 16 KB read-only texture cache for one GPU shader cluster: four banks of 64
lines with XOR-hashed Morton sets, one quad (16 RGBA8 texels) per two clocks on
hits, 16 misses in flight to L2, parity with refetch and line delete, memory
BIST and scan. It is built in ASAP7 at 1.0 GHz as two levels: the bank
partition `tex_bank`, hardened once and placed four times, and the top
`tex_l1`.

![routed top, run top-35](runs/img/tex_l1_route_top35.png)

The routed top of run top-35 (M7 shown; drawn by
flow/lib/picture.py from its final DEF): the four banks with the channels between them, the
descriptor register files in the west strip, and the texel and fill
columns over the banks among the supply straps; M7 stays clear along the
west banks' outer edge and over a 1.4 um band inside each bank's pin
edge. The routed bank of run bank-12 is in
runs/img/tex_bank_route.png.

The design is described in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
in [doc/design_review.rst](doc/design_review.rst).

## Status

The build has 8 texel slots a bank, chosen by size (116,641 synthesized
cells against 133,119 at 16 slots, run size-1), so a quad is read in two
halves and hits return one quad per two clocks. The bank is **signed off**
at that size (`SIGNOFF PASS tex_bank`, run bank-12); the top is **not**,
and the design as a whole is not signed off. The top's latest run,
top-35 (flow of commits 0495e24 and d1855d4, on bank-12), meets setup
(+5.8 ps at SS) and hold (+2.9 ps, at TT) in every mode at sign-off, and
its banks' clock pins stand within 3.8 ps of each other (targets-7). Its
whole sign-off run passes 26 checks, among them slack, clocks (port skew
32.5 ps against 50), ir (1.47%), drc, lvs, equiv, gatesim, bench and
mutants; it misses on slew at 3 pins (SS) and on routing with 7 router
markers, 3 of them real spacing violations at the west banks' edges
(the record check also failed, since its recorded slack was top-33's;
recorded again since). Flat timing of the same files misses setup by
22.6 ps on input ports, whose budgets count from a different reference
in the flat netlist (flat-8). The flow at the head corrects the edge via
blockages that top-35 used; run top-36 took it through global route with
top-35's timing (commit 487559f), and has no detailed route yet. Each figure names the run behind it, recorded in
[runs/README.rst](runs/README.rst). SRAM timing rests on the kit's
typical-only SRAM views, so every SRAM timing figure is an estimate.

Closed:
- The RTL of both levels passes the testbench (hit latency 10 clocks,
  exactly 500 hits in 1,000 clocks), with 100% line and branch coverage at
  both levels and no waiver, and every mutant bar met (cov-2). **RTL
  freeze** is declared again at commit acc1846 (runs/README.rst, RTL
  freeze). The changed pipeline was reviewed (review rows R23 to R30) and
  model-checked in two halves (model/README.rst).
- The 8-slot bank (124.578 x 120.992 um, 52% placed) is placed, routed,
  written to GDS with its views, and passes every check of the sign-off
  tool: setup +15.9 ps, hold +9.7 ps, no net over the slew limit, DRC 0,
  IR drop 0.744% against 1%, reserved M6 tracks free, port skew 49.4 ps
  (bank-12). Its east-edge pins stand on heights that keep every rail
  stack of the top clear of their tracks in both bank rows. Its 16 chains
  of 319 and 320 flops shift on the routed netlist (scan-4, bank-11).
- Top supply: static drop 1.47% (VDD) and 1.61% (VSS) against 2%, with
  every via stack of the vertical channel in place (top-33 sign-off;
  top-35: 1.47% and 1.20%; 1.85% and 1.78% in top-32; 2.72% and 2.81% in top-31, where 454 stacks
  beside the bank pins were left out).
- Top setup and hold: met in every mode and corner at sign-off, setup
  +5.8 ps at SS and hold +2.9 ps at TT (top-35), after the
  threshold-voltage stage took 37 cells to LVT and 7 slew drivers to SLVT;
  top-33 missed setup by 17.9 ps.
- The banks' clock pins stand 3.3 ps apart at SS and 3.8 ps at FF against
  20 ps (targets-7 on top-35; 40.4 and 22.7 in targets-6 on top-33): the
  tree stage delays the earliest bank until both corners stand within
  10 ps.
- Top clocks: the sign-off tool's clocks check passes in every mode and
  corner, port skew 32.5 ps against 50 (top-35; 37.8 ps in top-33, 63.3 ps
  in top-32). A tree
  branch is now hung on a nearer tap when its wire through the tree
  builder's long-wire repeaters is long, and tree buffers left without
  loads, such repeaters among them, are removed.
- Top routing at the banks' pin edges: M7 is closed over 1.4 um inside
  each bank's pin edge, and the route gate refuses any global guide on M2
  to M6 wholly inside a bank that is not pin access; top-33 routed no net
  over a bank's edge (top-32: 18 M6 shorts on 5 nets), its LVS is clean
  and no M6 shape lies over the banks (targets-6).
- Top floorplan and routing: the horizontal channel's west mouth no longer
  overflows at global route (top-25 to top-30); the grid's M2 rails are
  cut back to pads under its via stacks, the cells that the fence step
  moves into the west strip are spread, and top-31's detailed route ended
  with one violation; DRC passes in the sampled windows and LVS passes
  (top-31's final files).
- The fill bus's strip wires over 150 um have a middle buffer: no fill-bus
  pin is over the slew limit, where the drop buffers reached 525 ps
  (top-32; top-31). Outer texel columns have a repeater in the
  horizontal channel.
- Hold at the top is met on the routes at both corners with hold buffers
  at 6.81% of cell area (top-35).
- Hold in flat timing across both levels is met at both corners in every
  mode (+3.1 ps at FF, flat-8 on top-35; flat setup is open); a buffer
  beside each bank's clock pin gives the bank a sharp clock edge, which
  its timing view assumes (flat-6 was 44 ps worse than the top on the
  banks' paths into the credit count, flat-7 within 0.4 ps); all 80 scan
  chains shift on the routed netlists (scan-5, top-22).
- Hand-off: `make handoff` writes and checks the views of both levels;
  sign-off, flat timing, the targets and the hand-off depend on the final
  databases in make. CI passes on a clean clone (ci-33, commit 46a5831).

Open (each miss stands in [signoff/pending](signoff/pending)):
- Routing: top-35's detailed route (30 passes) ended with 7 markers: 3
  spacing violations of vias at the west banks' edges (M4 line ends
  61 nm from bank 0's and bank 2's west edges where the kit asks 72 nm
  beside wide metal, and an M3 pad 13 nm above bank 2's north edge by the
  horizontal channel's west mouth), the same kinds as top-31, top-33 and
  top-34; 2 cut shorts of the same vias with the edge via blockages; and
  2 against blockages that the flow at the head no longer makes. The
  router takes the cut blockages as a cost and still places such vias
  where the edge is crowded (runs/top.rst, top-35).
- Slew (top-35 sign-off): 3 pins over the limit at SS. The one that
  matters, wire6335/A at 419.7 ps, ends a 128 um M7 wire over bank 2 from
  a long-wire repeater that repair put in the vertical channel, on a path
  from the horizontal channel into the west strip's status registers;
  the other two are 2 ps over.
- Flat timing (flat-8): setup -22.6 ps at SS on 33 paths from input
  ports (L2 inputs into the miss unit). The SDC counts input budgets from
  the mean clock arrival at the registers, which in the flat netlist
  takes in the banks' registers (reference 625.2 ps against the top's
  553.8 ps); the top alone meets these paths. The block's budgets are
  given from the mean over the top's registers (doc/integration.rst), so
  the flat check is to take its reference among those; it does not yet.
- The banks' boundary: their views now give each input pin the cells'
  320 ps slew limit, so that the top's repair buffers the wires into the
  banks and sign-off judges them (top-32's routed parasitics had
  `u_bank3/miss_credit` at 902.9 ps, unflagged). The bank's own analysis
  still times its inputs behind a BUFx4 and its outputs into 10 fF, and
  its view has no input-slew axis, so flat timing remains the reference
  for paths across the boundary.
- The ECO round (`make l1-eco`) has not completed on a routed top, so it
  is not part of the build: on top-33 its repairs closed setup on their
  estimate (+1.1 ps) but its partial reroute (550 nets, 483 of them
  beside block pins) took 30 minutes for its first pass and was stopped
  (runs/top.rst, top-31 to top-33).
- The bank's and top's timing views leave out on-chip derates and early
  arcs (doc/integration.rst, Open), so flat timing is the reference at the
  bank boundary.
- Not done: the release run, `signoff run --release` and the hand-off on
  release databases.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, quad in to texels captured | at most 11 clocks | 10 | cov-2 (bench) |
| Hits, quads per 1,000 clocks (8 slots) | at least 500 | 500 | cov-2 (bench) |
| MBIST, all SRAMs in parallel | within 2,000 clocks | 1,286 (`make check-mbist`) | cov-2 (bench) |
| Line and branch coverage, each level | at least 90% | 100% / 100% both levels, no waiver | cov-2 |
| Mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-2 |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-2 |
| Block cells (synthesis) | about 112,000 | 116,641 (8 slots; 133,119 at 16) | size-1 |
| Bank cells (synthesis) | about 24,000 | 25,235 | size-1 |
| Top cells (synthesis, banks as macros) | about 16,000 | 15,701 | size-1 |
| Bank cells, sign-off size check | at most 1.5 times 24,000 planned, buffers and ties aside | 23,677 (25,444 in all) | size-2 |
| Top cells, sign-off size check | at most 1.5 times 16,000 planned, buffers and ties aside | 13,988 (15,079 in all) | size-2 |
| Bank die area | at most 16,300 um2 | 15,073 um2 | bank-12 sign-off |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | bank-12 sign-off; bank-13 (rebuilt from an empty build folder, the limits that plan 24,000 cells) |
| Bank placed worst slack, slow corner | at least -50 ps | +31.6 ps | bank-12 |
| Bank routed worst slack, all corners and modes | 0 | setup +15.9 ps, hold +9.7 ps | bank-12 sign-off |
| Bank utilization | 52% | 52% placed, 55.0% routed | bank-12 |
| Bank hold buffers | under 10% of cell area | 5.42% | bank-12 |
| Bank SLVT cells | at most 25% | 0.8% | bank-12 |
| Bank reserved M6 third | free | 0 signal wires in the 21 bands | bank-12 |
| Bank slew | at most 320 ps | no pin over | bank-12 sign-off |
| Bank static IR drop | at most 1% | 0.744% | bank-12 sign-off |
| Bank DRC (sign-off deck) | 0 | 0 | bank-12 sign-off |
| Bank port skew | at most 50 ps | 49.4 ps | bank-12 sign-off |
| Bank global route overflow | 0 | 0 | bank-12 |
| Bank scan chains | at most 350 flops | 16 chains of 319 to 320, all shift (routed) | scan-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass (among them slack, clocks, ir, drc, lvs, equiv, gatesim, bench, mutants); routing (7), electrical (3 pins) open; slack and record failed only on a stale pending row and top-33's recorded slack | top-35 whole sign-off run |
| Top placed worst slack, slow corner | at least -50 ps | -2.62 ps (after the tree +0.1 ps) | top-25 |
| Top global route overflow | 0 | 0 (the router's table); no guide through a bank's closed layers | top-35 (top-34 and top-33: 0) |
| Top routed worst slack, all corners and modes | 0 | setup +5.8 ps (SS), hold +2.9 ps (TT), +3.1 ps (FF) | top-35 sign-off |
| Top hold buffers | under 10% of cell area | 6.81% | top-35 (final report) |
| Top clock port skew | at most 50 ps | 32.5 ps | top-35 sign-off |
| Bank clock pins, spread | at most 20 ps | 3.3 ps (SS), 3.8 ps (FF) | targets-7 (top-35) |
| Top slew | at most 320 ps | 3 pins over at SS (worst 419.7 ps), open; the banks' input pins judged | top-35 sign-off |
| Top static IR drop | at most 2% | 1.47% (VDD), 1.20% (VSS) | top-35 sign-off |
| Top DRC and LVS | 0 | DRC 0 in 174 of 868 windows; LVS clean; 7 router markers, 3 of them spacing violations at the west banks' edges, open | top-35 sign-off |
| Top scan chains | at most 350 flops | 80 chains of 51 to 320 flops shift on the routed netlists | scan-5 |
| Flat timing, both levels, three modes | 0 | -22.6 ps setup (SS, 33 misses, all from input ports), hold met (+3.1 ps FF), open | flat-8 (top-35) |
| Control outputs known after reset (four-state) | none unknown | none unknown | ci-14 (`make xcheck`) |
| Gate-level runs on final netlists | all pass | 24 of 24 (bank) | bank-12 sign-off |
| CI on a clean clone | passes, about 20 minutes | exit 0 in 16 minutes | ci-33 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

(`.ci/run` adds `BANK_ABSTRACT_SOURCE=3_7_global_route`, so that the top is
synthesized against the placed bank's abstract and CI needs no routed
bank.) It runs `signoff run --only lock,design,bench,mutants` on both levels, line
and branch coverage, the bank's flow through placement with its scan chains
stitched and shifted in a gate-level simulation, `signoff run --early` on
both levels, the floorplan check, the four-state reset check, the MBIST
length check, and the bad-input case of each of the project's own checks.

Other targets: `make -k signoff` builds both levels as far as the flow
goes and runs the sign-off tool on both levels with every check, the flat
timing across both levels, the scan shift of both levels and the other
checks (the top stops after global routing where its setup is below
`TEX_ROUTE_SETUP_FLOOR`, -20 ps; `make l1-final TEX_ROUTE_ALLOW_OVERFLOW=1
TEX_ROUTE_SETUP_FLOOR=-1000 TEX_ROUTE_HOLD_FLOOR=-1000` takes a dirty pass
to GDS, keeping the congested routes and skipping the repair after them,
as runs top-17 and top-21 did); the
scan shift reads the placed databases unless `SCAN_L1_DB` and
`SCAN_BANK_DB` name the final ones; `make model` runs
the Murphi protocol models; `make bank-final`, `make l1-grt` and `make
l1-final` run the physical flow stages, and `make check-targets` checks the
layout targets that the sign-off tool does not measure. `make handoff`
writes the block's views for the cluster from the final databases of both
levels, checks their timing models and rewrites runs/bist_map.csv and
runs/scan_map.csv (doc/integration.rst, doc/budgets.rst). The flow's stages follow the checksums of their
inputs, and `build/` may be a link to a scratch disk.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with its built-in `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the Debian package
`rumur` for `make model`.
