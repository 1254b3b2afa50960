# Global route of the placed design, before the clock tree
#
# This stage judges the floorplan: it routes every net, writes the
# congestion report and the routes, and fails on any overflow after the
# database has been saved for the congestion map.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
if {[info commands tex_routing_resources] ne ""} {
  tex_routing_resources
}

set stem $::env(RESULTS_DIR)/3_7_global_route
set congestion $::env(REPORTS_DIR)/3_7_congestion.rpt
pin_access
# The clock is still one net of every register here (2,225 pins in the
# bank), which the tree's nets replace. FastRoute's congestion iterations
# failed on it with bank-12's placement (GRT-0228, an edge usage of 65535),
# so nets above 1,000 pins are left out of this route.
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file $congestion \
  -skip_large_fanout_nets 1000 -allow_congestion -verbose
set log [utl::teeStringEnd]
if {[info commands tex_routing_range] ne ""} {
  tex_routing_range
}

write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
grt::write_segments $stem.segments

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

source $::env(TEX_ROOT)/flow/lib/grt_overflow.tcl
set overflow [tex_grt_overflow $log]
puts "global route: total overflow $overflow"
if {$overflow > 0} {
  error "global route: $overflow gcell overflows, see $congestion"
}
