# tex_l1 ECO round on the routed top, for the last setup, hold, slew and
# capacitance misses
#
# It repairs on the final report's parasitics, moves only new and resized
# cells, and routes again only the nets that they touch and the nets of
# cells beside them. Rerouting the whole top, as the bank's round does,
# takes longer than its first detailed route. It is not part of the build
# (flow/flow.mk): in top-25, nets that it made or changed had no
# parasitics here, repair_design buffered them on wire-load estimates and
# the moved register-file clocks came out 700 ps late on their routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl
source $::env(TEX_ROOT)/flow/lib/reports.tcl
set ::tex_figures $::env(REPORTS_DIR)/6_0_eco_figures.txt
file delete $::tex_figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints from the routed tree, with the parasitics read before and
# again after them
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file readable $spef]} {
  error "eco: no parasitics $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TEX_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Macros on the core clock
# Every macro's buffer must hang on the core clock's tree; top-25's tree
# stage put the register files on fclk. Such a buffer moves to the core
# clock's tap nearest its lead, and the old and new tap nets are routed
# again.
source $::env(TEX_ROOT)/flow/tex_l1/macro_taps.tcl
set core_nets {}
foreach tap [tex_core_taps] {
  dict set core_nets [[lindex $tap 0] getName] 1
}
set off_tree {}
set old_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set buffer ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match "macro_clock_*" [$net getName]]} {
      lappend pins [[$iterm getMTerm] getName]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
    }
  }
  if {$buffer eq "" || [dict exists $core_nets [[[$buffer findITerm A] getNet] getName]]} {
    continue
  }
  dict set off_tree [$inst getName] $pins
  lappend old_taps [[$buffer findITerm A] getNet]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# The taps are judged on the routed parasitics: a placement estimate here
# left the global routes of the moved nets behind (GRT-0703 in repair).
if {[dict size $off_tree]} {
  set feeding [dict create]
  tex_retap_macros $off_tree $::env(TEX_MACRO_CLOCK_CORNER) [dict create {*}$::env(TEX_MACRO_CLOCK_LEADS)] \
    $::env(TEX_MACRO_CLOCK_LEAD) feeding 0
  # Each moved buffer stands on its tap's driver until legalized here;
  # with the other cells locked later, the legalizer left it there.
  detailed_placement
}
puts "eco: [dict size $off_tree] macros moved to the core clock's tree"
tex_slack_figures 6_0_eco_before

# Repair
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(TEX_ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move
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

# Nets to route again: those of changed cells, and those of the cells
# that abut one, whose pin access the new cells can take. With the cells
# within 2 um, a trial on top-22's database rerouted 3,555 nets for 155
# changed cells, and detailed routing's first pass left 6,700 violations.
proc tex_unroute {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set reach [expr {round(0.1 * $dbu)}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set unrouted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      set near 1
      break
    }
  }
  if {$near} {
    foreach iterm [$inst getITerms] {
      incr unrouted [tex_unroute [$iterm getNet]]
    }
  }
}
foreach net $old_taps {
  incr unrouted [tex_unroute $net]
}
global_route -end_incremental -allow_congestion
puts "eco: [llength $changed] new or changed cells; $unrouted nets routed again"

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
