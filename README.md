# Saguenay-TC texture L1

A 16 KB read-only texture cache for one GPU shader cluster: four banks of 64
lines with XOR-hashed Morton sets, one quad (16 RGBA8 texels) per two clocks on
hits, 16 misses in flight to L2, parity with refetch and line delete, memory
BIST and scan. It is built in ASAP7 at 1.0 GHz as two levels: the bank
partition `tex_bank`, hardened once and placed four times, and the top
`tex_l1`.

![routed bank](runs/img/tex_bank_route.png)

The design is described in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
in [doc/design_review.rst](doc/design_review.rst).

## Status

The bank is **signed off** (`SIGNOFF PASS tex_bank`, run bank-10); the
top is **not**. Its last full sign-off run reads top-21, a dirty pass to
GDS with a balanced clock tree on routes that converge (`SIGNOFF FAIL
tex_l1`, 21 checks pass; the failing `macros` check is listed in
signoff/pending since). This section was last changed with the commit
that records runs top-18 to top-21, the top-21 sign-off, flat-3 and
ci-13; each figure names the run behind it, recorded in
[runs/README.rst](runs/README.rst). SRAM timing rests on the kit's
typical-only SRAM views, so every SRAM timing figure is an estimate.

Closed:
- The RTL of both levels passes the testbench, with 100% line and branch
  coverage at both levels (one waived line) and every mutant bar met.
  **RTL freeze** is declared at commit ec3d033 (runs/README.rst, RTL
  freeze); a later RTL change needs the report, review or test that calls
  for it.
- The bank, with at most 24 loads a net in the flow, is placed, routed
  and written to GDS with its views, and passes every check of the
  sign-off tool (run bank-10: setup +22.9 ps, hold +8.4 ps, no net over the
  slew limit, DRC 0, IR drop within 1%, reserved M6 tracks free).
- Both levels are placed within 5% of the period at the slow corner:
  bank +32.4 ps (bank-8), top +4.8 ps in `func` and `mbist` (top-16).
- The top's global route is no longer blocked: the router had cut M7
  over the banks to 42% of its tracks because of the bank's M6
  obstruction, and the top now closes M6 over the banks itself (top-18).
  After the tree, 30 iterations leave 92 to 98 overflowing gcells, at the
  west banks' texel pins and in the north strip (top-18, top-21), against
  2,897 before (top-16).
- The top's core clock is balanced after the tree: every register group
  within 577.6 to 612.0 ps at the slow corner on placement parasitics
  (130 buffers), the banks at their wanted lead, hold buffers 8.91%
  (top-21, after the tree).
- The top has GDS from two dirty passes (top-17, top-21) and a full
  sign-off run of each in every mode (top-21: 21 checks pass, among them
  equivalence with the RTL, the bench and gate-level runs on its
  netlists, coverage, mutants, crossings and structure), flat timing
  across both levels in all three modes at both corners (flat-2, flat-3),
  and a shift of all 80 chains on the routed netlists of both levels
  (scan-3, on top-17).

Open (each top miss of the last sign-off run stands in
[signoff/pending](signoff/pending)):
- top-21 is a dirty pass: the routes of its first global route kept (98
  overflowing gcells), no repair after them, detailed routing capped at
  20 iterations (10,502 markers after the first, 58 after the last). Its
  global-route stage with repair did not finish: hold repair ran without
  an end on the south strip's texel registers, and with repair skipped
  the stage stopped on EST-0005.
- Sign-off of top-21: setup -245.1 ps on the fill bus to the east banks,
  hold -39.9 ps on the south strip's texel registers; 614 pins over the
  slew limit, nearly all the texel column buffers' inputs driven along
  the strips by the pair gates; port skew 68.4 ps against 50; IR drop
  2.46% VDD and 2.57% VSS against 2% at the banks' centre nodes, cause not
  yet understood; 26 shorts and 49 V1 spacing markers; and `macros`,
  since the top's flow reads the bank's abstract without its M6
  obstruction.
- At global route with repair (top-21, first attempt): -161.5 ps from the
  core reset synchronizer in the west strip to the north-east bank's
  `rst_n`.
- Flat timing on top-21 and bank-10: -253.8 ps setup, -56.6 ps hold (flat-3).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, quad in to texels captured | at most 11 clocks | 9 | bench-2 |
| Hits, quads per 1,000 clocks | at least 1,000 | 1,000 | bench-2 |
| MBIST, all SRAMs in parallel | within 2,000 clocks | 1,286 (`make check-mbist`) | bench-2 |
| Line and branch coverage, each level | at least 90% | 100% / 100% both levels, one waived line | cov-1 |
| Mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-1 |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-1 |
| Bank cells (synthesis, 16 texel slots) | about 24,000 | 29,938 | bank-10 sign-off |
| Top cells (synthesis, banks as macros) | about 16,000 | 14,271 | top-21 sign-off |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | bank-10 sign-off |
| Bank placed worst slack, slow corner | at least -50 ps | +32.4 ps | bank-8 |
| Bank routed worst slack, all corners and modes | 0 | setup +22.9 ps, hold +8.4 ps | bank-10 sign-off |
| Bank utilization | 52% | 52% placed, 54.9% routed | bank-4, bank-10 |
| Bank hold buffers | under 10% of cell area | 4.90% | bank-10 |
| Bank SLVT cells | at most 25% | 0.6% | bank-10 |
| Bank reserved M6 third | free | 0 signal wires in the 21 bands | bank-10 |
| Bank slew | at most 320 ps | no pin over | bank-10 sign-off |
| Bank static IR drop | at most 1% | passes | bank-10 sign-off |
| Bank DRC (sign-off deck) | 0 | 0 | bank-10 sign-off |
| Bank global route overflow | 0 | 0 | bank-8, bank-10 |
| Bank scan chains | at most 350 flops | 16 chains of 343 to 344, all shift (placed and routed) | scan-1, scan-2, scan-3 |
| Top placed worst slack, slow corner | at least -50 ps | +4.8 ps (`func`, `mbist`) | top-16 |
| Top global route overflow | 0 | 92 after the tree (30 iterations), open | top-18 |
| Top routed worst slack | 0 | setup -245.1 ps, hold -39.9 ps, open | top-21 sign-off |
| Top hold buffers | under 10% of cell area | 8.91% | top-21 |
| Top clock port skew | at most 50 ps | 68.4 ps, open | top-21 sign-off |
| Top static IR drop | at most 2% | 2.46% VDD, 2.57% VSS, open | top-21 sign-off |
| Top DRC and LVS | 0 | dirty pass: 26 shorts, 49 V1.S.3 markers, open | top-21 sign-off |
| Top scan chains | at most 350 flops | 14 of 196 (clk), 2 of 51 (fclk), all shift on top-17's routed netlists (not yet run on top-21) | top-17, scan-3 |
| Flat timing, both levels, three modes | 0 | -253.8 ps setup, -56.6 ps hold, open | flat-3 |
| Control outputs known after reset (four-state) | none unknown | none unknown | xcheck-1 |
| Gate-level runs on final netlists | all pass | 24 of 24 at each level | bank-10, top-21 sign-off |
| CI on a clean clone | passes | exit 0 in 23 minutes | ci-13 |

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
