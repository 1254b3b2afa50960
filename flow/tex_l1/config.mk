# tex_l1 on ORFS, asap7, with the four banks as one hardened block
export TEX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TEX_L1 := $(TEX_ROOT)/flow/tex_l1
TEX_LIB := $(TEX_ROOT)/flow/lib
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
BANK_VIEWS ?= $(TEX_ROOT)/build/flow/tex_bank/results/asap7/tex_bank/base

export PLATFORM = asap7
export DESIGN_NAME = tex_l1
export DESIGN_NICKNAME = tex_l1

# Synthesis
# tex_bank is the cell of its Liberty view here. Its RTL and the wrappers
# that only it uses stay out, since slang would check their bodies against
# macros that the top does not load.
BANK_RTL = %/tex_bank.sv %/tex_bank_%.sv %/tex_sram_64x256.sv %/tex_sram_64x28.sv %/tex_rf_64x64.sv
export VERILOG_FILES = $(TEX_ROOT)/rtl/tex_pkg.sv \
  $(filter-out %/tex_pkg.sv $(BANK_RTL),$(sort $(wildcard $(TEX_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TEX_ROOT)/constraints/tex_l1.sdc
export TEX_SDC_MODE = flow
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The miss path and the descriptor table keep their hierarchy, so that the
# floorplan can fence their cells into the west strip by name. The names
# are those that read_slang gives the elaborated modules.
export SYNTH_KEEP_MODULES = tex_miss$$tex_l1.u_miss tex_desc$$tex_l1.u_desc
export ASAP7_USE_VT = RVT LVT SLVT

# Macros: the descriptor register files and the bank's abstract
# The bank's abstract as the top's flow reads it, without its M6
# obstruction, which the floorplan replaces (make writes it before
# synthesis with flow/lib/top_abstract.py).
export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeregfile_128x64.lef $(WORK_HOME)/tex_bank_top.lef
# The bank's own abstract, whose M6 obstruction goes back into the database
# after global routing (grt_post.tcl)
export TEX_BANK_LEF = $(BANK_VIEWS)/tex_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BANK_VIEWS)/tex_bank_slow.lib
export GDS_ALLOW_EMPTY = fake.*
# The banks' layout, once the bank is routed; a top built on an early
# abstract has none and stops at the GDS merge.
export ADDITIONAL_GDS = $(wildcard $(BANK_VIEWS)/6_final.gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BANK_VIEWS)/tex_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BANK_VIEWS)/tex_bank_fast.lib

# Floorplan
# West strip 40 um, banks 124.578 x 120.992 um, vertical channel 11.9 um,
# horizontal channel 11.488 um (so that both bank rows keep one 5.76 um M6
# pattern), south strip 12 um and north strip 12.1 um. The strips carry the
# merged texels from the channel's ends to their columns over the banks.
export DIE_AREA = 0 0 301.212 278.1
export CORE_AREA = 0.054 0.27 301.158 277.83
export FOOTPRINT_TCL = $(TEX_L1)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TEX_L1)/post_floorplan.tcl
export LAYER_PARASITICS_FILE = $(TEX_L1)/setup.tcl
export MACRO_ROWS_HALO_X = 1
export POST_TAPCELL_TCL = $(TEX_L1)/post_tapcell.tcl
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TEX_L1)/pdn.tcl
export POST_PDN_TCL = $(TEX_L1)/post_pdn.tcl

# Placement
# The top's logic takes a sixth of the free rows, so a low target density
# spreads it from the channels into the strips, leaving the channels'
# lower layers for the banks' wiring.
export PLACE_DENSITY = 0.30
export PRE_DETAIL_PLACE_TCL = $(TEX_LIB)/fence_members.tcl
# Repair puts repeaters of long top nets over the banks, and with the west
# strip fenced the nearest free row can be 30 um away (limits in um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {200 100}
# The placement improver that follows moves fenced cells out of their fence.
export ENABLE_DPO = 0
# Scan chains are stitched after global placement. The top's own chains
# start after the banks' 64, and chains 14 and 15 take the fclk flops.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TEX_L1)/texel_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(TEX_LIB)/scan_stitch.tcl
export TEX_SCAN_FIRST = 64
export TEX_SCAN_CHAINS = clk 14 fclk 2
export SKIP_REPORT_METRICS = 1
# The placer's congestion estimate counts the banks' closed layers as
# overflow, so 60% of its tiles overflowed and it diverged (GPL-0305).
# Channel congestion is judged by global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Repair margins
# top-31's setup repair at global route ended at +0.1 ps and its routed
# database read -33.2 ps at the slow corner; on the extracted routes 76
# pins went over the slew limit (the miss path's placement buffers and the
# fill bus's strip wires). So each repair before detailed routing aims
# beyond the limits, as the bank's do.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25
# The router writes its routes even when congested, for reading; the gate
# after it (grt_post.tcl) refuses any overflow before detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TEX_L1)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TEX_L1)/grt_post.tcl
export TEX_ROUTE_SETUP_FLOOR = -20
export TEX_ROUTE_HOLD_FLOOR = -5
# Detailed routing stops after 30 passes, not the flow's 64. top-33 and
# top-34 came down to their last 2 violations by the 28th pass and held
# them to the end, at 5 to 40 minutes a pass.
export DETAILED_ROUTE_END_ITERATION = 30
# The kit has no antenna rules and no diode cell. The flow's antenna repair
# after a congested global route left no routes behind, and the next
# parasitics estimate stopped the stage (EST-0005, run top-22).
export SKIP_ANTENNA_REPAIR = 1

# Clock tree
# LVT BUFx12. Port budgets count from the mean clock arrival, and with the
# 5% derates on both sides an input path loses a tenth of the clock path
# below the common point: about 65 ps of setup at the L2 request register
# behind RVT buffers (top-23, 700 ps of insertion at the slow corner).
# The banks and the descriptor register files
# are hung on the register tree after it is built (cts.tcl): the register
# files TEX_MACRO_CLOCK_LEAD ps ahead of their input registers, and each
# bank ahead of the top's registers that feed it by the bank's clock
# latency at the fast corner (TEX_MACRO_CLOCK_LEADS, from the bank's tree).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree's buffers keep off the banks, where no row is, and no dummy
# loads are added: placed over a bank, the legalizer found no row for
# them (DPL-0036). CTS_ARGS replaces the flow's arguments, so all are here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -dont_use_dummy_load -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL = $(TEX_L1)/cts.tcl
export POST_CTS_TCL = $(TEX_L1)/post_cts.tcl
# Leaves of the core clock more than twice this early are delayed to
# within it of the latest leaf (clock_balance.tcl), in ps. About half a
# BUFx4's delay, so that the routes' own spread still fits the 50 ps port
# skew limit.
export TEX_CLOCK_BALANCE_BAND = 12
export SKIP_CTS_REPAIR_TIMING = 1
export TEX_SDC_FILE = $(SDC_FILE)
export TEX_MACRO_CLOCK_LEAD = 50
export TEX_MACRO_CLOCK_CORNER = fast
# The bank's mean clock insertion at its registers, fast corner, run bank-12.
TEX_BANK_CLOCK_LATENCY ?= 209
export TEX_MACRO_CLOCK_LEADS = tex_bank $(TEX_BANK_CLOCK_LATENCY)
