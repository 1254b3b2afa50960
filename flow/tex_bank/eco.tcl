# tex_bank ECO round on the routed bank, for the last setup, hold, slew and
# capacitance misses. It reads the routed and filled database after the
# threshold-voltage round (eco_vt.tcl), repairs with the routed
# parasitics, moves only new and resized cells, reroutes the nets they
# touch and writes the database that the final report reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl
source $::env(TEX_ROOT)/flow/lib/reports.tcl
set ::tex_figures $::env(REPORTS_DIR)/6_0_eco_figures.txt
file delete $::tex_figures
set block [ord::get_db_block]

# Constraints from the routed tree, with the final report's parasitics
# read before and again after them, as a load set by the SDC is timed
# right only once the parasitics are read after it. TEX_ECO_PARASITICS may
# name sign-off's folder of CORNER.spef instead.
set spefs {}
foreach corner $::env(CORNERS) {
  if {[info exists ::env(TEX_ECO_PARASITICS)] && $::env(TEX_ECO_PARASITICS) ne ""} {
    dict set spefs $corner $::env(TEX_ECO_PARASITICS)/$corner.spef
  } else {
    dict set spefs $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TEX_SDC_FILE)
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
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
# Only the misses are mended: hold to the 6 ps that flat timing of the
# cluster takes from a hold inside the bank, setup to zero.
repair_design
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 6 -verbose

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

# Nets whose pins changed or moved lose their wires, and the incremental
# global route gives them new routes.
proc tex_unroute {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      tex_unroute [$iterm getNet]
    }
  }
}
global_route -end_incremental -allow_congestion

# Detailed routing of the whole block on the global routes, which every net
# keeps in the database. A detailed route of the changed nets alone among
# the old wires stopped with DRT-1231 (a pin without access point) on nets
# that the round had not touched, and unrouting their neighbourhood only
# moved the stop to another pin (runs bank-7 to bank-9).
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$net getGuides]]} {
    error "eco: [$net getName] has no global route"
  }
  tex_unroute $net
  incr nets
}
puts "eco: $moved new or changed cells; $nets signal nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
tex_slack_figures 6_0_eco_after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
