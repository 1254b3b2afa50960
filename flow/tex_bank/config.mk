# tex_bank on ORFS, asap7
export TEX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TEX_BANK := $(TEX_ROOT)/flow/tex_bank
TEX_LIB := $(TEX_ROOT)/flow/lib
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

export PLATFORM = asap7
export DESIGN_NAME = tex_bank
export DESIGN_NICKNAME = tex_bank

# Synthesis
export VERILOG_FILES = $(TEX_ROOT)/rtl/tex_pkg.sv $(filter-out %/tex_pkg.sv,$(sort $(wildcard $(TEX_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TEX_ROOT)/constraints/tex_bank.sdc
export TEX_SDC_MODE = flow
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = RVT LVT SLVT

# Macros
TEX_MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(TEX_MACROS),$(PLATFORM_LEF)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(TEX_MACROS),$(PLATFORM_LIB)/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# The macros' Liberty is a single typical view, used at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The height is 21 periods of the M6 plan (0.064 * 1890 + 0.032 um), so the
# reserved tracks map onto themselves in the mirrored placements, and the
# core holds 446 rows. The width gives 52% utilization for the 7,796 um2 of
# placed cells and SRAMs expected at 8 slots (doc/spec.rst, Floorplan).
export DIE_AREA = 0 0 124.578 120.992
export CORE_AREA = 0.054 0.27 124.524 120.69
export FOOTPRINT_TCL = $(TEX_BANK)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TEX_LIB)/scan_swap.tcl
export LAYER_PARASITICS_FILE = $(TEX_BANK)/setup.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TEX_BANK)/pdn.tcl
export POST_PDN_TCL = $(TEX_LIB)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.60
# Scan chains are stitched by location once the cells are placed.
export TEX_SCAN_STITCH ?= $(wildcard $(TEX_LIB)/scan_stitch.tcl)
export POST_GLOBAL_PLACE_TCL = $(TEX_SCAN_STITCH)
export SKIP_REPORT_METRICS = 1

# Repair margins
# Global-route estimates read setup about 20 ps, hold about 10 ps and the
# slew of long nets about 20% better than the extracted routes, so each
# repair before detailed routing aims that far beyond the limits.
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# The tree is built of RVT BUFx12, the flops' flavour. The macros' clock
# pins are hung on it afterwards, TEX_MACRO_CLOCK_LEAD ps ahead of their
# input registers at the fast corner, where their 50 ps hold binds. Hold is
# repaired to 20 ps: 10 ps are lost to the extracted routes, and a hold
# inside the bank reads 4 to 6 ps worse in flat timing of the whole cluster.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(TEX_BANK)/cts.tcl
export POST_CTS_TCL = $(TEX_LIB)/repair_clocked.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TEX_SDC_FILE = $(SDC_FILE)
export TEX_MACRO_CLOCK_LEAD = 50
export TEX_MACRO_CLOCK_CORNER = fast
export HOLD_SLACK_MARGIN = 20

# Routing
# Detailed routing starts only from global routes whose timing is within
# these floors (ps), after the router's own repair.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export ROUTING_LAYER_ADJUSTMENT = 0.25
export POST_GLOBAL_ROUTE_TCL = $(TEX_LIB)/route_gate.tcl
# The committed SDC is read again on the global routes, so that the port
# budgets of the stage's repair count from the routed tree, as sign-off's do.
export PRE_GLOBAL_ROUTE_TCL = $(TEX_LIB)/grt_sdc.tcl
export TEX_ROUTE_SETUP_FLOOR = -20
export TEX_ROUTE_HOLD_FLOOR = -5

