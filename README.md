# Saguenay-TC texture L1

A 16 KB read-only texture cache for one GPU shader cluster: four banks of 64
lines with XOR-hashed Morton sets, one quad (16 RGBA8 texels) per two clocks on
hits, 16 misses in flight to L2, parity with refetch and line delete, memory
BIST and scan. It is built in ASAP7 at 1.0 GHz as two levels: the bank
partition `tex_bank`, hardened once and placed four times, and the top
`tex_l1`.

![routed top, run top-33](runs/img/tex_l1_route_top33.png)

The routed top of run top-33 (M7 shown; drawn by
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
and the design as a whole is not signed off. The top's latest complete
run with a sign-off run, top-33 (flow of commit 45549b4), passes 24
checks of the sign-off tool, among them clocks (port skew 37.8 ps against
50), ir (1.47% VDD, 1.61% VSS against 2%), drc, equiv, gatesim, bench and
mutants, with LVS clean; it misses on setup by 17.9 ps (SS, 6 endpoints),
on slew at 18 pins (SS) and on routing with 2 spacing violations at bank
2's edge. Flat timing of the same files agrees with the top within 0.4 ps
(-18.3 ps, flat-7). The flow at the head (commit f8df67b) changes what
those misses came from: the banks' views limit the slew at their input
pins, repair cells on nets that leave the west strip stay where repair
put them, the route gate reads the router's own overflow figure, and a
threshold-voltage stage follows the top's final stage. Run top-34, built
with it on bank-12, routed globally with no overflow (setup +17.3 ps,
hold +17.9 ps at FF); its detailed route was in its last passes with 2
violations, again at bank 2's north-west corner, when this section was
last changed (commit ea7baad and the next), and has no sign-off run yet.
Each figure names the run behind it, recorded in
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
  1.85% and 1.78% in top-32; 2.72% and 2.81% in top-31, where 454 stacks
  beside the bank pins were left out).
- Top clocks: the sign-off tool's clocks check passes in every mode and
  corner, port skew 37.8 ps against 50 (top-33; 63.3 ps in top-32). A tree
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
- Hold at the top is met on the routes at both corners (+10.8 ps at FF,
  top-33 sign-off) with hold buffers at 6.81% of cell area.
- Hold in flat timing across both levels is met at both corners in every
  mode (+10.9 ps at FF, flat-7 on top-33; flat setup is open), and flat
  setup now agrees with the top alone within 0.4 ps: a buffer beside
  each bank's clock pin gives the bank a sharp clock edge, which its
  timing view assumes (flat-6 was 44 ps worse than the top on the banks'
  paths into the credit count); all 80 scan chains shift on the routed
  netlists (scan-5, top-22).
- Hand-off: `make handoff` writes and checks the views of both levels;
  sign-off, flat timing, the targets and the hand-off depend on the final
  databases in make. CI passes on a clean clone (ci-29, commit 4fa9862).

Open (each top miss stands in [signoff/pending](signoff/pending)):
- Routing: top-33's detailed route ended with 2 spacing violations
  between a wire and bank 2's edge by the horizontal channel's west mouth
  (net9844 on M3, net9842 on M4), where top-31's one violation also stood,
  and top-34's held 2 at the same corner from its 28th iteration. Each is
  a via on a track within one pitch of the bank's outline (an M2 track at
  exactly the minimum spacing above bank 2's north edge; an M5 track along
  its west edge whose via leaves M4 61 nm from the outline, where the
  kit asks 72 nm beside wide metal), in the congested west mouth
  (runs/top.rst, top-34).
- Routed timing (top-33 sign-off): setup -17.9 ps at SS (6 endpoints, the
  front end's input registers into the bank request slots); flat timing
  -18.3 ps (34 endpoints, the top's own paths, flat-7); 18 pins over the
  slew limit at SS, 15 of them the miss path's buffers driven from the
  east banks' miss outputs. The flow now has the stage and the fence rule
  aimed at these (a trial of the stage's setup part on a copy of top-33
  met setup at sign-off with +5.6 ps); no run with them has reached
  sign-off yet.
- The banks' boundary: their views now give each input pin the cells'
  320 ps slew limit, so that the top's repair buffers the wires into the
  banks and sign-off judges them (top-32's routed parasitics had
  `u_bank3/miss_credit` at 902.9 ps, unflagged). The bank's own analysis
  still times its inputs behind a BUFx4 and its outputs into 10 fF, and
  its view has no input-slew axis, so flat timing remains the reference
  for paths across the boundary.
- The banks' clock pins stand 40.4 ps apart at SS and 22.7 ps at FF
  against the project's 20 ps (targets-6; top-34's tree stage estimates
  40.2 and 23.6): the tree stage delays a bank only against the wanted
  lead, not against the other banks.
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
| Bank die area | at most 16,300 um2 | 15,073 um2 | bank-12 sign-off |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | bank-12 sign-off |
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
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (among them clocks, ir, drc, equiv, gatesim, bench, mutants); LVS clean; routing (2), slack, electrical open | top-33 whole sign-off run |
| Top placed worst slack, slow corner | at least -50 ps | -2.62 ps (after the tree +0.1 ps) | top-25 |
| Top global route overflow | 0 | 0 (the router's table); no guide through a bank's closed layers | top-34 (top-33: 0; its gate's 6 gcells were top-32's report, read stale) |
| Top routed worst slack, all corners and modes | 0 | setup -17.9 ps (SS), hold +10.8 ps (FF), open | top-33 sign-off |
| Top hold buffers | under 10% of cell area | 6.81% | top-33 (global route and final report) |
| Top clock port skew | at most 50 ps | 37.8 ps | top-33 sign-off |
| Top slew | at most 320 ps | 18 pins over at SS, open; the banks' input pins were not judged then (their views now limit them) | top-33 sign-off |
| Top static IR drop | at most 2% | 1.47% (VDD), 1.61% (VSS) | top-33 sign-off |
| Top DRC and LVS | 0 | DRC 0 in 174 of 868 windows; LVS clean; 2 routing spacing violations at bank 2's edge, open | top-33 sign-off |
| Top scan chains | at most 350 flops | 80 chains of 51 to 320 flops shift on the routed netlists | scan-5 |
| Flat timing, both levels, three modes | 0 | -18.3 ps setup (SS, 34 misses, the top's own paths), hold met (+10.9 ps FF), open | flat-7 (top-33) |
| Control outputs known after reset (four-state) | none unknown | none unknown | ci-14 (`make xcheck`) |
| Gate-level runs on final netlists | all pass | 24 of 24 (bank) | bank-12 sign-off |
| CI on a clean clone | passes, about 20 minutes | exit 0 in 16.6 minutes (22.8 beside a detailed route) | ci-28, ci-29 |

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
