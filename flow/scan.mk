# Scan chains: netlists of the placed levels, a shift through every chain,
# and the inputs that both must refuse

SCAN_BUILD ?= $(FLOW_BUILD)/scan
SCAN_THREADS ?= 2
# 1 stitches a copy of a database that was placed without the stitch
SCAN_STITCH ?= 0
SCAN_BANK_DB ?= $(BANK_RESULTS)/3_place.odb
SCAN_L1_DB ?= $(L1_RESULTS)/3_place.odb
SCAN_BAD_DB ?= $(BANK_RESULTS)/2_floorplan.odb
SCAN_LIB = $(TEX_ROOT)/flow/lib/scan_stitch.tcl $(TEX_ROOT)/flow/lib/scan_shift/netlist.tcl
SCAN_SHIFT = python3 $(TEX_ROOT)/scripts/scan_shift.py
SCAN_LEFS = $(foreach m,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64,--lef $(PLATFORM_LEF)/$(m).lef)
scan_map = $(if $(filter 1,$(SCAN_STITCH)),$(SCAN_BUILD)/$(1),$(call tex_results,$(1)))/scan_map_$(1).csv
scan_netlist_script = $(OPENROAD) -exit -no_init -threads $(SCAN_THREADS) $(TEX_ROOT)/flow/lib/scan_shift/netlist.tcl

# Netlist of a level: level, database
scan_netlist = mkdir -p $(SCAN_BUILD)/$(1) && \
  SCAN_DB=$(2) SCAN_NETLIST=$(SCAN_BUILD)/$(1)/$(1).v SCAN_STITCH=$(SCAN_STITCH) \
  SCAN_SETTINGS=$(TEX_ROOT)/flow/$(1)/config.mk SCAN_OUT_DB=$(SCAN_BUILD)/$(1)/3_place_scan.odb \
  TEX_SCAN_MAP=$(SCAN_BUILD)/$(1)/scan_map_$(1).csv $(scan_netlist_script) \
  > $(SCAN_BUILD)/$(1)/netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/$(1)/netlist.log; exit 1; }

$(SCAN_BUILD)/tex_bank/tex_bank.v: $(SCAN_BANK_DB) $(SCAN_LIB)
	$(call scan_netlist,tex_bank,$(SCAN_BANK_DB))
	grep "scan stitch:" $(SCAN_BUILD)/tex_bank/netlist.log || true

$(SCAN_BUILD)/tex_l1/tex_l1.v: $(SCAN_L1_DB) $(SCAN_LIB)
	$(call scan_netlist,tex_l1,$(SCAN_L1_DB))
	grep "scan stitch:" $(SCAN_BUILD)/tex_l1/netlist.log || true

.PHONY: scan-netlists scan-shift scan-shift-bank scan-shift-top scan-shift-bad scan-stitch-bad
scan-netlists: $(SCAN_BUILD)/tex_bank/tex_bank.v $(SCAN_BUILD)/tex_l1/tex_l1.v

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(SCAN_BUILD)/tex_bank/tex_bank.v
	$(SCAN_SHIFT) --netlist $< --top tex_bank --map $(call scan_map,tex_bank) $(SCAN_LEFS) \
	  --work $(SCAN_BUILD)/tex_bank/shift

# The top runs with the bank's netlist in each bank. Bank b's chain c is
# the top's chain 16 b + c.
scan-shift-top: $(SCAN_BUILD)/tex_l1/tex_l1.v $(SCAN_BUILD)/tex_bank/tex_bank.v
	$(SCAN_SHIFT) --netlist $< --netlist $(SCAN_BUILD)/tex_bank/tex_bank.v --top tex_l1 \
	  --map $(call scan_map,tex_l1) --map $(call scan_map,tex_bank)@0,16,32,48 $(SCAN_LEFS) \
	  --work $(SCAN_BUILD)/tex_l1/shift

# Bad cases
include $(TEX_ROOT)/tests/cases/scan_bad.mk
SCAN_BAD = $(SCAN_BUILD)/bad

# A case that must be refused: name, command, text that the refusal prints
scan_refused = if ( $(2) ) > $(SCAN_BAD)/$(1).log 2>&1; then \
    echo "$(1): accepted, but must be refused"; exit 1; \
  elif ! grep -q -F -e '$(3)' $(SCAN_BAD)/$(1).log; then \
    echo "$(1): refused without printing '$(3)'"; tail -5 $(SCAN_BAD)/$(1).log; exit 1; \
  else \
    echo "$(1): refused, as it must be: $$(grep -m1 -F -e '$(3)' $(SCAN_BAD)/$(1).log)"; \
  fi;

scan-stitch-bad: $(SCAN_BAD_DB) $(SCAN_LIB)
	@mkdir -p $(SCAN_BAD)
	@$(foreach case,$(SCAN_STITCH_BAD),$(call scan_refused,stitch_$(case),$(scan_stitch_bad_$(case)) \
	  SCAN_DB=$(SCAN_BAD_DB) SCAN_NETLIST=$(SCAN_BAD)/stitch_$(case).v SCAN_STITCH=1 \
	  TEX_SCAN_MAP=$(SCAN_BAD)/stitch_$(case).csv $(scan_netlist_script),$(scan_stitch_bad_$(case)_error)))

scan-shift-bad: $(SCAN_BUILD)/tex_bank/tex_bank.v
	@$(foreach case,$(SCAN_SHIFT_BAD),mkdir -p $(SCAN_BAD)/$(case) && \
	  $(if $(filter missing,$(scan_shift_bad_$(case)_netlist)),rm -f $(SCAN_BAD)/$(case)/tex_bank.v, \
	    sed -e '$(scan_shift_bad_$(case)_netlist)' $< > $(SCAN_BAD)/$(case)/tex_bank.v) && \
	  awk -F, -v OFS=, '/^#/ || NR == 2 { print; next } $(scan_shift_bad_$(case)_map)' \
	    $(call scan_map,tex_bank) > $(SCAN_BAD)/$(case)/scan_map_tex_bank.csv && \
	  $(call scan_refused,shift_$(case),$(SCAN_SHIFT) --netlist $(SCAN_BAD)/$(case)/tex_bank.v \
	    --top tex_bank --map $(SCAN_BAD)/$(case)/scan_map_tex_bank.csv $(SCAN_LEFS) \
	    --work $(SCAN_BAD)/$(case)/shift,$(scan_shift_bad_$(case)_error)))
