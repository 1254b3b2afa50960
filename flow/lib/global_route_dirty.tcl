# Global routing after the clock tree for a first, dirty pass
# (TEX_ROUTE_ALLOW_OVERFLOW=1): the flow's own step repairs after routing
# and routes the repaired nets again with incremental routes that stop on
# any congestion (GRT-0116, run top-10), so a congested design never
# leaves it. This step keeps the router's routes with their overflow, runs
# no repair, and writes the same database, guides and reports through the
# same hooks, so that detailed routing can start from it. The gate after
# global routing still reports the overflow and the slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
if {![info exists ::env(TEX_ROUTE_ALLOW_OVERFLOW)] || $::env(TEX_ROUTE_ALLOW_OVERFLOW) ne "1"} {
  error "global_route_dirty.tcl is only for a dirty pass (TEX_ROUTE_ALLOW_OVERFLOW=1)"
}
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
