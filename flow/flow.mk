# Physical flow of tex_bank and tex_l1 on OpenROAD-flow-scripts
#
# Each stage leaves its database in build/flow/LEVEL/results/asap7/LEVEL/base
# and a stamp in build/flow/LEVEL, so a run restarts from the stage whose
# scripts or inputs changed.

TEX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(TEX_ROOT)/build/flow
NUM_CORES ?= 4
OPENROAD ?= openroad

# DFFHQx4 has no scan twin. The platform sets this list itself, so it is
# passed on the command line.
TEX_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Synthesis maps to RVT and LVT only; repair may take SLVT later.
TEX_SYNTH_DONT_USE = $(TEX_DONT_USE) *_ASAP7_75t_SL

tex_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TEX_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)

tex_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
tex_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
tex_logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base

# A script of our own in a fresh session, with the stage's ORFS variables
tex_run = $(call tex_orfs,$(1)) DONT_USE_CELLS="$(TEX_DONT_USE)" run \
  RUN_SCRIPT=$(TEX_ROOT)/flow/lib/$(2).tcl RUN_LOG_NAME_STEM=$(3)

TEX_RTL = $(sort $(wildcard $(TEX_ROOT)/rtl/*.sv))

# Content stamps
# A stage is redone when the content of its inputs changes, not their
# dates. Each list of inputs has a checksum file that is rewritten only when
# a checksum changes, and the stage depends on that file. A missing input
# stops the build.
define tex_sum_rule
$(FLOW_BUILD)/sums/$(1).sum: tex-force
	@mkdir -p $$(@D)
	@cd $(TEX_ROOT) && sha256sum $(patsubst $(TEX_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
tex_sum = $(FLOW_BUILD)/sums/$(1).sum
.PHONY: tex-force

# Floorplan of a level: level, ORFS command. The scan swap replaces every
# flop instance, so exceptions that name flops lose their objects and the
# SDC that ORFS writes after it is broken. The committed SDC is put in its
# place before the later floorplan steps read it.
tex_floorplan = $(2) DONT_USE_CELLS="$(TEX_DONT_USE)" do-2_1_floorplan && \
  cp $(TEX_ROOT)/constraints/$(1).sdc $(call tex_results,$(1))/2_1_floorplan.sdc && \
  $(2) DONT_USE_CELLS="$(TEX_DONT_USE)" do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Layout picture of a level's global route: level, LEF files, metal layers
# to show, and for the congestion map the routes' top layer. The PNG goes
# to the level's build folder.
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
TEX_CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tex_picture = klayout -zz -r $(TEX_ROOT)/flow/lib/picture.py \
  -rd def=$(call tex_reports,$(1))/3_7_global_route.def -rd lefs="$(2)" -rd layers="$(3)" \
  $(if $(4),-rd segments=$(call tex_results,$(1))/3_7_global_route.segments -rd top_layer=$(4)) \
  -rd out=$(FLOW_BUILD)/$(1)/$(1)_$(if $(4),congestion,layout).png
TEX_FLOORPLAN_LIB = $(addprefix $(TEX_ROOT)/flow/lib/,tracks.tcl scan_swap.tcl check_grid.tcl)

# Bank
BANK_RESULTS = $(call tex_results,tex_bank)
BANK_STAMP = $(FLOW_BUILD)/tex_bank
BANK_LEFS = $(TEX_CELL_LEFS) $(foreach m,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(PLATFORM_LEF)/$(m).lef)
BANK_SETUP = $(TEX_ROOT)/flow/tex_bank/config.mk $(TEX_ROOT)/flow/tex_bank/setup.tcl \
  $(TEX_ROOT)/constraints/tex_bank.sdc

BANK_FLOORPLAN_INPUTS = $(TEX_FLOORPLAN_LIB) $(TEX_ROOT)/flow/tex_bank/floorplan.tcl \
  $(TEX_ROOT)/flow/tex_bank/pdn.tcl $(TEX_ROOT)/constraints/tex_bank.sdc
$(eval $(call tex_sum_rule,bank_synth,$(TEX_RTL) $(BANK_SETUP)))
$(eval $(call tex_sum_rule,bank_floorplan,$(BANK_FLOORPLAN_INPUTS)))

$(BANK_STAMP)/synth.done: $(call tex_sum,bank_synth)
	mkdir -p $(BANK_STAMP)
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_SYNTH_DONT_USE)" clean_synth synth
	touch $@

$(BANK_STAMP)/floorplan.done: $(BANK_STAMP)/synth.done $(call tex_sum,bank_floorplan)
	$(call tex_floorplan,tex_bank,$(call tex_orfs,tex_bank))
	touch $@

# ORFS repairs only slew and load in placement; setup follows here, and
# the repaired database becomes the placed one.
$(eval $(call tex_sum_rule,bank_place,$(addprefix $(TEX_ROOT)/flow/lib/,repair_setup.tcl scan_stitch.tcl)))
$(BANK_STAMP)/place.done: $(BANK_STAMP)/floorplan.done $(call tex_sum,bank_place)
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" do-place
	$(call tex_run,tex_bank,repair_setup,3_6_repair_setup)
	cp $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_RESULTS)/3_place.odb
	touch $@

$(eval $(call tex_sum_rule,bank_grt,$(addprefix $(TEX_ROOT)/flow/lib/,global_route.tcl grt_overflow.tcl)))
$(BANK_STAMP)/grt.done: $(BANK_STAMP)/place.done $(call tex_sum,bank_grt)
	$(call tex_run,tex_bank,global_route,3_7_global_route)
	touch $@

TEX_MODES = func mbist shift

$(eval $(call tex_sum_rule,bank_check,$(addprefix $(TEX_ROOT)/flow/lib/,check_sdc.tcl check_layout.tcl)))
$(BANK_STAMP)/check.done: $(BANK_STAMP)/place.done $(call tex_sum,bank_check)
	for mode in $(TEX_MODES); do \
	  TEX_STAGE=3_place TEX_MODE=$$mode $(call tex_run,tex_bank,check_sdc,3_8_check_$$mode) || exit 1; \
	done
	TEX_STAGE=3_place $(call tex_run,tex_bank,check_layout,3_8_check_layout)
	touch $@

.PHONY: bank-synth bank-floorplan bank-place bank-grt bank-check bank-timing bank-views bank-images
bank-synth: $(BANK_STAMP)/synth.done
bank-floorplan: $(BANK_STAMP)/floorplan.done
bank-place: $(BANK_STAMP)/place.done
bank-grt: $(BANK_STAMP)/grt.done
bank-check: $(BANK_STAMP)/check.done

bank-timing: $(BANK_STAMP)/grt.done
	rm -f $(call tex_reports,tex_bank)/modes.txt
	for stage in 3_place 3_7_global_route; do \
	  for mode in $(TEX_MODES); do \
	    TEX_STAGE=$$stage TEX_MODE=$$mode \
	      $(call tex_run,tex_bank,report_modes,3_9_$${stage}_$$mode) || exit 1; \
	  done; \
	done
	cat $(call tex_reports,tex_bank)/modes.txt

bank-images: $(BANK_STAMP)/grt.done
	TEX_STAGE=3_7_global_route $(call tex_run,tex_bank,write_def,3_9_write_def)
	$(call tex_picture,tex_bank,$(BANK_LEFS),M5 M6,)
	$(call tex_picture,tex_bank,$(BANK_LEFS),,M6)

# Abstract of the bank for the top: LEF, and Liberty written one corner a
# session, since with several corners loaded every view would get the
# slow corner's clock-to-output. From the routed bank each session also
# writes that corner's SPEF, beside the netlist 6_final.v and the SDC
# 6_final.sdc. BANK_ABSTRACT_SOURCE=3_7_global_route gives an early
# abstract of the placed bank.
BANK_ABSTRACT_SOURCE ?= 6_final
BANK_ABSTRACT_STAGE = $(if $(filter 6_final,$(BANK_ABSTRACT_SOURCE)),$(BANK_STAMP)/eco_vt.done,$(BANK_STAMP)/grt.done)
$(eval $(call tex_sum_rule,bank_views,$(TEX_ROOT)/flow/lib/views.tcl))
$(BANK_STAMP)/views.done: $(BANK_ABSTRACT_STAGE) $(call tex_sum,bank_views)
	for corner in slow fast typical; do \
	  TEX_STAGE=$(BANK_ABSTRACT_SOURCE) TEX_CORNER=$$corner TEX_SDC_VIEWS=1 \
	    $(call tex_run,tex_bank,views,views_$$corner) CORNERS=$$corner || exit 1; \
	done
	touch $@

bank-views: $(BANK_STAMP)/views.done

# Clock tree, with the macros hung on it and the repair that follows
BANK_CTS_SCRIPTS = $(TEX_ROOT)/flow/tex_bank/cts.tcl \
  $(addprefix $(TEX_ROOT)/flow/lib/,macro_clocks.tcl repair_clocked.tcl reports.tcl)
$(eval $(call tex_sum_rule,bank_cts,$(BANK_CTS_SCRIPTS)))
$(BANK_STAMP)/cts.done: $(BANK_STAMP)/place.done $(call tex_sum,bank_cts)
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" do-cts
	touch $@

# Global routing, with the router's repair and the gate before detailed
# routing, then detailed routing and filler cells
$(eval $(call tex_sum_rule,bank_route_gate,$(addprefix $(TEX_ROOT)/flow/lib/,route_gate.tcl grt_sdc.tcl)))
$(BANK_STAMP)/global_route.done: $(BANK_STAMP)/cts.done $(call tex_sum,bank_route_gate)
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" do-5_1_grt
	touch $@

# Filler cells only, of every flavour, since the legalizer fills each
# threshold implant with its own: decap cells placed after detailed
# routing can break spacing to the wires. The platform appends its fill
# list for every flavour, so the list is passed on the command line.
TEX_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
$(BANK_STAMP)/route.done: $(BANK_STAMP)/global_route.done
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" \
	  do-5_2_route
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" FILL_CELLS="$(TEX_FILL_CELLS)" \
	  do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, netlist, parasitics and GDS, then the routed bank's
# timing in every mode. An ECO round rewrites the final database and
# repeats the same steps.
bank_final = $(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" do-6_report do-gds && \
  for mode in $(TEX_MODES); do \
    TEX_MODE=$$mode $(call tex_run,tex_bank,report_final,6_report_$$mode) || exit 1; \
  done && \
  cat $(call tex_reports,tex_bank)/6_final_*_figures.txt

BANK_FINAL_SCRIPTS = $(addprefix $(TEX_ROOT)/flow/lib/,report_final.tcl reports.tcl macro_clocks.tcl tracks.tcl)
$(eval $(call tex_sum_rule,bank_final,$(BANK_FINAL_SCRIPTS)))
$(BANK_STAMP)/final.done: $(BANK_STAMP)/route.done $(call tex_sum,bank_final)
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(bank_final)
	touch $@

# ECO round on the routed bank, for the last violations only, after the
# threshold-voltage round below. It is not part of the bank's build: its
# rerouted database of run bank-9 put signal wires on the reserved M6
# tracks and left another net over the slew limit (runs/bank.rst).
$(eval $(call tex_sum_rule,bank_eco,$(TEX_ROOT)/flow/tex_bank/eco.tcl))
$(BANK_STAMP)/eco.done: $(BANK_STAMP)/eco_vt.done $(call tex_sum,bank_eco)
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" FILL_CELLS="$(TEX_FILL_CELLS)" run \
	  RUN_SCRIPT=$(TEX_ROOT)/flow/tex_bank/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(bank_final)
	touch $@

# The databases that sign-off, flat timing, the targets and the hand-off
# read: each level's after its threshold-voltage round. The top's ECO
# round (l1-eco; slew, setup and hold on the extracted parasitics, and the
# route's last violations) is not part of the build: its partial reroute
# has not completed on a routed top (runs/top.rst, top-31 and top-33).
BANK_FINAL_DONE = $(BANK_STAMP)/eco_vt.done
L1_FINAL_DONE = $(L1_STAMP)/eco_vt.done

# Threshold-voltage ECO on the routed bank: drivers of nets over the slew
# limit take their SLVT twin, with no change to the wiring
$(eval $(call tex_sum_rule,bank_eco_vt,$(TEX_ROOT)/flow/tex_bank/eco_vt.tcl))
$(BANK_STAMP)/eco_vt.done: $(BANK_STAMP)/final.done $(call tex_sum,bank_eco_vt)
	$(call tex_orfs,tex_bank) DONT_USE_CELLS="$(TEX_DONT_USE)" run \
	  RUN_SCRIPT=$(TEX_ROOT)/flow/tex_bank/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(bank_final)
	touch $@

.PHONY: bank-eco-vt
bank-eco-vt: $(BANK_STAMP)/eco_vt.done

# Picture of the routed bank: macros, cell density, pins and the M6 wiring,
# whose reserved tracks stay empty
bank-picture: $(BANK_FINAL_DONE)
	klayout -zz -r $(TEX_ROOT)/flow/lib/picture.py -rd def=$(BANK_RESULTS)/6_final.def \
	  -rd lefs="$(BANK_LEFS)" -rd layers="M6" -rd out=$(BANK_STAMP)/tex_bank_final.png

# Sign-off of the routed bank, every check in every mode
BANK_SIGNOFF_OUT ?= $(TEX_ROOT)/build/signoff/tex_bank
bank-signoff: $(BANK_FINAL_DONE)
	cd $(TEX_ROOT) && $(or $(SIGNOFF),signoff) run signoff/tex_bank.toml -j $(NUM_CORES) --out $(BANK_SIGNOFF_OUT)

.PHONY: bank-cts bank-route bank-final bank-eco bank-picture bank-signoff
bank-cts: $(BANK_STAMP)/cts.done
bank-route: $(BANK_STAMP)/route.done
bank-final: $(BANK_STAMP)/final.done
bank-eco: $(BANK_STAMP)/eco.done

# Top
# The top reads the bank's abstract, so it follows the bank's views.
L1_RESULTS = $(call tex_results,tex_l1)
L1_STAMP = $(FLOW_BUILD)/tex_l1
L1_SETUP = $(TEX_ROOT)/flow/tex_l1/config.mk $(TEX_ROOT)/flow/tex_l1/setup.tcl \
  $(TEX_ROOT)/constraints/tex_l1.sdc
L1_VERILOG ?=
# The bank's views; a top run can take a copy of them from elsewhere by
# setting both.
BANK_VIEWS ?= $(call tex_results,tex_bank)
L1_BANK_DONE ?= $(BANK_STAMP)/views.done
l1_orfs = $(call tex_orfs,tex_l1) BANK_VIEWS=$(BANK_VIEWS) $(if $(L1_VERILOG),VERILOG_FILES="$(L1_VERILOG)")

L1_FLOORPLAN_INPUTS = $(TEX_FLOORPLAN_LIB) $(TEX_ROOT)/flow/tex_l1/floorplan.tcl \
  $(TEX_ROOT)/flow/tex_l1/fill_bus.tcl \
  $(TEX_ROOT)/flow/tex_l1/texel_columns.tcl $(TEX_ROOT)/flow/tex_l1/post_tapcell.tcl \
  $(TEX_ROOT)/flow/tex_l1/top_row.tcl \
  $(TEX_ROOT)/flow/tex_l1/post_floorplan.tcl $(TEX_ROOT)/flow/tex_l1/pdn.tcl \
  $(TEX_ROOT)/flow/tex_l1/post_pdn.tcl $(TEX_ROOT)/flow/tex_l1/edge_vias.tcl \
  $(TEX_ROOT)/constraints/tex_l1.sdc
L1_PLACE_INPUTS = $(addprefix $(TEX_ROOT)/flow/lib/,repair_setup.tcl fence_members.tcl scan_stitch.tcl) \
  $(TEX_ROOT)/flow/tex_l1/texel_hold.tcl
$(eval $(call tex_sum_rule,l1_synth,$(TEX_RTL) $(L1_SETUP) $(TEX_ROOT)/flow/lib/top_abstract.py))
$(eval $(call tex_sum_rule,l1_floorplan,$(L1_FLOORPLAN_INPUTS)))
$(eval $(call tex_sum_rule,l1_place,$(L1_PLACE_INPUTS)))
$(eval $(call tex_sum_rule,l1_grt,$(addprefix $(TEX_ROOT)/flow/lib/,global_route.tcl grt_overflow.tcl)))
$(eval $(call tex_sum_rule,l1_check,$(addprefix $(TEX_ROOT)/flow/lib/,check_sdc.tcl check_layout.tcl)))

$(L1_STAMP)/synth.done: $(call tex_sum,l1_synth) $(L1_BANK_DONE)
	mkdir -p $(L1_STAMP)
	python3 $(TEX_ROOT)/flow/lib/top_abstract.py $(BANK_VIEWS)/tex_bank.lef $(L1_STAMP)/tex_bank_top.lef
	$(l1_orfs) DONT_USE_CELLS="$(TEX_SYNTH_DONT_USE)" clean_synth synth
	touch $@

$(L1_STAMP)/floorplan.done: $(L1_STAMP)/synth.done $(call tex_sum,l1_floorplan)
	$(call tex_floorplan,tex_l1,$(l1_orfs))
	touch $@

$(L1_STAMP)/place.done: $(L1_STAMP)/floorplan.done $(call tex_sum,l1_place)
	$(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" do-place
	$(call tex_run,tex_l1,repair_setup,3_6_repair_setup)
	cp $(L1_RESULTS)/3_6_place_repair_timing.odb $(L1_RESULTS)/3_place.odb
	touch $@

$(L1_STAMP)/grt.done: $(L1_STAMP)/place.done $(call tex_sum,l1_grt)
	$(call tex_run,tex_l1,global_route,3_7_global_route)
	touch $@

$(L1_STAMP)/check.done: $(L1_STAMP)/place.done $(call tex_sum,l1_check)
	for mode in $(TEX_MODES); do \
	  TEX_STAGE=3_place TEX_MODE=$$mode $(call tex_run,tex_l1,check_sdc,3_8_check_$$mode) || exit 1; \
	done
	TEX_STAGE=3_place $(call tex_run,tex_l1,check_layout,3_8_check_layout)
	touch $@

.PHONY: l1-synth l1-floorplan l1-place l1-grt l1-check l1-timing l1-images l1-channels
l1-synth: $(L1_STAMP)/synth.done
l1-floorplan: $(L1_STAMP)/floorplan.done
l1-place: $(L1_STAMP)/place.done
l1-grt: $(L1_STAMP)/grt.done
l1-check: $(L1_STAMP)/check.done

l1-timing: $(L1_STAMP)/grt.done
	rm -f $(call tex_reports,tex_l1)/modes.txt
	for stage in 3_place 3_7_global_route; do \
	  for mode in $(TEX_MODES); do \
	    TEX_STAGE=$$stage TEX_MODE=$$mode \
	      $(call tex_run,tex_l1,report_modes,3_9_$${stage}_$$mode) || exit 1; \
	  done; \
	done
	cat $(call tex_reports,tex_l1)/modes.txt

# Track budget of each channel arm against the global routes
l1-channels: $(L1_STAMP)/grt.done
	TEX_STAGE=3_7_global_route $(call tex_run,tex_l1,channel_budget,3_9_channel_budget)

# Clock tree, global and detailed routing, and the final database of the
# top, as for the bank
L1_CTS_SCRIPTS = $(addprefix $(TEX_ROOT)/flow/tex_l1/,cts.tcl post_cts.tcl clock_balance.tcl \
  macro_taps.tcl) \
  $(addprefix $(TEX_ROOT)/flow/lib/,macro_clocks.tcl repair_clocked.tcl reports.tcl)
$(eval $(call tex_sum_rule,l1_cts,$(L1_CTS_SCRIPTS)))
$(eval $(call tex_sum_rule,l1_route_gate,$(addprefix $(TEX_ROOT)/flow/lib/,route_gate.tcl grt_sdc.tcl \
  global_route_dirty.tcl closed_guides.tcl grt_overflow.tcl) $(addprefix $(TEX_ROOT)/flow/tex_l1/,grt_pre.tcl grt_post.tcl \
  clock_detours.tcl)))
$(eval $(call tex_sum_rule,l1_final,$(BANK_FINAL_SCRIPTS)))

$(L1_STAMP)/cts.done: $(L1_STAMP)/place.done $(call tex_sum,l1_cts)
	$(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" do-cts
	touch $@

# A first, dirty pass (TEX_ROUTE_ALLOW_OVERFLOW=1) keeps the router's
# congested routes and skips the repair after them (global_route_dirty.tcl).
$(L1_STAMP)/global_route.done: $(L1_STAMP)/cts.done $(call tex_sum,l1_route_gate)
	$(if $(filter 1,$(TEX_ROUTE_ALLOW_OVERFLOW)), \
	  $(call tex_run,tex_l1,global_route_dirty,5_1_grt) BANK_VIEWS=$(BANK_VIEWS), \
	  $(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" do-5_1_grt)
	touch $@

$(L1_STAMP)/route.done: $(L1_STAMP)/global_route.done
	$(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" do-5_2_route
	$(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" FILL_CELLS="$(TEX_FILL_CELLS)" \
	  do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

l1_final = $(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" do-6_report do-gds && \
  for mode in $(TEX_MODES); do \
    TEX_MODE=$$mode $(call tex_run,tex_l1,report_final,6_report_$$mode) BANK_VIEWS=$(BANK_VIEWS) || exit 1; \
  done && \
  cat $(call tex_reports,tex_l1)/6_final_*_figures.txt

$(L1_STAMP)/final.done: $(L1_STAMP)/route.done $(call tex_sum,l1_final)
	$(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(l1_final)
	touch $@

# ECO round on the routed top for the last misses (flow/tex_l1/eco.tcl),
# then the final steps again. TEX_ECO_REROUTE_ALL=1 routes the whole top
# again after the repairs.
TEX_ECO_REROUTE_ALL ?= 0
$(eval $(call tex_sum_rule,l1_eco,$(addprefix $(TEX_ROOT)/flow/tex_l1/,eco.tcl route_markers.tcl)))
$(L1_STAMP)/eco.done: $(L1_STAMP)/final.done $(call tex_sum,l1_eco)
	$(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" FILL_CELLS="$(TEX_FILL_CELLS)" TEX_ECO_HOLD_MARGIN=5 TEX_ECO_REROUTE_ALL=$(TEX_ECO_REROUTE_ALL) \
	  run RUN_SCRIPT=$(TEX_ROOT)/flow/tex_l1/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(l1_final)
	touch $@

# Threshold-voltage ECO on the routed top, as on the bank: slew drivers to
# SLVT, the worst setup paths' cells to LVT, no change to the wiring
$(eval $(call tex_sum_rule,l1_eco_vt,$(TEX_ROOT)/flow/tex_l1/eco_vt.tcl))
$(L1_STAMP)/eco_vt.done: $(L1_STAMP)/final.done $(call tex_sum,l1_eco_vt)
	$(l1_orfs) DONT_USE_CELLS="$(TEX_DONT_USE)" run \
	  RUN_SCRIPT=$(TEX_ROOT)/flow/tex_l1/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(l1_final)
	touch $@

.PHONY: l1-cts l1-route l1-final l1-eco l1-eco-vt
l1-cts: $(L1_STAMP)/cts.done
l1-route: $(L1_STAMP)/route.done
l1-final: $(L1_STAMP)/final.done
l1-eco: $(L1_STAMP)/eco.done
l1-eco-vt: $(L1_STAMP)/eco_vt.done

L1_LEFS = $(TEX_CELL_LEFS) $(PLATFORM_LEF)/fakeregfile_128x64.lef \
  $(call tex_results,tex_bank)/tex_bank.lef

l1-images: $(L1_STAMP)/grt.done
	TEX_STAGE=3_7_global_route $(call tex_run,tex_l1,write_def,3_9_write_def)
	$(call tex_picture,tex_l1,$(L1_LEFS),,)
	$(call tex_picture,tex_l1,$(L1_LEFS),,M7)

# Picture of the routed top: banks, register files, channels, strips and
# the M7 wiring (runs/img/tex_l1_route_*.png)
.PHONY: l1-picture
l1-picture: $(L1_FINAL_DONE)
	klayout -zz -r $(TEX_ROOT)/flow/lib/picture.py -rd def=$(L1_RESULTS)/6_final.def \
	  -rd lefs="$(L1_LEFS)" -rd layers="M7" -rd out=$(L1_STAMP)/tex_l1_final.png

# Sign-off of the top and the project's own checks on the routed levels
signoff-top: $(L1_FINAL_DONE) $(BANK_FINAL_DONE)
flat-timing flat-timing-bad: $(L1_FINAL_DONE) $(BANK_FINAL_DONE)
$(BANK_RESULTS)/3_place.odb: $(BANK_STAMP)/place.done
$(L1_RESULTS)/3_place.odb: $(L1_STAMP)/place.done

# CI: the bank through global placement, its checks and the floorplan check
.PHONY: flow-ci
flow-ci: bank-check check-floorplan

# Floorplan and scan targets of the placed bank
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BANK_STAMP)/place.done
	CHECK_DB=$(BANK_RESULTS)/3_place.odb CHECK_SETTINGS=$(TEX_ROOT)/flow/tex_bank/config.mk \
	  CHECK_TOP_SETTINGS=$(TEX_ROOT)/flow/tex_l1/config.mk \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(TEX_ROOT)/scripts/check_floorplan.tcl

check-floorplan-bad: $(BANK_STAMP)/place.done
	@if CHECK_DB=$(BANK_RESULTS)/3_place.odb \
	    CHECK_SETTINGS=$(TEX_ROOT)/tests/cases/check_floorplan_bad.mk \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(TEX_ROOT)/scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad configuration"; exit 1; \
	else \
	  echo "check_floorplan found the bad configuration, as it should"; \
	fi
