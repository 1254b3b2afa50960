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

The design is **not signed off**. This section was last changed with
the commit that records run bank-6; each figure names the run behind it, recorded in
[runs/README.rst](runs/README.rst). SRAM
timing rests on the kit's typical-only SRAM views, so every SRAM timing
figure is an estimate.

Closed: the RTL of both levels passes the testbench, with 100% line and
branch coverage at both levels (one waived line) and every mutant bar met;
the bank is placed, clock-tree built, routed and written to GDS with its
scan chains stitched; the top is placed at 1.0 GHz within 5% of the period.

Open:
- The top's global route overflows (77,675 after 30 iterations in run
  top-3): the 512 merged texels fill each arm of the vertical channel and
  the rest spills over the banks (finding R17 in
  [doc/design_review.rst](doc/design_review.rst)). The top has no clock
  tree, routing or GDS yet, so its sign-off run, the flat timing across both
  levels and the top's shift simulation on routed netlists have not run.
- The routed bank (run bank-6) meets setup (+8.9 ps at the slow corner)
  but misses hold by 21.1 ps at SS and 13.8 ps at FF on input ports into
  their first registers, and 4 pins exceed the slew limit by up to 3 ps. An
  ECO round stopped in detailed routing. Its full sign-off run passes every
  check but slack, electrical and record, which stand in
  [signoff/pending](signoff/pending) (runs/signoff.rst). The gate-level runs
  pass 24 of 24 (run gatesim-2).
- RTL freeze is not declared.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, quad in to texels captured | at most 11 clocks | 9 | bench-2 |
| Hits, quads per 1,000 clocks | at least 1,000 | 1,000 | bench-2 |
| MBIST, all SRAMs in parallel | within 2,000 clocks | 1,286 (`make check-mbist`) | bench-2 |
| Line and branch coverage, each level | at least 90% | 100% / 100% both levels, one waived line | cov-1 |
| Mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-1 |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | cov-1 |
| Bank cells (synthesis, 16 texel slots) | about 24,000 | 29,943 | bank-4 |
| Top cells (synthesis, banks as macros) | about 16,000 | 14,227 | top-3 |
| Bank placed worst slack, slow corner | at least -50 ps | +18.7 ps (+3.7 after global route) | bank-4 |
| Bank routed worst slack, slow corner, func and mbist | 0 | +8.9 ps setup; hold -21.1 ps, open | bank-6 |
| Bank worst hold, fast corner | 0 | -13.8 ps, open | bank-6 |
| Bank utilization | 52% | 52% placed, 54.6% routed | bank-4, bank-6 |
| Bank hold buffers | under 10% of cell area | 4.1% | bank-6 |
| Bank SLVT cells | at most 25% | 1.0% | bank-6 |
| Bank reserved M6 third | free | 0 signal wires in the 21 bands | bank-6 |
| Bank global route overflow | 0 | 0 | bank-4 |
| Bank scan chains | at most 350 flops | 16 chains of 343 to 344, all shift | bank-5, scan-1 |
| Top placed worst slack, slow corner | at least -50 ps | -44.3 ps | top-3 |
| Top channel overflow after global route | 0 | 77,675, open | top-3 |
| Top scan chains | at most 350 flops | 14 of 196 (clk), 2 of 49 (fclk) | top-3 |
| Control outputs known after reset (four-state) | none unknown | none unknown | xcheck-1 |
| Bank gate-level runs (synthesis and final netlists) | all pass | 24 of 24 | gatesim-2 |
| Bank static IR drop | at most 1% | 0.74% | bank-6 sign-off |
| Bank DRC (sign-off deck) | 0 | 0 | bank-6 sign-off |
| CI on a clean clone | passes | exit 0 in 24 minutes | ci-4 |
| Everything else (top clocks, routing, IR, DRC, LVS, flat timing) | specification | not run | |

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
the Murphi protocol models; `make bank-final` and `make l1-grt` run the
physical flow stages. The flow's stages follow the checksums of their
inputs, and `build/` may be a link to a scratch disk.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with its built-in `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the Debian package
`rumur` for `make model`.
