# Saguenay-TC texture L1

A 16 KB read-only texture cache for one GPU shader cluster: four banks of 64
lines with XOR-hashed Morton sets, one quad (16 RGBA8 texels) per two clocks on
hits, 16 misses in flight to L2, parity with refetch and line delete, memory
BIST and scan. It is built in ASAP7 at 1.0 GHz as two levels: the bank
partition `tex_bank`, hardened once and placed four times, and the top
`tex_l1`.

![routed top, run top-25](runs/img/tex_l1_route_top25.png)

The routed top of run top-25 before its ECO round (M7 shown): the four
banks with the channels between them, the descriptor register files in the
west strip, and the texel and fill columns over the banks among the supply
straps; M7 stays clear along the west banks' outer edge. The routed bank of
run bank-11 is in runs/img/tex_bank_route.png.

The design is described in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
in [doc/design_review.rst](doc/design_review.rst).

## Status

The build has 8 texel slots a bank, chosen by size (116,641 synthesized
cells against 133,119 at 16 slots, run size-1), so a quad is read in two
halves and hits return one quad per two clocks. The bank is **signed off**
at that size (`SIGNOFF PASS tex_bank`, run bank-11); the top is **not**,
and the design as a whole is not signed off. The top's latest run,
top-30, keeps top-29's clock tree (far branches re-hung, register files on
near taps, the one long detour of a clock net buffered after global
routing) and passes the route gate with setup +0.2 ps, hold +29.3 ps (SS)
and -3.4 ps (FF) and 6.57% hold buffers in the flow's timing on the global
routes; with the grid's M2 rails cut back to pads under its via stacks, its
detailed route fell to 12 violations by the 48th iteration but did not end
(passes of up to 50 minutes; stopped in the 51st), so the top has no
routed database of the present scripts, and the last routed one (top-25,
an older tree) misses setup by 56.9 ps. This section was last
changed with the commit that records top-30 and ci-19; each figure names
the run behind it, recorded in [runs/README.rst](runs/README.rst). SRAM
timing rests on the kit's typical-only SRAM views, so every SRAM timing
figure is an estimate.

Closed:
- The RTL of both levels passes the testbench (hit latency 10 clocks,
  exactly 500 hits in 1,000 clocks), with 100% line and branch coverage at
  both levels and no waiver, and every mutant bar met (cov-2). **RTL
  freeze** is declared again at commit acc1846 (runs/README.rst, RTL
  freeze). The changed pipeline was reviewed (review rows R23 to R30) and
  model-checked in two halves (model/README.rst).
- The 8-slot bank (124.578 x 120.992 um, 52.2% placed) is placed, routed,
  written to GDS with its views, and passes every check of the sign-off
  tool: setup +23.3 ps, hold +14.9 ps, no net over the slew limit, DRC 0,
  IR drop 0.744% against 1%, reserved M6 tracks free, port skew 33.5 ps
  (bank-11). Its 16 chains of 319 and 320 flops shift on the routed
  netlist (scan-4).
- Top floorplan and global routing: the horizontal channel's west mouth
  no longer overflows at global route (M7 closed along the west banks'
  outer edge, lower reserve on the horizontal layers, register files 5 um
  from the edge; top-25 to top-30). On top-25's grid (M1 rails only)
  detailed routing converged to 3 markers in 64 iterations (top-22: 104
  after a capped 20), and the top's LVS passed in sign-off (top-25's
  first sign-off run, from a copy of its files); with the M2 rail pads
  of the present grid it stalls at 12 (top-30, Open).
- Outer texel columns have a repeater in the horizontal channel; the
  slew violators fell from 121 to 68 (top-25 final).
- The top's clock tree is LVT, the macros are hung before the balance
  with their buffers at their taps, and the L2 request register meets
  setup after the tree (+0.1 ps, top-25; -58.4 ps in top-22).
- The top's tree holds on the global routes (top-29): a tree buffer more
  than 100 um from its driver moves to a nearer tap before the balance
  (the north strip's branch had hung on 560 um of clock wire from the
  west strip), the register files take taps within 40 um (leads 50.0 and
  55.6 ps at FF), and a clock net that the router takes the long way gets
  a buffer halfway. The register groups' means on the routes span 532.6
  to 588.7 ps (SS) against 492.0 to 684.9 ps before (top-28), and the
  global route's repair ends at setup +0.1 ps and hold +17.1 ps (top-25:
  -19.2 and -17.7 ps), with hold buffers at 6.31% (9.71%).
- The top's static drop is 1.51% against 2% (top-22 sign-off, ir-21).
- Flat timing across both levels: -52.3 ps setup and -31.2 ps hold on
  top-22 (flat-4); all 80 scan chains shift on the routed netlists
  (scan-5).
- Hand-off: `make handoff` writes and checks the views of both levels;
  sign-off, flat timing, the targets and the hand-off now depend on the
  final databases in make (the bank's after its threshold-voltage round,
  which bank sign-off did not wait for before). CI passes on a clean
  clone (ci-17).

Open (each top miss stands in [signoff/pending](signoff/pending)):
- Detailed routing of the top does not end: top-30 (M2 rails cut back to
  pads, post_pdn.tcl) reached 132 violations after 16 iterations (top-29,
  whole M2 rails: 306) and 12 after 48, then stalled in passes of up to 50
  minutes and was stopped in its 51st iteration. The 12 stand at the east
  bank's texel pin `out_texel[8]` (6 M6 shorts of one net; the bank's texel
  pins stand every 0.288 um on M4, and their global-route cells are the 7
  that overflow on pin access) and beside the west banks' west edge (6 on
  M2 to M4). The ECO round now routes the nets of the route's leftover
  violations again (route_markers.tcl); it has not run on a routed top.
- No sign-off of the present scripts' top: top-25's first sign-off run
  (older tree, register files on `fclk`) failed equivalence, gate-level
  runs, crossings, power and drop on the register files' clock, and its
  timing checks did not run; LVS passed. Port skew was last measured at
  90.7 ps in top-22's sign-off.
- Routed timing: setup -56.9 ps and hold -24.2 ps (top-25 final, older
  tree); 68 slew violators in the flow's count (top-25).
- DRC: 54 V1.S.3 markers in the sampled windows of top-25 (M1 rails
  only, a 2 nm M2 cap on the grid's V1 arrays); the grid's V1 cuts now sit
  under M2 pads with a 105 nm cap (top-30), not yet measured on a routed
  top.
- The ECO round (`make l1-eco`) now repairs on the extracted parasitics
  with placement estimates for the nets that it changes, runs no
  repair_design and stops on a macro off the core clock's tree; it has
  not been run since that change and is not part of the build.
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
| Bank die area | at most 16,300 um2 | 15,073 um2 | bank-11 sign-off |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank-11 sign-off |
| Bank placed worst slack, slow corner | at least -50 ps | +26.4 ps | bank-11 |
| Bank routed worst slack, all corners and modes | 0 | setup +23.3 ps, hold +14.9 ps | bank-11 sign-off |
| Bank utilization | 52% | 52.2% placed, 55.1% routed | bank-11 |
| Bank hold buffers | under 10% of cell area | 5.83% | bank-11 |
| Bank SLVT cells | at most 25% | 0.9% | bank-11 |
| Bank reserved M6 third | free | 0 signal wires in the 21 bands | bank-11 |
| Bank slew | at most 320 ps | no pin over | bank-11 sign-off |
| Bank static IR drop | at most 1% | 0.744% | bank-11 sign-off |
| Bank DRC (sign-off deck) | 0 | 0 | bank-11 sign-off |
| Bank port skew | at most 50 ps | 33.5 ps | bank-11 sign-off |
| Bank global route overflow | 0 | 0 | bank-11 |
| Bank scan chains | at most 350 flops | 16 chains of 319 to 320, all shift (routed) | scan-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (register files on the wrong clock; timing checks not run), 13 pass | top-25 first sign-off run |
| Top placed worst slack, slow corner | at least -50 ps | -2.62 ps (after the tree +0.1 ps) | top-25 |
| Top global route overflow | 0 | 7 gcells, all pin access at the east banks' texel pins, open | top-30 |
| Top routed worst slack, all corners and modes | 0 | setup -56.9 ps, hold -24.2 ps (flow's timing, older tree), open; +0.2 ps and -3.4 ps (FF) at global route (top-30) | top-25 final |
| Top hold buffers | under 10% of cell area | 6.57% at global route (9.71% routed, top-25) | top-30 |
| Top clock port skew | at most 50 ps | 90.7 ps, open (not measured on top-25) | top-22 sign-off |
| Top slew | at most 320 ps | 68 pins over (flow's count), open | top-25 final |
| Top static IR drop | at most 2% | 1.51% | top-22 sign-off |
| Top DRC and LVS | 0 | 3 router markers, 54 V1.S.3 in the sampled windows, LVS passes; open | top-25 first sign-off run |
| Top scan chains | at most 350 flops | 80 chains of 51 to 320 flops shift on the routed netlists | scan-5 |
| Flat timing, both levels, three modes | 0 | -52.3 ps setup, -31.2 ps hold, open | flat-4 |
| Control outputs known after reset (four-state) | none unknown | none unknown | ci-14 (`make xcheck`) |
| Gate-level runs on final netlists | all pass | 24 of 24 (bank) | bank-11 sign-off |
| CI on a clean clone | passes, about 20 minutes | exit 0 in 15.5 minutes | ci-17 |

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
