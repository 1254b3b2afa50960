# Four-state reset check of tex_l1 on its gate-level netlists

XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= build
FLOW_BUILD ?= $(XCHECK_ROOT)/build/flow
XCHECK_OUT = $(abspath $(BUILD))/xcheck
XCHECK_RUN = $(XCHECK_ROOT)/tb/xcheck/run.sh

# The synthesized netlists of both levels by default. A later netlist of
# either level may be named instead, as long as both have the same bank ports.
XCHECK_TOP_NETLIST ?= $(FLOW_BUILD)/tex_l1/results/asap7/tex_l1/base/1_2_yosys.v
XCHECK_BANK_NETLIST ?= $(FLOW_BUILD)/tex_bank/results/asap7/tex_bank/base/1_2_yosys.v

.PHONY: xcheck xcheck-bad
xcheck:
	$(XCHECK_RUN) $(XCHECK_OUT)/reset $(XCHECK_TOP_NETLIST) $(XCHECK_BANK_NETLIST)

# The same bench with rst_n never asserted must find unknown outputs.
xcheck-bad:
	mkdir -p $(XCHECK_OUT)
	@if $(XCHECK_RUN) $(XCHECK_OUT)/no_core_reset $(XCHECK_TOP_NETLIST) $(XCHECK_BANK_NETLIST) \
	    +skip_reset=core > $(XCHECK_OUT)/no_core_reset.log 2>&1; then \
	  cat $(XCHECK_OUT)/no_core_reset.log; \
	  echo "xcheck passed a bench that never asserts rst_n"; exit 1; \
	fi
	grep -m 5 '^XCHECK unknown' $(XCHECK_OUT)/no_core_reset.log
	@echo "xcheck found the unknown outputs of a bench without rst_n, as it should"
