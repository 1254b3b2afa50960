# Texture L1: verification, flow and sign-off entry points

SHELL := /bin/bash
BUILD ?= build
JOBS ?= 8
SIGNOFF ?= signoff

.PHONY: all ci bench bench-bank bench-top check-mbist check-mbist-bad early early-bank early-top lint clean

all: ci

# the landing checks: bench and coverage on both levels, the bank through
# placement with its scan chains shifted, early constraint checks, the
# four-state reset check, and the bad-input cases of the project's checks.
# The simulations and the flow run side by side; the flow's stages run one
# at a time among themselves.
.PHONY: ci-verify ci-flow
ci:
	$(MAKE) ci-verify & verify=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$verify; verify=$$?; \
	echo "ci: simulations exit $$verify, flow exit $$flow"; \
	test $$verify -eq 0 && test $$flow -eq 0

ci-verify: bench check-mbist coverage check-mbist-bad coverage-bad bist-map-bad scan-map-bad

ci-flow: flow-ci early check-floorplan-bad scan-shift-bank scan-stitch-bad xcheck xcheck-bad

bench: bench-bank bench-top

bench-bank:
	$(SIGNOFF) run signoff/tex_bank.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/ci/tex_bank_bench

bench-top:
	$(SIGNOFF) run signoff/tex_l1.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/ci/tex_l1_bench

# memory test length from the top bench's figure, and a figure over the limit
check-mbist: bench-top
	python3 scripts/check_mbist.py $(BUILD)/ci/tex_l1_bench/report.json

check-mbist-bad:
	! python3 scripts/check_mbist.py tests/cases/mbist_long.json

# Full sign-off of both levels and the project's own checks, from a clean
# checkout. Run it as make -k signoff, so that every part runs and reports.
.PHONY: signoff signoff-top
signoff: bank-signoff signoff-top flat-timing flat-timing-bad scan-shift scan-shift-bad \
  xcheck xcheck-bad check-mbist check-mbist-bad check-targets check-targets-bad

signoff-top:
	$(SIGNOFF) run signoff/tex_l1.toml -j $(JOBS) --out $(BUILD)/signoff/tex_l1

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module tex_l1 scripts/lint.vlt \
	  tb/tex_fault_pkg.sv $(shell python3 scripts/rtl_files.py designs/tex_l1.json) tb/models/*.sv \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

-include model/model.mk
-include flow/flow.mk
-include flow/targets.mk
-include flow/scan.mk
-include tb/coverage.mk
-include flow/flat.mk
-include flow/handoff.mk
-include tb/xcheck/xcheck.mk

# The checks on the flow's databases and netlists wait for the stages that
# write them.
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_STAMP)/floorplan.done ;
$(BANK_RESULTS)/3_place.odb: $(BANK_STAMP)/place.done ;
$(L1_RESULTS)/3_place.odb: $(L1_STAMP)/place.done ;
xcheck xcheck-bad: $(L1_STAMP)/synth.done $(BANK_STAMP)/synth.done

# constraints and taps of both levels, before routing
early: early-bank early-top

early-bank: $(BANK_STAMP)/place.done
	$(SIGNOFF) run signoff/tex_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(JOBS) --out $(BUILD)/ci/tex_bank_early

early-top: $(L1_STAMP)/synth.done
	$(SIGNOFF) run signoff/tex_l1.toml --early $(L1_RESULTS)/1_2_yosys.v -j $(JOBS) --out $(BUILD)/ci/tex_l1_early

clean:
	rm -rf $(BUILD)/ci $(BUILD)/signoff
