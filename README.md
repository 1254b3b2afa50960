# Saguenay-TC texture L1

A 16 KB read-only texture cache for one GPU shader cluster: four banks of 64
lines with XOR-hashed Morton sets, one quad (16 RGBA8 texels) per clock on
hits, 16 misses in flight to L2, parity with refetch and line delete, memory
BIST and scan. It is built in ASAP7 at 1.0 GHz as two levels: the bank
partition `tex_bank`, hardened once and placed four times, and the top
`tex_l1`.

![placed bank](runs/img/tex_bank_place.png)

The design is described in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. This section was last changed with the
commit that records runs bank-8, top-8 and top-9; each figure names the run
behind it, recorded in [runs/README.rst](runs/README.rst). SRAM timing
rests on the kit's typical-only SRAM views, so every SRAM timing figure is
an estimate.

Closed: the RTL of both levels passes the testbench, with 100% line and
branch coverage at both levels (one waived line) and every mutant bar met;
the bank is placed, clock-tree built, routed and written to GDS with its
scan chains stitched, and its sign-off run passes every check but one
net's slew (run bank-8: setup +24.1 ps, hold +11.7 ps, DRC
0, IR drop within 1%); the top's vertical channel no longer carries the
merged texels (run top-8).

Open:
- The bank's electrical check, its one open sign-off item (`SIGNOFF OPEN
  tex_bank`: 26 passed, electrical open): the 27 loads of one buffered net
  reach 355.5 ps against the 320 ps slew limit after an SLVT swap of its
  driver (run bank-8; [signoff/pending](signoff/pending)); the net is
  wire-bound and needs the buffer that the routing ECO round inserts. The bank's sign-off figures are recorded in
  [runs/signoff.csv](runs/signoff.csv).
- The top's global route still overflows: 3,574 after three iterations in
  run top-8, in the horizontal channel next to the crossing, where the fill
  bus, the miss wires, the banks' status words and 128 texel bits meet
  (finding R17 in [doc/design_review.rst](doc/design_review.rst)). The
  top's first pass through the clock tree (run top-9) stopped in global
  routing, which did not converge (2,700 to 7,365 overflow), so the top has
  no routed database, GDS or sign-off run, and the flat timing and the
  top's shift simulation on routed netlists have not run.
- The top's clock tree spreads 475 ps at the slow corner after its first
  build, and its worst slack after the tree is -158.5 ps (a scan output
  port, the fabric reset synchronizer and the miss request register; run
  top-9), outside 5% of the period.
- RTL freeze is not declared.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, quad in to texels captured | at most 11 clocks | 9 | bench-2 |
| Hits, quads per 1,000 clocks | at least 1,000 | 1,000 | bench-2 |
| MBIST, all SRAMs in parallel | within 2,000 clocks | 1,286 (`make check-mbist`) | bench-2 |
| Line and branch coverage, each level | at least 90% | 100% / 100% both levels, one waived line | cov-1 |
| Mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-1 |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-1 |
| Bank cells (synthesis, 16 texel slots) | about 24,000 | 29,938 | bank-8 sign-off |
| Top cells (synthesis, banks as macros) | about 16,000 | 14,227 | top-3 |
| Bank placed worst slack, slow corner | at least -50 ps | +32.4 ps (+24.2 after global route) | bank-8 |
| Bank routed worst slack, all corners and modes | 0 | setup +24.1 ps, hold +11.7 ps | bank-8 sign-off |
| Bank utilization | 52% | 52% placed, 54.6% routed | bank-4, bank-8 |
| Bank hold buffers | under 10% of cell area | 4.59% | bank-8 |
| Bank SLVT cells | at most 25% | 0.7% | bank-8 |
| Bank reserved M6 third | free | 0 signal wires in the 21 bands | bank-8 |
| Bank slew | at most 320 ps | 355.5 ps on 27 pins of one net, open | bank-8 sign-off |
| Bank global route overflow | 0 | 0 | bank-8 |
| Bank scan chains | at most 350 flops | 16 chains of 343 to 344, all shift | bank-5, scan-1 |
| Top placed worst slack, slow corner | at least -50 ps | -111.5 ps on the bank's early abstract, open (-44.3 ps in top-3) | top-8 |
| Top channel overflow after global route | 0 | 3,574 after three iterations (top-8); not converging after the tree (top-9), open | top-8, top-9 |
| Top scan chains | at most 350 flops | 14 of 196 (clk), 2 of 49 (fclk) | top-3 |
| Control outputs known after reset (four-state) | none unknown | none unknown | xcheck-1 |
| Bank gate-level runs (synthesis and final netlists) | all pass | 24 of 24 | bank-8 sign-off |
| Bank static IR drop | at most 1% | passes | bank-8 sign-off |
| Bank DRC (sign-off deck) | 0 | 0 | bank-8 sign-off |
| CI on a clean clone | passes | exit 0 in 24 minutes | ci-9 |
| Everything else (top routing, IR, DRC, LVS, flat timing) | specification | not run or dirty pass | |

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
checks (the top's parts fail until the top is routed); `make model` runs
the Murphi protocol models; `make bank-final`, `make l1-grt` and `make
l1-final` run the physical flow stages, and `make check-targets` checks the
layout targets that the sign-off tool does not measure. The flow's stages follow the checksums of their
inputs, and `build/` may be a link to a scratch disk.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with its built-in `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the Debian package
`rumur` for `make model`.
