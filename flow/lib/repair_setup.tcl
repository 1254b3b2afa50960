# Setup repair of the placed design, before the clock tree
#
# Hold is left for after the tree: with ideal clocks every hold figure is
# off by the insertion delay still to come.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
source $::env(TEX_ROOT)/flow/lib/fence_members.tcl
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
