# tex_bank ECO round on the routed bank, for the last setup, hold, slew and
# capacitance misses. It reads the routed and filled database, repairs with
# the routed parasitics, moves only new and resized cells, reroutes the
# nets they touch and writes the database that the final report reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl
source $::env(TEX_ROOT)/flow/lib/reports.tcl
set ::tex_figures $::env(REPORTS_DIR)/6_0_eco_figures.txt
file delete $::tex_figures
set block [ord::get_db_block]

# Constraints from the routed tree
set ::clock_tree_built 1
read_sdc $::env(TEX_SDC_FILE)

# Parasitics: sign-off's own extraction of this database when its folder
# is given (TEX_ECO_PARASITICS holds CORNER.spef), else OpenRCX
define_process_corner -ext_model_index 0 X
if {[info exists ::env(TEX_ECO_PARASITICS)] && $::env(TEX_ECO_PARASITICS) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TEX_ECO_PARASITICS)/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
tex_slack_figures 6_0_eco_before

# Repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move: the others are locked around the
# legalization and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
tex_slack_figures 6_0_eco_after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
