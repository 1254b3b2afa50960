# Layout targets that the sign-off tool does not measure, on the final
# databases of both levels (scripts/check_targets.tcl), and the bad inputs
# that the check must fail on.
#
# Included from the Makefile after flow/flow.mk, whose variables it uses
# (BANK_RESULTS, L1_RESULTS, BANK_STAMP, L1_STAMP, OPENROAD, NUM_CORES,
# FLOW_HOME). The check waits for the final stage of both levels; set
# TARGETS_DEPS= and the database variables to run it on other databases,
# for example on the placed bank:
#   make check-targets TARGETS_DEPS= TARGETS_PARTS=bank \
#     TARGETS_BANK_DB=build/flow/tex_bank/results/asap7/tex_bank/base/3_place.odb

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
TARGETS_BUILD ?= $(abspath $(BUILD))/targets

TARGETS_BANK_DB ?= $(BANK_RESULTS)/6_final.odb
TARGETS_TOP_DB ?= $(L1_RESULTS)/6_final.odb
TARGETS_TOP_SPEF ?= $(L1_RESULTS)/6_final.spef
TARGETS_TOP_SDC ?= $(TARGETS_ROOT)/constraints/tex_l1.sdc
TARGETS_BANK_VIEWS ?= $(BANK_RESULTS)
TARGETS_PARTS ?= bank top clock
TARGETS_MODES ?= func mbist shift
TARGETS_SETTINGS ?=
# The final stages that write the databases (none if flow/flow.mk was not
# read first)
targets_final = $(BANK_FINAL_DONE) $(L1_FINAL_DONE)
TARGETS_DEPS ?= $(targets_final)
TARGETS_BANK_DEPS ?= $(BANK_FINAL_DONE)
TARGETS_TOP_DEPS ?= $(targets_final)

# One run of the check; the argument overrides any of the settings.
targets_check = TARGETS_BANK_DB=$(TARGETS_BANK_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) \
  TARGETS_TOP_SPEF=$(TARGETS_TOP_SPEF) TARGETS_TOP_SDC=$(TARGETS_TOP_SDC) \
  TARGETS_BANK_VIEWS=$(TARGETS_BANK_VIEWS) TARGETS_PARTS="$(TARGETS_PARTS)" \
  TARGETS_MODES="$(TARGETS_MODES)" TARGETS_SETTINGS=$(TARGETS_SETTINGS) \
  TARGETS_THREADS=$(NUM_CORES) TARGETS_BUILD=$(TARGETS_BUILD) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) $(1) \
  $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(TARGETS_ROOT)/scripts/check_targets.tcl

.PHONY: check-targets check-targets-bad check-targets-bad-settings check-targets-bad-sdc

check-targets: $(TARGETS_DEPS)
	@mkdir -p $(TARGETS_BUILD)
	$(targets_check)

# The bad inputs: settings that move the reserved M6 band over every
# track and set the utilization limit under the bank's figure, and an SDC
# that limits clock-path slew to 1 ps. Each passes only when the check
# fails, and fails on the figures that the bad input breaks, not on a
# missing file.
check-targets-bad: check-targets-bad-settings check-targets-bad-sdc

TARGETS_BAD_SETTINGS_LOG = $(TARGETS_BUILD)/bad_settings.log
check-targets-bad-settings: $(TARGETS_BANK_DEPS)
	@mkdir -p $(TARGETS_BUILD)
	@if $(call targets_check,TARGETS_PARTS=bank \
	    TARGETS_SETTINGS=$(TARGETS_ROOT)/tests/cases/targets_bad.mk) > $(TARGETS_BAD_SETTINGS_LOG) 2>&1; then \
	  cat $(TARGETS_BAD_SETTINGS_LOG); echo "check_targets passed the bad settings"; exit 1; \
	fi
	@grep -E '^(TARGET|FAIL|settings:)' $(TARGETS_BAD_SETTINGS_LOG)
	@grep -Eq '^TARGET tex_bank\.utilization_pct [0-9.]+ 40 FAIL$$' $(TARGETS_BAD_SETTINGS_LOG) || \
	  { echo "check_targets failed, but not on the bank's utilization"; exit 1; }
	@grep -Eq '^TARGET tex_bank\.reserved_m6_signal_shapes ([1-9][0-9]*|n/a) 0 FAIL$$' $(TARGETS_BAD_SETTINGS_LOG) || \
	  { echo "check_targets passed the bank's M6 with every track reserved"; exit 1; }
	@echo "check_targets found the bad settings, as it should"

TARGETS_BAD_SDC_LOG = $(TARGETS_BUILD)/bad_sdc.log
check-targets-bad-sdc: $(TARGETS_TOP_DEPS)
	@mkdir -p $(TARGETS_BUILD)
	@if $(call targets_check,TARGETS_PARTS=clock TARGETS_MODES=func \
	    TARGETS_TOP_SDC=$(TARGETS_ROOT)/tests/cases/targets_bad.sdc) > $(TARGETS_BAD_SDC_LOG) 2>&1; then \
	  cat $(TARGETS_BAD_SDC_LOG); echo "check_targets passed the bad SDC"; exit 1; \
	fi
	@grep -E '^(TARGET|FAIL|clock-pin slew)' $(TARGETS_BAD_SDC_LOG)
	@grep -Eq '^TARGET tex_l1\.func\.slow\.clock_slew_ps\.clk [0-9.]+ 1(\.0)? FAIL$$' $(TARGETS_BAD_SDC_LOG) || \
	  { echo "check_targets failed, but not on the clock-pin slew of the bad SDC"; exit 1; }
	@echo "check_targets found the bad SDC's clock-path slew limit, as it should"
