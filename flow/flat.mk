# Flat timing of tex_l1 with the four banks linked from the bank's netlist

FLAT_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FLAT_ROOT := $(abspath $(dir $(FLAT_MK))/..)
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLAT_ROOT)/build/flow
FLAT_STA ?= sta
FLAT_OPENROAD ?= openroad
FLAT_JOBS ?= 3
FLAT_TIMEOUT ?= 1800

flat_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Inputs: the flow's final results, or with FLAT_INPUTS=estimate the
# netlists and parasitics that flat-estimate writes from the global routes
FLAT_INPUTS ?= final
FLAT_BASE = $(abspath $(BUILD))/flat
FLAT_OUT ?= $(FLAT_BASE)/$(FLAT_INPUTS)
FLAT_ESTIMATE = $(FLAT_BASE)/estimate/inputs
ifeq ($(FLAT_INPUTS),estimate)
BANK_NETLIST ?= $(FLAT_ESTIMATE)/tex_bank.v
BANK_SPEF ?= $(FLAT_ESTIMATE)/tex_bank.spef
TOP_NETLIST ?= $(FLAT_ESTIMATE)/tex_l1.v
TOP_SPEF ?= $(FLAT_ESTIMATE)/tex_l1.spef
# No clock tree before CTS, so the clocks stay ideal.
FLAT_CLOCK_TREE ?= 0
else
BANK_NETLIST ?= $(call flat_results,tex_bank)/6_final.v
BANK_SPEF ?= $(call flat_results,tex_bank)/6_final.spef
TOP_NETLIST ?= $(call flat_results,tex_l1)/6_final.v
TOP_SPEF ?= $(call flat_results,tex_l1)/6_final.spef
FLAT_CLOCK_TREE ?= 1
endif

# Loaded nets allowed without parasitics. Every net with a load is routed
# and extracted, so one without is a netlist and SPEF that don't match.
FLAT_UNANNOTATED_LIMIT ?= 0

# Liberty
# The cells' lists of each corner come from the flow. The SRAMs and
# register files have one typical view, used at both corners.
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_BANK_MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
FLAT_MACRO_LIBS = $(foreach macro,$(FLAT_BANK_MACROS) fakeregfile_128x64,$(FLAT_LIB_DIR)/$(macro).lib)
flat_list_slow = WC_NLDM_LIB_FILES
flat_list_fast = BC_NLDM_LIB_FILES

$(FLAT_OUT)/slow.libs $(FLAT_OUT)/fast.libs: $(FLAT_ROOT)/flow/tex_l1/config.mk
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLAT_ROOT)/flow/tex_l1/config.mk WORK_HOME=$(FLAT_OUT)/orfs \
	  print-$(flat_list_$(basename $(@F))) | sed -n 's/^[A-Z_]*: *//p' > $@
	test -s $@

# One session: mode, corner, run folder, summary file, overrides
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SUMMARY=$(4) \
  FLAT_CELL_LIBS="$$(cat $(FLAT_OUT)/$(2).libs)" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
  BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(BANK_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  FLAT_SDC=$(FLAT_ROOT)/constraints/tex_l1.sdc FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $(5) \
  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_init -no_splash -threads 1 -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

FLAT_MODES = func mbist shift
FLAT_CORNERS = slow fast
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(addsuffix _$(corner),$(FLAT_MODES)))
FLAT_SUMMARY = $(FLAT_OUT)/summary.txt

# Every session must run to its end, whatever its slack.
.PHONY: flat-timing flat-timing-sessions $(addprefix flat-session-,$(FLAT_SESSIONS))
flat-timing: $(FLAT_OUT)/slow.libs $(FLAT_OUT)/fast.libs
	rm -f $(FLAT_SUMMARY)
	$(MAKE) --no-print-directory -f $(FLAT_MK) -j $(FLAT_JOBS) flat-timing-sessions
	test "$$(wc -l < $(FLAT_SUMMARY))" -eq $(words $(FLAT_SESSIONS))
	sort -o $(FLAT_SUMMARY) $(FLAT_SUMMARY)
	cat $(FLAT_SUMMARY)

flat-timing-sessions: $(addprefix flat-session-,$(FLAT_SESSIONS))

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%: $(FLAT_OUT)/slow.libs $(FLAT_OUT)/fast.libs
	@mkdir -p $(FLAT_OUT)/$*
	@echo "flat timing: $*, log in $(FLAT_OUT)/$*/log.txt"
	@if ! $(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_OUT)/$*,$(FLAT_SUMMARY)) \
	    > $(FLAT_OUT)/$*/log.txt 2>&1; then \
	  tail -5 $(FLAT_OUT)/$*/log.txt; exit 1; \
	fi
	@tail -1 $(FLAT_OUT)/$*/log.txt

# Bad inputs: a bank netlist with one unknown cell, and a missing SPEF.
# Each session must fail, and for that reason.
FLAT_BAD = $(FLAT_OUT)/bad
.PHONY: flat-timing-bad
flat-timing-bad: $(FLAT_OUT)/slow.libs
	mkdir -p $(FLAT_BAD)
	sed -f $(FLAT_ROOT)/tests/cases/flat_bad_cell.sed $(BANK_NETLIST) > $(FLAT_BAD)/tex_bank.v
	test "$$(grep -c '_MISSING ' $(FLAT_BAD)/tex_bank.v)" -eq 1
	@if $(call flat_session,func,slow,$(FLAT_BAD)/cell,$(FLAT_BAD)/summary.txt,BANK_NETLIST=$(FLAT_BAD)/tex_bank.v) \
	    > $(FLAT_BAD)/cell.log 2>&1; then \
	  echo "flat timing passed a bank netlist with an unknown cell"; exit 1; \
	fi
	grep "FAILED: link left" $(FLAT_BAD)/cell.log
	rm -f $(FLAT_BAD)/missing.spef
	@if $(call flat_session,func,slow,$(FLAT_BAD)/spef,$(FLAT_BAD)/summary.txt,TOP_SPEF=$(FLAT_BAD)/missing.spef) \
	    > $(FLAT_BAD)/spef.log 2>&1; then \
	  echo "flat timing passed without the top's SPEF"; exit 1; \
	fi
	grep "FAILED: missing input $(FLAT_BAD)/missing.spef" $(FLAT_BAD)/spef.log
	@echo "flat timing refused both bad inputs, as it should"

# Trial inputs from the global routes. The parasitics are estimates, so
# figures from them only try the script.
.PHONY: flat-estimate
flat-estimate: $(FLAT_OUT)/slow.libs
	mkdir -p $(FLAT_ESTIMATE)
	FLAT_LEVEL=tex_bank FLAT_RESULTS=$(call flat_results,tex_bank) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	  FLAT_ROOT=$(FLAT_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FLAT_LIBS="$$(cat $(FLAT_OUT)/slow.libs) $(foreach macro,$(FLAT_BANK_MACROS),$(FLAT_LIB_DIR)/$(macro).lib)" \
	  timeout $(FLAT_TIMEOUT) $(FLAT_OPENROAD) -no_init -exit -threads $(FLAT_JOBS) \
	  $(FLAT_ROOT)/tests/cases/flat_estimate.tcl > $(FLAT_ESTIMATE)/tex_bank.log 2>&1
	FLAT_LEVEL=tex_l1 FLAT_RESULTS=$(call flat_results,tex_l1) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	  FLAT_ROOT=$(FLAT_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FLAT_LIBS="$$(cat $(FLAT_OUT)/slow.libs) $(FLAT_LIB_DIR)/fakeregfile_128x64.lib $(call flat_results,tex_bank)/tex_bank_slow.lib" \
	  timeout $(FLAT_TIMEOUT) $(FLAT_OPENROAD) -no_init -exit -threads $(FLAT_JOBS) \
	  $(FLAT_ROOT)/tests/cases/flat_estimate.tcl > $(FLAT_ESTIMATE)/tex_l1.log 2>&1
	ls -l $(FLAT_ESTIMATE)
