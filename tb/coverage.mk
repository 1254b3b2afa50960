# Line and branch coverage of the RTL over every bench run, per level

.PHONY: coverage coverage-bad

COV_DIR = $(BUILD)/coverage
COV_JOBS ?= 4
COV_TIMEOUT ?= 300
COV_DESIGN = designs/tex_l1.json
COV_CONFIG = signoff/tex_l1.toml
COV_WAIVERS = tb/coverage_waivers.txt

# The kit's clock-gate model needs the delayed nets of its timing checks,
# which Verilator does not drive, so a latch of the same function stands in.
define COV_ICG_MODEL
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch begin
    if (!CLK) enabled = ENA || SE;
  end
  assign GCLK = CLK && enabled;
endmodule
endef
export COV_ICG_MODEL

COV_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --coverage-line -j $(COV_JOBS) \
  -CFLAGS -O1 --top-module tex_l1_tb --Mdir $(COV_DIR)/obj -o bench

coverage:
	rm -rf $(COV_DIR)/runs $(COV_DIR)/merged.dat $(COV_DIR)/report.txt
	mkdir -p $(COV_DIR)/runs
	printf '%s\n' "$$COV_ICG_MODEL" > $(COV_DIR)/icg_model.sv
	printf '%s\n' '`verilator_config' 'coverage_off -file "tb/*"' \
	  'coverage_off -file "$(COV_DIR)/*"' > $(COV_DIR)/coverage.vlt
	python3 scripts/coverage.py sources $(COV_DESIGN) $(COV_CONFIG) > $(COV_DIR)/sources.f
	$(COV_VERILATOR) $(COV_DIR)/coverage.vlt $(COV_DIR)/icg_model.sv -f $(COV_DIR)/sources.f \
	  > $(COV_DIR)/build.log 2>&1 || (tail -30 $(COV_DIR)/build.log; false)
	python3 scripts/coverage.py run $(COV_DESIGN) $(COV_DIR)/obj/bench $(COV_DIR)/runs \
	  --jobs $(COV_JOBS) --timeout $(COV_TIMEOUT)
	verilator_coverage --write $(COV_DIR)/merged.dat $(COV_DIR)/runs/*.dat
	verilator_coverage --annotate $(COV_DIR)/annotated --annotate-min 1 $(COV_DIR)/merged.dat \
	  > $(COV_DIR)/annotate.log
	python3 scripts/coverage.py report $(COV_DESIGN) $(COV_DIR)/merged.dat \
	  --waivers $(COV_WAIVERS) --out $(COV_DIR)/report.txt

# Each case must end with the report's input error (status 2) and its
# message: a missing file, an empty one, one cut off inside a point, and a
# waiver that matches no line of otherwise good data.
COV_BAD = $(COV_DIR)/bad
COV_KEYS = \001t\002branch\001o\002if\001n\0023
COV_POINTS = C '\001f\002rtl/tex_bank_status.sv\001l\00224\001S\00224-26$(COV_KEYS)\001h\002tex_l1_tb.dut.u_bank*.u_status' 5\n$\
  C '\001f\002rtl/tex_csr.sv\001l\00230\001S\00230-31$(COV_KEYS)\001h\002tex_l1_tb.dut.u_regs.u_csr' 0\n
COV_BAD_CASES = missing.dat:No.such.file empty.dat:empty truncated.dat:unreadable.line \
  good.dat:matches.no.line

coverage-bad:
	rm -rf $(COV_BAD)
	mkdir -p $(COV_BAD)
	: > $(COV_BAD)/empty.dat
	printf "# SystemC::Coverage-3\n$(COV_POINTS)" > $(COV_BAD)/good.dat
	head -c 60 $(COV_BAD)/good.dat > $(COV_BAD)/truncated.dat
	printf '%s\n' 'rtl/tex_bank_status.sv:1 | // | the first line of the file is a comment and holds no code' \
	  > $(COV_BAD)/waivers.txt
	for entry in $(COV_BAD_CASES); do \
	  data=$${entry%%:*}; \
	  expected=$${entry#*:}; \
	  python3 scripts/coverage.py report $(COV_DESIGN) $(COV_BAD)/$$data --waivers $(COV_BAD)/waivers.txt \
	    --out $(COV_BAD)/report.txt 2> $(COV_BAD)/$$data.err; \
	  status=$$?; \
	  echo "$$data: status $$status, $$(cat $(COV_BAD)/$$data.err)"; \
	  if [ $$status -ne 2 ] || ! grep -q "$$expected" $(COV_BAD)/$$data.err; then \
	    echo "coverage-bad: $$data was not refused as expected ($$expected)"; exit 1; \
	  fi; \
	done
	@echo "coverage-bad: every bad input was refused"
