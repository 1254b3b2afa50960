# Hand-off of tex_bank and tex_l1 to the cluster, from the final databases
#
# Included from the Makefile after flow/flow.mk and flow/flat.mk. The
# hand-off waits for the final stage of each level; to build it from other
# databases, set the results folders and empty the stage lists, as in
#   make handoff HANDOFF_BANK_DEPS= HANDOFF_L1_DEPS= \
#     HANDOFF_BANK_RESULTS=/scratch/flow/tex_bank/results/asap7/tex_bank/base \
#     HANDOFF_L1_RESULTS=/scratch/flow/tex_l1/results/asap7/tex_l1/base

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
HANDOFF ?= $(abspath $(BUILD))/handoff
HANDOFF_THREADS ?= $(NUM_CORES)

HANDOFF_BANK_RESULTS ?= $(BANK_RESULTS)
HANDOFF_L1_RESULTS ?= $(L1_RESULTS)
# The bank's final database is the one its threshold-voltage round writes.
HANDOFF_BANK_DEPS ?= $(BANK_FINAL_DONE)
HANDOFF_L1_DEPS ?= $(L1_FINAL_DONE)

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func mbist shift
HANDOFF_BANK = $(HANDOFF)/tex_bank
HANDOFF_L1 = $(HANDOFF)/tex_l1
HANDOFF_CHECK = $(HANDOFF)/check

# Ports whose arcs are checked, as NAME or NAME@CLOCK; each exists in the
# 8-slot and the 16-slot build.
HANDOFF_BANK_PORTS ?= req_valid advance fill_data[0] miss_credit rst_n \
  out_texel[0] out_error head_ready req_credit miss_valid
HANDOFF_L1_PORTS ?= quad_valid texel_credit l2_fill_valid l2_fill_data[0] ahb_hwdata[0]@fclk \
  quad_ready texel_valid texel_data[0] l2_req_valid ahb_hrdata[0]@fclk
# Differences over this many ps are marked; they do not stop the target.
HANDOFF_BANK_TOLERANCE ?= 5
HANDOFF_L1_TOLERANCE ?= 25
# The derate that both levels' constraints apply to cell delays
HANDOFF_DERATE ?= 0.95 1.05

HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A script of ours in an ORFS session of a level: level, results folder,
# script, log name. Logs go to the hand-off's own work folder, and the
# results folder is only read.
handoff_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF)/work/$(1) \
  RESULTS_DIR=$(2) NUM_CORES=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
  DONT_USE_CELLS="$(HANDOFF_DONT_USE)" run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/lib/$(3).tcl \
  RUN_LOG_NAME_STEM=$(4)

# The top reads the bank's hand-off views. ORFS has no typical list for
# the top, so it is given here.
handoff_l1_views = BANK_VIEWS=$(HANDOFF_BANK) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_LIB_DIR)/fakeregfile_128x64.lib $(HANDOFF_BANK)/tex_bank_typical.lib'

.PHONY: handoff handoff-bank handoff-l1 handoff-check
handoff: handoff-check bist-map scan-map

handoff-bank: $(HANDOFF_BANK)/views.done $(HANDOFF_BANK)/files.done
handoff-l1: $(HANDOFF_L1)/views.done $(HANDOFF_L1)/files.done

# Views
# One session a corner, each with only that corner's Liberty loaded, so
# that the fast view does not get the slow corner's clock-to-output. The
# bank's sessions also time its named ports on the routed bank with its
# extracted parasitics, for the check below.
$(HANDOFF_BANK)/views.done: $(HANDOFF_BANK_DEPS) $(HANDOFF_ROOT)/flow/lib/views.tcl \
    $(HANDOFF_ROOT)/flow/lib/handoff_ports.tcl $(HANDOFF_ROOT)/constraints/tex_bank.sdc
	mkdir -p $(HANDOFF_BANK) $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/tex_bank_design.txt
	for corner in $(HANDOFF_CORNERS); do \
	  TEX_STAGE=6_final TEX_CORNER=$$corner TEX_SDC_VIEWS=1 TEX_VIEWS_DIR=$(HANDOFF_BANK) \
	  HANDOFF_PORTS='$(HANDOFF_BANK_PORTS)' HANDOFF_SIDE=design HANDOFF_CORNER=$$corner \
	  HANDOFF_FIGURES=$(HANDOFF_CHECK)/tex_bank_design.txt \
	    $(call handoff_run,tex_bank,$(HANDOFF_BANK_RESULTS),views,views_$$corner) CORNERS=$$corner || exit 1; \
	done
	touch $@

$(HANDOFF_L1)/views.done: $(HANDOFF_L1_DEPS) $(HANDOFF_BANK)/views.done $(HANDOFF_ROOT)/flow/lib/views.tcl \
    $(HANDOFF_ROOT)/constraints/tex_l1.sdc
	mkdir -p $(HANDOFF_L1)
	for corner in $(HANDOFF_CORNERS); do \
	  TEX_STAGE=6_final TEX_CORNER=$$corner TEX_SDC_VIEWS=1 TEX_VIEWS_DIR=$(HANDOFF_L1) \
	    $(call handoff_run,tex_l1,$(HANDOFF_L1_RESULTS),views,views_$$corner) CORNERS=$$corner \
	    $(handoff_l1_views) || exit 1; \
	done
	touch $@

# GDS, netlist and the constraints of each mode
# The SDC of a mode is written from a session on the routed level, since
# its budgets refer to a register that only the routed tree can choose.
handoff_files = cp $(2)/6_final.gds $(3)/$(1).gds && \
  cp $(2)/6_final.v $(3)/$(1).v && \
  for mode in $(HANDOFF_MODES); do \
    HANDOFF_MODE=$$mode HANDOFF_SPEF=$(3)/$(1)_slow.spef HANDOFF_SDC=$(3)/$(1)_$$mode.sdc \
      $(call handoff_run,$(1),$(2),handoff_sdc,sdc_$$mode) CORNERS=slow $(4) || exit 1; \
  done

$(HANDOFF_BANK)/files.done: $(HANDOFF_BANK)/views.done $(HANDOFF_ROOT)/flow/lib/handoff_sdc.tcl
	$(call handoff_files,tex_bank,$(HANDOFF_BANK_RESULTS),$(HANDOFF_BANK))
	touch $@

$(HANDOFF_L1)/files.done: $(HANDOFF_L1)/views.done $(HANDOFF_ROOT)/flow/lib/handoff_sdc.tcl
	$(call handoff_files,tex_l1,$(HANDOFF_L1_RESULTS),$(HANDOFF_L1),$(handoff_l1_views))
	touch $@

# Checks of the timing models
# A model session times the named ports of the model alone in a wrapper.
# The bank's model is set against the routed bank, in the environment in
# which the model was written. The top's is set against flat timing of
# both levels in func, the mode whose driving cell the model session
# takes as well; flat timing has the slow and fast corners only.
handoff_model = HANDOFF_CELL=$(1) HANDOFF_WORK=$(HANDOFF_CHECK)/$(1)_$(2) \
  HANDOFF_NETLIST=$(strip $(3))/$(1).v HANDOFF_LIBS="$(strip $(4))" HANDOFF_CLOCKS="$(strip $(5))" \
  HANDOFF_LOAD=10 HANDOFF_DERATE="$(HANDOFF_DERATE)" HANDOFF_DRIVER="$(strip $(6))" HANDOFF_PORTS='$(strip $(7))' \
  HANDOFF_SIDE=model HANDOFF_CORNER=$(2) HANDOFF_FIGURES=$(HANDOFF_CHECK)/$(1)_model.txt \
  $(FLAT_STA) -no_init -no_splash -threads 1 -exit $(HANDOFF_ROOT)/flow/lib/handoff_model.tcl \
  > $(HANDOFF_CHECK)/$(1)_model_$(2).log 2>&1 || { tail -20 $(HANDOFF_CHECK)/$(1)_model_$(2).log; exit 1; }

HANDOFF_COMPARE = python3 $(HANDOFF_ROOT)/flow/lib/handoff_compare.py --derate "$(HANDOFF_DERATE)"

$(HANDOFF_CHECK)/tex_bank.txt: $(HANDOFF_BANK)/views.done $(HANDOFF_ROOT)/flow/lib/handoff_model.tcl \
    $(HANDOFF_ROOT)/flow/lib/handoff_compare.py
	rm -f $(HANDOFF_CHECK)/tex_bank_model.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,tex_bank,$(corner),$(HANDOFF_BANK), \
	  $(HANDOFF_BANK)/tex_bank_$(corner).lib,clk 1000,,$(HANDOFF_BANK_PORTS)) && ) true
	$(HANDOFF_COMPARE) --level tex_bank --against "the routed bank with its extracted parasitics" \
	  --design $(HANDOFF_CHECK)/tex_bank_design.txt --model $(HANDOFF_CHECK)/tex_bank_model.txt \
	  --ports '$(HANDOFF_BANK_PORTS)' --corners '$(HANDOFF_CORNERS)' \
	  --tolerance $(HANDOFF_BANK_TOLERANCE) --out $@

HANDOFF_FLAT = $(HANDOFF_CHECK)/flat
HANDOFF_FLAT_CORNERS = slow fast
handoff_flat = HANDOFF_PORTS='$(HANDOFF_L1_PORTS)' HANDOFF_SIDE=design HANDOFF_CORNER=$(1) \
  HANDOFF_FIGURES=$(HANDOFF_CHECK)/tex_l1_design.txt \
  $(MAKE) --no-print-directory -f $(FLAT_MK) flat-session-func_$(1) BUILD=$(BUILD) \
  FLAT_OUT=$(HANDOFF_FLAT) FLAT_SUMMARY=$(HANDOFF_FLAT)/summary.txt \
  BANK_NETLIST=$(HANDOFF_BANK)/tex_bank.v BANK_SPEF=$(HANDOFF_BANK)/tex_bank_$(1).spef \
  TOP_NETLIST=$(HANDOFF_L1)/tex_l1.v TOP_SPEF=$(HANDOFF_L1)/tex_l1_$(1).spef

$(HANDOFF_CHECK)/tex_l1.txt: $(HANDOFF_L1)/views.done $(HANDOFF_L1)/files.done $(HANDOFF_BANK)/files.done \
    $(HANDOFF_ROOT)/flow/lib/handoff_model.tcl $(HANDOFF_ROOT)/flow/lib/handoff_compare.py \
    $(HANDOFF_ROOT)/scripts/flat_timing.tcl
	rm -f $(HANDOFF_CHECK)/tex_l1_design.txt $(HANDOFF_CHECK)/tex_l1_model.txt $(HANDOFF_FLAT)/summary.txt
	$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(call handoff_flat,$(corner)) && ) true
	$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(call handoff_model,tex_l1,$(corner),$(HANDOFF_L1), \
	  $$(cat $(HANDOFF_FLAT)/$(corner).libs) $(HANDOFF_L1)/tex_l1_$(corner).lib,clk 1000 fclk 2000, \
	  BUFx4_ASAP7_75t_R,$(HANDOFF_L1_PORTS)) && ) true
	$(HANDOFF_COMPARE) --level tex_l1 --against "flat timing of both levels in func (flow/flat.mk)" \
	  --design $(HANDOFF_CHECK)/tex_l1_design.txt --model $(HANDOFF_CHECK)/tex_l1_model.txt \
	  --ports '$(HANDOFF_L1_PORTS)' --corners '$(HANDOFF_FLAT_CORNERS)' \
	  --tolerance $(HANDOFF_L1_TOLERANCE) --unchecked typical --out $@

# Both checks run to their end and are written to checks.txt before the
# target fails on either.
handoff-check: $(HANDOFF_BANK)/files.done $(HANDOFF_L1)/files.done
	rm -f $(HANDOFF)/checks.txt $(HANDOFF_CHECK)/tex_bank.txt $(HANDOFF_CHECK)/tex_l1.txt
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_CHECK)/tex_bank.txt || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_CHECK)/tex_l1.txt || status=1; \
	for level in tex_bank tex_l1; do \
	  if test -s $(HANDOFF_CHECK)/$$level.txt; then cat $(HANDOFF_CHECK)/$$level.txt; \
	  else echo "$$level: FAIL, the check did not run"; fi; \
	done > $(HANDOFF)/checks.txt; \
	cat $(HANDOFF)/checks.txt; exit $$status

# Memory test and scan maps of the block, kept in runs/
BIST_MAP_BANK ?= $(HANDOFF_BANK_RESULTS)/6_final.v
BIST_MAP_TOP ?= $(HANDOFF_L1_RESULTS)/6_final.v
SCAN_MAP_BANK ?= $(HANDOFF_BANK_RESULTS)/scan_map_tex_bank.csv
SCAN_MAP_TOP ?= $(HANDOFF_L1_RESULTS)/scan_map_tex_l1.csv
HANDOFF_BAD = $(HANDOFF_CHECK)/bad

.PHONY: bist-map bist-map-bad scan-map scan-map-bad
bist-map: $(HANDOFF_BANK_DEPS) $(HANDOFF_L1_DEPS)
	python3 $(HANDOFF_ROOT)/scripts/bist_map.py --bank $(BIST_MAP_BANK) --top $(BIST_MAP_TOP) \
	  --out $(HANDOFF_ROOT)/runs/bist_map.csv

scan-map: $(HANDOFF_BANK_DEPS) $(HANDOFF_L1_DEPS)
	python3 $(HANDOFF_ROOT)/scripts/scan_map.py --bank $(SCAN_MAP_BANK) --top $(SCAN_MAP_TOP) \
	  --out $(HANDOFF_ROOT)/runs/scan_map.csv

# Bad cases: a bank without u_queue1 and with a third data SRAM, and a
# bank chain one flop over the limit. Each must be refused, and for that.
bist-map-bad:
	@mkdir -p $(HANDOFF_BAD)
	@if python3 $(HANDOFF_ROOT)/scripts/bist_map.py --bank $(HANDOFF_ROOT)/tests/cases/bist_map_bank_bad.v \
	    --top $(HANDOFF_ROOT)/tests/cases/bist_map_top.v --out $(HANDOFF_BAD)/bist_map.csv \
	    > $(HANDOFF_BAD)/bist_map.log 2>&1; then \
	  echo "bist_map accepted a bank without u_queue1"; exit 1; \
	fi
	@grep -F "expected SRAM u_queue1.u_macro (fakeregfile_64x64) not found" $(HANDOFF_BAD)/bist_map.log
	@grep -F "unexpected SRAM u_data2.u_macro" $(HANDOFF_BAD)/bist_map.log
	@echo "bist_map refused both faults, as it should"

scan-map-bad:
	@mkdir -p $(HANDOFF_BAD)
	@if python3 $(HANDOFF_ROOT)/scripts/scan_map.py --bank $(HANDOFF_ROOT)/tests/cases/scan_map_long.csv \
	    --top $(HANDOFF_ROOT)/runs/scan_map_tex_l1.csv --out $(HANDOFF_BAD)/scan_map.csv \
	    > $(HANDOFF_BAD)/scan_map.log 2>&1; then \
	  echo "scan_map accepted a chain of 351 flops"; exit 1; \
	fi
	@grep -F "chain 5 (u_bank0) has 351 flops, more than 350" $(HANDOFF_BAD)/scan_map.log
	@echo "scan_map refused the long chain, as it should"
