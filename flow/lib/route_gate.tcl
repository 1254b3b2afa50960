# Global routes judged before detailed routing, sourced at the end of global routing
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl
source $::env(TEX_ROOT)/flow/lib/reports.tcl
set ::tex_figures $::env(REPORTS_DIR)/5_1_grt_figures.txt
file delete $::tex_figures

tex_slack_figures 5_1_grt
tex_tree_figures 5_1_grt
tex_cell_figures 5_1_grt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt

# The router has already refused any overflow. Detailed routing only
# starts near timing closure; the database is kept for reading the paths.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $::env(TEX_ROUTE_SETUP_FLOOR) || $hold < $::env(TEX_ROUTE_HOLD_FLOOR)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-timing.odb
  error [format "route gate: setup %.1f ps (floor %s), hold %.1f ps (floor %s) at global route" \
    $setup $::env(TEX_ROUTE_SETUP_FLOOR) $hold $::env(TEX_ROUTE_HOLD_FLOOR)]
}
