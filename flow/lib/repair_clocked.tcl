# Repair after the clock tree, sourced at the end of the tree stage
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl
source $::env(TEX_ROOT)/flow/lib/reports.tcl
set ::tex_figures $::env(REPORTS_DIR)/4_cts_figures.txt
file delete $::tex_figures

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TEX_SDC_FILE)
estimate_parasitics -placement

# Macros back on the register tree
if {[info exists ::tex_macro_clocks]} {
  tex_hang_macro_clocks [lindex $::env(CTS_BUF_LIST) 0] $::env(TEX_MACRO_CLOCK_LEAD) \
    $::env(TEX_MACRO_CLOCK_CORNER) \
    [expr {[info exists ::env(TEX_MACRO_CLOCK_LEADS)] ? $::env(TEX_MACRO_CLOCK_LEADS) : {}}]
  detailed_placement
  estimate_parasitics -placement
}
tex_tree_figures 4_cts_tree
tex_slack_figures 4_cts_tree

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tex_slack_figures 4_cts
tex_tree_figures 4_cts
tex_cell_figures 4_cts
